// Spy codeword correction

module spy_ecc_fix #(
  parameter int DATA_WIDTH  = 64,
  parameter int CHECK_WIDTH = ecc_pkg::check_width(DATA_WIDTH),
  parameter int WORD_WIDTH  = DATA_WIDTH + CHECK_WIDTH
) (
  input  logic [WORD_WIDTH-1:0]  word,
  input  logic [CHECK_WIDTH-1:0] syndrome,
  output logic [WORD_WIDTH-1:0]  fixed,
  output logic                   single_error,
  output logic                   double_error
);

  localparam ecc_pkg::table_t COLUMNS = ecc_pkg::column_table(CHECK_WIDTH);

  // Split the syndrome into three parts, each decoded to one-hot lines
  function automatic int part_width(int part);
    int first = (CHECK_WIDTH + 2) / 3;
    int second = (CHECK_WIDTH - first + 1) / 2;
    return part == 0 ? first : part == 1 ? second : CHECK_WIDTH - first - second;
  endfunction

  function automatic int part_shift(int part);
    return part == 0 ? 0 : part == 1 ? part_width(0) : part_width(0) + part_width(1);
  endfunction

  function automatic int part_base(int part);
    return part == 0 ? 0 : part == 1 ? 1 << part_width(0) : (1 << part_width(0)) + (1 << part_width(1));
  endfunction

  function automatic int line_of(int pattern, int part);
    return part_base(part) + ((pattern >> part_shift(part)) & ((1 << part_width(part)) - 1));
  endfunction

  function automatic int part_of_line(int index);
    return index < part_base(1) ? 0 : index < part_base(2) ? 1 : 2;
  endfunction

  // Give the syndrome that flips a codeword bit, a data column or a unit vector
  function automatic int pattern_of(int position);
    return position < DATA_WIDTH ? int'(COLUMNS[position*ecc_pkg::MAX_CHECK +: ecc_pkg::MAX_CHECK])
                                 : 1 << (position - DATA_WIDTH);
  endfunction

  localparam int LINES = part_base(2) + (1 << part_width(2));

  logic [LINES-1:0] line;

  // Decode the lines
  for (genvar index = 0; index < LINES; index++) begin : gen_line
    localparam int PART = part_of_line(index);
    localparam logic [15:0] LINE_INIT = 16'(1) << (index - part_base(PART));

    logic [3:0] pins;

    assign pins = 4'((int'(syndrome) >> part_shift(PART)) & ((1 << part_width(PART)) - 1));
`ifdef SYNTHESIS
    LUT4 #(.INIT(LINE_INIT)) u_lut (.A(pins[0]), .B(pins[1]), .C(pins[2]), .D(pins[3]), .Z(line[index]));
`else
    assign line[index] = LINE_INIT[pins];
`endif
  end

  // Flip every bit, check bits included, as A ^ (B & C & D)
  localparam logic [15:0] FIX_INIT = 16'h6AAA;

  for (genvar position = 0; position < WORD_WIDTH; position++) begin : gen_fix
    localparam int PATTERN = pattern_of(position);

    logic [3:0] pins;


    assign pins = {line[line_of(PATTERN, 2)], line[line_of(PATTERN, 1)], line[line_of(PATTERN, 0)],
                   word[position]};
`ifdef SYNTHESIS
    LUT4 #(.INIT(FIX_INIT)) u_lut (.A(pins[0]), .B(pins[1]), .C(pins[2]), .D(pins[3]), .Z(fixed[position]));
`else
    assign fixed[position] = FIX_INIT[pins];
`endif
  end

  // Flags. The single flag is written as a sum of compares, because Yosys turns a
  // constant table into a ROM and moves the syndrome register behind it.
  always_comb begin
    single_error = 1'b0;
    for (int position = 0; position < WORD_WIDTH; position++)
      single_error |= int'(syndrome) == pattern_of(position);
  end

  assign double_error = syndrome != '0 && !single_error;

endmodule
