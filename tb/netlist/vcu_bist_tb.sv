// Memory BIST harness

module vcu_bist_tb;

  localparam int MACROS = 10;
  localparam int BIST_TIMEOUT_CYCLES = 40000;

  logic        clk_core = 1'b0;
  logic        clk_apb = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_apb_n = 1'b0;
  logic        test_mbist = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        test_mbist_done;
  logic        test_mbist_fail;

  int          background = 0;
  int          expect_fail = 0;
  string       fault_macro = "";
  int          errors = 0;
  longint unsigned accesses_before [MACROS];

  // Macro suffixes in the order of the failing-macro bits of BIST_STATUS
  string macro_name [MACROS] = '{"u_lane[0].u_bank.u_macro", "u_lane[1].u_bank.u_macro",
                                 "u_lane[2].u_bank.u_macro", "u_lane[3].u_bank.u_macro",
                                 "u_lane[4].u_bank.u_macro", "u_lane[5].u_bank.u_macro",
                                 "u_lane[6].u_bank.u_macro", "u_lane[7].u_bank.u_macro",
                                 "u_trk[0].u_bank.u_macro", "u_trk[1].u_bank.u_macro"};
  int    macro_words [MACROS] = '{256, 256, 256, 256, 256, 256, 256, 256, 128, 128};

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
    .link_credit     (),
    .link_rst_n      (),
    .viral_active    (),
    .viral_sockets   (),
    .viral_failed    (),
    .hp_req_valid    (1'b0),
    .hp_req_data     (128'd0),
    .hp_req_ready    (),
    .hp_rsp_valid    (),
    .hp_rsp_data     (),
    .hp_rsp_ready    (1'b1),
    .hp_rst_n        (),
    .poison_valid    (),
    .poison_data     (),
    .poison_credit   (1'b0),
    .poison_rst_n    (),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .test_mode       (1'b0),
    .test_se         (1'b0),
    .test_mbist      (test_mbist),
    .test_si         (16'd0),
    .test_so         (),
    .test_mbist_done (test_mbist_done),
    .test_mbist_fail (test_mbist_fail)
  );

  // One APB access, driven just after the rising edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waited = 0;
    @(posedge clk_apb);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge clk_apb);
    #1;
    apb_penable = 1'b1;
    forever begin
      @(posedge clk_apb);
      if (apb_pready === 1'b1)
        break;
      if (++waited > 64) begin
        $display("BIST FAIL: APB access to %h never ended", address);
        $finish;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic snapshot_accesses();
    for (int macro = 0; macro < MACROS; macro++)
      accesses_before[macro] = vcu_macro_pkg::accesses_of(macro_name[macro]);
  endtask

  initial begin
    logic [31:0] rdata;
    bit          error;
    int          cycles;
    int          failing;

    void'($value$plusargs("background=%d", background));
    void'($value$plusargs("expect_fail=%h", expect_fail));
    if ($value$plusargs("fault_macro=%s", fault_macro)) begin
      vcu_macro_pkg::fault_macro = fault_macro;
      void'($value$plusargs("fault_word=%d", vcu_macro_pkg::fault_word));
      void'($value$plusargs("fault_aggressor=%d", vcu_macro_pkg::fault_aggressor));
      void'($value$plusargs("fault_victim=%d", vcu_macro_pkg::fault_victim));
      vcu_macro_pkg::fault_enable = 1'b1;
      $display("BIST coupling fault in %s word %0d, aggressor bit %0d, victim bit %0d", fault_macro,
               vcu_macro_pkg::fault_word, vcu_macro_pkg::fault_aggressor, vcu_macro_pkg::fault_victim);
    end
    $display("BIST background %0d, expected failing macros %03h", background, expect_fail);

    // Reset both domains, with test_mbist high for the solid pass
    test_mbist = background == 0;
    repeat (8) @(posedge clk_apb);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
    $display("BIST resets released at %0t", $time);

    if (background == 0) begin
      snapshot_accesses();
    end else begin
      // Wait for the initialization sweep, then start the pass through APB
      for (int tries = 0; ; tries++) begin
        apb_access(1'b0, 12'h008, '0, rdata, error);
        if (!error && rdata[3] === 1'b1)
          break;
        if (tries > 200) begin
          $display("BIST FAIL: the block never became idle after reset");
          $finish;
        end
      end
      $display("BIST block idle at %0t, starting background %0d through APB", $time, background);
      snapshot_accesses();
      apb_access(1'b1, 12'h050, 32'(background << 4) | 32'h1, rdata, error);
      if (error) begin
        $display("BIST FAIL: BIST_CTRL write refused");
        $finish;
      end
    end

    // Run to done
    cycles = 0;
    while (test_mbist_done !== 1'b1) begin
      @(posedge clk_core);
      cycles++;
      if (cycles % 2000 == 0)
        $display("BIST %0d core cycles, done %b fail %b", cycles, test_mbist_done, test_mbist_fail);
      if (cycles > BIST_TIMEOUT_CYCLES) begin
        $display("BIST FAIL: no test_mbist_done after %0d core cycles", cycles);
        $finish;
      end
    end
    $display("BIST done after %0d core cycles, test_mbist_fail %b", cycles, test_mbist_fail);

    // Read the failing macros
    apb_access(1'b0, 12'h054, '0, rdata, error);
    for (int tries = 0; error && tries < 8; tries++)
      apb_access(1'b0, 12'h054, '0, rdata, error);
    failing = int'(rdata[25:16]);
    $display("BIST_STATUS %h: running %b done %b fail %b failing macros %03h", rdata, rdata[0], rdata[1],
             rdata[2], failing);
    if (error || $isunknown(rdata)) begin
      $display("BIST error: BIST_STATUS not readable");
      errors++;
    end
    if (test_mbist_fail !== (expect_fail != 0)) begin
      $display("BIST error: test_mbist_fail is %b, expected %b", test_mbist_fail, expect_fail != 0);
      errors++;
    end
    if (failing != expect_fail) begin
      $display("BIST error: failing macros %03h, expected %03h", failing, expect_fail);
      errors++;
    end

    // Every macro must have seen a whole March pass, 22 accesses a word
    if (vcu_macro_pkg::macro_total != MACROS) begin
      $display("BIST error: %0d macro models registered, expected %0d", vcu_macro_pkg::macro_total, MACROS);
      errors++;
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      longint unsigned done_accesses;
      done_accesses = vcu_macro_pkg::accesses_of(macro_name[macro]) - accesses_before[macro];
      $display("MACRO %s %0d accesses, %0d needed, failing %0d", macro_name[macro], done_accesses,
               22 * macro_words[macro], (failing >> macro) & 1);
      if (done_accesses < 22 * macro_words[macro]) begin
        $display("BIST error: %s was not exercised by the whole pass", macro_name[macro]);
        errors++;
      end
    end

    if (errors != 0)
      $display("BIST FAIL: %0d errors", errors);
    else
      $display("BIST PASS: background %0d, failing macros %03h as expected", background, failing);
    $finish;
  end

endmodule
