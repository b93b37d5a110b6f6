// SPI slave port

module spi_slave (
  input  logic        clk,
  input  logic [2:0]  rst_tmr,
  input  logic        rst,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // register access, one strobe per transaction
  output logic        read_strobe,
  output logic        write_strobe,
  output logic [15:0] address,
  output logic [31:0] write_data,
  input  logic [31:0] read_data
);

  // The bank samples the read word in the read strobe cycle and registers it twice, and
  // the port loads it two cycles after the strobe. The first data bit then reaches the
  // pin at most eight link cycles (111 ns) after the SPI_SCLK edge that ends the
  // command, ahead of the next rising edge at 6 MHz (167 ns).

  logic [2:0] sclk_sync;
  logic [1:0] cs_sync, mosi_sync;
  logic       sclk_rise, sclk_fall, selected;

  // Synchronize the pins to the link clock
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sclk_sync <= '0;
      cs_sync   <= '1;
      mosi_sync <= '0;
    end else begin
      sclk_sync <= {sclk_sync[1:0], spi_sclk};
      cs_sync   <= {cs_sync[0], spi_cs_n};
      mosi_sync <= {mosi_sync[0], spi_mosi};
    end

  assign sclk_rise = sclk_sync[1] & ~sclk_sync[2];
  assign sclk_fall = ~sclk_sync[1] & sclk_sync[2];
  assign selected  = ~cs_sync[1];

  // Transaction state is triplicated because a stuck count would misframe every later access
  logic [6:0]  bit_count, bit_count_next;
  logic        count_en;

  tmr_reg #(.WIDTH(7)) count_reg (
    .clk, .rst(rst_tmr), .en(count_en), .d(bit_count_next),
    .q(bit_count), .q_copies(), .mismatch());

  assign count_en = !selected || sclk_rise;
  assign bit_count_next = !selected ? 7'd0 : (bit_count == 7'd64 ? bit_count : bit_count + 7'd1);

  logic [15:0] address_shift, address_next;
  logic [31:0] data_shift;
  logic        is_read, is_read_next, read_strobe_next, write_strobe_next;
  logic [1:0]  read_load;

  assign address = address_shift;
  assign write_data = data_shift;

  // Triplicate the command and the strobes, because one upset there would write a register
  tmr_reg #(.WIDTH(21)) command_reg (
    .clk, .rst(rst_tmr), .en(1'b1),
    .d({is_read_next, address_next, read_strobe_next, write_strobe_next, read_load[0],
        read_strobe}),
    .q({is_read, address_shift, read_strobe, write_strobe, read_load}), .q_copies(), .mismatch());

  // Keep the read bit and the low 16 command bits, because bits [30:16] are zero
  always_comb begin
    is_read_next = is_read;
    address_next = address_shift;
    if (selected && sclk_rise && bit_count < 7'd32) begin
      if (bit_count == 7'd0) is_read_next = mosi_sync[1];
      address_next = {address_shift[14:0], mosi_sync[1]};
    end
  end

  // Fetch read data after the command, store on the last write bit
  assign read_strobe_next = selected && sclk_rise && bit_count == 7'd31 && is_read;
  assign write_strobe_next = selected && sclk_rise && bit_count == 7'd63 && !is_read;

  // Share one data register between the two directions: shift a write word in on
  // rising edges, or load the read word in the strobe cycle and shift it out on
  // falling edges
  always_ff @(posedge clk or posedge rst)
    if (rst)
      data_shift <= '0;
    else if (read_load[1])
      data_shift <= read_data;
    else if (selected && is_read && sclk_fall && bit_count > 7'd32)
      data_shift <= {data_shift[30:0], 1'b0};
    else if (selected && !is_read && sclk_rise && bit_count >= 7'd32 && bit_count < 7'd64)
      data_shift <= {data_shift[30:0], mosi_sync[1]};

  always_ff @(posedge clk or posedge rst)
    if (rst) spi_miso <= 1'b0;
    else     spi_miso <= selected && bit_count >= 7'd32 && is_read ? data_shift[31] : 1'b0;

endmodule
