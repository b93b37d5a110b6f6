# larches-pf: particle-flow linker board image

This repository holds the FPGA image of a particle-flow linker board for an
LFE5U-85F-7BG554 (ECP5, speed grade 7, CABGA554). Sixteen front-end links
arrive twice each on 32 LVDS lanes at 480.96 Mb/s. The image aligns and
decodes every lane and writes its frames into a ring buffer per lane, keeps
the good copy of each event, projects the tracks to the calorimeter face,
subtracts their expected energy from the linked clusters in eight region
engines, and sends ATLAS-style fragments on a 32-bit output link at
40.08 MHz. One accepted event in four is copied into two external SRAMs,
which the host can freeze and read back. Control state is triplicated and
voted, and every RAM word carries a SECDED code.

The design is described in `doc/`:

| Document | Contents |
|---|---|
| `doc/specification.rst` and `doc/spec/` | the user guide: units, formats, rules, derived sizes and margins |
| `doc/interface.rst` | every top-level port and register, and the outcome where requests meet |
| `doc/design_review.rst` | the review findings with their fixes and covering tests |
| `doc/pins.rst` | pin and bank plan |
| `doc/clocks.rst` | clock and reset plan, every clock crossing |
| `doc/floorplan.rst` | floorplan and the triplication regions |
| `doc/verification.rst` and `doc/verification_*.rst` | the testbenches and their results |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one folder per unit, `rtl/top/pf_top.sv` is the top level |
| `sim/` | behavioural models of the ECP5 primitives and the SRAM, unit benches, the top-level testbench |
| `model/` | the bit-exact Python reference model (`pfmodel`) and its tests |
| `murphi/` | the link selector's protocol models |
| `flow/` | synthesis, place-and-route and check scripts, constraints, planted bugs |
| `tests/cases/` | test inputs and expected outputs written by the model |
| `runs/` | run records and report excerpts |

## Build and test

The tools are Yosys 0.69 (with `read_slang`), nextpnr-ecp5 0.11, ecppack,
Verilator 5, Icarus Verilog 13 and Python 3.11 with pytest. `make model`
also needs rumur (Debian package `rumur`, installed by the target).

The test command that CI runs is:

    make ci

It lints the RTL, runs the model's tests, the unit benches and the short
top-level testbench, synthesizes the whole design, counts the triplicated
flip-flops, packs the netlist for the device, checks the area and
protected-bit caps, and plants the bugs of `flow/mutants/table.txt` in copies
of the RTL and constraints, each of which a check must catch. The full-size
results (place and route on four seeds, the long top-level set, coverage,
netlist smoke test, four-state run, bitstream, Murphi models) come from:

    make release

Other targets: `make lint`, `make synth`, `make pnr SEED=n`, `make bit`,
`make model`, `make cases` (regenerate `tests/cases/`), `make fourstate`,
`make netlist-smoke` and `make coverage`. `bash sim/run_top.sh long` runs the
long top-level set.

`.ci/run` on a clean clone of commit `e2cd826` with an empty HOME passed in
16 min 13 s (`ci: 9 passed, 0 failed`, planted bugs 5 caught of 5).

`build/` holds every product. Each stage is rebuilt when the content of its
inputs changes. Tests that fail on the design as it stands are listed with
their causes in `tests/known_misses.txt`; CI fails if a listed test passes.

## Status

Every figure below names the run that made it. The area figures come from
synthesis 11 on the RTL of commit `7db465f` (`runs/synth_11_bend_lane.rst`)
unless another synthesis is named, and the benches ran on the RTL of the
commit named with them.

### Met

- Every unit of the plan's second edition is built at full size and
  instantiated in `rtl/top/pf_top.sv`: 32 lane receivers that write their
  frames into two-EBR rings, one alignment block per side, 16 link selectors
  that decide from the rings' frame records, the region router, 8 linker
  engines with P = 24 track slots and two calibration table copies, the
  fragment builder and output link, the timing unit, the register bank with
  its SPI port and RAM scrubber, and the spy buffer with its SRAM controller.
  Every port has a site and an I/O standard (`flow/lpf/pins.lpf`, from the
  Trellis database).
