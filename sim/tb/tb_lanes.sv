// Front-end lane drivers

module tb_lanes (
  input  logic        fe_clk,
  output logic [15:0] lane_a,
  output logic [15:0] lane_b
);

  timeunit 1ns;
  timeprecision 1ps;

  import tb_lane_pkg::*;

  logic pins [LANES];
  int   phase_ps [LANES];
  int   jitter_ps = 0;
  int   seed = 1;

  for (genvar lane = 0; lane < 16; lane++) begin : gen_pins
    assign lane_a[lane] = pins[lane];
    assign lane_b[lane] = pins[16 + lane];
  end

  // Open lanes.txt, 0 when it cannot be used
  function automatic bit load();
    if (!open_lanes()) return 0;
    $display("lanes.txt: %0d frames and %0d lane faults up to slot %0d in the first window%s", frames_read,
             faults_read, loaded_slot, lanes_done ? ", the whole file" : "");
    return 1;
  endfunction

  // Fix each lane's phase against the bunch clock
  initial begin
    if (!$value$plusargs("lane_seed=%d", seed)) seed = 1;
    if (!$value$plusargs("lane_jitter=%d", jitter_ps)) jitter_ps = 0;
    void'($urandom(seed));
    for (int lane = 0; lane < LANES; lane++) phase_ps[lane] = $urandom_range(tb_pkg::BC_PS - 1);
  end

  // Serial lanes, twelve bits per crossing, locked to the front ends' clock
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_serial
    initial begin
      realtime base, target;
      int      bit_ps, jitter;
      longint  crossing;

      pins[lane] = 1'b0;
      if (!parallel_mode()) begin
        @(posedge fe_clk);
        crossing = tb_pkg::edges;
        base = $realtime + phase_ps[lane] * 1ps;
        #(phase_ps[lane] * 1ps);
        forever begin
          bit_ps = tb_pkg::bc_period_ps(crossing) / 12;
          for (int k = 0; k < 12; k++) begin
            jitter = jitter_ps > 0 ? $urandom_range(2 * jitter_ps) - jitter_ps : 0;
            target = base + jitter * 1ps;
            if (target > $realtime) #(target - $realtime);
            pins[lane] = next_bit(lane);
            base = base + bit_ps * 1ps;
          end
          crossing++;
        end
      end
    end
  end

  // Parallel lanes fill the hook's queues once per crossing
  always @(posedge fe_clk)
    if (parallel_mode())
      for (int lane = 0; lane < LANES; lane++) push_crossing(lane);

endmodule
