Whole-design synthesis 6: the second edition
============================================

Run: ``make synth pack`` (Yosys 0.69, ``flow/synth.tcl`` with
``synth_ecp5 -nowidelut``, then ``nextpnr-ecp5 --85k --package CABGA554
--speed 7 --pack-only``) on the RTL of commit ``f48779d``. Synthesis took
308 s and 2.3 GB. ``flow/unit_cells.py`` sorts the cells by instance name.

The second edition writes each lane's frames straight into a two-EBR ring,
lets the selectors decide from frame records, moves the coders to producers
and consumers, drops the residue trees and counts errors per kind for the
whole board. It also adds the spy buffer. The design packs into the device,
at 94% of its logic cells, but misses the area plan's cap of 68,000 by 10,973
cells and the cap of 5,000 protected bits by 3,552.

.. list-table:: Against the device and the caps
   :header-rows: 1

   * - Cell
     - Synthesis 5, first plan (``4b47e7d``)
     - Synthesis 6 (``f48779d``)
     - Device or cap
   * - TRELLIS_COMB after packing
     - 122,337
     - 78,973
     - 83,640 (cap 68,000)
   * - Logic cells before packing (LUT4 + 2 × CCU2C + 6 × DPR16X4)
     - 115,255
     - 72,871
     -
   * - TRELLIS_FF after packing
     - 67,556
     - 69,091
     - 83,640
   * - DP16KD
     - 167
     - 171
     - 208
   * - MULT18X18D
     - 152
     - 150
     - 156
   * - Protected bits (``tmr_protected`` markers, every stage counted)
     - 10,889
     - 8,552
     - cap 5,000

.. list-table:: By unit, logic cells before packing
   :header-rows: 1

   * - Unit
     - Budget
     - Synthesis 6
     - Flip-flops
     - Alone (unit chapter)
   * - Lane receivers (32) and side blocks (2)
     - 11,400
     - 21,560
     - 19,566
     - 640 and 281
   * - Link selectors (16) and sequencer
     - 4,800
     - 8,134
     - 5,087
     - 642 and 114
   * - Region router
     - 3,600
     - 2,568
     - 2,159
     -
   * - Linker engines (8)
     - 34,400
     - 28,850
     - 31,061
     - 3,712
   * - Table copies (2)
     - 1,600
     - 956
     - 632
     - 582
   * - Fragment builder and output link
     - 3,200
     - 3,243
     - 2,206
     -
   * - Spy buffer
     - 2,600
     - 2,126
     - 2,667
     - 2,275
   * - Timing unit
     - 1,900
     - 1,796
     - 1,865
     - 1,862
   * - Register bank
     - 3,400
     - 3,447
     - 3,908
     - 3,242
   * - Top and clock core
     - 800
     - 191
     - 237
     -

The packed count is 6,102 cells above the count before packing. 1,983 PFUMX
and 908 L6MUX21 that the RTL instantiates for hand-built multiplexers take a
logic cell each after packing, and the rest are cells that the packer adds.
Without ``-nowidelut`` the same design (with stand-in selectors) packed to
347 cells more.

What limits the fit
-------------------

The lanes and the selectors are over their budgets by 10,160 and 3,334
cells, and every other unit is within or near its own. Three area attempts on
the lane receiver (701, 661 and 640 cells against 330, ``runs/lane_03_area.rst``)
found the two pointer crossings with their Gray stepping, votes and fill at
about 190 cells and the record fields and checks at about 170, both fixed by
the ring's rules. The selector measured 642 cells alone against about 345,
and a shared core serving all sixteen links (``runs/select_03_shared.rst``)
saved 1,800 cells but ran at 72 to 79 MHz against 96, so it was left out. The
protected bits cost about one vote cell each, 8,552 in all, with the lanes'
106 per receiver the largest share.

``flow/check_tmr.py`` passes on the synthesis of the same RTL with the lane
receivers' unused tap output left open (707 cells, 8,556 bits, three copies
each). It failed at first, because the spy buffer keeps its SRAM data port as
an inout and so stays a submodule in the elaborated netlist, where the check
did not look; it now collects the markers of every submodule. Not run on this
netlist: the netlist smoke test, the four-state run and coverage.