- Packing passes: 77,054 of 83,640 logic cells (92%), 69,824 flip-flops (83%),
  171 of 208 DP16KD, 150 of 156 MULT18X18D, all four PLLs (synthesis 11). The
  triplication check passes with three flip-flops for each of 8,633 protected
  bits, and fails on a netlist built without the protection.
- Engine and table copy within budget: one engine takes 3,802 logic cells
  alone against 4,300 and the eight take 29,401 in the whole design against
  34,400; the two table copies take 1,042 against 1,600. Router (2,639 of
  3,600), spy buffer (2,177 of 2,600), timing unit (1,843 of 1,900) and top
  level (179 of 800) are within budget as well (synthesis 11). The builder
  takes 3,195 of its 3,200, and took 3,214 in synthesis 10 with the same
  RTL.
- Out of context, at a clock a third above each unit's own, on three seeds:
  engine 101.3, 100.2 and 99.8 MHz (`runs/synth_09_fixes.rst`), router
  106.8, 103.2 and 102.1 MHz (`runs/router_01_bend_write.rst`), selector 101 to 104 MHz, table copy 110 to
  116 MHz, register bank 111.9, 122.8 and
  113.3 MHz, timing unit 93.7, 89.1 and 100.8 MHz (96 MHz met on seed 3),
  spy buffer 135.8, 132.5 and 133.7 MHz on the SRAM clock (134 MHz met on
  seed 1) and 107.8 to 115.0 MHz on the link clock.
- The link selector's rules were model-checked before its RTL
  (`runs/select_02_records.rst`). With the rule that a frame without an ID is
  never a candidate, `make model` on the RTL of `4be1ab3` gives the message
  model 19.5 million states in 234 s and the pipeline model 3.3 million in
  94 s, both pass, and 17 planted faults are caught.
- Top-level testbench against the model: on the RTL of `7db465f` the short
  set passes 8 of 8 (nominal 112 checks, nominal_spy 126, max_balanced 76,
  short_frames 84 with clock drift, output_stall 92, reset_link_left 130,
  skew_beyond 88, header_crc 92), and the long set of 55 runs gives 48
  passes and 7 listed misses, as it did on `f88b8a6` (`bash sim/run_top.sh
  long`, 8 runs at a time, `run_top: 7 listed misses`, `48 passed, 0
  failed`):
  both_copies_long (300 events at 100 kHz with BUSY under 1%, 673 checks),
  max_worst, the three tie skews, bend_boundary, trigger_type, crc_single
  and crc_dual, lane_loss_permanent and lane_loss_transient, masked_lanes,
  clock_loss and clock_loss_host, ecr_in_flight, limits, nominal_flips, the
  bunch, link, left, right and SRAM domain resets (reset_bunch 104 checks),
  the three resync runs (a bunch reset or a clock stop with the output FIFO
  full or maximum-occupancy events in flight, 100, 87 and 106 checks),
  id_less_first (a frame without an ID ahead of event 0, 78 checks),
  reset_link_cycles and heavy_region (ENGINE_CYCLES after a link reset and
  at 3,150 cycles), both tables over SPI, skew_inside, stale_ecr,
  link_outage (100 events with both lanes down), link_masked, ring_fill,
  short_frames_serial, output_stall_random, the RAM error runs and the
  datapath flip runs pass, and nominal_spy_full reads every spy record back
  over SPI (126 checks). Every run checks the UCLK phase against the output
  words and the status after each reset. The misses are busy_headroom_max,
  ram_double_length, dp_flips_4 and dp_live_1, 2, 4 and 5.
- RAM errors at the top level (RTL of `c92658b`): a single error in each of
  the RAM kinds (lane rings, staging, accumulators, output buffers, track
  payload, tables, bend table, output and length FIFOs, L1A and type FIFOs,
  accept queue, spy FIFO) leaves every fragment unchanged and is counted
  (`ram_single`, 178 checks); a double error is counted and changes only its
  own fragment (`ram_double`, 202 checks); the owner's word survives a scrub
  near its use (`ram_scrub_busy`, 137 checks).
