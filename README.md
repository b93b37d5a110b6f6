# larches-pf: particle-flow linker board image

This repository holds the FPGA image of a particle-flow linker board for an
LFE5U-85F-7BG554 (ECP5, speed grade 7, CABGA554). Sixteen front-end links
arrive twice each on 32 LVDS lanes at 480.96 Mb/s. The image aligns and
decodes every lane, keeps the good copy of each event, projects the tracks to
the calorimeter face, subtracts their expected energy from the linked clusters
in eight region engines, and sends ATLAS-style fragments on a 32-bit output
link at 40.08 MHz. Control state is triplicated and voted, and every RAM word
carries a SECDED code.

The design is described in `doc/`:

| Document | Contents |
|---|---|
| `doc/specification.rst` | the user guide: units, formats, rules, derived sizes and margins |
| `doc/interface.rst` | every top-level port and register, and the outcome where requests meet |
| `doc/design_review.rst` | the review findings with their fixes and covering tests |
| `doc/pins.rst` | pin and bank plan |
| `doc/clocks.rst` | clock and reset plan |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one folder per unit, `rtl/top/pf_top.sv` is the top level |
| `sim/` | behavioural models of the ECP5 primitives, unit benches, the top-level testbench |
| `model/` | the bit-exact Python reference model (`pfmodel`) and its tests |
| `murphi/` | the link selector's protocol models |
| `flow/` | synthesis, place-and-route and check scripts, constraints |
| `tests/cases/` | test inputs and expected outputs written by the project |
| `runs/` | run records and report excerpts |

## Build and test

The tools are Yosys 0.69 (with `read_slang`), nextpnr-ecp5 0.11, ecppack,
Verilator 5, Icarus Verilog 13 and Python 3.11 with pytest. `make model`
also needs rumur (Debian package `rumur`).

The test command that CI runs is:

    make ci

It lints the RTL, runs the model's tests, the unit benches and the short
top-level testbench, synthesizes the whole design, counts the triplicated
flip-flops, packs the netlist for the device, and plants the bugs of
`flow/mutants/table.txt` in copies of the RTL and constraints, each of which
a check must catch (`make mutants`). The full-size results
(place and route on four seeds, long runs, coverage, netlist smoke test,
four-state run, bitstream) come from:

    make release

Other targets: `make lint`, `make synth`, `make pnr SEED=n`, `make bit`,
`make model` (Murphi models), `make cases` (regenerate `tests/cases/`),
`make fourstate`, `make netlist-smoke` and `make coverage` (the release
checks).

`build/` holds every product. Each stage is rebuilt when the content of its
inputs changes.

## Status

The figures below come from the runs named with them. The area figures are
from the RTL of commit `4b47e7d` (synthesis 5, `runs/synth_05_structural.rst`).
The unit figures out of context come from the resource sections of the unit
chapters.

### Met

- Every unit of the requirements except the spy buffer is built at full size
  and instantiated in `rtl/top/pf_top.sv`: 32 lane receivers with one
  alignment block per side, 16 link selectors with 1,024-entry event FIFOs per
  copy, the region router, 8 linker engines with P = 24 track slots and two
  shared calibration tables, the fragment builder and output link, the timing
  unit and the register bank with its SPI port. Every port has a site and an
  I/O standard (`flow/lpf/pins.lpf`, generated from the Trellis database).
- The top-level testbench compares every output word and every engine cycle
  count with the bit-exact model. On the RTL of `2a971b8` the short set passes
  5 of 5 (nominal 97 checks, max_balanced 61, short_frames 69 with clock
  drift, output_stall 77, reset_link_left 131) and the whole long set passes
  26 of 26; with the bunch reset fix of `b9c61cd` the short set and the clock
  loss, domain reset and flip runs pass again. On the RTL of `4b47e7d`, after
  the third area rework, the short set passes 5 of 5 with the same check
  counts. On the RTL of `e386321` the 13 long runs of the coverage set pass
  (both_copies_long, clock_loss, lane_loss_transient, masked_lanes,
  trigger_type, limits, ecr_in_flight, nominal_flips and the five domain
  resets); the rest of the long set was not repeated. The long set covers 300 events with
  both copies good at 100 kHz (DR-08, busy under 1%), clock loss with resume
  at the ECR (DR-05, SR-05), the worst of 1,000 maximum-occupancy events
  (DR-02), the region-boundary ties under three lane skews (DR-07), the
  bending track (SR-04), late and bursty trigger types (DR-06, SR-01),
  transient lane loss, masked lanes, the ECR in flight, the frame limits, both
  tables over SPI, the flip sweep, single- and dual-lane CRC errors,
  permanent lane loss, and each clock domain's reset alone in mid-traffic
  with an access in the first cycle after it (DR-03, doc/verification.rst).
