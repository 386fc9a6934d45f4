// Memory controller poison channel partner

module vcu_mc_model (
  input  logic clk,
  input  logic channel_rst_n,
  input  logic poison_valid,
  output logic poison_credit
);

  import vcu_ref_pkg::*;

  // loop_credits are granted after reset and each is returned return_delay cycles after its write
  bit enabled = 0;
  bit seen_reset = 0;
  bit returns = 1;
  int loop_credits = 4;
  int return_delay = 0;
  int granted = 0;
  int written = 0;
  int to_grant = 0;
  longint busy_cycles = 0;
  longint due [$];

  initial poison_credit = 1'b0;

  // count grants and writes
  always @(posedge clk) begin
    if (channel_rst_n === 1'b0) begin
      seen_reset = 1'b1;
      granted = 0;
      written = 0;
      to_grant = loop_credits;
      due.delete();
    end else if (enabled && seen_reset) begin
      if (poison_credit) granted++;
      if (poison_valid === 1'b1) begin
        written++;
        busy_cycles++;
        if (written > granted) report($sformatf("poison write %0d with only %0d credits granted", written, granted));
        if (returns) due.push_back(now_cycle() + return_delay);
      end
      if (granted - written > 16) report("memory controller holds more than 16 unused poison credits");
    end
  end

  // grant from the first cycle after the channel reset rises
  always @(negedge clk) begin
    poison_credit <= 1'b0;
    if (enabled && seen_reset && channel_rst_n === 1'b1) begin
      if (to_grant > 0) begin
        poison_credit <= 1'b1;
        to_grant--;
      end else if (due.size() > 0 && due[0] <= now_cycle()) begin
        poison_credit <= 1'b1;
        void'(due.pop_front());
      end
    end
  end

  function automatic void grant(int count);
    to_grant += count;
  endfunction

endmodule
