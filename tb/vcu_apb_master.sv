// APB master

module vcu_apb_master (
  input  logic        clk,
  input  logic        rst_n,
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

  int accesses = 0;
  int limit = 64;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  // one access; completed is 0 when an APB reset cut it short
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        input bit at_this_edge, output logic [31:0] rdata, output bit error,
                        output int cycles, output bit completed);
    rdata = '0;
    error = 1'b0;
    cycles = 0;
    completed = 1'b0;
    if (!at_this_edge) @(posedge clk);

    // setup phase
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= wdata;
    accesses++;
    @(posedge clk);
    cycles = 1;
    penable <= 1'b1;

    // access phase
    forever begin
      @(posedge clk);
      cycles++;
      if (rst_n !== 1'b1) break;
      if ($isunknown(pready)) report($sformatf("apb_pready unknown in an access to %h", address));
      if (pready === 1'b1) begin
        if ($isunknown(pslverr)) report($sformatf("apb_pslverr unknown in an access to %h", address));
        if (!write && $isunknown(prdata)) report($sformatf("apb_prdata unknown in a read of %h", address));
        rdata = prdata;
        error = pslverr === 1'b1;
        completed = 1'b1;
        break;
      end
      if (cycles > limit) begin
        report($sformatf("APB access to %h not answered in %0d cycles", address, limit));
        break;
      end
    end
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

endmodule
