// Linker engine helpers

package engine_pkg;

  // Staging, accumulator and output buffer read latency
  localparam int RAM_LAT = 3;

  // Calibration lookup latency, request cycle to entry
  localparam int CAL_LAT = 6;

  // Constants of the schedule recurrence
  localparam int START_LAT = 2;
  localparam int LINK_LAT = RAM_LAT + 3;
  localparam int ACC_LAT = CAL_LAT + 4;
  localparam int CMP_LAT = RAM_LAT + 8;

  // Width of the cycle counter, enough for the slowest region that fits a staging bank
  localparam int CYCLE_BITS = 12;

  function automatic logic [1:0] mod3_add(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    case (sum)
      3'd1, 3'd4: return 2'd1;
      3'd2, 3'd5: return 2'd2;
      default:    return 2'd0;
    endcase
  endfunction

  function automatic logic [1:0] mod3_sub(input logic [1:0] a, input logic [1:0] b);
    return mod3_add(a, mod3_add(b, b));
  endfunction

  function automatic logic [1:0] mod3_mul(input logic [1:0] a, input logic [1:0] b);
    logic [1:0] x, y;
    x = mod3_add(a, 2'd0);
    y = mod3_add(b, 2'd0);
    if (x == 2'd0 || y == 2'd0) return 2'd0;
    return (x == y) ? 2'd1 : 2'd2;
  endfunction

  // Reduce bit pairs in a balanced tree, because 4 is 1 modulo 3
  function automatic logic [1:0] mod3(input logic [63:0] value);
    logic [63:0] level;
    level = value;
    for (int pairs = 32; pairs > 1; pairs = pairs / 2)
      for (int i = 0; i < pairs / 2; i++)
        level[2*i +: 2] = mod3_add(level[4*i +: 2], level[4*i+2 +: 2]);
    return mod3_add(level[1:0], 2'd0);
  endfunction

  // Residue of a two's complement value of odd width, because 2^odd is 2 modulo 3
  function automatic logic [1:0] mod3_signed_odd(input logic [63:0] bits, input logic sign);
    return mod3_add(mod3(bits), {1'b0, sign});
  endfunction

  // Magnitude of a window difference from the low five bits of the difference offset by
  // 16. Inside the window the offset difference is 0 to 32, and both 0 and 32 mean 16.
  function automatic logic [4:0] magnitude(input logic [4:0] offset);
    logic [4:0] result;
    for (int k = 0; k < 4; k++)
      result[k] = offset[k] ^ (!offset[4] && (offset & ((5'd1 << k) - 5'd1)) != '0);
    result[4] = offset == '0;
    return result;
  endfunction

  // Square a magnitude up to 16 with 4-input tables, since 16 has zero low bits
  function automatic logic [8:0] square(input logic [4:0] value);
    logic [7:0] low_square;
    low_square = '0;
    for (int v = 0; v < 16; v++)
      if (value[3:0] == 4'(v)) low_square = 8'(v * v);
    return {value[4], low_square};
  endfunction

  // Table row of a track from its pT bin and |eta| bin
  function automatic logic [10:0] cal_index(input logic [15:0] pt, input logic [9:0] eta);
    logic [17:0] shifted;
    logic [5:0]  pt_bin;
    logic [5:0]  coarse;
    logic [4:0]  eta_bin;
    shifted = {pt, 2'b00};
    pt_bin = '0;
    for (int e = 0; e < 16; e++)
      if (pt[e]) pt_bin = {4'(e), shifted[e+1], shifted[e]};
    coarse = 6'((eta[9] ? 10'(-eta) : eta) >> 4);
    eta_bin = coarse[5] ? 5'd31 : coarse[4:0];
    return {pt_bin, eta_bin};
  endfunction

endpackage