- Unit benches: 8 suites pass (`make test-units`), the ninth (selector) passes
  76 of 78 checks with its two misses listed, on the tree of the third area
  rework before the fixes of AR-07 and AR-13; the engine bench passes 1,617
  checks after them. A new common bench checks 14 shapes of the ECC wrapper
  against a cycle model, every syndrome included.
- Planted bugs: `make mutants` catches all five live rows of
  `flow/mutants/table.txt` on the RTL of `ac07027`, three in the RTL (side
  block, router, lane receiver) and two in the clock constraints, in 906 s.
  Rows whose lines the third rework changed are marked line gone, and four
  rows are kept as equivalent mutants with their reasons
  (doc/verification.rst). The constraint check compares both LPF files with
  the pin and clock plans.
- The model: 141 pytest tests; slowest engine 615 of 721 cycles over 1,000
  uniform maximum-occupancy events; regional linking equal to whole-event
  linking on 912,096 core objects (`runs/model_report_01.rst`).
- The link selector's rules are model-checked before its RTL (`make model`:
  13,320,192 and 3,003,904 states, both pass; ten planted faults caught).
- Three flip-flops per protected bit after synthesis (10,889 bits, 32,667
  copies, `runs/synth_05_structural.rst`), and the check fails on a netlist
  built without the protection. Flipping one copy of one bit of each of the
  859 triplicated cells in turn, the 16 reset synchronizers included, during
  the nominal run leaves every fragment unchanged (RTL of `8b3dcc8`, nominal
  case with `+flip_sweep=20`, 1,025 flips, 99 checks passed; the long set's
  `nominal_flips` makes 107). On the RTL of `e386321` the same sweep flips
  1,025 times and hits all 821 triplicated cells, the 16 reset synchronizers
  and the SPI port's new command register included (99 checks passed).
- The netlist smoke test passes on the synthesis of `4b47e7d` (nominal, 77
  checks, 2,615 s with the model compiled at `-O0`) and of `8b3dcc8`, and
  fails as intended on `8b3dcc8` with one LUT of the output link inverted
  (doc/verification.rst).
