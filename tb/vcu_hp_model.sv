// Home pipeline partner

module vcu_hp_model (
  input  logic         clk,
  input  logic         channel_rst_n,
  output logic         req_valid,
  output logic [127:0] req_data,
  input  logic         req_ready,
  input  logic         rsp_valid,
  output logic         rsp_ready
);

  import vcu_ref_pkg::*;

  bit enabled = 0;
  int ready_percent = 100;
  int accepted = 0;

  initial begin
    req_valid = 1'b0;
    req_data = '0;
    rsp_ready = 1'b0;
  end

  // take the request at its transfer
  always @(posedge clk) begin
    if (!channel_rst_n) begin
      hp_queue.delete();
    end else if (req_valid && req_ready === 1'b1) begin
      void'(hp_queue.pop_front());
      accepted++;
    end
  end

  // hold valid and data until ready
  always @(negedge clk) begin
    req_valid <= enabled && channel_rst_n === 1'b1 && hp_queue.size() > 0;
    if (hp_queue.size() > 0) req_data <= hp_queue[0];
    rsp_ready <= ready_percent >= 100 || int'($urandom_range(99, 0)) < ready_percent;
  end

endmodule
