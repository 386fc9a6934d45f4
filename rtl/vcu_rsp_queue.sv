// Response queue

module vcu_rsp_queue (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_se,

  // slot reservation
  input  logic [1:0]      trk_slot_want,
  output logic [1:0]      trk_slot_ok,
  input  logic            intake_slot_want,
  output logic            intake_slot_ok,
  input  logic [1:0]      trk_release,
  input  logic            alloc_release,

  // forwarded response, decided in the cycle after the intake stage
  input  logic            fwd_present,
  input  logic            fwd_valid,
  input  logic [123:0]    fwd_payload,

  // walk responses
  input  logic [1:0]      walk_valid,
  input  logic [1:0][6:0] walk_index,
  input  logic [1:0][7:0] walk_sockets,
  input  logic [1:0][11:0] walk_txn,
  input  logic [1:0][2:0] walk_requester,
  input  logic [1:0][39:0] walk_addr,

  // allocation response
  input  logic            alloc_valid,
  input  logic [7:0]      alloc_entry,
  input  logic [7:0]      alloc_sockets,
  input  logic [11:0]     alloc_txn,
  input  logic [2:0]      alloc_requester,
  input  logic [39:0]     alloc_addr,

  // home pipeline port
  output logic            hp_rsp_valid,
  output logic [127:0]    hp_rsp_data,
  input  logic            hp_rsp_ready,

  output logic [1:0]      synth_count,
  output logic            busy
);

  localparam logic [3:0] KIND_FORWARDED = 4'h1;
  localparam logic [3:0] KIND_WALK      = 4'h2;
  localparam logic [3:0] KIND_ALLOC     = 4'h3;

  logic [4:0]       free_slots;
  logic             free_ge2;
  logic             free_ge3;
  logic             fwd_drop;
  logic             pop_q;
  logic [4:0]       free_base;
  logic [1:0]       granted;

  logic [4:0]       write_ptr;
  logic [4:0]       read_ptr;
  logic             empty;
  logic             pop;
  logic [4:0]       read_next;
  logic             out_clk;

  logic [1:0]       synth_total;
  logic [1:0]       offset_alloc;
  logic [1:0]       offset_fwd;
  logic [4:0]       tail;
  logic             fwd_held;
  logic [15:0]      write_spot;
  logic [15:0]      tail_spot;
  logic [15:0]      walk1_spot;
  logic [15:0]      alloc_spot;
  logic [15:0]      fwd_spot;

  logic [127:0]     walk_word [2];
  logic [127:0]     alloc_word;
  logic [127:0]     fwd_word;
  logic [15:0]      entry_clk;
  logic [127:0]     entry [16];

  // Grant slots: tracker lanes first, then the intake
  assign free_ge2         = (free_slots >= 5'd2);
  assign free_ge3         = (free_slots >= 5'd3);
  assign trk_slot_ok[0]   = trk_slot_want[0] && (free_slots != 5'd0);
  assign trk_slot_ok[1]   = trk_slot_want[1] && (trk_slot_ok[0] ? free_ge2 : (free_slots != 5'd0));
  assign intake_slot_ok   = intake_slot_want
                         && ((trk_slot_ok == 2'b11) ? free_ge3
                           : (trk_slot_ok != 2'b00) ? free_ge2
                           :                          (free_slots != 5'd0));

  // Count free slots; a dropped response and a pop give theirs back a cycle later
  // Returns are summed from registers ahead of the grants, which only pick the result.
  assign free_base = free_slots
                   + 5'(trk_release[0]) + 5'(trk_release[1]) + 5'(alloc_release)
                   + 5'(fwd_drop) + 5'(pop_q);
  assign granted   = 2'(trk_slot_ok[0]) + 2'(trk_slot_ok[1]) + 2'(intake_slot_ok);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slots <= 5'd16;
      fwd_drop   <= 1'b0;
      pop_q      <= 1'b0;
    end else begin
      fwd_drop   <= fwd_present && !fwd_valid;
      pop_q      <= pop;
      case (granted)
        2'd0:    free_slots <= free_base;
        2'd1:    free_slots <= free_base - 5'd1;
        2'd2:    free_slots <= free_base - 5'd2;
        default: free_slots <= free_base - 5'd3;
      endcase
    end
  end

  // Format the responses
  assign walk_word[0] = {KIND_WALK, 1'b0, walk_index[0], 3'd0, walk_sockets[0], walk_txn[0],
                         walk_requester[0], 50'd0, walk_addr[0]};
  assign walk_word[1] = {KIND_WALK, 1'b1, walk_index[1], 3'd0, walk_sockets[1], walk_txn[1],
                         walk_requester[1], 50'd0, walk_addr[1]};
  assign alloc_word   = {KIND_ALLOC, alloc_entry, 3'd0, alloc_sockets, alloc_txn,
                         alloc_requester, 50'd0, alloc_addr};
  assign fwd_word     = {KIND_FORWARDED, fwd_payload};

  // Place this cycle's responses in order: walk lane 0, walk lane 1, allocation, forwarded
  // The forwarded response is written at its place whether or not it is forwarded, since
  // its slot is reserved. Its late decision is only registered, and the tail counts it in
  // the next cycle. Places are one-hot rotations of a one-hot write pointer, so the entry
  // selects carry no adder.
  assign tail         = write_ptr + 5'(fwd_held);
  assign tail_spot    = fwd_held ? {write_spot[14:0], write_spot[15]} : write_spot;
  assign offset_alloc = 2'(walk_valid[0]) + 2'(walk_valid[1]);
  assign offset_fwd   = offset_alloc + 2'(alloc_valid);
  assign synth_total  = offset_fwd;
  assign walk1_spot   = walk_valid[0] ? {tail_spot[14:0], tail_spot[15]} : tail_spot;

  always_comb begin
    case (offset_alloc)
      2'd0:    alloc_spot = tail_spot;
      2'd1:    alloc_spot = {tail_spot[14:0], tail_spot[15]};
      default: alloc_spot = {tail_spot[13:0], tail_spot[15:14]};
    endcase
    case (offset_fwd)
      2'd0:    fwd_spot = tail_spot;
      2'd1:    fwd_spot = {tail_spot[14:0], tail_spot[15]};
      2'd2:    fwd_spot = {tail_spot[13:0], tail_spot[15:14]};
      default: fwd_spot = {tail_spot[12:0], tail_spot[15:13]};
    endcase
  end

  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic       take_walk0;
    logic       take_walk1;
    logic       take_alloc;
    logic       take_fwd;

    assign take_walk0 = walk_valid[0] && tail_spot[e];
    assign take_walk1 = walk_valid[1] && walk1_spot[e];
    assign take_alloc = alloc_valid && alloc_spot[e];
    assign take_fwd   = fwd_present && fwd_spot[e];

    vcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_walk0 || take_walk1 || take_alloc || take_fwd || !rst_n),
      .test_enable (test_se),
      .gated_clk   (entry_clk[e])
    );

    logic [127:0] data;

    always_ff @(posedge entry_clk[e]) begin
      if (take_walk0) begin
        data <= walk_word[0];
      end else if (take_walk1) begin
        data <= walk_word[1];
      end else if (take_alloc) begin
        data <= alloc_word;
      end else begin
        data <= fwd_word;
      end
    end

    assign entry[e] = data;
  end

  // Advance pointers
  // hp_rsp_ready arrives late in the cycle, so it only selects a pointer made ahead and
  // enables one clock gate rather than the whole output register.
  assign empty     = (write_ptr == read_ptr) && !fwd_held;
  assign pop       = !empty && (!hp_rsp_valid || hp_rsp_ready);
  assign read_next = read_ptr + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr  <= 5'd0;
      write_spot <= 16'd1;
      fwd_held   <= 1'b0;
      read_ptr   <= 5'd0;
    end else begin
      write_ptr  <= tail + 5'(offset_fwd);
      write_spot <= fwd_spot;
      fwd_held   <= fwd_valid;
      read_ptr   <= pop ? read_next : read_ptr;
    end
  end

  // Drive the port from its register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hp_rsp_valid <= 1'b0;
    end else begin
      hp_rsp_valid <= pop || (hp_rsp_valid && !hp_rsp_ready);
    end
  end

  vcu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (pop || !rst_n),
    .test_enable (test_se),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    hp_rsp_data <= entry[read_ptr[3:0]];
  end

  assign synth_count = synth_total;
  assign busy        = !empty || hp_rsp_valid;

endmodule
