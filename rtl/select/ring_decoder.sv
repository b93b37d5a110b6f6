// Ring word decoder

module ring_decoder (
  input  logic [31:0] codeword,
  output logic [25:0] data,
  output logic        single_error,
  output logic        double_error
);

  localparam int DATA_WIDTH = 26;
  localparam int CHECK_WIDTH = 6;
  localparam ecc_pkg::table_t COLUMNS = ecc_pkg::column_table(CHECK_WIDTH);

  if (ecc_pkg::check_width(DATA_WIDTH) != CHECK_WIDTH) begin : gen_bad_width
    $error("ring_decoder: a 26-bit word needs another check width");
  end

  logic [CHECK_WIDTH-1:0] syndrome;

  ecc_check_tree #(.DATA_WIDTH(DATA_WIDTH), .SYNDROME(1'b1)) u_syndrome (
    .data  (codeword[DATA_WIDTH-1:0]),
    .check (codeword[31:DATA_WIDTH]),
    .result(syndrome)
  );

  function automatic int column_of(int position);
    return int'(COLUMNS[position*ecc_pkg::MAX_CHECK +: ecc_pkg::MAX_CHECK]);
  endfunction

  // Decode each pair of syndrome bits to four one-hot lines. Every data bit is then
  // corrected by one LUT4 from one line of each pair, as in ecc_ram.
  logic [11:0] line;

  for (genvar index = 0; index < 12; index++) begin : gen_line
    localparam logic [15:0] LINE_INIT = 16'(1) << (index % 4);

    logic [3:0] pins;

    assign pins = {2'b00, syndrome[2*(index/4) +: 2]};
`ifdef SYNTHESIS
    LUT4 #(.INIT(LINE_INIT)) u_lut (.A(pins[0]), .B(pins[1]), .C(pins[2]), .D(pins[3]), .Z(line[index]));
`else
    assign line[index] = LINE_INIT[pins];
`endif
  end

  // Correct the data bits, as A ^ (B & C & D)
  localparam logic [15:0] FIX_INIT = 16'h6AAA;

  for (genvar position = 0; position < DATA_WIDTH; position++) begin : gen_fix
    localparam int COLUMN = column_of(position);

    logic [3:0] pins;

    assign pins = {line[8 + ((COLUMN >> 4) & 3)], line[4 + ((COLUMN >> 2) & 3)], line[COLUMN & 3],
                   codeword[position]};
`ifdef SYNTHESIS
    LUT4 #(.INIT(FIX_INIT)) u_lut (.A(pins[0]), .B(pins[1]), .C(pins[2]), .D(pins[3]), .Z(data[position]));
`else
    assign data[position] = FIX_INIT[pins];
`endif
  end

  // Every odd syndrome of six bits is a column or a check bit, so parity gives the single
  // error and any other nonzero syndrome is double
  assign single_error = ^syndrome;
  assign double_error = |syndrome && !single_error;

endmodule
