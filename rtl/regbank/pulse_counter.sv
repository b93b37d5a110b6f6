// Board-wide event counter

module pulse_counter #(
  parameter int SOURCES = 1,
  parameter int WIDTH   = 16
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               clear,
  input  logic [SOURCES-1:0] pulses,
  input  logic [3*WIDTH-1:0] copies,
  output logic [WIDTH-1:0]   total
);

  localparam int ADD_BITS = $clog2(SOURCES + 1);

  // Register the pulses and their number in single flip-flops, reloaded on every
  // cycle, so that an upset there changes one cycle's count at most
  logic [SOURCES-1:0]  held;
  logic [ADD_BITS-1:0] number, addend;

  always_ff @(posedge clk or posedge rst)
    if (rst) held <= '0;
    else     held <= pulses;

  pulse_sum #(.SOURCES(SOURCES)) number_of_pulses (.pulses(held), .sum(number));

  always_ff @(posedge clk or posedge rst)
    if (rst) addend <= '0;
    else     addend <= number;

  // Add the number to the voted count. A clear keeps the addend that is already
  // registered.
  vote_add #(.WIDTH(WIDTH), .ADD_BITS(ADD_BITS)) next_count (
    .copies, .clear, .addend, .total);

endmodule

/* verilator lint_off DECLFILENAME */
// Voted count plus a small addend

module vote_add #(
  parameter int WIDTH    = 16,
  parameter int ADD_BITS = 1
) (
  input  logic [3*WIDTH-1:0]  copies,
  input  logic                clear,
  input  logic [ADD_BITS-1:0] addend,
  output logic [WIDTH-1:0]    total
);

  logic [WIDTH-1:0] copy_a, copy_b, copy_c;

  assign copy_a = copies[0 +: WIDTH];
  assign copy_b = copies[WIDTH +: WIDTH];
  assign copy_c = copies[2*WIDTH +: WIDTH];

`ifdef SYNTHESIS
  // Vote the upper bits inside the carry cells, with clear on input A as in
  // event_counter. The low bits that take the addend are voted in a cell of their
  // own and added as A + B with D tied high, which makes the carry generate A.
  localparam int PAIRS = (WIDTH + 1) / 2;
  localparam logic [15:0] VOTE_INIT = 16'h5440;
  localparam logic [15:0] ADD_INIT = 16'h96AA;

  logic [2*PAIRS-1:0] pin_a, pin_b, pin_c, pin_d, sum;
  logic [2*PAIRS:0]   carry;

  for (genvar bit_index = 0; bit_index < 2*PAIRS; bit_index++) begin : gen_pins
    if (bit_index >= WIDTH) begin : gen_unused
      assign {pin_d[bit_index], pin_c[bit_index], pin_b[bit_index], pin_a[bit_index]} = 4'b0000;
    end else if (bit_index < ADD_BITS) begin : gen_added
      logic voted;

      LUT4 #(.INIT(VOTE_INIT)) vote (
        .A(clear), .B(copy_a[bit_index]), .C(copy_b[bit_index]), .D(copy_c[bit_index]), .Z(voted));

      assign {pin_d[bit_index], pin_c[bit_index], pin_b[bit_index], pin_a[bit_index]} =
        {1'b1, 1'b0, addend[bit_index], voted};
    end else begin : gen_voted
      assign {pin_d[bit_index], pin_c[bit_index], pin_b[bit_index], pin_a[bit_index]} =
        {copy_c[bit_index], copy_b[bit_index], copy_a[bit_index], clear};
    end
  end

  assign carry[0] = 1'b0;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : gen_pair
    localparam int LOW = 2 * pair;
    localparam logic [15:0] INIT0 = LOW < ADD_BITS ? ADD_INIT : VOTE_INIT;
    localparam logic [15:0] INIT1 = LOW + 1 < ADD_BITS ? ADD_INIT : VOTE_INIT;

    CCU2C #(.INIT0(INIT0), .INIT1(INIT1), .INJECT1_0("NO"), .INJECT1_1("NO")) adder (
      .CIN(carry[LOW]),
      .A0(pin_a[LOW]), .B0(pin_b[LOW]), .C0(pin_c[LOW]), .D0(pin_d[LOW]),
      .A1(pin_a[LOW + 1]), .B1(pin_b[LOW + 1]), .C1(pin_c[LOW + 1]), .D1(pin_d[LOW + 1]),
      .S0(sum[LOW]), .S1(sum[LOW + 1]), .COUT(carry[LOW + 2]));
  end

  assign total = sum[WIDTH-1:0];
`else
  logic [WIDTH-1:0] vote;

  assign vote  = (copy_a & copy_b) | (copy_a & copy_c) | (copy_b & copy_c);
  assign total = (vote & ~{WIDTH{clear}}) + WIDTH'(addend);
