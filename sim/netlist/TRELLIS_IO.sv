// I/O buffer models for netlist runs

module TRELLIS_IO #(
  parameter string DIR = "OUTPUT"
) (
  inout  wire B,
  input  wire I,
  input  wire T,
  output wire O
);

  if (DIR == "OUTPUT") begin : gen_output
    assign B = T === 1'b1 ? 1'bz : I;
    assign O = 1'bx;
  end else begin : gen_bidir
    assign B = T === 1'b1 ? 1'bz : I;
    assign O = B;
  end

endmodule

// Input pad, renamed from TRELLIS_IO when the netlist is written
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */
module TRELLIS_IO_INPUT #(
  parameter string DIR = "INPUT"
) (
  input  wire B,
  output wire O
);

  assign O = B;

endmodule
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on DECLFILENAME */
