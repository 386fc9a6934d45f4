// Link intake partner

module vcu_link_model (
  input  logic         clk,
  input  logic         channel_rst_n,
  output logic         valid,
  output logic [127:0] data,
  input  logic         credit
);

  import vcu_ref_pkg::*;

  bit enabled = 0;
  bit seen_reset = 0;
  int credits = 0;
  int sent = 0;
  int credits_returned = 0;
  longint first_credit_cycle = -1;

  initial begin
    valid = 1'b0;
    data = '0;
  end

  // count returned credits
  always @(posedge clk) begin
    if (channel_rst_n === 1'b0) begin
      seen_reset = 1'b1;
      credits = 0;
      credits_returned = 0;
      first_credit_cycle = -1;
      link_queue.delete();
    end else if (enabled && seen_reset && credit === 1'b1) begin
      credits++;
      credits_returned++;
      if (first_credit_cycle < 0) first_credit_cycle = now_cycle();
      if (credits > 16) report($sformatf("link holds %0d credits, more than the 16 buffer entries", credits));
    end
  end

  // send one message per cycle while a credit is held
  always @(negedge clk) begin
    valid <= 1'b0;
    link_on_wire_valid = 1'b0;
    if (enabled && seen_reset && channel_rst_n === 1'b1 && credits > 0 && link_queue.size() > 0) begin
      link_on_wire = link_queue.pop_front();
      link_on_wire_valid = 1'b1;
      valid <= 1'b1;
      data <= link_on_wire;
      credits--;
      sent++;
    end
  end

endmodule
