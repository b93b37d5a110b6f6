// Linker engine constants and functions

package engine_pkg;

  // Staging, accumulator, payload and output buffer read latency
  localparam int RAM_LAT = 3;

  // Constants of the schedule recurrence
  localparam int START_LAT = 2;
  localparam int LINK_LAT = RAM_LAT + 3;
  localparam int ACC_LAT = 10;
  localparam int CMP_LAT = 11;

  // Width of the cycle counter, enough for the slowest region that fits a staging bank
  localparam int CYCLE_BITS = 12;

  // Table result: sigma squared, E_exp, their parity bits and the uncorrectable flag
  localparam int CAL_RESULT_BITS = 55;

  typedef struct packed {
    logic        error;
    logic        parity_sigma2;
    logic        parity_energy;
    logic [31:0] sigma2;
    logic [19:0] energy;
  } cal_result_t;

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
    logic [3:0]  top;
    shifted = {pt, 2'b00};
    top = '0;
    for (int e = 1; e < 16; e++)
      if (pt[e]) top = 4'(e);
    pt_bin = {top, 2'(shifted >> top)};
    coarse = 6'((eta[9] ? 10'(-eta) : eta) >> 4);
    eta_bin = coarse[5] ? 5'd31 : coarse[4:0];
    return {pt_bin, eta_bin};
  endfunction

  // A region sees clusters from links 2r-1 to 2r+2. Rank them in key order, which puts
  // link 15 last in region 0 and link 0 first in region 7.
  function automatic logic [3:0] link_of_rank(input logic [2:0] region, input logic [1:0] rank);
    logic [3:0] first;
    first = 4'({region, 1'b0}) - 4'd1;
    if (region == 3'd0) return rank == 2'd3 ? 4'd15 : 4'(rank);
    if (region == 3'd7) return rank == 2'd0 ? 4'd0 : 4'd12 + 4'(rank);
    return first + 4'(rank);
  endfunction

  function automatic logic [1:0] rank_of_link(input logic [2:0] region, input logic [3:0] link);
    for (int rank = 0; rank < 4; rank++)
      if (link_of_rank(region, 2'(rank)) == link) return 2'(rank);
    return 2'd0;
  endfunction

  // Rank of the odd core link 2r+1, whose clusters follow those of link 2r in the bank
  function automatic logic [1:0] second_core_rank(input logic [2:0] region);
    return rank_of_link(region, {region, 1'b1});
  endfunction

  function automatic logic core_rank(input logic [2:0] region, input logic [1:0] rank);
    return 3'(link_of_rank(region, rank) >> 1) == region;
  endfunction

endpackage
