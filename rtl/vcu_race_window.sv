// Response and walk race window

module vcu_race_window (
  // response in the cycle after its intake stage
  input  logic            rsp_valid,
  input  logic [7:0]      rsp_entry,
  input  logic [7:0]      rsp_bit,
  input  logic            rsp_live,

  // walk entries between R+1 and R+2 in each tracker lane
  input  logic [1:0]      walk_valid,
  input  logic [1:0][6:0] walk_index,

  output logic [1:0][7:0] walk_exclude,
  output logic            rsp_forward,
  output logic            rsp_drop
);

  // Leave the response's socket out of a walk on the same entry
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic same_entry;

    assign same_entry         = rsp_valid && walk_valid[lane] && (rsp_entry == {1'(lane), walk_index[lane]});
    assign walk_exclude[lane] = same_entry ? rsp_bit : 8'd0;
  end

  // Forward while the bit is live, else the walk has answered it
  assign rsp_forward = rsp_valid && rsp_live;
  assign rsp_drop    = rsp_valid && !rsp_live;

endmodule
