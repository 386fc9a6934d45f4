// APB master

module vcu_apb_master (
  input  logic        clk,
  output logic        rst_n,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  import vcu_ref_pkg::*;

  // reset_before holds rst_n low for that many cycles and releases it with the setup phase;
  // reset_during pulls rst_n low for three cycles that many cycles after the setup phase
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] wdata;
    int reset_before;
    int reset_during;
  } job_t;

  job_t jobs [$];
  int submitted = 0;
  int finished = 0;
  int accesses = 0;
  int limit = 64;
  logic [31:0] result_rdata [int];
  bit result_error [int];
  int result_cycles [int];
  bit result_completed [int];
  realtime result_setup [int];
  realtime result_start [int];
  longint result_carry [int];
  logic [11:0] result_address [int];
  realtime last_rise = 0.0;
  int rises = 0;
  int rises_at_release = -100;

  // Rising edges so far, read only on falling edges
  always @(posedge clk) begin
    last_rise = $realtime;
    rises++;
  end

  initial begin
    rst_n = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  function automatic int submit(bit write, logic [11:0] address, logic [31:0] wdata, int reset_before,
                                int reset_during);
    job_t job;
    job.write = write;
    job.address = address;
    job.wdata = wdata;
    job.reset_before = reset_before;
    job.reset_during = reset_during;
    jobs.push_back(job);
    submitted++;
    return submitted - 1;
  endfunction

  // serve jobs in order, driving on the falling edge
  initial begin
    forever begin
      job_t job;
      logic [31:0] rdata;
      bit error;
      int cycles;
      bit completed;
      int launch_cycles;
      @(negedge clk);
      if (jobs.size() == 0) continue;
      job = jobs.pop_front();
      rdata = '0;
      error = 1'b0;
      cycles = 0;
      completed = 1'b0;

      // reset ahead of the access
      if (job.reset_before > 0) begin
        rst_n = 1'b0;
        repeat (job.reset_before) @(negedge clk);
        rst_n = 1'b1;
        rises_at_release = rises;
      end

      // setup phase
      result_setup[finished] = $realtime;
      psel = 1'b1;
      penable = 1'b0;
      pwrite = job.write;
      paddr = job.address;
      pwdata = job.wdata;
      accesses++;
      @(negedge clk);
      cycles = 1;
      penable = 1'b1;
      result_start[finished] = last_rise;
      result_address[finished] = job.address;
      result_carry[finished] = -1;

      // The slave leaves an APB reset at the second rising edge after rst_n rises, so it takes
      // the setup phase no earlier than the third and sends the request at the next edge
      launch_cycles = rises_at_release + 3 > rises ? rises_at_release + 3 - rises + 2 : 2;

      // access phase until pready is sampled
      forever begin
        @(posedge clk);
        cycles++;

        // Without delays the core carries out the access at its fourth rising edge after the
        // edge that sends the request, which is the second of the access out of reset
        if (cycles == launch_cycles) result_carry[finished] = now_cycle() + 4;
        if (job.reset_during > 0 && cycles == job.reset_during + 1) rst_n <= 1'b0;
        if (rst_n !== 1'b1) break;
        if ($isunknown(pready)) report($sformatf("apb_pready unknown in an access to %h", job.address));
        if (pready === 1'b1) begin
          if ($isunknown(pslverr)) report($sformatf("apb_pslverr unknown in an access to %h", job.address));
          if (!job.write && $isunknown(prdata)) report($sformatf("apb_prdata unknown in a read of %h", job.address));
          rdata = prdata;
          error = pslverr === 1'b1;
          completed = 1'b1;
          break;
        end
        if (cycles > limit) begin
          report($sformatf("APB access to %h not answered in %0d cycles", job.address, limit));
          break;
        end
      end
      @(negedge clk);
      psel = 1'b0;
      penable = 1'b0;

      // finish a reset pulled during the access
      if (rst_n !== 1'b1) begin
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        rises_at_release = rises;
      end
      result_rdata[finished] = rdata;
      result_error[finished] = error;
      result_cycles[finished] = cycles;
      result_completed[finished] = completed;
      finished++;
    end
  end

  function automatic void release_reset();
    rst_n = 1'b1;
    rises_at_release = rises;
  endfunction

endmodule
