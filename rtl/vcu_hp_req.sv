// Home pipeline request

module vcu_hp_req
  import vcu_ecc_pkg::*;
#(
  parameter int WALK_LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_se,

  // home pipeline port
  input  logic                  hp_req_valid,
  input  logic [127:0]          hp_req_data,
  output logic                  hp_req_ready,

  input  logic                  hold,
  input  logic [7:0]            mask,

  // error injection
  input  logic                  inject_armed,
  input  logic                  inject_flip_a,
  input  logic [5:0]            inject_bit_a,
  input  logic                  inject_flip_b,
  input  logic [5:0]            inject_bit_b,
  output logic                  inject_used,

  // directory writes to the lanes
  input  logic [WALK_LANES-1:0] home_busy,
  output logic [WALK_LANES-1:0] home_load,
  output logic [7:0]            home_index,
  output logic [63:0]           home_word,
  output logic                  home_flip_a,
  output logic [5:0]            home_bit_a,
  output logic                  home_flip_b,
  output logic [5:0]            home_bit_b,

  // tracker allocation
  output logic [1:0]            alloc_valid,
  output logic [6:0]            alloc_index,
  output logic [63:0]           alloc_record,
  input  logic [1:0]            alloc_grant,

  // pending map write
  output logic                  map_valid,
  output logic [7:0]            map_entry,
  output logic [7:0]            map_bits,

  // allocation response
  output logic                  synth_valid,
  output logic [7:0]            synth_entry,
  output logic [7:0]            synth_sockets,
  output logic [11:0]           synth_txn,
  output logic [2:0]            synth_requester,
  output logic [39:0]           synth_addr,
  output logic                  slot_release,

  // allocations accepted and not yet written to the map
  output logic [2:0]            waiting_valid,
  output logic [2:0][7:0]       waiting_entry,

  output logic                  hp_bad,
  output logic                  busy
);

  localparam logic [3:0] OP_DIR_WRITE = 4'h1;
  localparam logic [3:0] OP_ALLOC     = 4'h2;

  logic         push;
  logic         pop;
  logic         head_valid;
  logic         head_load;
  logic         head_clk;
  logic [127:0] head;
  logic         next_valid;
  logic         next_load;
  logic         next_clk;
  logic [127:0] next;
  logic [56:0]  arriving_payload;
  logic [63:0]  arriving_word;
  logic [13:0]  arriving_check;
  logic [13:0]  head_check;
  logic [13:0]  next_check;

  logic [3:0]   op;
  logic [2:0]   bank;
  logic         bank_ok;
  logic [1:0]   state;
  logic         dir_write;
  logic         alloc;
  logic         dispatch_write;
  logic         dispatch_alloc;
  logic         drop;
  logic [56:0]  payload;

  logic         alloc_held;
  logic [7:0]   alloc_entry;
  logic         alloc_clk;
  logic         granted;
  logic [7:0]   alloc_pending;
  logic [7:0]   alloc_failed;

  // Buffer two requests behind a registered ready
  // The second register is only filled while the head waits, so the head is always the older.
  assign push = hp_req_valid && hp_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      head_valid <= (head_valid && !pop) || next_valid || push;
      next_valid <= next_valid ? !pop || push : push && head_valid && !pop;
    end
  end

  assign head_load = push && (!head_valid || (pop && !next_valid));
  assign next_load = push && !head_load;

  // Encode a directory write as it arrives; state 11 is stored invalid
  // The Hamming parity and the byte parities of the payload are made from the port, and the
  // overall parity is finished from them at the head, so neither side carries a whole tree.
  // Other requests carry meaningless check bits.
  assign arriving_payload = {(hp_req_data[112:111] == 2'b11) ? STATE_INVALID : hp_req_data[112:111],
                             hp_req_data[110:103], hp_req_data[46:0]};

  vcu_ecc_encode u_encode (
    .payload (arriving_payload),
    .word    (arriving_word)
  );

  always_comb begin
    arriving_check[5:0] = arriving_word[PARITY_LSB +: 6];
    for (int part = 0; part < 7; part++) begin
      arriving_check[6 + part] = ^arriving_payload[8 * part +: 8];
    end
    arriving_check[13] = arriving_payload[56];
  end

  vcu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load || (pop && next_valid) || !rst_n),
    .test_enable (test_se),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head       <= head_load ? hp_req_data : next;
    head_check <= head_load ? arriving_check : next_check;
  end

  vcu_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_load || !rst_n),
    .test_enable (test_se),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next       <= hp_req_data;
    next_check <= arriving_check;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hp_req_ready <= 1'b0;
    end else begin
      hp_req_ready <= !hold && !(next_valid ? !pop || push : push && head_valid && !pop);
    end
  end

  // Report allocations not yet in the pending map, so responses to them wait
  assign waiting_valid[0] = head_valid && (head[127:124] == OP_ALLOC);
  assign waiting_entry[0] = head[123:116];
  assign waiting_valid[1] = next_valid && (next[127:124] == OP_ALLOC);
  assign waiting_entry[1] = next[123:116];
  assign waiting_valid[2] = alloc_held;
  assign waiting_entry[2] = alloc_entry;

  // Decode the head
  assign op        = head[127:124];
  assign bank      = head[123:121];
  assign bank_ok   = (32'(bank) < WALK_LANES);
  assign state     = head[112:111];
  assign dir_write = (op == OP_DIR_WRITE) && bank_ok;
  assign alloc     = (op == OP_ALLOC);

  assign dispatch_write = head_valid && !hold && dir_write && !home_busy[bank];
  assign dispatch_alloc = head_valid && !hold && alloc && !alloc_held;
  assign drop           = head_valid && !hold && !dir_write && !alloc;
  assign pop            = dispatch_write || dispatch_alloc || drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hp_bad <= 1'b0;
    end else begin
      hp_bad <= drop || (dispatch_write && state == 2'b11);
    end
  end

  // Send a directory write to its lane
  assign payload   = {(state == 2'b11) ? STATE_INVALID : state, head[110:103], head[46:0]};
  assign home_word = {^head_check, head_check[5:0], payload};

  for (genvar lane = 0; lane < WALK_LANES; lane++) begin : g_load
    assign home_load[lane] = dispatch_write && (bank == 3'(lane));
  end

  assign home_index  = head[120:113];
  assign home_flip_a = inject_armed && inject_flip_a;
  assign home_bit_a  = inject_bit_a;
  assign home_flip_b = inject_armed && inject_flip_b;
  assign home_bit_b  = inject_bit_b;
  assign inject_used = dispatch_write && inject_armed;

  // Hold one allocation until its tracker lane grants it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_held <= 1'b0;
    end else if (dispatch_alloc) begin
      alloc_held <= 1'b1;
    end else if (granted) begin
      alloc_held <= 1'b0;
    end
  end

  vcu_clock_gate u_alloc_gate (
    .clk         (clk),
    .enable      (dispatch_alloc || !rst_n),
    .test_enable (test_se),
    .gated_clk   (alloc_clk)
  );

  // Record: valid, pending vector, requester, transaction ID, line address
  always_ff @(posedge alloc_clk) begin
    alloc_entry  <= head[123:116];
    alloc_record <= {1'b1, head[100:93], head[103:101], head[115:104], head[39:0]};
  end

  assign alloc_valid[0] = alloc_held && !alloc_entry[7];
  assign alloc_valid[1] = alloc_held && alloc_entry[7];
  assign alloc_index    = alloc_entry[6:0];
  assign granted        = (alloc_grant != 2'b00);

  // Write live bits without failed sockets and answer those at once
  assign alloc_pending = alloc_record[62:55];
  assign alloc_failed  = alloc_pending & mask;
  assign map_valid     = granted;
  assign map_entry     = alloc_entry;
  assign map_bits      = alloc_pending & ~mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synth_valid  <= 1'b0;
      slot_release <= 1'b0;
    end else begin
      synth_valid  <= granted && (alloc_failed != 8'd0);
      slot_release <= granted && (alloc_failed == 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (granted) begin
      synth_entry     <= alloc_entry;
      synth_sockets   <= alloc_failed;
      synth_txn       <= alloc_record[51:40];
      synth_requester <= alloc_record[54:52];
      synth_addr      <= alloc_record[39:0];
    end
  end

  assign busy = head_valid || alloc_held || synth_valid;

endmodule
