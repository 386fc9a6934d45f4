// BOLIDE-VCU reference model

package vcu_ref_pkg;

  // sizes
  localparam int LANES = 8;
  localparam int DIR_ENTRIES = LANES * 256;
  localparam int TRACKER_ENTRIES = 256;
  localparam int SOCKETS = 8;

  // window around a mask change in which either outcome of a meeting is legal
  localparam int MASK_WINDOW = 16;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_FAIL_SET = 12'h00C;
  localparam logic [11:0] REG_FAIL_CLR = 12'h010;
  localparam logic [11:0] REG_VIRAL = 12'h014;
  localparam logic [11:0] REG_ERR_STATUS = 12'h018;
  localparam logic [11:0] REG_ERR_LOG = 12'h01C;
  localparam logic [11:0] REG_CNT_CORR = 12'h020;
  localparam logic [11:0] REG_CNT_UNCORR = 12'h024;
  localparam logic [11:0] REG_CNT_RSP_DROPPED = 12'h028;
  localparam logic [11:0] REG_CNT_POISON = 12'h02C;
  localparam logic [11:0] REG_CNT_SYNTH = 12'h030;
  localparam logic [11:0] REG_CNT_SWEEPS = 12'h034;
  localparam logic [11:0] REG_SWEEP_CYCLES = 12'h038;
  localparam logic [11:0] REG_INJECT = 12'h040;
  localparam logic [11:0] REG_BIST_CTRL = 12'h050;
  localparam logic [11:0] REG_BIST_STATUS = 12'h054;

  localparam logic [31:0] ID_VALUE = 32'h5643_0100;
  localparam logic [31:0] CONFIG_VALUE = {16'(DIR_ENTRIES), 8'd2, 8'(LANES)};

  // directory states
  localparam logic [1:0] DIR_INVALID = 2'b00;
  localparam logic [1:0] DIR_VALID = 2'b01;
  localparam logic [1:0] DIR_POISONED = 2'b10;

  // error status bits
  localparam int ERR_DIR_CORR = 0;
  localparam int ERR_DIR_UNCORR = 1;
  localparam int ERR_LINK_BAD = 2;
  localparam int ERR_HP_BAD = 3;

  // link message builders
  function automatic logic [127:0] link_response(int entry, int socket, logic [112:0] payload);
    logic [127:0] message;
    message = '0;
    message[127:124] = 4'h1;
    message[123:116] = 8'(entry);
    message[115:113] = 3'(socket);
    message[112:0] = payload;
    return message;
  endfunction

  function automatic logic [127:0] link_failure(int socket, logic [127:0] filler);
    logic [127:0] message;
    message = filler;
    message[127:124] = 4'h2;
    message[115:113] = 3'(socket);
    return message;
  endfunction

  function automatic logic [127:0] link_viral(int socket, logic [127:0] filler);
    logic [127:0] message;
    message = filler;
    message[127:124] = 4'h3;
    message[115:113] = 3'(socket);
    return message;
  endfunction

  // home pipeline request builders
  function automatic logic [127:0] hp_directory_write(int bank, int index, logic [1:0] state,
                                                      logic [7:0] owner, logic [46:0] address,
                                                      logic [127:0] filler);
    logic [127:0] request;
    request = filler;
    request[127:124] = 4'h1;
    request[123:121] = 3'(bank);
    request[120:113] = 8'(index);
    request[112:111] = state;
    request[110:103] = owner;
    request[46:0] = address;
    return request;
  endfunction

  function automatic logic [127:0] hp_allocation(int entry, logic [11:0] transaction, logic [2:0] requester,
                                                 logic [7:0] pending, logic [39:0] address,
                                                 logic [127:0] filler);
    logic [127:0] request;
    request = filler;
    request[127:124] = 4'h2;
    request[123:116] = 8'(entry);
    request[115:104] = transaction;
    request[103:101] = requester;
    request[100:93] = pending;
    request[39:0] = address;
    return request;
  endfunction

  function automatic int popcount8(logic [7:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++) begin
      if (value[i]) count++;
    end
    return count;
  endfunction

  // failure reporting shared by every part of the bench
  int errors = 0;
  string first_error = "";
  longint now_cycle = 0;

  function automatic void report(string text);
    errors++;
    if (errors == 1) first_error = text;
    if (errors <= 40) $display("[%0d] MISMATCH %s", now_cycle, text);
  endfunction

  // expected poison write
  typedef struct {
    logic [7:0] owner;
    logic [7:0] index;
    int entry;
    bit allow_walk;
    bit allow_home;
    bit optional;
  } poison_expect_t;

  class vcu_ref_model;

    longint cycle;

    // failed mask as sent, and when each socket was sent and seen at viral_failed
    logic [7:0] mask;
    longint fail_sent [SOCKETS];
    longint fail_seen [SOCKETS];
    logic [7:0] viral;

    // directory
    logic [1:0] dir_state [DIR_ENTRIES];
    logic [7:0] dir_owner [DIR_ENTRIES];
    logic [46:0] dir_address [DIR_ENTRIES];
    int dir_error [DIR_ENTRIES];
    longint dir_written [DIR_ENTRIES];

    // poison writes still expected, by line address
    poison_expect_t poison_expected [logic [46:0]];

    // tracker entries as the home pipeline sees them
    bit trk_busy [TRACKER_ENTRIES];
    bit trk_reserved [TRACKER_ENTRIES];
    logic [11:0] trk_transaction [TRACKER_ENTRIES];
    logic [2:0] trk_requester [TRACKER_ENTRIES];
    logic [39:0] trk_address [TRACKER_ENTRIES];
    logic [7:0] trk_pending [TRACKER_ENTRIES];
    logic [7:0] trk_answered [TRACKER_ENTRIES];
    logic [7:0] trk_forwarded [TRACKER_ENTRIES];
    logic [7:0] trk_must_alloc [TRACKER_ENTRIES];
    logic [7:0] trk_allow_alloc [TRACKER_ENTRIES];
    logic [7:0] trk_allow_walk [TRACKER_ENTRIES];
    logic [7:0] trk_link_sent [TRACKER_ENTRIES];
    bit trk_alloc_answered [TRACKER_ENTRIES];
    longint trk_allocated [TRACKER_ENTRIES];
    logic [127:0] trk_link_data [TRACKER_ENTRIES][SOCKETS];
    int trk_last_kind [TRACKER_ENTRIES];
    int trk_kind [TRACKER_ENTRIES][SOCKETS];

    // observed and expected counts since the last core reset
    int count_poison;
    int count_poison_walk;
    int count_poison_home;
    int count_synth;
    int count_synth_walk;
    int count_synth_alloc;
    int count_forwarded;
    int count_link_responses;
    int expect_corr;
    int expect_uncorr;
    logic [3:0] err_status;
    logic [31:0] err_log;
    logic [31:0] inject;

    function new();
      cycle = 0;
      core_reset();
    endfunction

    function void error(string text);
      report(text);
    endfunction

    // core reset and initialization sweep
    function void core_reset();
      mask = '0;
      viral = '0;
      for (int s = 0; s < SOCKETS; s++) begin
        fail_sent[s] = -1;
        fail_seen[s] = -1;
      end
      clear_directory();
      poison_expected.delete();
      for (int e = 0; e < TRACKER_ENTRIES; e++) begin
        trk_busy[e] = 0;
        trk_reserved[e] = 0;
        trk_pending[e] = '0;
        trk_answered[e] = '0;
        trk_forwarded[e] = '0;
        trk_link_sent[e] = '0;
        trk_last_kind[e] = 0;
      end
      count_poison = 0;
      count_poison_walk = 0;
      count_poison_home = 0;
      count_synth = 0;
      count_synth_walk = 0;
      count_synth_alloc = 0;
      count_forwarded = 0;
      count_link_responses = 0;
      expect_corr = 0;
      expect_uncorr = 0;
      err_status = '0;
      err_log = '0;
      inject = '0;
    endfunction

    function void clear_directory();
      for (int i = 0; i < DIR_ENTRIES; i++) begin
        dir_state[i] = DIR_INVALID;
        dir_owner[i] = '0;
        dir_address[i] = '0;
        dir_error[i] = 0;
        dir_written[i] = -1000;
      end
    endfunction

    // sockets whose failure was seen at viral_failed by this cycle
    function logic [7:0] settled_mask(longint at);
      logic [7:0] settled;
      settled = '0;
      for (int s = 0; s < SOCKETS; s++) begin
        if (mask[s] && fail_seen[s] >= 0 && fail_seen[s] <= at) settled[s] = 1'b1;
      end
      return settled;
    endfunction

    // failure message or FAIL_SET
    function void fail_socket(int socket);
      logic [7:0] bit_mask;
      bit_mask = 8'(1 << socket);
      if (mask[socket]) return;
      mask |= bit_mask;
      fail_sent[socket] = cycle;
      fail_seen[socket] = -1;

      // predict the walk on the directory, index by index as the lanes read it
      for (int step = 0; step < DIR_ENTRIES; step++) begin
        int i;
        i = (step % LANES) * 256 + step / LANES;
        if (dir_error[i] == 2) begin
          expect_uncorr++;
          err_status[ERR_DIR_UNCORR] = 1'b1;
          err_log = {1'b1, 15'd0, 8'(i % 256), 5'd0, 3'(i / 256)};
          continue;
        end
        if (dir_error[i] == 1) begin
          expect_corr++;
          err_status[ERR_DIR_CORR] = 1'b1;
        end
        if (dir_state[i] == DIR_VALID && (dir_owner[i] & bit_mask) != 0) begin
          expect_poison(i, 1'b1, dir_written[i] > cycle - MASK_WINDOW);
          dir_state[i] = DIR_POISONED;
          dir_error[i] = 0;
        end
      end

      // predict the walk on the tracker
      for (int e = 0; e < TRACKER_ENTRIES; e++) begin
        if (!trk_busy[e]) continue;
        if ((trk_pending[e] & ~trk_answered[e] & bit_mask) == 0) continue;
        trk_allow_walk[e] |= bit_mask;
        if (trk_allocated[e] > cycle - MASK_WINDOW && !trk_alloc_answered[e]) trk_allow_alloc[e] |= bit_mask;
      end
    endfunction

    // FAIL_CLR accepted
    function void clear_socket(int socket);
      mask[socket] = 1'b0;
      fail_sent[socket] = -1;
      fail_seen[socket] = -1;
    endfunction

    function void expect_poison(int i, bit walk, bit home);
      poison_expect_t item;
      if (poison_expected.exists(dir_address[i])) begin
        error($sformatf("bench reuses line address %h", dir_address[i]));
      end
      item.owner = dir_owner[i];
      item.index = 8'(i % 256);
      item.entry = i;
      item.allow_walk = walk;
      item.allow_home = home;
      item.optional = 0;
      poison_expected[dir_address[i]] = item;
    endfunction

    // a write replaces a line whose walk poison may still be pending
    function void release_poison(int i);
      if (dir_state[i] == DIR_POISONED && poison_expected.exists(dir_address[i])) begin
        if (poison_expected[dir_address[i]].entry == i) poison_expected[dir_address[i]].optional = 1;
      end
    endfunction

    // viral_failed as seen at the port
    function void observe_failed(logic [7:0] failed);
      for (int s = 0; s < SOCKETS; s++) begin
        if (failed[s] && !mask[s]) error($sformatf("viral_failed shows socket %0d, which never failed", s));
        if (failed[s] && mask[s] && fail_seen[s] < 0) fail_seen[s] = cycle;
      end
    endfunction

    function void observe_viral(logic [7:0] flags);
      for (int s = 0; s < SOCKETS; s++) begin
        if (flags[s] && !viral[s]) error($sformatf("viral_sockets shows socket %0d, which raised no viral", s));
      end
    endfunction

    // link message taken at the port
    function void link_message(logic [127:0] message);
      int entry;
      int socket;
      entry = int'(message[123:116]);
      socket = int'(message[115:113]);
      case (message[127:124])
        4'h1: begin
          count_link_responses++;
          if (trk_busy[entry] && trk_pending[entry][socket] && !trk_answered[entry][socket]) begin
            trk_link_sent[entry][socket] = 1'b1;
            trk_link_data[entry][socket] = message;
          end
        end
        4'h2: fail_socket(socket);
        4'h3: viral[socket] = 1'b1;
        default: err_status[ERR_LINK_BAD] = 1'b1;
      endcase
    endfunction

    // home pipeline request taken at the port
    function void hp_request(logic [127:0] request);
      case (request[127:124])
        4'h1: directory_write(int'(request[123:121]), int'(request[120:113]), request[112:111],
                              request[110:103], request[46:0]);
        4'h2: allocation(int'(request[123:116]), request[115:104], request[103:101], request[100:93],
                         request[39:0]);
        default: err_status[ERR_HP_BAD] = 1'b1;
      endcase
    endfunction

    function void directory_write(int bank, int index, logic [1:0] state, logic [7:0] owner, logic [46:0] address);
      int i;
      logic [7:0] settled;
      logic [7:0] failed;
      i = bank * 256 + index;
      if (bank >= LANES) begin
        error($sformatf("bench writes bank %0d", bank));
        return;
      end
      release_poison(i);
      if (state == 2'b11) begin
        err_status[ERR_HP_BAD] = 1'b1;
        state = DIR_INVALID;
      end
      dir_owner[i] = owner;
      dir_address[i] = address;
      dir_written[i] = cycle;
      dir_error[i] = 0;

      // take an armed error injection
      if (inject[18]) begin
        if (inject[16] && inject[17] && inject[5:0] != inject[13:8]) dir_error[i] = 2;
        else if (inject[16] || inject[17]) dir_error[i] = 1;
        inject[18] = 1'b0;
      end

      settled = settled_mask(cycle);
      failed = mask;
      if (state == DIR_VALID && (owner & failed) != 0) begin
        dir_state[i] = DIR_POISONED;
        expect_poison(i, (owner & settled) == 0, 1'b1);
        dir_error[i] = 0;
      end else begin
        dir_state[i] = state;
      end
    endfunction

    function void allocation(int entry, logic [11:0] transaction, logic [2:0] requester, logic [7:0] pending,
                             logic [39:0] address);
      logic [7:0] settled;
      if (trk_busy[entry]) error($sformatf("bench allocates busy entry %0d", entry));
      settled = settled_mask(cycle);
      trk_busy[entry] = pending != 0;
      trk_reserved[entry] = 0;
      trk_transaction[entry] = transaction;
      trk_requester[entry] = requester;
      trk_address[entry] = address;
      trk_pending[entry] = pending;
      trk_answered[entry] = '0;
      trk_forwarded[entry] = '0;
      trk_link_sent[entry] = '0;
      trk_must_alloc[entry] = pending & settled;
      trk_allow_alloc[entry] = pending & mask;
      trk_allow_walk[entry] = pending & mask & ~settled;
      trk_alloc_answered[entry] = 0;
      trk_allocated[entry] = cycle;
      trk_last_kind[entry] = 0;
      for (int s = 0; s < SOCKETS; s++) trk_kind[entry][s] = 0;
    endfunction

    // response taken at hp_rsp
    function void hp_response(logic [127:0] response);
      int entry;
      int socket;
      logic [7:0] answered;
      entry = int'(response[123:116]);
      case (response[127:124])
        4'h1: begin
          socket = int'(response[115:113]);
          count_forwarded++;
          if (!trk_busy[entry] || !trk_pending[entry][socket]) begin
            error($sformatf("forwarded response for entry %0d socket %0d, which is not pending", entry, socket));
            return;
          end
          if (trk_answered[entry][socket]) begin
            error($sformatf("entry %0d socket %0d answered twice (forwarded)", entry, socket));
            return;
          end
          if (!trk_link_sent[entry][socket]) begin
            error($sformatf("forwarded response for entry %0d socket %0d that the link never sent", entry, socket));
          end else if (response[123:0] != trk_link_data[entry][socket][123:0]) begin
            error($sformatf("forwarded response for entry %0d socket %0d differs from the link message", entry, socket));
          end
          trk_answered[entry][socket] = 1'b1;
          trk_forwarded[entry][socket] = 1'b1;
          trk_last_kind[entry] = 1;
          trk_kind[entry][socket] = 1;
        end
        4'h2, 4'h3: begin
          answered = response[112:105];
          count_synth++;
          if (response[127:124] == 4'h2) count_synth_walk++;
          else count_synth_alloc++;
          if (!trk_busy[entry]) begin
            error($sformatf("synthesized response (kind %0d) for idle entry %0d", response[127:124], entry));
            return;
          end
          if (answered == 0) error($sformatf("synthesized response for entry %0d answers no socket", entry));
          if ((answered & ~trk_pending[entry]) != 0) begin
            error($sformatf("synthesized response for entry %0d answers %b, pending %b", entry, answered,
                            trk_pending[entry]));
          end
          if ((answered & trk_answered[entry]) != 0) begin
            error($sformatf("entry %0d sockets %b answered twice (kind %0d)", entry, answered & trk_answered[entry],
                            response[127:124]));
          end
          if (response[104:93] != trk_transaction[entry] || response[92:90] != trk_requester[entry]
              || response[39:0] != trk_address[entry]) begin
            error($sformatf("synthesized response for entry %0d carries ID %h requester %0d address %h, expected %h %0d %h",
                            entry, response[104:93], response[92:90], response[39:0], trk_transaction[entry],
                            trk_requester[entry], trk_address[entry]));
          end
          if (response[115:113] != 0 || response[89:40] != 0) begin
            error($sformatf("synthesized response for entry %0d has nonzero unused bits", entry));
          end
          if (response[127:124] == 4'h2) begin
            if ((answered & ~trk_allow_walk[entry]) != 0) begin
              error($sformatf("walk answers entry %0d sockets %b, allowed %b", entry, answered, trk_allow_walk[entry]));
            end
            trk_last_kind[entry] = 2;
          end else begin
            if (trk_alloc_answered[entry]) error($sformatf("second allocation response for entry %0d", entry));
            if ((answered & ~trk_allow_alloc[entry]) != 0 || (trk_must_alloc[entry] & ~answered) != 0) begin
              error($sformatf("allocation response for entry %0d answers %b, must %b, may %b", entry, answered,
                              trk_must_alloc[entry], trk_allow_alloc[entry]));
            end
            trk_alloc_answered[entry] = 1;
            trk_last_kind[entry] = 3;
          end
          for (int s = 0; s < SOCKETS; s++) begin
            if (answered[s] && !trk_answered[entry][s]) trk_kind[entry][s] = int'(response[127:124]);
          end
          trk_answered[entry] |= answered;
        end
        default: error($sformatf("response of unknown kind %h", response[127:124]));
      endcase
      if (trk_busy[entry] && (trk_answered[entry] & trk_pending[entry]) == trk_pending[entry]) trk_busy[entry] = 0;
    endfunction

    // poison write at the port
    function void poison_write(logic [63:0] data);
      logic [46:0] address;
      poison_expect_t item;
      address = data[46:0];
      count_poison++;
      if (data[63]) count_poison_home++;
      else count_poison_walk++;
      if (!poison_expected.exists(address)) begin
        error($sformatf("unexpected poison write %h", data));
        return;
      end
      item = poison_expected[address];
      if (data[54:47] != item.owner || data[62:55] != item.index) begin
        error($sformatf("poison write %h: expected owner %h index %0d", data, item.owner, item.index));
      end
      if (data[63] && !item.allow_home) error($sformatf("poison write %h has source 1, expected a walk hit", data));
      if (!data[63] && !item.allow_walk) error($sformatf("poison write %h has source 0, expected a home write", data));
      poison_expected.delete(address);
    endfunction

    function int poison_outstanding();
      int count;
      count = 0;
      foreach (poison_expected[address]) begin
        if (!poison_expected[address].optional) count++;
      end
      return count;
    endfunction

    function void drop_optional_poison();
      logic [46:0] optional [$];
      foreach (poison_expected[address]) begin
        if (poison_expected[address].optional) optional.push_back(address);
      end
      foreach (optional[i]) poison_expected.delete(optional[i]);
    endfunction

    function int pairs_outstanding();
      int count;
      count = 0;
      for (int e = 0; e < TRACKER_ENTRIES; e++) begin
        if (trk_busy[e]) count += popcount8(trk_pending[e] & ~trk_answered[e]);
      end
      return count;
    endfunction

    // pairs that only a link response can answer now
    function logic [7:0] unanswered(int entry);
      if (!trk_busy[entry]) return '0;
      return trk_pending[entry] & ~trk_answered[entry];
    endfunction

    function bit entry_free(int entry);
      return !trk_busy[entry] && !trk_reserved[entry];
    endfunction

    function void final_check();
      int shown;
      shown = 0;
      for (int e = 0; e < TRACKER_ENTRIES; e++) begin
        if (trk_busy[e] && shown < 8) begin
          error($sformatf("entry %0d sockets %b never answered", e, trk_pending[e] & ~trk_answered[e]));
          shown++;
        end
      end
      shown = 0;
      foreach (poison_expected[address]) begin
        if (!poison_expected[address].optional && shown < 8) begin
          error($sformatf("poison write of line %h (directory %0d) never sent", address,
                          poison_expected[address].entry));
          shown++;
        end
      end
    endfunction

    // register values at a quiet point
    function logic [31:0] count_value(int count);
      return count > 32'hffff ? 32'hffff : 32'(count);
    endfunction

  endclass

endpackage
