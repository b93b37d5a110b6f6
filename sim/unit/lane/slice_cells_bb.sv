// Slice multiplexer declarations

// Declare the primitives as black boxes for synthesis of the lane alone
/* verilator lint_off DECLFILENAME */
`ifdef SYNTHESIS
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
