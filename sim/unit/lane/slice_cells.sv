// Slice cell models for the lane netlists

/* verilator lint_off DECLFILENAME */
module LUT4 #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  logic A,
  input  logic B,
  input  logic C,
  input  logic D,
  output logic Z
);
  assign Z = INIT[{D, C, B, A}];
endmodule

// Each half sums its LUT4 output with the carry, and a half whose LUT4 output is low
// passes on the two-input table of A and B as the carry
module CCU2C #(
  parameter logic [15:0] INIT0     = 16'h0000,
  parameter logic [15:0] INIT1     = 16'h0000,
  parameter string       INJECT1_0 = "YES",
  parameter string       INJECT1_1 = "YES"
) (
  input  logic CIN,
  input  logic A0, B0, C0, D0,
  input  logic A1, B1, C1, D1,
  output logic S0, S1, COUT
);
  logic sum0, sum1, carry0, carry_in0, carry_in1, generate0, generate1;

  assign sum0 = INIT0[{D0, C0, B0, A0}];
  assign sum1 = INIT1[{D1, C1, B1, A1}];
  assign generate0 = INJECT1_0 == "YES" ? 1'b0 : INIT0[{2'b00, B0, A0}];
  assign generate1 = INJECT1_1 == "YES" ? 1'b0 : INIT1[{2'b00, B1, A1}];
  assign carry_in0 = INJECT1_0 == "YES" ? 1'b0 : CIN;
  assign carry_in1 = INJECT1_1 == "YES" ? 1'b0 : carry0;
  assign S0 = sum0 ^ carry_in0;
  assign S1 = sum1 ^ carry_in1;
  assign carry0 = sum0 ? CIN : generate0;
  assign COUT = sum1 ? carry0 : generate1;
endmodule

module PFUMX (
  input  logic ALUT,
  input  logic BLUT,
  input  logic C0,
  output logic Z
);
  assign Z = C0 ? ALUT : BLUT;
endmodule

module L6MUX21 (
  input  logic D0,
  input  logic D1,
  input  logic SD,
  output logic Z
);
  assign Z = SD ? D1 : D0;
endmodule
/* verilator lint_on DECLFILENAME */
