// Macro model hooks

package vcu_macro_pkg;

  localparam int MAX_MACROS = 64;

  // Access counts by instance
  int              macro_total = 0;
  string           macro_path[MAX_MACROS];
  longint unsigned macro_accesses[MAX_MACROS];

  // Intra-word static coupling fault, off by default
  bit    fault_enable    = 1'b0;
  string fault_macro     = "u_lane[0].u_bank.u_macro";
  int    fault_word      = 0;
  int    fault_aggressor = 1;
  int    fault_victim    = 0;

  // Drop escapes and spaces so that RTL and netlist paths compare alike
  function automatic string plain_path(string path);
    string result = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ")
        result = {result, path.substr(i, i)};
    end
    return result;
  endfunction

  function automatic bit path_ends_with(string path, string suffix);
    string plain = plain_path(path);
    string tail  = plain_path(suffix);
    if (tail.len() == 0 || tail.len() > plain.len())
      return 1'b0;
    return plain.substr(plain.len() - tail.len(), plain.len() - 1) == tail;
  endfunction

  function automatic int register_macro(string path);
    int id = macro_total;
    if (id >= MAX_MACROS)
      $fatal(1, "vcu_macro_pkg: more than %0d macros", MAX_MACROS);
    macro_path[id]     = plain_path(path);
    macro_accesses[id] = 0;
    macro_total++;
    return id;
  endfunction

  function automatic void count_access(int id);
    macro_accesses[id]++;
  endfunction

  // Sum the counts of every macro whose path ends with suffix
  function automatic longint unsigned accesses_of(string suffix);
    longint unsigned sum = 0;
    for (int id = 0; id < macro_total; id++) begin
      if (path_ends_with(macro_path[id], suffix))
        sum += macro_accesses[id];
    end
    return sum;
  endfunction

  function automatic void print_accesses();
    for (int id = 0; id < macro_total; id++)
      $display("MACRO %s accesses %0d", macro_path[id], macro_accesses[id]);
  endfunction

  // Apply CFst <0;1/0>: while the aggressor bit of the chosen word is 0, its victim bit reads 0
  function automatic logic [63:0] stored_word(int id, int addr, logic [63:0] data);
    logic [63:0] word = data;
    if (fault_enable && addr == fault_word && path_ends_with(macro_path[id], fault_macro)) begin
      if (word[fault_aggressor] == 1'b0)
        word[fault_victim] = 1'b0;
    end
    return word;
  endfunction

endpackage
