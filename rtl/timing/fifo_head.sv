// Show-ahead head for a crossing FIFO

/* verilator lint_off PINCONNECTEMPTY */

module fifo_head #(
  parameter int WIDTH   = 16,
  parameter int LATENCY = 1
) (
  input  logic             clk,
  input  logic [2:0]       rst_tmr,
  input  logic             blocked,

  input  logic             fifo_empty,
  output logic             fifo_read,
  input  logic             fifo_valid,
  input  logic [WIDTH-1:0] fifo_data,

  output logic             valid,
  output logic [WIDTH-1:0] data,
  input  logic             pop
);

  // Present the RAM's own output word, which holds until the next read, so
  // that the head needs no storage of its own
  logic loaded, loaded_d, pending, pending_d;

  assign valid    = loaded || fifo_valid;
  assign data     = fifo_data;
  assign loaded_d = !blocked && valid && !pop;

  if (LATENCY == 1) begin : gen_direct
    logic room;

    // Send the next read out with the pop
    assign room      = !valid || pop;
    assign fifo_read = !blocked && !fifo_empty && !(pending && !fifo_valid) && room;
    assign pending_d = !blocked && (fifo_read || (pending && !fifo_valid));

    tmr_reg #(.WIDTH(2)) state_reg (
      .clk, .rst(rst_tmr), .en(1'b1), .d({pending_d, loaded_d}), .q({pending, loaded}),
      .q_copies(), .mismatch());
  end else begin : gen_registered
    logic reading, reading_d;

    // Issue the read from a register, one cycle after the head is seen empty, so that
    // neither the pop nor the head state reaches the RAM's read enable. The empty flag
    // cannot go stale in that cycle, because this head is the FIFO's only reader and a
    // reset that empties the FIFO also blocks the port. One entry is taken every
    // LATENCY + 1 cycles.
    assign fifo_read = reading;
    assign pending_d = !blocked && (reading || (pending && !fifo_valid));
    assign reading_d = !blocked && !fifo_empty && !pending_d && !loaded_d;

    tmr_reg #(.WIDTH(3)) state_reg (
      .clk, .rst(rst_tmr), .en(1'b1), .d({reading_d, pending_d, loaded_d}),
      .q({reading, pending, loaded}), .q_copies(), .mismatch());
  end

endmodule
