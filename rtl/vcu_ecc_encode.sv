// Directory word encoder

module vcu_ecc_encode
  import vcu_ecc_pkg::*;
(
  input  logic [56:0] payload,
  output logic [63:0] word
);

  logic [5:0] parity;

  // Compute Hamming parity
  always_comb begin
    for (int row = 0; row < 6; row++) begin
      parity[row] = ^(payload & PARITY_ROWS[row]);
    end
  end

  // Add overall parity
  assign word = {^{parity, payload}, parity, payload};

endmodule
