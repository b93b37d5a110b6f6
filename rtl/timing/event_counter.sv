// Triplicated event counter

/* verilator lint_off PINCONNECTEMPTY */

module event_counter #(
  parameter int WIDTH      = 32,
  parameter bit CLEAR_HELD = 1'b1
) (
  input  logic             clk,
  input  logic [2:0]       rst_tmr,
  input  logic             clear,
  input  logic             increment,
  output logic [WIDTH-1:0] count
);

  logic [3*WIDTH+2:0] copies;
  logic [WIDTH:0]     copy_a, copy_b, copy_c;
  logic               carry_in;

  // Hold the event for a cycle in the triplicated cell, so that a late
  // increment never runs down the carry chain, and reload all three copies from
  // the sum. The output is the sum, so it includes the event of the cycle before.
  // Clear drops that event too, unless CLEAR_HELD is 0. Set it to 0 only where no
  // event can come in the cycle before a clear, to keep clear out of the carry input.
  assign copy_a   = copies[0 +: WIDTH + 1];
  assign copy_b   = copies[WIDTH + 1 +: WIDTH + 1];
  assign copy_c   = copies[2*WIDTH + 2 +: WIDTH + 1];
  assign carry_in = ((copy_a[WIDTH] & copy_b[WIDTH]) | (copy_a[WIDTH] & copy_c[WIDTH])
                   | (copy_b[WIDTH] & copy_c[WIDTH])) && !(CLEAR_HELD && clear);

  tmr_reg #(.WIDTH(WIDTH + 1)) count_reg (
    .clk, .rst(rst_tmr), .en(1'b1), .d({increment, count}), .q(), .q_copies(copies),
    .mismatch());

`ifdef SYNTHESIS
  // Vote each bit inside the carry cell's own LUT, with clear on input A. Input A
  // alone never generates a carry, so the chain only propagates carry_in.
  localparam int PAIRS = (WIDTH + 1) / 2;

  logic [2*PAIRS-1:0] sum, bits_a, bits_b, bits_c;
  logic [2*PAIRS:0]   carry;

  assign bits_a   = (2*PAIRS)'(copy_a[WIDTH-1:0]);
  assign bits_b   = (2*PAIRS)'(copy_b[WIDTH-1:0]);
  assign bits_c   = (2*PAIRS)'(copy_c[WIDTH-1:0]);
  assign carry[0] = carry_in;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : gen_pair
    localparam int LOW = 2 * pair;

    CCU2C #(.INIT0(16'h5440), .INIT1(16'h5440), .INJECT1_0("NO"), .INJECT1_1("NO")) adder (
      .CIN(carry[LOW]),
      .A0(clear), .B0(bits_a[LOW]), .C0(bits_b[LOW]), .D0(bits_c[LOW]),
      .A1(clear), .B1(bits_a[LOW + 1]), .C1(bits_b[LOW + 1]), .D1(bits_c[LOW + 1]),
      .S0(sum[LOW]), .S1(sum[LOW + 1]), .COUT(carry[LOW + 2]));
  end

  assign count = sum[WIDTH-1:0];
`else
  logic [WIDTH-1:0] held;

  assign held = ((copy_a[WIDTH-1:0] & copy_b[WIDTH-1:0]) | (copy_a[WIDTH-1:0] & copy_c[WIDTH-1:0])
               | (copy_b[WIDTH-1:0] & copy_c[WIDTH-1:0])) & ~{WIDTH{clear}};
  assign count = held + WIDTH'(carry_in);
`endif

endmodule

/* verilator lint_off DECLFILENAME */
// Page multiplexer

// Synthesis gets the select tree as cells, because the LUT mapper spends about
// one LUT4 per input on a wide multiplexer. Every group of eight inputs takes
// four LUT4 on select bit 0, two PFUMX on bit 1 and one L6MUX21 on bit 2.
module page_mux #(
  parameter int WIDTH  = 8,
  parameter int SELECT = 7
) (
  input  logic [SELECT-1:0] select,
  input  logic [WIDTH-1:0]  words [2**SELECT],
  output logic [WIDTH-1:0]  word
);

`ifdef SYNTHESIS
  localparam int GROUPS = SELECT / 3;
  localparam int REST   = SELECT % 3;
  localparam int INPUTS = 2 ** SELECT;

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : gen_bit
    logic [INPUTS-1:0] level [GROUPS + 1];

    for (genvar index = 0; index < INPUTS; index++) begin : gen_input
      assign level[0][index] = words[index][bit_index];
    end

    // Take three select bits per stage
    for (genvar stage = 0; stage < GROUPS; stage++) begin : gen_stage
      localparam int OUTPUTS = INPUTS >> (3 * (stage + 1));

      for (genvar group = 0; group < OUTPUTS; group++) begin : gen_group
        logic [3:0] pairs;
        logic [1:0] quads;

        for (genvar pair = 0; pair < 4; pair++) begin : gen_pair
          LUT4 #(.INIT(16'hCACA)) pick (
            .A(level[stage][8*group + 2*pair]), .B(level[stage][8*group + 2*pair + 1]),
            .C(select[3*stage]), .D(1'b0), .Z(pairs[pair]));
        end

        PFUMX low_quad (.ALUT(pairs[1]), .BLUT(pairs[0]), .C0(select[3*stage + 1]), .Z(quads[0]));
        PFUMX high_quad (.ALUT(pairs[3]), .BLUT(pairs[2]), .C0(select[3*stage + 1]), .Z(quads[1]));
        L6MUX21 octet (.D0(quads[0]), .D1(quads[1]), .SD(select[3*stage + 2]), .Z(level[stage + 1][group]));
      end

      for (genvar unused = OUTPUTS; unused < INPUTS; unused++) begin : gen_tie
        assign level[stage + 1][unused] = 1'b0;
      end
    end

    // Finish with one or two select bits
    if (REST == 0) begin : gen_done
      assign word[bit_index] = level[GROUPS][0];
    end else if (REST == 1) begin : gen_pair_rest
      LUT4 #(.INIT(16'hCACA)) pick (
        .A(level[GROUPS][0]), .B(level[GROUPS][1]), .C(select[SELECT-1]), .D(1'b0),
        .Z(word[bit_index]));
    end else begin : gen_quad_rest
      logic [1:0] pairs;

      LUT4 #(.INIT(16'hCACA)) pick_low (
        .A(level[GROUPS][0]), .B(level[GROUPS][1]), .C(select[SELECT-2]), .D(1'b0),
        .Z(pairs[0]));
      LUT4 #(.INIT(16'hCACA)) pick_high (
        .A(level[GROUPS][2]), .B(level[GROUPS][3]), .C(select[SELECT-2]), .D(1'b0),
        .Z(pairs[1]));
      PFUMX quad (.ALUT(pairs[1]), .BLUT(pairs[0]), .C0(select[SELECT-1]), .Z(word[bit_index]));
    end
  end
`else
  assign word = words[select];
`endif

endmodule

`ifdef SYNTHESIS
// Carry and slice multiplexer primitives for the cells above. The bodies are for
// lint only, and read_slang keeps the instances as black boxes.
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
  assign Z = C0 ? ALUT : BLUT;
endmodule

(* blackbox *)
module L6MUX21 (
  input  logic D0,
  input  logic D1,
  input  logic SD,
  output logic Z
);
  assign Z = SD ? D1 : D0;
endmodule
`endif
/* verilator lint_on DECLFILENAME */
