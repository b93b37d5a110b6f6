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
from the RTL of commit `8b3dcc8`; the later commits add checks and
protection (the S2 rule, the L1A head, the staging-write parity, the bunch
reset at board reset) and were not synthesized again. The unit figures out of
context come from the resource sections of the unit chapters.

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
  loss, domain reset and flip runs pass again. The long set covers 300 events with
  both copies good at 100 kHz (DR-08, busy under 1%), clock loss with resume
  at the ECR (DR-05, SR-05), the worst of 1,000 maximum-occupancy events
  (DR-02), the region-boundary ties under three lane skews (DR-07), the
  bending track (SR-04), late and bursty trigger types (DR-06, SR-01),
  transient lane loss, masked lanes, the ECR in flight, the frame limits, both
  tables over SPI, the flip sweep, single- and dual-lane CRC errors,
  permanent lane loss, and each clock domain's reset alone in mid-traffic
  with an access in the first cycle after it (DR-03, doc/verification.rst).
- Unit benches: 8 suites pass (`make test-units`), the ninth (selector) passes
  76 of 78 checks with its two misses listed.
- Planted bugs: `make mutants` catches all six live rows of
  `flow/mutants/table.txt`, four in the RTL and two in the clock constraints,
  with a seventh row kept as an equivalent mutant (doc/verification.rst). The
  constraint check compares both LPF files with the pin and clock plans.
- The model: 141 pytest tests; slowest engine 615 of 721 cycles over 1,000
  uniform maximum-occupancy events; regional linking equal to whole-event
  linking on 912,096 core objects (`runs/model_report_01.rst`).
- The link selector's rules are model-checked before its RTL (`make model`:
  13,320,192 and 3,003,904 states, both pass; ten planted faults caught).
- Three flip-flops per protected bit after synthesis (11,542 bits, 34,626
  copies, `runs/synth_04_area.rst`), and the check fails on a netlist built
  without the protection. Flipping one copy of one bit of each of the 859
  triplicated cells in turn, the 16 reset synchronizers included, during the
  nominal run leaves every fragment unchanged (nominal case with
  `+flip_sweep=20`, 1,025 flips, 99 checks passed; the long set's
  `nominal_flips` makes 107).
- Out of context, every unit meets its own clock. The goal of a third above
  it (96 MHz on the link clock) is missed by the timing unit (89.7 and 90.7
  MHz on seeds 1 and 2 with the L1A head fix) and by the engine with the
  staging-write parity (95.4 MHz on seed 1; 102.4 and 101.1 MHz before it,
  as the engine chapter records).

### Open

- **The design does not fit the device.** After packing it needs 127,004
  logic cells (152%) and 78,919 flip-flops (94%) of the LFE5U-85F's 83,640
  each (`runs/synth_04_area.rst`); the requirements estimate 48,760 LUT4. Two
  rounds of unit rework took it down from 163,415 cells (`runs/pnr_01_attempt.rst`).
  Every unit misses its area target, and what limits each is in its
  chapter's resource section: the engines' 24 slots, five SECDED wrappers and
  residue checks (6,557 cells each in the whole design), the selectors' 254
  triplicated bits, counters, queues and two parsers (1,927 each), the lanes'
  FIFO coder, counters and copy flip-flops (690 each). Fitting needs a third,
  structural attempt that shares datapaths: for example one parser per link
  for both copies, the accumulate and compare datapaths of the four engines
  of a calibration table copy shared in fixed alternate cycles as the table
  port already is, and the per-link and per-lane counters in one triplicated
  counter store. Each changes the plan and needs its review. Because the
  design cannot be placed, no full place and route, whole-device Fmax, hold
  figure, placement picture or bitstream exists.
- Not built: the spy buffer and SRAM controller (specified; the pins idle
  safely), the later change. The block RAMs with long-lived contents scrub
  themselves (engine arrays, calibration and bend tables); see the known
  issues for those that do not.
- Release checks (doc/verification.rst): `make fourstate` passes (no unknown
  control output in 80 us after reset, every domain reset seen asserted)
  after it found that the board reset never reset the bunch domain, which is
  now fixed in the clock core. `make coverage` fails at 89.2% line coverage
  (1,818 of 2,038 lines, with 29 elaboration-only lines excluded and listed)
  against 90%; Verilator does not count a `return` inside a case arm, which
  leaves the 8b/10b decoder's arms uncounted although they run. The netlist
  smoke test has no result: the Verilator model of the synthesized netlist
  did not finish compiling in 85 minutes.

### Known issues

- The area excess above.
- `tests/known_misses.txt` lists the tests that fail, each with its cause.
- The review of the area rework (doc/design_review.rst, AR-01 to AR-06) is
  open: the router needs about 1,100 cycles, against 721, when the two links
  of one walker carry 120 clusters each (AR-01); the event FIFOs and the
  descriptor queue's block RAMs are not scrubbed, although every word is
  written before it is read (AR-02); the router's staging writes carry no
  parity into the engine (AR-03); a block descriptor's parity is checked only
  at release (AR-04); the selector's three queues in distributed RAM carry
  parity, not SECDED (AR-05); the L1A head slots carry no check (AR-06).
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
- CI takes longer than the twenty minutes aimed at: `.ci/run` on a clean
  clone of commit `ecfe129`, with an empty HOME, passed in 1,397 s with
  `ci: 8 passed, 0 failed` (planted bugs 6 caught, 0 missed in 907 s, beside
  whole-design synthesis and the bench builds).
- Bench scripts repeat one another (the `duplicates` tool lists their shared
  runs); a common helper would shorten them.
