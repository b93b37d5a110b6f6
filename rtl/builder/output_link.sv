// Output link reader

/* verilator lint_off PINCONNECTEMPTY */

module output_link #(
  parameter bit OUTPUT_REGISTERS = 1'b1
) (
  input  logic        clk,
  input  logic [2:0]  rst_tmr,
  input  logic        rst,

  input  logic        length_valid,
  input  logic        length_drop,
  input  logic [12:0] length_words,
  output logic        length_pop,
  input  logic [9:0]  length_entries,

  input  logic        data_valid,
  input  logic [63:0] data,
  output logic        data_pop,

  input  logic        port_ready,

  output logic [31:0] ud,
  output logic        uctrl_n,
  output logic        uwen_n,
  output logic        ureset_n,
  output logic        uclk_d0,
  output logic        uclk_d1,
  input  logic        lff_n,
  input  logic        ldown_n,

  output logic        fragment_dropped_toggle,
  output logic        fragment_lost_toggle,
  output logic        reader_busy
);

  logic        active, active_d;
  logic        dropping, dropping_d;
  logic [12:0] index, index_d;
  logic [12:0] count, count_d;
  logic        toggle_d;
  logic        drop_pending, drop_pending_d;
  logic        lost_toggle_d, ready_last;
  logic [9:0]  waiting, lost_pending, lost_pending_d;

  logic        send, last, skip, start, cut;
  logic [12:0] next_index;

  // Launch data on the rising edge and let UCLK rise mid-cycle, so the link
  // source samples with half a bunch period of setup and of hold.
  assign uclk_d0 = 1'b0;
  assign uclk_d1 = 1'b1;

  // Fragment state
  tmr_reg #(.WIDTH(1)) active_reg (
    .clk, .rst(rst_tmr), .en(1'b1), .d(active_d), .q(active), .q_copies(), .mismatch());

  tmr_reg #(.WIDTH(1)) dropping_reg (
    .clk, .rst(rst_tmr), .en(1'b1), .d(dropping_d), .q(dropping), .q_copies(), .mismatch());

  tmr_reg #(.WIDTH(13)) index_reg (
    .clk, .rst(rst_tmr), .en(1'b1), .d(index_d), .q(index), .q_copies(), .mismatch());

  tmr_reg #(.WIDTH(13)) count_reg (
    .clk, .rst(rst_tmr), .en(1'b1), .d(count_d), .q(count), .q_copies(), .mismatch());

  tmr_reg #(.WIDTH(1)) toggle_reg (
    .clk, .rst(rst_tmr), .en(1'b1), .d(toggle_d), .q(fragment_dropped_toggle), .q_copies(),
    .mismatch());

  tmr_reg #(.WIDTH(1)) drop_pending_reg (
    .clk, .rst(rst_tmr), .en(1'b1), .d(drop_pending_d), .q(drop_pending), .q_copies(),
    .mismatch());

  tmr_reg #(.WIDTH(1 + 1 + 10)) lost_reg (
    .clk, .rst(rst_tmr), .en(1'b1), .d({lost_toggle_d, port_ready, lost_pending_d}),
    .q({fragment_lost_toggle, ready_last, lost_pending}), .q_copies(), .mismatch());

  // Decide this cycle's word
  assign last  = index == count - 13'd1;
  assign cut   = active && !port_ready;
  assign send  = active && !dropping && port_ready && data_valid && lff_n && ldown_n;
  assign skip  = active && dropping && port_ready && data_valid;
  assign start = !active && port_ready && length_valid;

  assign next_index = skip ? index + 13'd2 : index + 13'd1;

  assign length_pop = start;
  assign data_pop   = (send && (index[0] || last)) || skip;

  always_comb begin
    active_d   = active;
    dropping_d = dropping;
    index_d    = index;
    count_d    = count;

    if (cut) begin
      active_d = 1'b0;
    end else if (start) begin
      active_d   = length_words != 13'd0;
      dropping_d = length_drop;
      index_d    = 13'd0;
      count_d    = length_words;
    end else if (send || skip) begin
      index_d = next_index;
      if (last || (skip && next_index >= count)) active_d = 1'b0;
    end
  end

  // Hold the drop toggle at 0 through every pair reset and flip it for a cut
  // once the port reopens, because the builder restarts its synchronizer at 0.
  always_comb begin
    drop_pending_d = drop_pending || (cut && !dropping);
    toggle_d       = 1'b0;
    if (port_ready) begin
      toggle_d       = fragment_dropped_toggle ^ drop_pending;
      drop_pending_d = 1'b0;
    end
  end

  // Keep the number of complete fragments not yet started, those in the length FIFO and
  // one in its head, and when a reset of the link domain clears the FIFO, report them with
  // one flip of the loss toggle per fragment once the port reopens
  always_ff @(posedge clk)
    if (port_ready) waiting <= length_entries + 10'(length_valid && !start);

  always_comb begin
    lost_pending_d = lost_pending;
    lost_toggle_d  = 1'b0;
    if (ready_last && !port_ready) lost_pending_d = waiting;
    if (port_ready) begin
      lost_toggle_d = fragment_lost_toggle ^ (lost_pending != '0);
      if (lost_pending != '0) lost_pending_d = lost_pending - 10'd1;
    end
  end

  assign reader_busy = active && !dropping;

  // Form the next word on the link
  logic [31:0] ud_next;
  logic        uctrl_n_next, uwen_n_next;

  assign ud_next      = send ? (index[0] ? data[63:32] : data[31:0]) : 32'd0;
  assign uctrl_n_next = !(send && (index == 13'd0 || last));
  assign uwen_n_next  = !send;

  // Register the link here, or leave it to the I/O registers of the top level, which
  // also register LFF_N and LDOWN_N, so that at most two words follow LFF_N
  if (OUTPUT_REGISTERS) begin : gen_output_registers
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        ud       <= '0;
        uctrl_n  <= 1'b1;
        uwen_n   <= 1'b1;
        ureset_n <= 1'b0;
      end else begin
        ud       <= ud_next;
        uctrl_n  <= uctrl_n_next;
        uwen_n   <= uwen_n_next;
        ureset_n <= port_ready;
      end
  end else begin : gen_io_registers
    assign ud       = ud_next;
    assign uctrl_n  = uctrl_n_next;
    assign uwen_n   = uwen_n_next;
    assign ureset_n = port_ready && !rst;
  end

endmodule
