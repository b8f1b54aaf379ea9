// Pending buffer word layout

package fmu_pq_pkg;

  localparam int HALF_BITS = 64;

  // Mutable half, changed by merges
  localparam int MUTABLE_COVERAGE_LSB = 0;
  localparam int MUTABLE_COVERAGE_MSB = 15;
  localparam int MUTABLE_SECOND_LSB = 16;
  localparam int MUTABLE_SECOND_MSB = 31;
  localparam int MUTABLE_MERGED = 32;
  localparam int MUTABLE_KEY_LSB = 33;
  localparam int MUTABLE_KEY_MSB = 63;

  // Fixed half, written once at allocation
  localparam int FIXED_WRITTEN = 0;
  localparam int FIXED_TILE = 1;
  localparam int FIXED_QX_LSB = 2;
  localparam int FIXED_QX_MSB = 5;
  localparam int FIXED_QY_LSB = 6;
  localparam int FIXED_QY_MSB = 9;
  localparam int FIXED_PRIM_LSB = 10;
  localparam int FIXED_PRIM_MSB = 33;
  localparam int FIXED_KEY_LSB = 34;
  localparam int FIXED_KEY_MSB = 63;

  // Key bits held in the mutable half
  localparam int KEY_SPLIT = MUTABLE_KEY_MSB - MUTABLE_KEY_LSB + 1;

  // Merge pattern
  // A merge sets the quad's coverage in both the coverage and second fields
  // and sets merged, so the same word serves as data and as write mask.
  function automatic logic [HALF_BITS-1:0] merge_word(input logic [15:0] coverage);
    logic [HALF_BITS-1:0] word;
    word = '0;
    word[MUTABLE_COVERAGE_MSB:MUTABLE_COVERAGE_LSB] = coverage;
    word[MUTABLE_SECOND_MSB:MUTABLE_SECOND_LSB] = coverage;
    word[MUTABLE_MERGED] = 1'b1;
    return word;
  endfunction

endpackage
