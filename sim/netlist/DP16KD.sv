// Block RAM model for netlist runs

/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module DP16KD #(
  parameter int    DATA_WIDTH_A = 18,
  parameter int    DATA_WIDTH_B = 18,
  parameter string REGMODE_A = "NOREG",
  parameter string REGMODE_B = "NOREG",
  parameter string RESETMODE = "SYNC",
  parameter string ASYNC_RESET_RELEASE = "SYNC",
  parameter string CSDECODE_A = "0b000",
  parameter string CSDECODE_B = "0b000",
  parameter string WRITEMODE_A = "NORMAL",
  parameter string WRITEMODE_B = "NORMAL",
  parameter string CLKAMUX = "CLKA",
  parameter string CLKBMUX = "CLKB",
  parameter string GSR = "ENABLED",
  parameter string INIT_DATA = "STATIC",
  parameter int    WID = 0,
  parameter logic [319:0] INITVAL_00 = '0,
  parameter logic [319:0] INITVAL_01 = '0,
  parameter logic [319:0] INITVAL_02 = '0,
  parameter logic [319:0] INITVAL_03 = '0,
  parameter logic [319:0] INITVAL_04 = '0,
  parameter logic [319:0] INITVAL_05 = '0,
  parameter logic [319:0] INITVAL_06 = '0,
  parameter logic [319:0] INITVAL_07 = '0,
  parameter logic [319:0] INITVAL_08 = '0,
  parameter logic [319:0] INITVAL_09 = '0,
  parameter logic [319:0] INITVAL_0A = '0,
  parameter logic [319:0] INITVAL_0B = '0,
  parameter logic [319:0] INITVAL_0C = '0,
  parameter logic [319:0] INITVAL_0D = '0,
  parameter logic [319:0] INITVAL_0E = '0,
  parameter logic [319:0] INITVAL_0F = '0,
  parameter logic [319:0] INITVAL_10 = '0,
  parameter logic [319:0] INITVAL_11 = '0,
  parameter logic [319:0] INITVAL_12 = '0,
  parameter logic [319:0] INITVAL_13 = '0,
  parameter logic [319:0] INITVAL_14 = '0,
  parameter logic [319:0] INITVAL_15 = '0,
  parameter logic [319:0] INITVAL_16 = '0,
  parameter logic [319:0] INITVAL_17 = '0,
  parameter logic [319:0] INITVAL_18 = '0,
  parameter logic [319:0] INITVAL_19 = '0,
  parameter logic [319:0] INITVAL_1A = '0,
  parameter logic [319:0] INITVAL_1B = '0,
  parameter logic [319:0] INITVAL_1C = '0,
  parameter logic [319:0] INITVAL_1D = '0,
  parameter logic [319:0] INITVAL_1E = '0,
  parameter logic [319:0] INITVAL_1F = '0,
  parameter logic [319:0] INITVAL_20 = '0,
  parameter logic [319:0] INITVAL_21 = '0,
  parameter logic [319:0] INITVAL_22 = '0,
  parameter logic [319:0] INITVAL_23 = '0,
  parameter logic [319:0] INITVAL_24 = '0,
  parameter logic [319:0] INITVAL_25 = '0,
  parameter logic [319:0] INITVAL_26 = '0,
  parameter logic [319:0] INITVAL_27 = '0,
  parameter logic [319:0] INITVAL_28 = '0,
  parameter logic [319:0] INITVAL_29 = '0,
  parameter logic [319:0] INITVAL_2A = '0,
  parameter logic [319:0] INITVAL_2B = '0,
  parameter logic [319:0] INITVAL_2C = '0,
  parameter logic [319:0] INITVAL_2D = '0,
  parameter logic [319:0] INITVAL_2E = '0,
  parameter logic [319:0] INITVAL_2F = '0,
  parameter logic [319:0] INITVAL_30 = '0,
  parameter logic [319:0] INITVAL_31 = '0,
  parameter logic [319:0] INITVAL_32 = '0,
  parameter logic [319:0] INITVAL_33 = '0,
  parameter logic [319:0] INITVAL_34 = '0,
  parameter logic [319:0] INITVAL_35 = '0,
  parameter logic [319:0] INITVAL_36 = '0,
  parameter logic [319:0] INITVAL_37 = '0,
  parameter logic [319:0] INITVAL_38 = '0,
  parameter logic [319:0] INITVAL_39 = '0,
  parameter logic [319:0] INITVAL_3A = '0,
  parameter logic [319:0] INITVAL_3B = '0,
  parameter logic [319:0] INITVAL_3C = '0,
  parameter logic [319:0] INITVAL_3D = '0,
  parameter logic [319:0] INITVAL_3E = '0,
  parameter logic [319:0] INITVAL_3F = '0
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  logic DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output logic DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  logic DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output logic DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */

  // Storage as 1,024 words of 18 bits. A 9-bit word is half of one and a 36-bit
  // word is two, so every width sees the same bits.
  logic [17:0] mem [1024];

  localparam logic [64*320-1:0] INIT_ALL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
  };

  initial
    for (int word = 0; word < 1024; word++)
      mem[word] = INIT_ALL[(word / 16) * 320 + (word % 16) * 20 +: 18];

  // Refuse the settings that this model does not cover
  initial begin
    if (!(DATA_WIDTH_A inside {9, 18, 36}) || !(DATA_WIDTH_B inside {9, 18, 36}) ||
        (DATA_WIDTH_A == 36) != (DATA_WIDTH_B == 36))
      $fatal(1, "DP16KD %m: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (!(REGMODE_A inside {"NOREG", "OUTREG"}) || !(REGMODE_B inside {"NOREG", "OUTREG"}) ||
        (DATA_WIDTH_A == 36 && REGMODE_A != REGMODE_B))
      $fatal(1, "DP16KD %m: output register modes %s and %s are not modelled", REGMODE_A, REGMODE_B);
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD %m: chip select decoding is not modelled");
    if (CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
      $fatal(1, "DP16KD %m: inverted clocks are not modelled");
  end

  localparam bit WIDE = DATA_WIDTH_A == 36;
  localparam bit ASYNC = RESETMODE == "ASYNC";

  logic [13:0] address_a, address_b;
  logic [17:0] data_a, data_b, out_a, out_b;
  logic [35:0] out_wide;
  logic        select_a, select_b;

  assign address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  assign data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign select_a = {CSA2, CSA1, CSA0} == 3'b000;
  assign select_b = {CSB2, CSB1, CSB0} == 3'b000;

  // Pass the array output through the output register where OUTREG is set. In the 36-bit
  // mode port B reads onto both output buses, so both registers take port B's clock.
  logic [17:0] latch_a, latch_b, held_a, held_b;

  assign latch_a = WIDE ? out_wide[17:0] : out_a;
  assign latch_b = WIDE ? out_wide[35:18] : out_b;

  if (WIDE) begin : gen_wide_reg
    always @(posedge CLKB)
      if (OCEB) begin
        held_a <= RSTB ? '0 : latch_a;
        held_b <= RSTB ? '0 : latch_b;
      end
  end else begin : gen_port_reg
    always @(posedge CLKA)
      if (OCEA) held_a <= RSTA ? '0 : latch_a;

    always @(posedge CLKB)
      if (OCEB) held_b <= RSTB ? '0 : latch_b;
  end

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = REGMODE_A == "OUTREG" ? held_a : latch_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = REGMODE_B == "OUTREG" ? held_b : latch_b;

  // Read one word of the port's width from the shared storage
  function automatic logic [35:0] read_word(int width, logic [13:0] address);
    case (width)
      9:       return 36'(address[3] ? mem[address[13:4]][17:9] : mem[address[13:4]][8:0]);
      18:      return 36'(mem[address[13:4]]);
      default: return {mem[{address[13:5], 1'b1}], mem[{address[13:5], 1'b0}]};
    endcase
  endfunction

  // Write with the byte enables that the width puts on the low address bits
  task automatic write_word(int width, logic [13:0] address, logic [35:0] data);
    case (width)
      9:
        if (address[3]) mem[address[13:4]][17:9] = data[8:0];
        else            mem[address[13:4]][8:0] = data[8:0];
      18: begin
        if (address[0]) mem[address[13:4]][8:0] = data[8:0];
        if (address[1]) mem[address[13:4]][17:9] = data[17:9];
      end
      default: begin
        if (address[0]) mem[{address[13:5], 1'b0}][8:0] = data[8:0];
        if (address[1]) mem[{address[13:5], 1'b0}][17:9] = data[17:9];
        if (address[2]) mem[{address[13:5], 1'b1}][8:0] = data[26:18];
        if (address[3]) mem[{address[13:5], 1'b1}][17:9] = data[35:27];
      end
    endcase
  endtask

  // Port A, or the write half of the 36-bit mode
  task automatic edge_a();
    if (!CEA || !select_a) return;
    if (WIDE) begin
      if (WEA) write_word(36, address_a, {data_b, data_a});
    end else if (RSTA) begin
      out_a <= '0;
    end else if (WEA) begin
      if (WRITEMODE_A == "READBEFOREWRITE") out_a <= 18'(read_word(DATA_WIDTH_A, address_a));
      write_word(DATA_WIDTH_A, address_a, 36'(data_a));
      if (WRITEMODE_A == "WRITETHROUGH") out_a <= 18'(read_word(DATA_WIDTH_A, address_a));
    end else begin
      out_a <= 18'(read_word(DATA_WIDTH_A, address_a));
    end
  endtask

  // Port B, or the read half of the 36-bit mode
  task automatic edge_b();
    if (!CEB || !select_b) return;
    if (RSTB) begin
      out_b <= '0;
      out_wide <= '0;
    end else if (WIDE) begin
      out_wide <= read_word(36, address_b);
    end else if (WEB) begin
      if (WRITEMODE_B == "READBEFOREWRITE") out_b <= 18'(read_word(DATA_WIDTH_B, address_b));
      write_word(DATA_WIDTH_B, address_b, 36'(data_b));
      if (WRITEMODE_B == "WRITETHROUGH") out_b <= 18'(read_word(DATA_WIDTH_B, address_b));
    end else begin
      out_b <= 18'(read_word(DATA_WIDTH_B, address_b));
    end
  endtask

  initial begin
    out_a = '0;
    out_b = '0;
    out_wide = '0;
    held_a = '0;
    held_b = '0;
  end

  if (ASYNC) begin : gen_async
    always @(posedge CLKA or posedge RSTA)
      if (RSTA && !WIDE) out_a <= '0;
      else if (!RSTA)    edge_a();
      else if (WIDE)     edge_a();

    always @(posedge CLKB or posedge RSTB)
      if (RSTB) begin
        out_b <= '0;
        out_wide <= '0;
      end else begin
        edge_b();
      end
  end else begin : gen_sync
    always @(posedge CLKA) edge_a();
    always @(posedge CLKB) edge_b();
  end

endmodule
