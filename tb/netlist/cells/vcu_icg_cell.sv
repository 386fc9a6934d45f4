// Clock gate cell for netlist simulation

// Behaviour of the kit's ICG cells from their Liberty statetable: the enable latch is open while
// CLK is low and takes ENA or SE, and GCLK is CLK ANDed with the latch.
module vcu_icg_cell (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
