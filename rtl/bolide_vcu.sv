// BOLIDE-VCU top

module bolide_vcu #(
  parameter int WALK_LANES = 8
) (
  // clocks and resets
  input  logic         clk_core,
  input  logic         clk_apb,
  input  logic         rst_core_n,
  input  logic         rst_apb_n,

  // link intake
  input  logic         link_valid,
  input  logic [127:0] link_data,
  output logic         link_credit,
  output logic         link_rst_n,

  // viral
  output logic         viral_active,
  output logic [7:0]   viral_sockets,
  output logic [7:0]   viral_failed,

  // home pipeline request
  input  logic         hp_req_valid,
  input  logic [127:0] hp_req_data,
  output logic         hp_req_ready,

  // home pipeline response
  output logic         hp_rsp_valid,
  output logic [127:0] hp_rsp_data,
  input  logic         hp_rsp_ready,
  output logic         hp_rst_n,

  // poison
  output logic         poison_valid,
  output logic [63:0]  poison_data,
  input  logic         poison_credit,
  output logic         poison_rst_n,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // test
  input  logic         test_mode,
  input  logic         test_se,
  input  logic         test_mbist,
  input  logic [15:0]  test_si,
  output logic [15:0]  test_so,
  output logic         test_mbist_done,
  output logic         test_mbist_fail
);

endmodule
