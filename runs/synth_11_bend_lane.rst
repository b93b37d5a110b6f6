Synthesis 11: the held bend write and the lane's ring flags
===========================================================

Synthesis 11 is the whole design on the RTL of commit ``7db465f`` with
``flow/synth.tcl`` (Yosys 0.69, ``make synth``, 341 s), packed by
nextpnr-ecp5 0.11.1 (``make pack``) and counted by ``flow/unit_cells.py``
(``make budget``). Against synthesis 10 (RTL of ``f88b8a6``) the router holds a
bend write made while RUN is 0 until the table port is free
(``router_01_bend_write``), each lane receiver's ring carries its follower-hold
and pointer-swap flags, and the side block forms the centre of a run apart from
its tap-0 test (``lane_04_timing``).

.. list-table:: Logic cells by unit after packing
   :header-rows: 1

   * - Unit
     - Budget
     - Synthesis 10
     - Synthesis 11
   * - lanes
     - 11,400
     - 21,373
     - 21,346
   * - selectors
     - 4,800
     - 8,120
     - 8,140
   * - router
     - 3,600
     - 2,634
     - 2,639
   * - engines
     - 34,400
     - 29,392
     - 29,401
   * - tables
     - 1,600
     - 1,043
     - 1,042
   * - builder
     - 3,200
     - 3,214
     - 3,195
   * - spy
     - 2,600
     - 2,176
     - 2,177
   * - timing
     - 1,900
     - 1,811
     - 1,843
   * - registers
     - 3,400
     - 3,483
     - 3,518
   * - top
     - 800
     - 206
     - 179
   * - whole design
     - 68,000
     - 77,018
     - 77,054

Report lines of synthesis 11::

   Info:          TRELLIS_FF:   69824/  83640    83%
   Info:        TRELLIS_COMB:   77054/  83640    92%
   Info:              DP16KD:     171/    208    82%
   Info:          MULT18X18D:     150/    156    96%
   check_tmr: PASS 711 cells, 8633 bits, three copies each
   unit_cells: over budget: lanes, selectors, registers

The protected bits rise by 65, two in each of the 32 receivers and the
router's pending flag. The units move by less than 40 cells, within the spread
that synthesis 10 recorded for unchanged RTL. The builder is 5 cells under its
budget, where synthesis 10 had it 14 over with the same RTL. The caps of
68,000 cells and 5,000 protected bits are still missed, as listed in
``tests/known_misses.txt``. No place and route of the whole design was tried
on this netlist.
