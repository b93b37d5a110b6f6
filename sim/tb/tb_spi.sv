// SPI host

module tb_spi (
  output logic sclk,
  output logic cs_n,
  output logic mosi,
  input  logic miso,
  input  logic port_reset
);

  timeunit 1ns;
  timeprecision 1ps;

  // 84 ns half period keeps SCLK at 5.95 MHz, under the 6 MHz limit
  localparam realtime HALF = 84ns;

  bit busy = 0;
  int transactions = 0;

  initial begin
    sclk = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
  end

  // Take the port. Testing and setting with no delay between them keeps two
  // callers that wake in the same time step from both taking it.
  task automatic claim();
    while (busy) #(10ns);
    busy = 1;
  endtask

  // Drive on the falling edge and sample on the rising edge (mode 0)
  task automatic transfer(input logic [31:0] command, input logic [31:0] data_out,
                          output logic [31:0] data_in);
    logic [63:0] frame = {command, data_out};

    claim();
    data_in = '0;
    cs_n = 1'b0;
    for (int i = 63; i >= 0; i--) begin
      mosi = frame[i];
      #(HALF);
      sclk = 1'b1;
      if (i < 32) data_in[i] = miso;
      #(HALF);
      sclk = 1'b0;
    end
    #(HALF);
    cs_n = 1'b1;
    mosi = 1'b0;
    #(2 * HALF);
    transactions++;
    busy = 0;
  endtask

  // Write a register that resets the port itself. SCLK stays high after the last
  // bit until the port's reset is seen, and CS_N rises while the reset is
  // asserted, so that the next transfer can begin in the first cycle after it.
  task automatic write_resetting(input logic [15:0] address, input logic [31:0] data, output bit seen);
    logic [63:0] frame = {16'h0000, address, data};

    claim();
    cs_n = 1'b0;
    for (int i = 63; i >= 0; i--) begin
      mosi = frame[i];
      #(HALF);
      sclk = 1'b1;
      if (i > 0) begin
        #(HALF);
        sclk = 1'b0;
      end
    end
    seen = 0;
    for (int waited = 0; waited < 2000 && !seen; waited++) begin
      #(1ns);
      seen = port_reset === 1'b1;
    end
    sclk = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
    transactions++;
    busy = 0;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    transfer({16'h0000, address}, data, unused);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    transfer({16'h8000, address}, 32'h0, data);
  endtask

endmodule
