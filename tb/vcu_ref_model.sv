// BOLIDE-VCU reference model

package vcu_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // sizes
  localparam int LANES = 8;
  localparam int DIR_ENTRIES = LANES * 256;
  localparam int TRACKER_ENTRIES = 256;
  localparam int SOCKETS = 8;

  // window around a mask change in which either outcome of a meeting is legal
  localparam int MASK_WINDOW = 16;

  // fewest cycles from an allocation's transfer to a link response that answers it
  localparam int RESPONSE_LEAD = 8;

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

  function automatic int max_int(int a, int b);
    return a > b ? a : b;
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

  // Rising edges of clk_core so far. The clock process counts an edge before it raises the
  // clock, so every process that wakes on that edge already sees it counted.
  longint core_edges = 0;

  function automatic longint now_cycle();
    return core_edges > 0 ? core_edges - 1 : 0;
  endfunction

  // messages waiting for the link and requests waiting for the home pipeline
  logic [127:0] link_queue [$];

  // message that the link drives this cycle, until the next falling edge
  logic [127:0] link_on_wire;
  bit link_on_wire_valid = 1'b0;
  logic [127:0] hp_queue [$];

  function automatic void report(string text);
    errors++;
    if (errors == 1) first_error = text;
    if (errors <= 40) $display("[%0d] MISMATCH %s", now_cycle(), text);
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
    logic [7:0] clearing;
    logic [7:0] maybe_failed;
    logic [7:0] stale_sockets;
    logic [7:0] reported_failed;
    longint fail_sent [SOCKETS];
    bit fail_by_link [SOCKETS];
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
    longint trk_link_cycle [TRACKER_ENTRIES][SOCKETS];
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
    int count_lead_exact;
    int count_order_checked;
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
      clearing = '0;
      maybe_failed = '0;
      stale_sockets = '0;
      reported_failed = '0;
      viral = '0;
      for (int s = 0; s < SOCKETS; s++) begin
        fail_sent[s] = -1;
        fail_seen[s] = -1;
        fail_by_link[s] = 1'b0;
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
      count_lead_exact = 0;
      count_order_checked = 0;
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
        if (mask[s] && !clearing[s] && fail_seen[s] >= 0 && fail_seen[s] <= at) settled[s] = 1'b1;
      end
      return settled;
    endfunction

    // failure message or FAIL_SET
    function void fail_socket(int socket, bit by_link = 1'b1);
      logic [7:0] bit_mask;
      bit_mask = 8'(1 << socket);
      if (mask[socket]) return;
      mask |= bit_mask;
      fail_sent[socket] = cycle;
      fail_by_link[socket] = by_link;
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
        if (failed[s] && !mask[s] && !maybe_failed[s] && !reported_failed[s]) begin
          error($sformatf("viral_failed shows socket %0d, which never failed", s));
          reported_failed[s] = 1'b1;
        end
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
          if (trk_busy[entry] && trk_pending[entry][socket] && !trk_answered[entry][socket]
              && !trk_link_sent[entry][socket]) begin
            // a late response of a failed socket answers no allocation, so the lead binds live sockets only
            if (!mask[socket] && cycle - trk_allocated[entry] < RESPONSE_LEAD) begin
              error($sformatf("bench sent the response of entry %0d socket %0d %0d cycles after its allocation",
                              entry, socket, cycle - trk_allocated[entry]));
            end
            if (cycle - trk_allocated[entry] == RESPONSE_LEAD) count_lead_exact++;
            trk_link_sent[entry][socket] = 1'b1;
            trk_link_data[entry][socket] = message;
            trk_link_cycle[entry][socket] = cycle;
          end else if (!mask[socket] && !stale_sockets[socket]) begin
            error($sformatf("bench sent a response of live socket %0d to entry %0d, which does not wait for it",
                            socket, entry));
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

        // a clear in flight may let the line through unpoisoned
        if ((owner & failed & ~clearing) == 0) poison_expected[address].optional = 1;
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
            check_order(entry, answered);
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

    // a forwarded response sent on the link before the failure that decided a walk response leaves first
    function void check_order(int entry, logic [7:0] answered);
      longint decided;
      // only a failure message keeps link order with the responses, so a walk that FAIL_SET started is not judged
      decided = -1;
      for (int s = 0; s < SOCKETS; s++) begin
        if (answered[s] && !fail_by_link[s]) return;
        if (answered[s] && fail_sent[s] > decided) decided = fail_sent[s];
      end
      for (int s = 0; s < SOCKETS; s++) begin
        if (answered[s] || !trk_link_sent[entry][s] || trk_link_cycle[entry][s] >= decided) continue;
        if (trk_forwarded[entry][s]) count_order_checked++;
        else if (!trk_answered[entry][s]) error($sformatf("walk response for entry %0d left before the response of socket %0d, sent %0d cycles ahead of the failure",
                             entry, s, decided - trk_link_cycle[entry][s]));
      end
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

// Testbench stimulus

package vcu_stimulus_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import vcu_ref_pkg::*;

  typedef struct {
    longint due;
    int entry;
    int socket;
  } scheduled_t;

  class vcu_stimulus;

    vcu_ref_model model;

    // background traffic
    bit auto_respond = 1'b0;
    int respond_min = 3;
    int respond_max = 24;
    logic [7:0] respond_sockets = 8'hff;
    int alloc_percent = 0;
    int write_percent = 0;
    logic [7:0] alloc_sockets = 8'hff;
    int alloc_failed_percent = 0;
    logic [7:0] write_owners = 8'h80;
    bit write_any_entry = 1'b0;
    logic [7:0] rewrite_owners = 8'h00;
    bit write_rotate = 1'b0;
    bit interleave = 1'b0;
    bit alloc_single = 1'b0;
    bit link_filler = 1'b0;
    logic [7:0] filler_sockets = 8'h80;

    scheduled_t scheduled [$];
    longint line_serial = 1;
    int write_bank = 0;
    bit write_turn = 1'b0;

    // expectations the register check adds to the model
    int expected_sweeps = 0;
    bit sweeps_known = 1'b1;
    int sweep_cycles_expected = 0;
    bit sweep_cycles_known = 1'b1;
    bit corr_known = 1'b1;
    logic [3:0] err_status_known = 4'hf;
    logic [2:0] bist_background = '0;
    bit bist_done_expected = 1'b0;
    bit bist_fail_expected = 1'b0;
    logic [9:0] bist_failing_expected = '0;

    // register values at a quiet point
    logic [11:0] check_address [$];
    logic [31:0] check_value [$];
    logic [31:0] check_bits [$];
    string check_name [$];

    function void expect_register(logic [11:0] address, logic [31:0] value, logic [31:0] bits, string name);
      check_address.push_back(address);
      check_value.push_back(value);
      check_bits.push_back(bits);
      check_name.push_back(name);
    endfunction

    function void register_expectations();
      check_address.delete();
      check_value.delete();
      check_bits.delete();
      check_name.delete();
      expect_register(REG_ID, ID_VALUE, '1, "ID");
      expect_register(REG_CONFIG, CONFIG_VALUE, '1, "CONFIG");
      expect_register(REG_STATUS, {8'h00, model.viral, model.mask, 8'h08}, 32'h00ff_ff0f, "STATUS");
      expect_register(REG_FAIL_SET, {24'h0, model.mask}, 32'hff, "FAIL_SET");
      expect_register(REG_FAIL_CLR, {24'h0, model.mask}, 32'hff, "FAIL_CLR");
      expect_register(REG_VIRAL, {24'h0, model.viral}, 32'hff, "VIRAL");
      expect_register(REG_ERR_STATUS, {28'h0, model.err_status}, {28'h0, err_status_known}, "ERR_STATUS");
      expect_register(REG_ERR_LOG, model.err_log, 32'h8000_ff07, "ERR_LOG");
      expect_register(REG_CNT_CORR, model.count_value(model.expect_corr), corr_known ? 32'hffff : 32'h0, "CNT_CORR");
      expect_register(REG_CNT_UNCORR, model.count_value(model.expect_uncorr), 32'hffff, "CNT_UNCORR");
      expect_register(REG_CNT_RSP_DROPPED, model.count_value(model.count_link_responses - model.count_forwarded),
                      32'hffff, "CNT_RSP_DROPPED");
      expect_register(REG_CNT_POISON, model.count_value(model.count_poison), 32'hffff, "CNT_POISON");
      expect_register(REG_CNT_SYNTH, model.count_value(model.count_synth), 32'hffff, "CNT_SYNTH");
      expect_register(REG_CNT_SWEEPS, 32'(expected_sweeps), sweeps_known ? 32'hffff : 32'h0, "CNT_SWEEPS");
      expect_register(REG_SWEEP_CYCLES, 32'(sweep_cycles_expected), sweep_cycles_known ? 32'hffff : 32'h0,
                      "SWEEP_CYCLES");
      expect_register(REG_INJECT, model.inject, 32'h0007_3f3f, "INJECT");
      expect_register(REG_BIST_CTRL, {25'h0, bist_background, 4'h0}, 32'h71, "BIST_CTRL");
      expect_register(REG_BIST_STATUS, {6'h0, bist_failing_expected, 13'h0, bist_fail_expected, bist_done_expected,
                                        1'b0}, 32'h03ff_0007, "BIST_STATUS");
    endfunction

    // snoop responses from live sockets
    function void schedule_responses(int entry, logic [7:0] pending);
      scheduled_t item;
      if (!auto_respond) return;
      for (int s = 0; s < SOCKETS; s++) begin
        if (pending[s] && !model.mask[s] && respond_sockets[s]) begin
          item.due = now_cycle() + longint'(max_int($urandom_range(respond_max, respond_min), RESPONSE_LEAD - 1));
          item.entry = entry;
          item.socket = s;
          scheduled.push_back(item);
        end
      end
    endfunction

    // answer every pair of a live socket that is still open
    function void respond_all(logic [7:0] sockets);
      scheduled_t item;
      for (int e = 0; e < TRACKER_ENTRIES; e++) begin
        logic [7:0] open;
        open = model.unanswered(e) & sockets & ~model.mask;
        for (int s = 0; s < SOCKETS; s++) begin
          if (open[s] && !model.trk_link_sent[e][s] && !is_scheduled(e, s)) begin
            item.due = now_cycle() + longint'($urandom_range(8, 1));
            if (item.due < model.trk_allocated[e] + RESPONSE_LEAD - 1) item.due = model.trk_allocated[e] + RESPONSE_LEAD - 1;
            item.entry = e;
            item.socket = s;
            scheduled.push_back(item);
          end
        end
      end
    endfunction

    function bit is_scheduled(int entry, int socket);
      foreach (scheduled[i]) begin
        if (scheduled[i].entry == entry && scheduled[i].socket == socket) return 1'b1;
      end
      foreach (link_queue[i]) begin
        if (link_queue[i][127:124] == 4'h1 && int'(link_queue[i][123:116]) == entry
            && int'(link_queue[i][115:113]) == socket) return 1'b1;
      end
      if (link_on_wire_valid && link_on_wire[127:124] == 4'h1 && int'(link_on_wire[123:116]) == entry
          && int'(link_on_wire[115:113]) == socket) return 1'b1;
      return 1'b0;
    endfunction

    function logic [112:0] random_payload();
      return {$urandom(), $urandom(), $urandom(), 17'($urandom())};
    endfunction

    function logic [127:0] random_filler();
      return {$urandom(), $urandom(), $urandom(), $urandom()};
    endfunction

    function int pick_socket(logic [7:0] sockets);
      int choices [$];
      for (int s = 0; s < SOCKETS; s++) begin
        if (sockets[s]) choices.push_back(s);
      end
      if (choices.size() == 0) return 7;
      return choices[$urandom_range(choices.size() - 1, 0)];
    endfunction

    function logic [7:0] pick_sockets(logic [7:0] sockets);
      logic [7:0] chosen;
      chosen = 8'($urandom()) & sockets;
      if (chosen == 0) chosen = 8'(1 << pick_socket(sockets));
      return chosen;
    endfunction

    function int free_entry();
      for (int tries = 0; tries < 16; tries++) begin
        int e;
        e = int'($urandom_range(TRACKER_ENTRIES - 1, 0));
        if (model.entry_free(e)) return e;
      end
      return -1;
    endfunction

    function void push_allocation(int entry, logic [7:0] pending);
      model.trk_reserved[entry] = 1'b1;
      hp_queue.push_back(hp_allocation(entry, 12'($urandom()), 3'($urandom()), pending, {$urandom(), 8'($urandom())},
                              random_filler()));
    endfunction

    function void push_random_allocation();
      int entry;
      logic [7:0] pending;
      entry = free_entry();
      if (entry < 0) return;
      pending = alloc_single ? 8'(1 << pick_socket(alloc_sockets & ~model.mask))
                             : pick_sockets(alloc_sockets & ~model.mask);
      if (int'($urandom_range(99, 0)) < alloc_failed_percent && model.mask != 0) pending |= pick_sockets(model.mask);
      push_allocation(entry, pending);
    endfunction

    // the serial times an odd constant is unique in 36 bits and sets every address bit
    function logic [46:0] new_line(int id);
      line_serial++;
      return {36'(line_serial * 64'h9_e377_9b97), 11'(id)};
    endfunction

    function void push_write(int id, logic [1:0] state, logic [7:0] owner);
      hp_queue.push_back(hp_directory_write(id / 256, id % 256, state, owner, new_line(id), random_filler()));
    endfunction

    // write over invalid lines, lines whose poison write has been seen or valid lines of rewrite_owners alone,
    // unless any line will do
    function bit push_random_write();
      if (write_rotate) write_bank = (write_bank + 1) % LANES;
      for (int tries = 0; tries < 8; tries++) begin
        int id;
        id = write_rotate ? write_bank * 256 + int'($urandom_range(255, 0)) : int'($urandom_range(DIR_ENTRIES - 1, 0));
        if (write_any_entry || model.dir_state[id] == DIR_INVALID
            || (model.dir_state[id] == DIR_VALID && model.dir_owner[id] != 0
                && (model.dir_owner[id] & ~rewrite_owners) == 0)
            || (model.dir_state[id] == DIR_POISONED && !model.poison_expected.exists(model.dir_address[id]))) begin
          push_write(id, DIR_VALID, pick_sockets(write_owners));
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // send a failure message and drop the socket's responses that have not left
    function void send_failure(int socket);
      scheduled_t kept [$];
      purge_link_socket(socket);
      foreach (scheduled[i]) begin
        if (scheduled[i].socket != socket) kept.push_back(scheduled[i]);
      end
      scheduled = kept;
      link_queue.push_back(link_failure(socket, random_filler()));
    endfunction

    // release due responses and generate background traffic
    function void step(bit link_up, bit home_up);
      if (link_up) begin
        scheduled_t kept [$];
        foreach (scheduled[i]) begin
          if (scheduled[i].due <= now_cycle()) begin
            if (!model.mask[scheduled[i].socket] && model.unanswered(scheduled[i].entry)[scheduled[i].socket]) begin
              link_queue.push_back(link_response(scheduled[i].entry, scheduled[i].socket, random_payload()));
            end
          end else begin
            kept.push_back(scheduled[i]);
          end
        end
        scheduled = kept;
        if (link_filler && link_queue.size() == 0) begin
          link_queue.push_back(link_viral(pick_socket(filler_sockets), random_filler()));
        end
      end
      if (home_up && hp_queue.size() < 2 && interleave) begin
        write_turn = !write_turn;
        if (!write_turn) push_random_allocation();
        else if (!push_random_write()) push_random_allocation();
      end else if (home_up && hp_queue.size() < 2) begin
        int draw;
        draw = int'($urandom_range(99, 0));
        if (draw < alloc_percent) push_random_allocation();
        else if (draw < alloc_percent + write_percent && !push_random_write()) push_random_allocation();
      end
    endfunction

    function void traffic_off();
      interleave = 1'b0;
      alloc_percent = 0;
      write_percent = 0;
      link_filler = 1'b0;
    endfunction

    // drop queued responses of a socket that has just failed
    function void purge_link_socket(int socket);
      logic [127:0] kept [$];
      foreach (link_queue[i]) begin
        if (!(link_queue[i][127:124] == 4'h1 && int'(link_queue[i][115:113]) == socket)) kept.push_back(link_queue[i]);
      end
      link_queue = kept;
    endfunction

    function new(vcu_ref_model reference);
      model = reference;
    endfunction

  endclass

endpackage
