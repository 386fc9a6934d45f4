// Four-state check after reset

module vcu_xcheck_tb;

  localparam int RESET_APB_CYCLES = 8;
  localparam int CHECK_CORE_CYCLES = 600;

  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_apb_n = 1'b0;
  int   checked = 0;
  int   unknown = 0;
  bit   checking = 1'b0;

  logic         link_credit;
  logic         link_rst_n;
  logic         viral_active;
  logic [7:0]   viral_sockets;
  logic [7:0]   viral_failed;
  logic         hp_req_ready;
  logic         hp_rsp_valid;
  logic         hp_rst_n;
  logic         poison_valid;
  logic         poison_rst_n;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mbist_done;
  logic         test_mbist_fail;

  // Core at 1 ns, APB at 10 ns with an unrelated phase
  always #0.5 clk_core = ~clk_core;
  initial begin
    #2.3;
    forever #5 clk_apb = ~clk_apb;
  end

  bolide_vcu dut (
    .clk_core        (clk_core),
    .clk_apb         (clk_apb),
    .rst_core_n      (rst_core_n),
    .rst_apb_n       (rst_apb_n),
    .link_valid      (1'b0),
    .link_data       (128'd0),
    .link_credit     (link_credit),
    .link_rst_n      (link_rst_n),
    .viral_active    (viral_active),
    .viral_sockets   (viral_sockets),
    .viral_failed    (viral_failed),
    .hp_req_valid    (1'b0),
    .hp_req_data     (128'd0),
    .hp_req_ready    (hp_req_ready),
    .hp_rsp_valid    (hp_rsp_valid),
    .hp_rsp_data     (),
    .hp_rsp_ready    (1'b1),
    .hp_rst_n        (hp_rst_n),
    .poison_valid    (poison_valid),
    .poison_data     (),
    .poison_credit   (1'b0),
    .poison_rst_n    (poison_rst_n),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'd0),
    .apb_pwdata      (32'd0),
    .apb_prdata      (),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .test_mode       (1'b0),
    .test_se         (1'b0),
    .test_mbist      (1'b0),
    .test_si         (16'd0),
    .test_so         (),
    .test_mbist_done (test_mbist_done),
    .test_mbist_fail (test_mbist_fail)
  );

  // Count the unknown control outputs, naming the first twenty
  int shown = 0;

  function automatic int unknown_output(string when, string name, logic [7:0] value);
    if (!$isunknown(value))
      return 0;
    if (shown < 20)
      $display("XCHECK %s: %s is %0b", when, name, value);
    shown++;
    return 1;
  endfunction

  function automatic int report_unknown(string when);
    int count = 0;
    count += unknown_output(when, "link_credit", 8'(link_credit));
    count += unknown_output(when, "link_rst_n", 8'(link_rst_n));
    count += unknown_output(when, "viral_active", 8'(viral_active));
    count += unknown_output(when, "viral_sockets", viral_sockets);
    count += unknown_output(when, "viral_failed", viral_failed);
    count += unknown_output(when, "hp_req_ready", 8'(hp_req_ready));
    count += unknown_output(when, "hp_rsp_valid", 8'(hp_rsp_valid));
    count += unknown_output(when, "hp_rst_n", 8'(hp_rst_n));
    count += unknown_output(when, "poison_valid", 8'(poison_valid));
    count += unknown_output(when, "poison_rst_n", 8'(poison_rst_n));
    count += unknown_output(when, "apb_pready", 8'(apb_pready));
    count += unknown_output(when, "apb_pslverr", 8'(apb_pslverr));
    count += unknown_output(when, "test_mbist_done", 8'(test_mbist_done));
    count += unknown_output(when, "test_mbist_fail", 8'(test_mbist_fail));
    return count;
  endfunction

  // Check every control output in the middle of each core cycle once the resets have ended
  always @(negedge clk_core) begin
    if (checking) begin
      int found;
      found = report_unknown($sformatf("%0t ps", $time));
      unknown += found;
      checked++;
    end
  end

  initial begin
    int at_start;

    // Show that the run starts from X
    #0.1;
    at_start = report_unknown("start");
    shown = 0;
    $display("XCHECK %0d control outputs unknown at the start", at_start);

    // Hold both resets over eight APB cycles, then release them together on a core edge
    repeat (RESET_APB_CYCLES) @(posedge clk_apb);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
    $display("XCHECK resets released at %0t", $time);

    // Check from the first core cycle after the release
    @(posedge clk_core);
    checking = 1'b1;
    for (int cycle = 0; cycle < CHECK_CORE_CYCLES; cycle += 100) begin
      repeat (100) @(posedge clk_core);
      $display("XCHECK %0d core cycles checked, %0d unknown values", checked, unknown);
    end
    checking = 1'b0;

    if (at_start == 0)
      $display("XCHECK FAIL: no control output was unknown at the start, so the run did not start from X");
    else if (unknown != 0)
      $display("XCHECK FAIL: %0d unknown control output values after reset", unknown);
    else
      $display("XCHECK PASS: %0d core cycles, every control output 0 or 1", checked);
    $finish;
  end

endmodule
