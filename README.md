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

`.ci/run` on a clean clone of commit `b6ca1aa` with an empty HOME passed in
15 min 44 s (`ci: 9 passed, 0 failed`, planted bugs 5 caught of 5).

`build/` holds every product. Each stage is rebuilt when the content of its
inputs changes. Tests that fail on the design as it stands are listed with
their causes in `tests/known_misses.txt`; CI fails if a listed test passes.

## Status

Every figure below names the run that made it. The area figures come from
synthesis 8 on the RTL of commit `8d459d7` (`runs/pnr_02_placement.rst`), and
the benches ran on the RTL of the commit named with them.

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
- Packing passes: 76,452 of 83,640 logic cells (91%), 69,572 flip-flops (83%),
  171 of 208 DP16KD, 150 of 156 MULT18X18D, all four PLLs (synthesis 8). The
  triplication check passes with three flip-flops for each of 8,556 protected
  bits, and fails on a netlist built without the protection.
- Engine and table copy within budget: one engine takes 3,683 logic cells
  alone against 4,300 and the eight take 28,977 in the whole design against
  34,400; the two table copies take 939 against 1,600. Router (2,613 of
  3,600), spy buffer (2,199 of 2,600), timing unit (1,793 of 1,900) and top
  level (191 of 800) are within budget as well (synthesis 8).
- Out of context, at a clock a third above each unit's own, on three seeds:
  engine 102.8, 101.5 and 98.1 MHz (`runs/engine_04_boundary.rst`), selector
  102 to 103 MHz, table copy 110 to 116 MHz, register bank 111.9, 122.8 and
  113.3 MHz, timing unit 93.7, 89.1 and 100.8 MHz (96 MHz met on seed 3),
  spy buffer 135.8, 132.5 and 133.7 MHz on the SRAM clock (134 MHz met on
  seed 1) and 107.8 to 115.0 MHz on the link clock.
- The link selector's rules were model-checked before its RTL (`make model`:
  the message model with 17.7 million states in 205 s and the pipeline model
  with 2.6 million states in 60 s, both pass, 15 planted faults caught,
  `runs/select_02_records.rst`).
- Top-level testbench against the model: the short set passes 8 of 8 in CI
  (nominal 108 checks, nominal_spy 120, max_balanced 72, short_frames 80
  with clock drift, output_stall 88, reset_link_left 122, skew_beyond 84,
  header_crc 88). On the RTL of `c92658b` the long set of 48 runs gives 42
  passes and 6 listed misses (`bash sim/run_top.sh long`, 12 runs at a time,
  `run_top: 6 listed misses`, `42 passed, 0 failed`): both_copies_long
  (300 events at 100 kHz with BUSY under 1%, 669 checks), max_worst, the
  three tie skews, bend_boundary, trigger_type, crc_single and crc_dual,
  lane_loss_permanent and lane_loss_transient, masked_lanes, clock_loss and
  clock_loss_host, ecr_in_flight, limits, nominal_flips, the link, left,
  right and SRAM domain resets, both tables over SPI, skew_inside,
  stale_ecr, link_outage (100 events with both lanes down), link_masked,
  ring_fill, short_frames_serial, output_stall_random, the RAM error runs
  and the datapath flip runs pass, and nominal_spy_full reads every spy
  record back over SPI (120 checks). The misses are reset_bunch,
  ram_double_length and dp_live_1, 2, 4 and 5.
- RAM errors at the top level (RTL of `c92658b`): a single error in each of
  the RAM kinds (lane rings, staging, accumulators, output buffers, track
  payload, tables, bend table, output and length FIFOs, L1A and type FIFOs,
  accept queue, spy FIFO) leaves every fragment unchanged and is counted
  (`ram_single`, 178 checks); a double error is counted and changes only its
  own fragment (`ram_double`, 202 checks); the owner's word survives a scrub
  near its use (`ram_scrub_busy`, 137 checks).
- Unit benches: every suite of `make test-units` passes or fails only in its
  listed checks; the engine bench passes 2,272 checks with the pass-boundary
  events, the lane bench 12,313, the builder 11 scenarios in Verilator and
  Icarus, the router 1,098.
- The model: 232 pytest tests pass.

### Open

- **The area plan's caps are missed.** The whole design packs to 76,452
  logic cells against the cap of 68,000 and holds 8,556 protected bits
  against the cap of 5,000 (synthesis 8). The lanes take 21,360 cells against
  11,400 (one receiver 640 against 330 after three attempts,
  `runs/lane_03_area.rst`, with 106 protected bits against about 40), the
  selectors 8,117 against 4,800 (two attempts, `runs/select_03_shared.rst`),
  the builder 3,242 against 3,200 and the register bank 3,445 against 3,400.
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
  which the cap of 68,000 would give.
- The long top-level set: reset_bunch fails (a bunch reset during a fragment
  build leaves region 7 and the router's status record one event behind,
  because the router and the engines have no resync input) and is listed.
  The 100,000-event outage (`bash sim/run_top.sh outage`) was not run.
- A double error in the length FIFO is used as read by the output link
  (`ram_double_length`, listed). A sampled datapath flip campaign (48
  registers, `dp_flips` and `dp_live` runs, `doc/verification.rst`) found no
  silent corruption from flips at random times, but 7 silent fragment errors
  from flips of a value in use, in the router (4), a selector, the builder
  and the spy capture (listed misses). The scrub's cancel path was not
  reached at the top level, because no owner write came within 16 cycles of
  a scrub read.
- The four-state Icarus run (`make fourstate`) does not compile on the second
  edition: Icarus rejects constructs in the table copy, the engine and the
  router, and its control-signal list still names first-plan signals. The
  netlist smoke test and the coverage run were not repeated on the second
  edition.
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
- The selector: a frame lost before H0 of the first frame after an ECR
  (ID 0, length 0) becomes a cut candidate for E = 0; the corrected-error
  count rises when an incomplete record is read again; the entry-ID check
  cannot see a skew that is a multiple of 16 events.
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
