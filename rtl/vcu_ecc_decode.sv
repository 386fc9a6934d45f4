// Directory word corrector

module vcu_ecc_decode
  import vcu_ecc_pkg::*;
(
  input  logic [63:0] word,
  input  logic [5:0]  syndrome,
  input  logic        overall,
  output logic [63:0] corrected,
  output logic        correctable,
  output logic        uncorrectable
);

  logic [63:0] flip;

  // Locate a single failing bit
  always_comb begin
    for (int bit_index = 0; bit_index < 57; bit_index++) begin
      logic [5:0] column;
      for (int row = 0; row < 6; row++) begin
        column[row] = PARITY_ROWS[row][bit_index];
      end
      flip[bit_index] = overall && (syndrome == column);
    end
    for (int row = 0; row < 6; row++) begin
      flip[PARITY_LSB + row] = overall && (syndrome == 6'(1 << row));
    end
    flip[OVERALL_BIT] = overall && (syndrome == 6'd0);
  end

  // An odd count of flipped bits is taken as one, an even nonzero count as two
  assign correctable   = overall;
  assign uncorrectable = !overall && (syndrome != 6'd0);
  assign corrected     = word ^ flip;

endmodule
