// ==========================================================================
// ffu_tb_pkg.sv : random source and item type of the testbenches
// ==========================================================================

package ffu_tb_pkg;

  typedef struct packed {
    bit [63:0]  meta;
    bit [511:0] beats;
  } item_t;

  // splitmix64, identical in every simulator
  class tb_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed;
    endfunction

    function bit [31:0] next();
      bit [63:0] z;

      state = state + 64'h9E37_79B9_7F4A_7C15;
      z     = state;
      z     = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z     = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      z     = z ^ (z >> 31);
      return z[31:0];
    endfunction

    function bit [63:0] next64();
      bit [31:0] high;

      high = next();
      return {high, next()};
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    // BF16 between 2^-6 and 2^4 in magnitude
    function bit [15:0] bf16_normal();
      bit [31:0] bits;

      bits = next();
      return {bits[0], 8'(127 + range(-6, 3)), bits[7:1]};
    endfunction

    // FP32 gain between 0.25 and 4, sometimes negative
    function bit [31:0] gain_normal();
      bit [31:0] bits;

      bits = next();
      return {bits[31] & bits[30] & bits[29], 8'(127 + range(-2, 1)), bits[22:0]};
    endfunction
  endclass

endpackage
