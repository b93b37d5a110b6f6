// Asynchronous crossing FIFO

module async_fifo_tmr #(
  parameter int    DEPTH        = 16,
  parameter int    DATA_WIDTH   = 26,
  parameter        STYLE        = "distributed",
  parameter int    READ_LATENCY = 1,
  parameter int    SYNC_STAGES  = 2,
  parameter int    ADDR_WIDTH   = $clog2(DEPTH)
) (
  input  logic                  wclk,
  input  logic [2:0]            wrst_tmr,
  input  logic                  wrst,
  input  logic                  w_en,
  input  logic [DATA_WIDTH-1:0] w_data,
  output logic                  w_full,
  output logic [ADDR_WIDTH:0]   w_level,
  output logic                  w_blocked,
  output logic                  w_pair_reset,

  input  logic                  rclk,
  input  logic [2:0]            rrst_tmr,
  input  logic                  rrst,
  input  logic                  r_en,
  output logic                  r_empty,
  output logic [ADDR_WIDTH:0]   r_level,
  output logic                  r_valid,
  output logic [DATA_WIDTH-1:0] r_data,
  output logic                  r_single,
  output logic                  r_double,
  output logic                  r_blocked,
  output logic                  r_pair_reset,
  output logic                  err_single,
  output logic                  err_double
);

  localparam int PW = ADDR_WIDTH + 1;

  if (DEPTH != (1 << ADDR_WIDTH)) begin : gen_bad_depth
    $error("async_fifo_tmr: DEPTH must be a power of two");
  end

  function automatic logic [PW-1:0] to_gray(logic [PW-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PW-1:0] from_gray(logic [PW-1:0] gray);
    logic [PW-1:0] value;
    value[PW-1] = gray[PW-1];
    for (int i = PW - 2; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  function automatic logic [PW-1:0] vote_of(logic [3*PW-1:0] copies);
    logic [PW-1:0] a = copies[0 +: PW];
    logic [PW-1:0] b = copies[PW +: PW];
    logic [PW-1:0] c = copies[2*PW +: PW];
    return (a & b) | (a & c) | (b & c);
  endfunction

  // Bring each side's reset copies across, so either side clears both pointer sets
  logic [2:0] w_far_tmr, r_far_tmr;
  logic       w_far, r_far;
  logic [2:0] w_side_tmr, r_side_tmr;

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

  // Write pointer, kept in Gray code only
  logic [PW-1:0]   w_gray, w_bin, w_bin_next;
  logic [3*PW-1:0] w_gray_copies;
  logic            unused_w_mismatch;
  logic            w_accept;

  assign w_bin      = from_gray(w_gray);
  assign w_bin_next = w_bin + 1'b1;

  tmr_reg #(.WIDTH(PW)) u_w_gray (
    .clk      (wclk),
    .rst      (w_side_tmr),
    .en       (w_accept),
    .d        (to_gray(w_bin_next)),
    .q        (w_gray),
    .q_copies (w_gray_copies),
    .mismatch (unused_w_mismatch)
  );

  // Read pointer
  logic [PW-1:0]   r_gray, r_bin, r_bin_next;
  logic [3*PW-1:0] r_gray_copies;
  logic            unused_r_mismatch;
  logic            r_accept;

  assign r_bin      = from_gray(r_gray);
  assign r_bin_next = r_bin + 1'b1;

  tmr_reg #(.WIDTH(PW)) u_r_gray (
    .clk      (rclk),
    .rst      (r_side_tmr),
    .en       (r_accept),
    .d        (to_gray(r_bin_next)),
    .q        (r_gray),
    .q_copies (r_gray_copies),
    .mismatch (unused_r_mismatch)
  );

  // Synchronize every pointer copy on its own and vote on the far side
  logic [3*PW-1:0] r_gray_in_w, w_gray_in_r;
  logic [PW-1:0]   r_bin_in_w, w_bin_in_r;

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

  // Register the converted far pointer to keep the vote and the Gray decode off the flag paths
  logic [3*PW-1:0] unused_far_bin_copies_w, unused_far_bin_copies_r;
  logic [1:0]      unused_far_bin_mismatch;

  tmr_reg #(.WIDTH(PW)) u_r_bin_in_w (
    .clk      (wclk),
    .rst      (w_side_tmr),
    .en       (1'b1),
    .d        (from_gray(vote_of(r_gray_in_w))),
    .q        (r_bin_in_w),
    .q_copies (unused_far_bin_copies_w),
    .mismatch (unused_far_bin_mismatch[0])
  );

  tmr_reg #(.WIDTH(PW)) u_w_bin_in_r (
    .clk      (rclk),
    .rst      (r_side_tmr),
    .en       (1'b1),
    .d        (from_gray(vote_of(w_gray_in_r))),
    .q        (w_bin_in_r),
    .q_copies (unused_far_bin_copies_r),
    .mismatch (unused_far_bin_mismatch[1])
  );

  // Fill levels and port flags
  logic w_full_level, r_empty_level;

  assign w_level       = w_bin - r_bin_in_w;
  assign r_level       = w_bin_in_r - r_bin;
  assign w_full_level  = w_level[PW-1];
  assign r_empty_level = r_level == '0;
  assign w_full        = w_full_level || w_blocked;
  assign r_empty       = r_empty_level || r_blocked;
  assign w_accept      = w_en && !w_full;
  assign r_accept      = r_en && !r_empty;

  // Storage
  logic unused_scrub_ack;

  ecc_ram #(
    .DEPTH        (DEPTH),
    .DATA_WIDTH   (DATA_WIDTH),
    .STYLE        (STYLE),
    .READ_LATENCY (READ_LATENCY),
    .SCRUB        (1'b0)
  ) u_ram (
    .wclk       (wclk),
    .we         (w_accept),
    .waddr      (w_bin[ADDR_WIDTH-1:0]),
    .wdata      (w_data),
    .rclk       (rclk),
    .rrst_tmr   (r_side_tmr),
    .re         (r_accept),
    .raddr      (r_bin[ADDR_WIDTH-1:0]),
    .rvalid     (r_valid),
    .rdata      (r_data),
    .rsingle    (r_single),
    .rdouble    (r_double),
    .scrub_req  (1'b0),
    .scrub_addr ('0),
    .scrub_ack  (unused_scrub_ack),
    .err_single (err_single),
    .err_double (err_double)
  );

  // Tell each side once when the far side cleared the FIFO under it
  logic [2:0] w_far_seen_copies, r_far_seen_copies;
  logic       w_far_seen, r_far_seen, w_far_before, r_far_before;
  logic [2:0] unused_far_copies_w, unused_far_copies_r;
  logic [1:0] unused_far_mismatch;

  sync_level #(.WIDTH(1), .STAGES(SYNC_STAGES), .COPIES(3), .RESET_VALUE(1'b1)) u_far_seen_w (
    .clk (wclk),
    .rst (wrst_tmr),
    .d   (w_far_tmr),
    .q   (w_far_seen_copies)
  );

  sync_level #(.WIDTH(1), .STAGES(SYNC_STAGES), .COPIES(3), .RESET_VALUE(1'b1)) u_far_seen_r (
    .clk (rclk),
    .rst (rrst_tmr),
    .d   (r_far_tmr),
    .q   (r_far_seen_copies)
  );

  assign w_far_seen = (w_far_seen_copies[0] & w_far_seen_copies[1]) |
                      (w_far_seen_copies[0] & w_far_seen_copies[2]) |
                      (w_far_seen_copies[1] & w_far_seen_copies[2]);
  assign r_far_seen = (r_far_seen_copies[0] & r_far_seen_copies[1]) |
                      (r_far_seen_copies[0] & r_far_seen_copies[2]) |
                      (r_far_seen_copies[1] & r_far_seen_copies[2]);

  tmr_reg #(.WIDTH(1), .RESET_VALUE(1'b1)) u_far_before_w (
    .clk      (wclk),
    .rst      (wrst_tmr),
    .en       (1'b1),
    .d        (w_far_seen),
    .q        (w_far_before),
    .q_copies (unused_far_copies_w),
    .mismatch (unused_far_mismatch[0])
  );

  tmr_reg #(.WIDTH(1), .RESET_VALUE(1'b1)) u_far_before_r (
    .clk      (rclk),
    .rst      (rrst_tmr),
    .en       (1'b1),
    .d        (r_far_seen),
    .q        (r_far_before),
    .q_copies (unused_far_copies_r),
    .mismatch (unused_far_mismatch[1])
  );

  assign w_pair_reset = w_far_seen && !w_far_before && !wrst;
  assign r_pair_reset = r_far_seen && !r_far_before && !rrst;

endmodule
