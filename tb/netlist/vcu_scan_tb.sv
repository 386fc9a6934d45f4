// Scan shift harness

module vcu_scan_tb #(
  parameter int CHAINS = 16,
  parameter int APB_CHAIN = 15,
  parameter int MAX_CYCLES = 8192
);

  logic              clk_core = 1'b0;
  logic              clk_apb = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  logic [31:0]       lfsr [CHAINS];
  int                cycles = 2464;

  // Both clocks at the shift period, 10 ns
  always #5 clk_core = ~clk_core;
  always #5 clk_apb = ~clk_apb;

  bolide_vcu dut (
    .clk_core        (clk_core),
    .clk_apb         (clk_apb),
    .rst_core_n      (1'b1),
    .rst_apb_n       (1'b1),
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
    .hp_rsp_ready    (1'b0),
    .hp_rst_n        (),
    .poison_valid    (),
    .poison_data     (),
    .poison_credit   (1'b0),
    .poison_rst_n    (),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'd0),
    .apb_pwdata      (32'd0),
    .apb_prdata      (),
    .apb_pready      (),
    .apb_pslverr     (),
    .test_mode       (1'b1),
    .test_se         (1'b1),
    .test_mbist      (1'b0),
    .test_si         (scan_in),
    .test_so         (scan_out),
    .test_mbist_done (),
    .test_mbist_fail ()
  );

  // Find the shift distance and polarity at which the output repeats the input
  function automatic bit match_at(int chain, int distance, bit invert);
    for (int t = distance; t < cycles; t++) begin
      if (seen[t][chain] != (sent[t - distance][chain] ^ invert))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    int broken;
    broken = 0;
    void'($value$plusargs("cycles=%d", cycles));
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: %0d cycles asked, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end

    // Seed a separate maximal-length sequence for each chain
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 32'h1234_5678 ^ (32'h0101_0101 * (chain + 1));

    // Sample the outputs, then drive the next bit, at each falling edge
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk_core);
      seen[t] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
      end
      sent[t] = scan_in;
      if (t % 500 == 0)
        $display("shifted %0d of %0d cycles", t, cycles);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      bit invert;
      string clock;
      clock = chain == APB_CHAIN ? "clk_apb" : "clk_core";
      found = 0;
      invert = 1'b0;
      for (int distance = 1; distance + 64 <= cycles && found == 0; distance++) begin
        invert = seen[distance][chain] ^ sent[0][chain];
        if (match_at(chain, distance, invert))
          found = distance;
      end
      if (found == 0) begin
        $display("CHAIN %0d BROKEN on %s", chain, clock);
        broken++;
      end else begin
        $display("CHAIN %0d length %0d inverting %0d, %0d bits compared on %s", chain, found, invert,
                 cycles - found, clock);
      end
    end
    if (broken != 0)
      $display("SCAN FAIL: %0d broken chains", broken);
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
