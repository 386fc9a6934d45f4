// Directory bank macro model

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];
  int          id;

  initial id = vcu_macro_pkg::register_macro($sformatf("%m"));

  // Read the old word on a write, as the kit's model does
  always @(posedge clk) begin
    if (ce_in) begin
      vcu_macro_pkg::count_access(id);
      if (^{we_in, addr_in} === 1'bx) begin
        // Corrupt every word when the write enable or address is unknown
        for (int i = 0; i < 256; i++)
          mem[i] <= 'x;
        rd_out <= 'x;
      end else begin
        if (we_in)
          mem[addr_in] <= vcu_macro_pkg::stored_word(id, int'(addr_in), wd_in);
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
