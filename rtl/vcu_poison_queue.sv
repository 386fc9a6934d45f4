// Poison gather and queue

module vcu_poison_queue #(
  parameter int WALK_LANES = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_se,

  // lane hit FIFOs
  input  logic [WALK_LANES-1:0]       hit_valid,
  input  logic [WALK_LANES-1:0][63:0] hit_data,
  output logic [WALK_LANES-1:0]       hit_pop,

  // poison port
  output logic                        poison_valid,
  output logic [63:0]                 poison_data,
  input  logic                        poison_credit,

  output logic                        poison_sent,
  output logic                        busy
);

  localparam int PAIRS     = WALK_LANES / 2;
  localparam int PAIR_BITS = (PAIRS > 1) ? $clog2(PAIRS) : 1;

  logic [PAIRS-1:0]       pair_valid;
  logic [PAIRS-1:0][63:0] pair_data;
  logic [PAIRS-1:0]       pair_prefer_odd;
  logic [PAIRS-1:0]       pair_take;

  logic [PAIR_BITS-1:0]   turn;
  logic                   queue_push;
  logic [63:0]            queue_push_data;
  logic                   queue_valid;
  logic [63:0]            queue_head;
  logic                   queue_full;
  logic                   send;

  logic                   credit_in;
  logic [4:0]             credits;

  // Merge lanes in pairs, alternating within a pair
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic even_ready;
    logic odd_ready;
    logic pick_odd;
    logic load;

    assign even_ready            = hit_valid[2*p];
    assign odd_ready             = hit_valid[2*p+1];
    assign pick_odd              = odd_ready && (pair_prefer_odd[p] || !even_ready);
    assign load                  = !pair_valid[p] && (even_ready || odd_ready);
    assign hit_pop[2*p]          = load && !pick_odd;
    assign hit_pop[2*p+1]        = load && pick_odd;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_valid[p]      <= 1'b0;
        pair_prefer_odd[p] <= 1'b0;
      end else begin
        if (load) begin
          pair_valid[p]      <= 1'b1;
          pair_prefer_odd[p] <= !pick_odd;
        end else if (pair_take[p]) begin
          pair_valid[p] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        pair_data[p] <= pick_odd ? hit_data[2*p+1] : hit_data[2*p];
      end
    end
  end

  // Take one pair per cycle in round-robin order, starting at the turn
  always_comb begin
    pair_take       = '0;
    queue_push_data = pair_data[0];
    for (int step = PAIRS - 1; step >= 0; step--) begin
      for (int p = 0; p < PAIRS; p++) begin
        if ((int'(turn) + step == p || int'(turn) + step == p + PAIRS) && pair_valid[p] && !queue_full) begin
          pair_take       = '0;
          pair_take[p]    = 1'b1;
          queue_push_data = pair_data[p];
        end
      end
    end
  end

  assign queue_push = (pair_take != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else if (queue_push) begin
      for (int p = 0; p < PAIRS; p++) begin
        if (pair_take[p]) begin
          turn <= (p == PAIRS - 1) ? '0 : PAIR_BITS'(p + 1);
        end
      end
    end
  end

  vcu_fifo #(
    .WIDTH (64),
    .DEPTH (16)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_se    (test_se),
    .push       (queue_push),
    .push_data  (queue_push_data),
    .pop        (send),
    .head_valid (queue_valid),
    .head_data  (queue_head),
    .full       (queue_full)
  );

  // Send one write per credit
  // The counter is held at zero in reset together with the controller's channel.
  assign send = queue_valid && ((credits != 5'd0) || credit_in);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in    <= 1'b0;
      credits      <= 5'd0;
      poison_valid <= 1'b0;
    end else begin
      credit_in    <= poison_credit;
      credits      <= credits + 5'(credit_in) - 5'(send);
      poison_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      poison_data <= queue_head;
    end
  end

  assign poison_sent = poison_valid;
  assign busy        = (pair_valid != '0) || queue_valid;

endmodule
