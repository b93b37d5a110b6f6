Synthesis 9: area after the resync, scrub and status mends
==========================================================

Synthesis 9 is the whole design on the RTL of commit ``4be1ab3`` with
``flow/synth.tcl`` (Yosys 0.69, ``make synth``, 455 s), packed by
nextpnr-ecp5 0.11.1 (``make pack``) and counted by ``flow/unit_cells.py``
(``make budget``). Between synthesis 8 (RTL of ``8d459d7``) and this run the
router, the engines, the builder and the spy capture learned to discard their
event on ``resync``, the engine's accumulator scrub waits for the registered
write, its track pointer has ten bits, the clock-loss detector samples a
divided clock, busy and resync cross from registers, and the selector skips a
frame without an ID.

.. list-table:: Logic cells by unit after packing
   :header-rows: 1

   * - Unit
     - Budget
     - Synthesis 8
     - Synthesis 9
   * - lanes
     - 11,400
     - 21,360
     - 21,416
   * - selectors
     - 4,800
     - 8,117
     - 8,156
   * - router
     - 3,600
     - 2,613
     - 2,629
   * - engines
     - 34,400
     - 28,977
     - 29,402
   * - tables
     - 1,600
     - 939
     - 1,032
   * - builder
     - 3,200
     - 3,242
     - 2,919
   * - spy
     - 2,600
     - 2,199
     - 2,176
   * - timing
     - 1,900
     - 1,793
     - 1,839
   * - registers
     - 3,400
     - 3,445
     - 3,767
   * - top
     - 800
     - 191
     - 180
   * - whole design
     - 68,000
     - 76,452
     - 77,094

Report lines of synthesis 9::

   Info:          TRELLIS_FF:   69621/  83640    83%
   Info:        TRELLIS_COMB:   77094/  83640    92%
   Info:              DP16KD:     171/    208    82%
   Info:          MULT18X18D:     150/    156    96%
   check_tmr: PASS 710 cells, 8568 bits, three copies each
   unit_cells: over budget: lanes, selectors, registers

The design grows by 642 logic cells. The engines take 425 more, less than eight
times the 119 cells that one engine alone gained for its resync discard. The register
bank's 322 more cells are not explained by its only change, ENGINE_CYCLES
widened from 11 to 12 bits, and were not traced; ABC moves this unit by a few
hundred cells between runs, as the router chapter records for the router. The
builder's 323 fewer cells come with its resync rule and were not traced
either. The protected bits rise from 8,556 to 8,568.

Synthesis 10
------------

The CI run on a clean clone of commit ``8035535`` synthesized the RTL of
``f88b8a6``, which differs from ``4be1ab3`` only by the rewrites that let
Icarus compile the table copy, the engine, the router, the lane receiver and
the selector, each shown equal in the unit benches. It packs to 77,018 logic
cells and the same 8,568 protected bits and 69,621 flip-flops. The units move
by up to 300 cells against synthesis 9 with no change of function: the
register bank 3,767 to 3,483, the builder 2,919 to 3,214 (over its 3,200 by
14), the lanes 21,416 to 21,373, the selectors 8,156 to 8,120, the engines
29,402 to 29,392. A unit within a few hundred cells of its budget can
therefore pass or miss it from one synthesis to the next.

Units alone
-----------

.. list-table:: Out-of-context results on three seeds
   :header-rows: 1

   * - Unit
     - Cells before, after
     - Fmax before (MHz)
     - Fmax after (MHz)
   * - engine (96 MHz target)
     - 3,683, 3,802
     - 102.75, 101.45, 98.10
     - 101.27, 100.24, 99.76
   * - router (96 MHz target)
     - 3,393, 3,470
     - 107.0, 107.5, 106.8
     - 108.3, 103.4, 104.7
   * - selector (96 MHz target)
     - 642, 577
     - 103.41, 103.15, 102.36
     - 103.30, 100.99, 104.20
   * - lane receiver, SCLK (160 MHz target)
     - 628, 628
     - 143.12, 151.06, 149.03
     - 141.74, 126.31, 141.44

The lane receiver's SCLK margin fell from 19 to 26% to 5 to 18% over
120.24 MHz. The longest path now starts at the ring state, whose next-state
logic gained the commit of a frame ended during the R0/R1 reservation. Two
variants of that logic gave 125 to 127 MHz and, without the reservation mend,
137 to 140 MHz, so the mend was kept and the margin is listed.

Not run
-------

No place and route of the whole design was tried on this netlist, because
synthesis 8 at 91% of the logic cells did not place (``pnr_02_placement``).
The resync level from the timing unit now fans out to about 90 next-state
bits in each engine and to the router, the builder and the spy capture, and
this path has not been timed in the whole design.
