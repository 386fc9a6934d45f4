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

  logic [127:0] queue [$];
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
      queue.delete();
    end else if (req_valid && req_ready === 1'b1) begin
      void'(queue.pop_front());
      accepted++;
    end
  end

  // hold valid and data until ready
  always @(negedge clk) begin
    req_valid <= enabled && channel_rst_n === 1'b1 && queue.size() > 0;
    if (queue.size() > 0) req_data <= queue[0];
    rsp_ready <= ready_percent >= 100 || int'($urandom_range(99, 0)) < ready_percent;
  end

  function automatic void push(logic [127:0] request);
    queue.push_back(request);
  endfunction

endmodule
