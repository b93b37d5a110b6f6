// Slice cell declarations

// Declare the primitives as black boxes for synthesis of the lane alone
/* verilator lint_off DECLFILENAME */
`ifdef SYNTHESIS
(* blackbox *)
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
endmodule

(* blackbox *)
module PFUMX (
  input  logic ALUT,
  input  logic BLUT,
  input  logic C0,
  output logic Z
);
endmodule

(* blackbox *)
module L6MUX21 (
  input  logic D0,
  input  logic D1,
  input  logic SD,
  output logic Z
);
endmodule
`endif
/* verilator lint_on DECLFILENAME */
