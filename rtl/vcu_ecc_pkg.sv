// Directory word SEC-DED code

package vcu_ecc_pkg;

  // Extended Hamming (64,57) parity rows. Data bit i takes the i-th column number from 3
  // up that is not a power of two; parity bit j covers the data bits whose column has
  // bit j set.
  localparam logic [5:0][56:0] PARITY_ROWS = {
    57'h1fffffffc000000,
    57'h1fffe0003fff800,
    57'h1fe01fe03fc07f0,
    57'h1e1e1e1e3c3c78e,
    57'h19999999b33366d,
    57'h155555556aaad5b
  };

  // Word layout: overall parity, Hamming parity, state, owner vector, line address
  localparam int OVERALL_BIT = 63;
  localparam int PARITY_LSB  = 57;
  localparam int STATE_LSB   = 55;
  localparam int OWNER_LSB   = 47;

  localparam logic [1:0] STATE_INVALID = 2'b00;
  localparam logic [1:0] STATE_VALID   = 2'b01;

  // Turns a valid word into its poisoned form: both state bits, parity bit 0 (their
  // columns 62 and 63 differ only there) and the overall parity. The code is linear,
  // so this holds for every payload.
  localparam logic [63:0] POISON_FLIP = 64'h8380_0000_0000_0000;

  // Syndrome of a single flipped bit of the word
  function automatic logic [5:0] bit_syndrome(input logic [5:0] index);
    logic [5:0] column;
    column = '0;
    if (index < 6'(PARITY_LSB)) begin
      for (int row = 0; row < 6; row++) begin
        column[row] = PARITY_ROWS[row][index];
      end
    end else if (index < 6'(OVERALL_BIT)) begin
      column = 6'd1 << (index - 6'(PARITY_LSB));
    end
    return column;
  endfunction

endpackage