- Unit benches: every suite of `make test-units` passes or fails only in its
  listed checks; on the RTL of `7db465f` the engine bench passes 6,673
  checks (512 tracks, scrub collisions, reset and resync sections), the lane
  bench 12,361, the selector bench 36, the builder 22 in Verilator and
  Icarus, the router 1,180 (with bend writes in every router state while
  RUN is 0), the clock core 13 in each simulator (a running TTC_CLK with
  picosecond jitter on the oscillator's grid is never lost).
- Release checks on the second edition: `make fourstate` passes on the RTL of
  `f88b8a6` and again on `b784ef7` (no unknown control output after reset
  in 80 us, 61 signals, 328,975 samples, and a planted X is caught), and
  the netlist smoke test passes on syntheses 9 and 11 (`netlist-smoke: PASS,
  nominal: 91 passed, 0 failed`, 1,719 s on synthesis 11,
  `doc/verification.rst`). `make coverage` on the RTL of `f88b8a6` gives
  90.7% of the RTL lines (2,268 of 2,501 after the exclusions), against the
  target of 90%.
- The model: 248 pytest tests pass, and the 12 tests of the release
  judgement (`flow/tests`) pass.

### Open

- **The area plan's caps are missed.** The whole design packs to 77,054
  logic cells against the cap of 68,000 and holds 8,633 protected bits
  against the cap of 5,000 (synthesis 11). The lanes take 21,346 cells against
  11,400 (one receiver 637 against 330 after three attempts,
  `runs/lane_03_area.rst` and `runs/lane_04_timing.rst`, with 108 protected
  bits against about 40), the selectors 8,140 against 4,800 (two attempts,
  `runs/select_03_shared.rst`) and the register bank 3,518 against 3,400.
  The check is a listed miss in `tests/known_misses.txt`.
- **No full place and route has completed.** At 94% of the logic cells
  (synthesis 7) the heap placer stopped with `Unable to find legal placement`
  on carry chains that held copies of two triplication regions, and the
  static placer never left its legaliser. The pre-place script now leaves
  those 1,494 bits out of the stripes, and `flow/trim_carry.py` removes 2,458
  feed-out cells, which brings the design to 91%. Six static-placer seeds on
  the trimmed netlists were still legalising when stopped after 80 to 90
  minutes, and two heap seeds failed on single flip-flops that found no tile
  with their clock and reset, so no Fmax, hold slack, routed crossing delay,
  placement picture or bitstream exists
  (`runs/pnr_02_placement.rst`). Placement needs the design well below 90%,
  which the cap of 68,000 would give. Syntheses 9 and 11 (92%) were not
  placed. The release target now fails unless the committed seed and one
  other meet every clock, hold and crossing bound (`flow/pnr_summary.py`),
  so it fails today.
- The 100,000-event outage (`bash sim/run_top.sh outage`) was not run.
- A double error in the length FIFO is used as read by the output link
  (`ram_double_length`, listed). A sampled datapath flip campaign (48
  registers, `dp_flips` and `dp_live` runs, `doc/verification.rst`) found one
  silent corruption from a flip at a random time (dp_flips_4, one word of
  fragment 0 through the builder's word register, listed; this run passed on
  earlier RTL), and 7 silent fragment errors from flips
  of a value in use, in the router (4), a selector, the builder and the spy
  capture (listed misses). The scrub's cancel path was not
  reached at the top level, because no owner write came within 16 cycles of
  a scrub read.
- Not built: the later change (a response set chosen by the EM tag).

### Known issues

- The caps and the missing full place and route above.
- `tests/known_misses.txt` lists every failing test with its cause.
- The ring pointer crossings need their routed skew below one SCLK period
  (8.317 ns): with skew up to one link period the commit follower can step
  back (`unit ring skew_destination`, listed). No routed skew has been
  measured, because no full placement exists.
- The engine's payload read is moved a cycle earlier at a pass boundary. A
  spare early read of a corrected word would pulse the single-error count
  twice; this was not seen in the bench.
- The lane receiver counts clusters and tracks in 7 bits, so a frame header
  announcing 128 or more clusters gives a false size error.
- A fragment abandoned by the builder is counted in its own counter, which
  the top level leaves open, and not in 0x004E as `doc/interface.rst` says.
- The four-state run (`make fourstate`) prints the engine's simulation check
  `payload read skipped without an early read` once per engine before
  RESET_N is released, where the check's unreset register is still unknown.
  The run passes, because it judges only the control outputs after reset.
  This was seen on the RTL of `342cac8` and `b784ef7`.
- Planted bug m18 (a selector fetch flag held at 1) is caught only because
  the selector bench does not end within the 900 s limit of `make mutants`,
  which makes that step take about 15 minutes of the CI run.
- The router's held bend write has no parity in the few cycles it waits for
  the table port, so an upset of its address or data there writes a wrong
  entry with correct check bits (protection chapter, datapath classes not
  covered). The calibration table's held write carries parity.
- The selector: the corrected-error count rises when an incomplete record is
  read again; the entry-ID check cannot see a skew that is a multiple of 16
  events.
- The spy buffer drops a record two words before the spy chapter's limits
  (`unit spy limits`, listed); the tap cannot sustain 1.73 Gb/s when every
  bus word is a single; the first fetch after an SRAM reset is slow; the reset
  edges do not meet the SRAM's timing.
- The crossing RAMs (lane rings, accept and type FIFOs, output and length
  FIFOs, spy FIFO) are not scrubbed, because they cannot be written back from
  their read clock; each word is written once and corrected on its one read.
- The copies of 1,494 protected bits whose next value leaves a carry chain
  are not held to the triplication stripes, because the packer puts one copy
  into the chain's slice (`runs/pnr_02_placement.rst`). Each copy has its own
  reset net, so two copies of a bit still cannot share a slice.
- The DCSC's switching behaviour could not be read, so the clock switch is
  not shown free of runt pulses; the bunch domain is held in reset across
  every switch. The DELAYF step is taken from the primitive's simulation
  model.
- The protection chapter counts an uncorrectable output-buffer word in the
  datapath error counter (0x004D), while the register chapter's counter table
  and the RTL do not.
- Bench scripts and the two SRAM board models repeat one another
  (`duplicates` lists them).
- Busy headroom at maximum occupancy (DR-09): with nothing released, four
  maximum-occupancy accepts after BUSY cut event 8 on all 30 lanes and leave
  events 9 and 10 unwritten (`busy_headroom_max`, listed), as the selector
  chapter's arithmetic predicts.
- The lane receiver's SCLK Fmax out of context is 147.95, 155.18 and
  149.95 MHz on three seeds (`runs/lane_04_timing.rst`), 23 to 29% over
  120.24 MHz and short of the 160 MHz sought, limited by the commit
  follower's step from the frame base and by the fill levels from the write
  pointer. `sim/unit/lane/ooc.sh` fails below 142.90 MHz.
- The timing receiver budget gives -3.33 ns of hold at the input registers on
  assumed receiver figures and an estimated clock insertion, because the
  inputs enter the I/O registers with no delay cell while the clock comes
  through the DCSC and the global network (timing chapter, Interface timing
  budget). A DELAYG in zero-hold mode or a falling-edge capture would mend it;
  neither is built.
- LFF_N and LDOWN_N enter one input register that feeds the reader directly;
  a mezzanine clock-to-output above 4.5 ns leaves 0 ns of setup and can make
  that register metastable (interface page, Output link timing budget).
  BUSY, RESET_N and URESET_N have no budget and are treated as asynchronous
  levels.
- SPI_SCLK is limited to 5 MHz at 45 to 55% duty (register chapter). The
  testbenches drive it at about 6 MHz, which the simulation allows because it
  models no I/O delay.
- The resync level fans out from the timing unit to about 90 next-state bits
  in each engine and to the router, the builder and the spy capture; this
  path is untimed in the whole design.
- A K29.7 followed directly by a K27.7, with no K28.5 between, can flag a
  false CRC error on the finished frame; the lane chapter's framing puts at
  least two K28.5 between frames.
- The pin-test design (`flow/pins/packtest.sh`) misses the SRAM clock on its
  default seed (67.8 MHz) after the clock-core change and on seed 3 before
  it; its failing path is the test design's own SRAM control logic routed
  across the device. It is not part of CI.
