// Link intake

module vcu_link_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_se,

  // link port
  input  logic         link_valid,
  input  logic [127:0] link_data,
  output logic         link_credit,
  input  logic         credit_start,

  // response queue slot
  output logic         slot_want,
  input  logic         slot_ok,

  // allocations accepted at the home pipeline port and not yet in the pending map
  input  logic [2:0]      alloc_waiting,
  input  logic [2:0][7:0] alloc_entry,

  // intake stage, acted on in the cycle after edge L
  output logic         rsp_valid,
  output logic [7:0]   rsp_entry,
  output logic [2:0]   rsp_socket,
  output logic [123:0] rsp_payload,
  output logic         fail_valid,
  output logic [2:0]   fail_socket,
  output logic         viral_valid,
  output logic [2:0]   viral_socket,
  output logic         link_bad,

  output logic         busy
);

  localparam logic [3:0] TYPE_RESPONSE = 4'h1;
  localparam logic [3:0] TYPE_FAILURE  = 4'h2;
  localparam logic [3:0] TYPE_VIRAL    = 4'h3;

  logic         in_valid;
  logic [127:0] in_data;

  logic         head_valid;
  logic [127:0] head_data;
  logic         head_response;
  logic         head_blocked;
  logic         pop;

  logic         stage_valid;
  logic [127:0] stage_data;
  logic [3:0]   stage_type;

  logic [4:0]   owed;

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

  // Buffer messages against the link's credits
  vcu_fifo #(
    .WIDTH (128),
    .DEPTH (16)
  ) u_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_se    (test_se),
    .push       (in_valid),
    .push_data  (in_data),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .full       (),
    .count      ()
  );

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

  always_ff @(posedge clk) begin
    stage_data <= head_data;
  end

  // Decode the intake stage
  assign stage_type   = stage_data[127:124];
  assign rsp_valid    = stage_valid && (stage_type == TYPE_RESPONSE);
  assign rsp_entry    = stage_data[123:116];
  assign rsp_socket   = stage_data[115:113];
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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed        <= 5'd0;
      link_credit <= 1'b0;
    end else begin
      owed        <= owed - 5'(owed != 5'd0) + 5'(pop) + (credit_start ? 5'd16 : 5'd0);
      link_credit <= (owed != 5'd0);
    end
  end

  assign busy = in_valid || head_valid || stage_valid;

endmodule
