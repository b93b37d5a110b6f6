// Spy crossing FIFO

module spy_fifo #(
  parameter int ADDR_WIDTH  = 9,
  parameter int ENTRY_WIDTH = 144,
  parameter int SYNC_STAGES = 2
) (
  input  logic                   wclk,
  input  logic [2:0]             wrst_tmr,
  input  logic                   wrst,
  input  logic                   w_en,
  input  logic [ENTRY_WIDTH-1:0] w_entry,
  output logic [ADDR_WIDTH:0]    w_level,
  output logic                   w_blocked,
  output logic [2:0]             w_side_tmr,

  input  logic                   rclk,
  input  logic [2:0]             rrst_tmr,
  input  logic                   rrst,
  input  logic                   r_en,
  output logic [ENTRY_WIDTH-1:0] r_entry,
  output logic                   r_empty,
  output logic                   r_blocked,
  output logic [2:0]             r_side_tmr
);

  localparam int PW = ADDR_WIDTH + 1;
  localparam int DEPTH = 1 << ADDR_WIDTH;

  function automatic logic [PW-1:0] to_gray(logic [PW-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // Decode each bit as the parity of the bits above it, which maps to a tree instead of
  // the ripple chain that ABC keeps from the usual loop
  function automatic logic [PW-1:0] from_gray(logic [PW-1:0] gray);
    logic [PW-1:0] value;
    for (int i = 0; i < PW; i++)
      value[i] = ^(gray >> i);
    return value;
  endfunction

  function automatic logic [PW-1:0] vote_of(logic [3*PW-1:0] copies);
    logic [PW-1:0] a = copies[0 +: PW];
    logic [PW-1:0] b = copies[PW +: PW];
    logic [PW-1:0] c = copies[2*PW +: PW];
    return (a & b) | (a & c) | (b & c);
  endfunction

  // Hold both sides in reset while either side is, so the FIFO resets as one unit
  logic [2:0] w_far_tmr, r_far_tmr;
  logic       w_far, r_far;

  reset_sync_tmr #(.STAGES(SYNC_STAGES), .REQUESTS(3)) u_far_in_w (
    .clk      (wclk),
    .arst_req (rrst_tmr),
    .rst_tmr  (w_far_tmr),
    .rst      (w_far)
  );

  reset_sync_tmr #(.STAGES(SYNC_STAGES), .REQUESTS(3)) u_far_in_r (
    .clk      (rclk),
    .arst_req (wrst_tmr),
    .rst_tmr  (r_far_tmr),
    .rst      (r_far)
  );

  assign w_side_tmr = wrst_tmr | w_far_tmr;
  assign r_side_tmr = rrst_tmr | r_far_tmr;
  assign w_blocked  = wrst || w_far;
  assign r_blocked  = rrst || r_far;

  // Write pointer in Gray code
  logic [PW-1:0]   w_gray, w_bin;
  logic [3*PW-1:0] w_gray_copies;
  logic            w_accept, unused_w_mismatch;

  assign w_bin = from_gray(w_gray);

  tmr_reg #(.WIDTH(PW)) u_w_gray (
    .clk      (wclk),
    .rst      (w_side_tmr),
    .en       (w_accept),
    .d        (to_gray(w_bin + 1'b1)),
    .q        (w_gray),
    .q_copies (w_gray_copies),
    .mismatch (unused_w_mismatch)
  );

  // Read pointer, kept in binary beside its Gray copy. The faster read clock has no time
  // to decode the Gray count in front of the increment.
  logic [PW-1:0]   unused_r_gray, r_bin;
  logic [3*PW-1:0] r_gray_copies, unused_r_bin_copies;
  logic            r_accept;
  logic [1:0]      unused_r_mismatch;

  tmr_reg #(.WIDTH(PW)) u_r_bin (
    .clk      (rclk),
    .rst      (r_side_tmr),
    .en       (r_accept),
    .d        (r_bin + 1'b1),
    .q        (r_bin),
    .q_copies (unused_r_bin_copies),
    .mismatch (unused_r_mismatch[0])
  );

  tmr_reg #(.WIDTH(PW)) u_r_gray (
    .clk      (rclk),
    .rst      (r_side_tmr),
    .en       (r_accept),
    .d        (to_gray(r_bin + 1'b1)),
    .q        (unused_r_gray),
    .q_copies (r_gray_copies),
    .mismatch (unused_r_mismatch[1])
  );

  // Cross each pointer copy on its own chain
  logic [3*PW-1:0] r_gray_in_w, w_gray_in_r;

  sync_level #(.WIDTH(PW), .STAGES(SYNC_STAGES), .COPIES(3)) u_r_gray_sync (
    .clk (wclk),
    .rst (w_side_tmr),
    .d   (r_gray_copies),
    .q   (r_gray_in_w)
  );

  sync_level #(.WIDTH(PW), .STAGES(SYNC_STAGES), .COPIES(3)) u_w_gray_sync (
    .clk (rclk),
    .rst (r_side_tmr),
    .d   (w_gray_copies),
    .q   (w_gray_in_r)
  );

  // Vote and decode the far pointer into a register of its own
  logic [PW-1:0]   r_bin_in_w, w_bin_in_r;
  logic [3*PW-1:0] unused_far_copies_w, unused_far_copies_r;
  logic [1:0]      unused_far_mismatch;

  tmr_reg #(.WIDTH(PW)) u_r_bin_in_w (
    .clk      (wclk),
    .rst      (w_side_tmr),
    .en       (1'b1),
    .d        (from_gray(vote_of(r_gray_in_w))),
    .q        (r_bin_in_w),
    .q_copies (unused_far_copies_w),
    .mismatch (unused_far_mismatch[0])
  );

  tmr_reg #(.WIDTH(PW)) u_w_bin_in_r (
    .clk      (rclk),
    .rst      (r_side_tmr),
    .en       (1'b1),
    .d        (from_gray(vote_of(w_gray_in_r))),
    .q        (w_bin_in_r),
    .q_copies (unused_far_copies_r),
    .mismatch (unused_far_mismatch[1])
  );

  // Keep the far pointer minus one as well, a cycle later, so the read side compares
  // without a carry. The far pointer only grows, so the older value errs towards empty.
  logic [PW-1:0]   w_last_in_r;
  logic [3*PW-1:0] unused_last_copies;
  logic            unused_last_mismatch;

  tmr_reg #(.WIDTH(PW)) u_w_last_in_r (
    .clk      (rclk),
    .rst      (r_side_tmr),
    .en       (1'b1),
    .d        (w_bin_in_r - 1'b1),
    .q        (w_last_in_r),
    .q_copies (unused_last_copies),
    .mismatch (unused_last_mismatch)
  );

  // Levels and port flags. The writer keeps its own margin from w_level, so the write
  // port checks only the reset.
  logic r_ready, r_ready_next, unused_ready_mismatch;
  logic [2:0] unused_ready_copies;

  assign w_level  = w_bin - r_bin_in_w;
  assign w_accept = w_en && !w_blocked;

  // Register the read-side flag with both outcomes of this cycle's read precomputed, so
  // the read strobe only selects between them. Either side's reset clears the flag, so it
  // also stands for r_blocked.
  assign r_ready_next = r_accept ? w_last_in_r != r_bin : w_bin_in_r != r_bin;
  assign r_empty      = !r_ready;
  assign r_accept     = r_en && !r_empty;

  tmr_reg #(.WIDTH(1)) u_r_ready (
    .clk      (rclk),
    .rst      (r_side_tmr),
    .en       (1'b1),
    .d        (r_ready_next),
    .q        (r_ready),
    .q_copies (unused_ready_copies),
    .mismatch (unused_ready_mismatch)
  );

  // Storage, read into the block RAM's own register
`ifdef SYNTHESIS
  (* ram_style = "block", no_rw_check *)
`endif
  logic [ENTRY_WIDTH-1:0] mem [DEPTH];

`ifndef SYNTHESIS
  /* verilator lint_off UNUSEDSIGNAL */
  int hook = -1;
  int door_requests;
  int door_done;
  int door_word;
  logic [ENTRY_WIDTH-1:0] door_value;

  initial hook = tmr_pkg::register_ram($sformatf("%m"), "block", DEPTH, ENTRY_WIDTH);

  // Backdoor for testbenches, applied at the next write clock
  task automatic backdoor_write(int word, logic [ENTRY_WIDTH-1:0] value);
    door_word = word;
    door_value = value;
    door_requests++;
  endtask

  function automatic logic [ENTRY_WIDTH-1:0] backdoor_read(int word);
    return mem[word];
  endfunction

  task automatic backdoor_flip(int word, int bit_index);
    logic [ENTRY_WIDTH-1:0] value = mem[word];
    value[bit_index] = ~value[bit_index];
    backdoor_write(word, value);
  endtask
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge wclk) begin
    int flip_word, flip_bit;
    logic [ENTRY_WIDTH-1:0] flip_base;

    if (w_accept) mem[w_bin[ADDR_WIDTH-1:0]] <= w_entry;

    // Apply a registry upset on top of a write to the same entry
    flip_word = tmr_pkg::ram_flip_word_of(hook);
    flip_bit = tmr_pkg::take_ram_flip(hook);
    if (flip_bit >= 0) begin
      flip_base = (w_accept && flip_word == int'(w_bin[ADDR_WIDTH-1:0])) ? w_entry : mem[flip_word];
      flip_base[flip_bit] = ~flip_base[flip_bit];
      mem[flip_word] <= flip_base;
    end

    if (door_done != door_requests) begin
      mem[door_word] <= door_value;
      door_done <= door_requests;
    end
  end
`else
  always_ff @(posedge wclk)
    if (w_accept) mem[w_bin[ADDR_WIDTH-1:0]] <= w_entry;
`endif

  // The entry stays in the read register until the next accepted read, which lets the
  // reader stall without a skid buffer
  always_ff @(posedge rclk)
    if (r_accept) r_entry <= mem[r_bin[ADDR_WIDTH-1:0]];

endmodule
