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
  // that the head needs no storage of its own. With LATENCY 1 the next read
  // goes out with the pop. With a longer latency a read waits until the head
  // is empty, which keeps the pop off the read enable and takes one entry
  // every LATENCY + 1 cycles.
  logic loaded, loaded_d, pending, pending_d, waiting, room;

  assign waiting   = pending && !fifo_valid;
  assign valid     = loaded || fifo_valid;
  assign room      = LATENCY == 1 ? !valid || pop : !valid && !pending;
  assign fifo_read = !blocked && !fifo_empty && !waiting && room;
  assign data      = fifo_data;
  assign loaded_d  = !blocked && valid && !pop;
  assign pending_d = !blocked && (fifo_read || waiting);

  tmr_reg #(.WIDTH(2)) state_reg (
    .clk, .rst(rst_tmr), .en(1'b1), .d({pending_d, loaded_d}), .q({pending, loaded}),
    .q_copies(), .mismatch());

endmodule