- Out of context, every unit meets its own clock. The goal of a third above
  it (96 MHz on the link clock) is met on at least one seed by the engine
  (101.0 and 100.5 MHz on seeds 2 and 3, 90.9 MHz on seed 1 with the path in
  the ECC wrapper's decoder, measured before the AR-07 fix), the selector,
  the router, the register bank and the table copy, and missed by the timing
  unit (95.6 MHz at best, seed 1). The lane receiver meets 160 MHz on SCLK on
  one seed of eight.
- Release checks (doc/verification.rst): `make fourstate` passes on the RTL
  of `ac07027` (no unknown control output in 80 us after reset, every domain
  reset seen asserted, 207,826 samples), after it found that the board reset
  never reset the bunch domain (fixed in the clock core) and, after the third
  rework, two lane constructs that Icarus could not compile. `make coverage` passes at 90.4% line coverage
  (1,882 of 2,083 lines after the listed exclusions, 18 runs passing; short
  set on the RTL of `4b47e7d`, long runs on `e386321`) after the 8b/10b
  decoders were rewritten to return once, which Verilator needs to count
  their arms.

### Open

- **The design does not fit the device, after three attempts.** After
  packing it needs 122,337 logic cells (146%) and 67,556 flip-flops (80%) of
  the LFE5U-85F's 83,640 each (`runs/synth_05_structural.rst`); the
  requirements estimate 48,760 LUT4. The first rework took synthesis 2's
  182,842 LUT4 positions to 163,415 packed cells (`runs/pnr_01_attempt.rst`),
  the second to 127,004 (`runs/synth_04_area.rst`), and the third, which
  moved storage and registers into block RAM and multipliers and shared what
  the selectors computed alike, to 122,337. What limits it: the 10,889
  triplicated bits (32,667 flip-flops and about 10,900 vote cells), the 192
  track slots (about 12,900 cells), the SECDED coders of about 120 RAMs and
  FIFOs (about 20,800 cells) and the engines' residue checks (about 4,400)
  take about 49,000 cells before any control or datapath logic. Fitting needs
  a change that the plan does not allow, such as fewer slots, slots shared
  between engines at twice the link clock, or counters moved into a store in
  block RAM. Because the design cannot be placed, no full place and route,
  whole-device Fmax, hold figure, placement picture or bitstream exists.
- Not built: the spy buffer and SRAM controller (specified; the pins idle
  safely), the later change. The block RAMs with long-lived contents scrub
  themselves (engine arrays, calibration and bend tables); see the known
  issues for those that do not.
### Known issues

- The area excess above.
- `tests/known_misses.txt` lists the tests that fail, each with its cause.
- The review of the third area rework (AR-07 to AR-13) found that operands in
  the multipliers' input registers escape the residue check (AR-07, fixed),
  that one upset of the SPI port's single write strobe can rewrite a
  configuration register (AR-08, fixed by triplicating the port's command and
  strobes), that the engine payload's block RAMs are not scrubbed (AR-09,
  open: a scrub port broke the engine bench and was taken out), that a scrub
  read meeting a write to the same word can count a false error (AR-10), that doc/interface.rst does not give
  the outcome of a configuration write while RUN is set, which now takes
  effect one link cycle after the strobe (AR-11), a third case in which the
  selector's summed lost-accept steps differ from the earlier rule (AR-12),
  and that most engine RAM errors were never counted (AR-13, fixed; the
  builder's FIFOs, read on the bunch clock, are still not counted). The lane
  changes were not part of that reading.
- The lane receiver has a shared block RAM FIFO option (`FIFO_STYLE`
  shared) that would save about 4,000 cells, but with it the crc_single case
  fails: one copy of a link reaches the selector up to three link cycles
  later, and the selector then drops the other copy's CRC failure that the
  model reports. The top uses the distributed FIFO.
- The review of the area rework (doc/design_review.rst, AR-01 to AR-06) is
  open: the router needs about 1,100 cycles, against 721, when the two links
  of one walker carry 120 clusters each (AR-01); the event FIFOs and the
  descriptor queue's block RAMs are not scrubbed, although every word is
  written before it is read (AR-02); the router's staging writes carry no
  parity into the engine (AR-03); a block descriptor's parity is checked only
  at release (AR-04); the selector's three queues in distributed RAM carry
  parity, not SECDED (AR-05); the L1A head slots carry no check (AR-06,
  fixed since).
- The selector's event FIFOs use their own SECDED coder, shared by the two
  arrays, instead of the common ECC wrapper.
- 152 of the 156 multipliers are used, so the later change must not need
  more than four.
- A trigger-type strobe lost inside a burst shifts the types of the rest of
  that burst when TYPE_WINDOW exceeds the accept spacing (SR-01).
- An uncorrectable word read from an engine's output buffer is counted but
  does not set the fragment's datapath-error bit.
- Complete fragments in the output FIFO are lost, uncounted, on a reset of
  either domain, and a fragment cut at the output by a bunch-domain reset is
  not counted.
- The DCSC's documented switching behaviour could not be read, so the clock
  switch is not shown free of runt pulses; the bunch domain is held in reset
  across every switch. The DELAYF step (25 ps, 128 taps) is taken from the
  primitive's simulation model, not the data sheet.
- The lanes realign 165,621 to 166,894 SCLK cycles (about 1.38 ms) after a
  loss, with no phase tracking. The routes between a side's alignment block
  and its sixteen lanes have not been timed with real placement.
- CI takes a little longer than the twenty minutes aimed at: `.ci/run` on a
  clean clone of commit `19420ea`, with an empty HOME, passed in 1,271 s with
  `ci: 8 passed, 0 failed` (planted bugs 5 caught, 0 missed in 906 s, two of
  them by the 900 s limit, beside whole-design synthesis and the bench
  builds). Its synthesis packs to 122,270 logic cells with 10,908 protected
  bits, the SPI port's command included.
- Bench scripts repeat one another (the `duplicates` tool lists their shared
  runs); a common helper would shorten them.
