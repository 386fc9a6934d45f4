// Link intake

module vcu_link_intake (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_se,

  // link port
  input  logic            link_valid,
  input  logic [127:0]    link_data,
  output logic            link_credit,
  input  logic            credit_start,

  // response queue slot
  output logic            slot_want,
  input  logic            slot_ok,

  // allocations accepted at the home pipeline port and not yet in the pending map
  input  logic [2:0]      alloc_waiting,
  input  logic [2:0][7:0] alloc_entry,

  // intake stage, acted on in the cycle after edge L
  output logic            rsp_valid,
  output logic [7:0]      rsp_entry,
  output logic [15:0]     rsp_group,
  output logic [15:0]     rsp_member,
  output logic [7:0]      rsp_bit,
  output logic [15:0]     rsp_clear_group,
  output logic [15:0]     rsp_clear_member,
  output logic [123:0]    rsp_payload,
  output logic            fail_valid,
  output logic [2:0]      fail_socket,
  output logic            viral_valid,
  output logic [2:0]      viral_socket,
  output logic            link_bad,

  output logic            busy
);

  localparam logic [3:0] TYPE_RESPONSE = 4'h1;
  localparam logic [3:0] TYPE_FAILURE  = 4'h2;
  localparam logic [3:0] TYPE_VIRAL    = 4'h3;

  logic         in_valid;
  logic [127:0] in_data;

  logic         stored_valid;
  logic [127:0] stored_data;
  logic         store_push;
  logic         store_pop;

  logic         head_valid;
  logic [127:0] head_data;
  logic         head_load;
  logic         head_clk;
  logic         head_response;
  logic         head_blocked;
  logic         pop;

  logic         stage_valid;
  logic [127:0] stage_data;
  logic [3:0]   stage_type;

  logic [4:0]   owed;
  logic [4:0]   owed_base;

  // Register the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= link_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= link_data;
  end

  // Buffer messages against the link's credits: a head register and 15 behind it
  // A message goes straight to the head when nothing waits before it, so an idle intake
  // adds no cycle.
  assign head_load  = !head_valid || pop;
  assign store_pop  = head_load && stored_valid;
  assign store_push = in_valid && !(head_load && !stored_valid);

  vcu_fifo #(
    .WIDTH (128),
    .DEPTH (15)
  ) u_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_se    (test_se),
    .push       (store_push),
    .push_data  (in_data),
    .pop        (store_pop),
    .head_valid (stored_valid),
    .head_data  (stored_data),
    .full       ()
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= stored_valid || in_valid;
    end
  end

  vcu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load || !rst_n),
    .test_enable (test_se),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= stored_valid ? stored_data : in_data;
  end

  // Move the head into the intake stage; a response waits for a response queue slot
  // A response also waits for an allocation of its entry that the home pipeline port has
  // accepted, so it never finds its bit still clear and is dropped.
  assign head_response = (head_data[127:124] == TYPE_RESPONSE);
  assign head_blocked  = (alloc_waiting[0] && alloc_entry[0] == head_data[123:116])
                      || (alloc_waiting[1] && alloc_entry[1] == head_data[123:116])
                      || (alloc_waiting[2] && alloc_entry[2] == head_data[123:116]);
  assign slot_want     = head_valid && head_response && !head_blocked;
  assign pop           = head_valid && (!head_response || slot_ok);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= pop;
    end
  end

  // Decode the entry and socket one-hot on the way in, for the pending map
  // The map's read and its clear each get their own copy of the entry, to halve the load.
  always_ff @(posedge clk) begin
    stage_data       <= head_data;
    rsp_group        <= 16'd1 << head_data[123:120];
    rsp_member       <= 16'd1 << head_data[119:116];
    rsp_bit          <= 8'd1 << head_data[115:113];
    rsp_clear_group  <= 16'd1 << head_data[123:120];
    rsp_clear_member <= 16'd1 << head_data[119:116];
  end

  // Decode the intake stage
  assign stage_type   = stage_data[127:124];
  assign rsp_valid    = stage_valid && (stage_type == TYPE_RESPONSE);
  assign rsp_entry    = stage_data[123:116];
  assign rsp_payload  = stage_data[123:0];
  assign fail_valid   = stage_valid && (stage_type == TYPE_FAILURE);
  assign fail_socket  = stage_data[115:113];
  assign viral_valid  = stage_valid && (stage_type == TYPE_VIRAL);
  assign viral_socket = stage_data[115:113];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_bad <= 1'b0;
    end else begin
      link_bad <= stage_valid && (stage_type == 4'h0 || stage_type > TYPE_VIRAL);
    end
  end

  // Return credits one per cycle
  assign owed_base = owed - 5'(owed != 5'd0) + (credit_start ? 5'd16 : 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed        <= 5'd0;
      link_credit <= 1'b0;
    end else begin
      owed        <= pop ? owed_base + 5'd1 : owed_base;
      link_credit <= (owed != 5'd0);
    end
  end

  assign busy = in_valid || stored_valid || head_valid || stage_valid;

endmodule
