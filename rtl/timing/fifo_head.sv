// Show-ahead head for a crossing FIFO

/* verilator lint_off PINCONNECTEMPTY */

module fifo_head #(
  parameter int WIDTH    = 16,
  parameter int LATENCY  = 1,
  parameter bit BUFFERED = 1'b0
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

  if (!BUFFERED) begin : gen_direct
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
  end else begin : gen_slots
    // Keep one slot per read in flight plus the head, for one entry per cycle
    localparam int SLOTS = LATENCY + 1;
    localparam int PW = $clog2(SLOTS) + 1;

    logic [WIDTH-1:0] slots [SLOTS];
    logic [PW-1:0]    write_slot, read_slot, reserved, held;
    logic [PW-1:0]    write_slot_d, read_slot_d, reserved_d, held_d;
    logic             take;

    function automatic logic [PW-1:0] advance(logic [PW-1:0] slot);
      return slot == PW'(SLOTS - 1) ? '0 : slot + PW'(1);
    endfunction

    assign valid     = held != '0;
    assign take      = valid && pop;
    assign fifo_read = !blocked && !fifo_empty && (reserved - PW'(take)) < PW'(SLOTS);
    assign data      = slots[read_slot[PW-2:0]];

    always_comb begin
      write_slot_d = fifo_valid ? advance(write_slot) : write_slot;
      read_slot_d  = take ? advance(read_slot) : read_slot;
      reserved_d   = reserved + PW'(fifo_read) - PW'(take);
      held_d       = held + PW'(fifo_valid) - PW'(take);
      if (blocked) begin
        write_slot_d = '0;
        read_slot_d  = '0;
        reserved_d   = '0;
        held_d       = '0;
      end
    end

    tmr_reg #(.WIDTH(4 * PW)) pointer_reg (
      .clk, .rst(rst_tmr), .en(1'b1), .d({write_slot_d, read_slot_d, reserved_d, held_d}),
      .q({write_slot, read_slot, reserved, held}), .q_copies(), .mismatch());

    always_ff @(posedge clk)
      if (fifo_valid) slots[write_slot[PW-2:0]] <= fifo_data;
  end

endmodule