`endif

endmodule

// Number of pulses in a vector

// Synthesis gets the count as cells: a LUT4 per output bit of every group of four
// pulses, then a tree of carry-chain adders. Left to ABC, the same sum of 32
// pulses took about 110 LUT4 and of 8 pulses 27.
module pulse_sum #(
  parameter int SOURCES = 16,
  parameter int WIDTH   = $clog2(SOURCES + 1)
) (
  input  logic [SOURCES-1:0] pulses,
  output logic [WIDTH-1:0]   sum
);

`ifdef SYNTHESIS
  localparam int GROUPS = SOURCES / 4;
  localparam int REST = SOURCES % 4;
  localparam int PARTS = GROUPS + (REST >= 2 ? 1 : 0);

  function automatic logic [15:0] count_init(int weight, int inputs);
    logic [15:0] table_bits;
    for (int index = 0; index < 16; index++) begin
      int ones = 0;
      for (int pin = 0; pin < inputs; pin++) ones += (index >> pin) & 1;
      table_bits[index] = ((ones >> weight) & 1) == 1;
    end
    return table_bits;
  endfunction

  logic [3*PARTS-1:0] parts;
  logic               lone;

  // Count each group of four, and the two or three pulses left over
  for (genvar part = 0; part < PARTS; part++) begin : gen_part
    localparam int LOW = 4 * part;
    localparam int INPUTS = part < GROUPS ? 4 : REST;

    logic [3:0] pins;

    assign pins = 4'(pulses[LOW +: INPUTS]);

    for (genvar weight = 0; weight < 3; weight++) begin : gen_weight
      if (weight < $clog2(INPUTS + 1)) begin : gen_cell
        LUT4 #(.INIT(count_init(weight, INPUTS))) count (
          .A(pins[0]), .B(pins[1]), .C(pins[2]), .D(pins[3]), .Z(parts[3*part + weight]));
      end else begin : gen_zero
        assign parts[3*part + weight] = 1'b0;
      end
    end
  end

  // Add a single pulse left over as the carry into the first adder
  if (REST == 1) begin : gen_lone
    assign lone = pulses[SOURCES-1];
  end else begin : gen_no_lone
    assign lone = 1'b0;
  end

  if (PARTS == 0) begin : gen_one
    assign sum = WIDTH'(lone);
  end else begin : gen_tree
    localparam int TREE_WIDTH = 3 + $clog2(PARTS) + (PARTS == 1 && REST == 1 ? 1 : 0);

    logic [TREE_WIDTH-1:0] total;

    pulse_tree #(.COUNT(PARTS), .IN_WIDTH(3), .CARRY_IN(REST == 1), .OUT_WIDTH(TREE_WIDTH)) tree (
      .parts, .carry(lone), .total);

    assign sum = WIDTH'(total);
  end
`else
  assign sum = WIDTH'($countones(pulses));
`endif

endmodule

// Balanced adder tree over equal-width parts, with an optional carry into its top adder
module pulse_tree #(
  parameter int COUNT     = 2,
  parameter int IN_WIDTH  = 3,
  parameter bit CARRY_IN  = 1'b0,
  parameter int OUT_WIDTH = IN_WIDTH + $clog2(COUNT)
) (
  input  logic [COUNT*IN_WIDTH-1:0] parts,
  input  logic                      carry,
  output logic [OUT_WIDTH-1:0]      total
);

  if (COUNT == 1 && !CARRY_IN) begin : gen_leaf
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_carry;
    /* verilator lint_on UNUSEDSIGNAL */

    assign unused_carry = carry;
    assign total = OUT_WIDTH'(parts);
  end else if (COUNT == 1) begin : gen_carried_leaf
    logic [IN_WIDTH:0] both;

    carry_add #(.WIDTH(IN_WIDTH)) add (.a(parts), .b('0), .carry, .sum(both));

    assign total = OUT_WIDTH'(both);
  end else begin : gen_split
    localparam int LEFT = COUNT / 2;
    localparam int RIGHT = COUNT - LEFT;
    localparam int HALF_WIDTH = IN_WIDTH + $clog2(RIGHT);

    logic [HALF_WIDTH-1:0] left_total, right_total;
    logic [HALF_WIDTH:0]   both;

    pulse_tree #(.COUNT(LEFT), .IN_WIDTH(IN_WIDTH), .OUT_WIDTH(HALF_WIDTH)) left (
      .parts(parts[0 +: LEFT*IN_WIDTH]), .carry(1'b0), .total(left_total));

    pulse_tree #(.COUNT(RIGHT), .IN_WIDTH(IN_WIDTH), .OUT_WIDTH(HALF_WIDTH)) right (
      .parts(parts[LEFT*IN_WIDTH +: RIGHT*IN_WIDTH]), .carry(1'b0), .total(right_total));

    carry_add #(.WIDTH(HALF_WIDTH)) add (
      .a(left_total), .b(right_total), .carry(CARRY_IN && carry), .sum(both));

    assign total = OUT_WIDTH'(both);
  end

endmodule

// Two-operand adder on the carry chain
module carry_add #(
  parameter int WIDTH = 3
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry,
  output logic [WIDTH:0]   sum
);

`ifdef SYNTHESIS
  localparam int PAIRS = (WIDTH + 2) / 2;

  logic [2*PAIRS-1:0] a_pins, b_pins, sum_bits;
  logic [2*PAIRS:0]   chain;

  assign a_pins   = (2*PAIRS)'(a);
  assign b_pins   = (2*PAIRS)'(b);
  assign chain[0] = carry;

  // Each half forms A xor B with D tied high, and its carry generate is A
  for (genvar pair = 0; pair < PAIRS; pair++) begin : gen_pair
    localparam int LOW = 2 * pair;

    CCU2C #(.INIT0(16'h96AA), .INIT1(16'h96AA), .INJECT1_0("NO"), .INJECT1_1("NO")) adder (
      .CIN(chain[LOW]),
      .A0(a_pins[LOW]), .B0(b_pins[LOW]), .C0(1'b0), .D0(1'b1),
      .A1(a_pins[LOW + 1]), .B1(b_pins[LOW + 1]), .C1(1'b0), .D1(1'b1),
      .S0(sum_bits[LOW]), .S1(sum_bits[LOW + 1]), .COUT(chain[LOW + 2]));
  end

  assign sum = sum_bits[WIDTH:0];
`else
  assign sum = {1'b0, a} + {1'b0, b} + (WIDTH + 1)'(carry);
`endif

endmodule
/* verilator lint_on DECLFILENAME */
