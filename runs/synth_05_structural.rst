Whole-design synthesis 5: third area attempt
============================================

Run: ``make synth tmrcheck pack`` (Yosys 0.69, ``flow/synth.tcl``, then
``nextpnr-ecp5 --85k --package CABGA554 --speed 7 --pack-only``) on the RTL of
commit ``4b47e7d``. Synthesis took 1,129 s, against 1,531 s for synthesis 4.

This attempt moved storage and pipeline state out of the fabric and shared
what every copy of a unit computed alike. The engine keeps its track payload
in block RAM and its products in the multipliers' output registers, the ECC
wrapper holds block RAM words in the DP16KD output register, the selectors
take their link-cycle count and accept step from the top and share one queue
pointer, the side blocks carry the lane centres on their run ring, and the
router, timing unit and register bank share one counter cell and a packed read
select. The unit chapters give each unit's figures alone.

.. list-table:: Against the device
   :header-rows: 1

   * - Cell
     - Synthesis 3 (``bf00e79``)
     - Synthesis 4 (``8b3dcc8``)
     - Synthesis 5 (``4b47e7d``)
     - Device
   * - TRELLIS_COMB after packing
     - 163,415
     - 127,004
     - 122,337
     - 83,640
   * - LUT4 positions before packing (LUT4, carry, RAM)
     - 153,421
     - 119,908
     - 115,255
     - 83,640
   * - TRELLIS_FF after packing
     - 87,009
     - 78,919
     - 67,556
     - 83,640
   * - DP16KD
     - 151
     - 151
     - 167
     - 208
   * - MULT18X18D
     - 56
     - 152
     - 152
     - 156
   * - Protected bits (``check_tmr.py``, pass)
     - 13,462
     - 11,542
     - 10,889
     -

Cells attributed to units by instance name, LUT4 positions with each CCU2C as
two and each TRELLIS_DPR16X4 as six:

.. list-table:: By unit
   :header-rows: 1

   * - Unit
     - Synthesis 4
     - Synthesis 5
     - Flip-flops (4)
     - Flip-flops (5)
   * - Linker engines (8)
     - 52,457
     - 49,792
     - 38,604
     - 30,924
   * - Link selectors (16)
     - 30,839
     - 29,555
     - 16,804
     - 13,498
   * - Lane receivers (32) and side blocks (2)
     - 22,073
     - 22,214
     - 14,537
     - 14,588
   * - Region router
     - 3,736
     - 3,541
     - 1,962
     - 1,991
   * - Register bank
     - 4,044
     - 3,326
     - 1,719
     - 1,514
   * - Fragment builder and output link
     - 2,685
     - 2,989
     - 1,697
     - 1,841
   * - Calibration tables (2)
     - 1,931
     - 1,793
     - 1,232
     - 946
   * - Timing unit
     - 1,889
     - 1,742
     - 2,092
     - 1,928

The attempt took 4,667 logic cells (4%) and 11,363 flip-flops (14%) off
synthesis 4. It is the third attempt to fit: the first took synthesis 2's
182,842 LUT4 positions to 163,415 packed cells (``runs/pnr_01_attempt.rst``)
and the second to 127,004 (``runs/synth_04_area.rst``). The design still needs 1.46 times the device's logic cells, so
it cannot be placed, and no place and route was run.

What limits the fit
-------------------

Four parts that the requirements and the plan fix take about 49,000 of the
83,640 logic cells before any unit's own control and datapath logic. The 10,889 triplicated bits need 32,667
flip-flops and at least one LUT4 each for the vote, about 10,900 cells. The
192 track slots of the eight engines, which the architecture sizes from the
721-cycle budget, take about 12,900 cells (1,610 per engine) with 96 of them
in multipliers. The SECDED coders of the 120 wrapped RAMs and crossing FIFOs
take about 20,800 cells weighted by their users (the protection chapter's
table), and the engines' residue checks add about 550 cells each (4,400).
Reaching the device's size alone needs a further 38,700 cells, and a
placeable design needs more. Such a cut would need a change that the plan does not allow, such as
fewer slots, slots shared between engines at twice the link clock, or counters
moved out of the triplicated registers into a store in block RAM.

Options tried and left out
--------------------------

.. list-table::
   :header-rows: 1

   * - Option
     - Effect
     - Why left out
   * - ``synth_ecp5 -dff`` on the RTL of ``8b3dcc8``
     - LUT4 91,180 to 90,825
     - 0.4%, within ABC's run-to-run spread, and synthesis 1,835 s
   * - ``scratchpad -set abc9.D 10000`` on the RTL of ``8b3dcc8``
     - LUT4 91,180 to 90,336
     - 0.9%, and it relaxes the depth of the 120.24 MHz lane logic as well
   * - lane FIFOs four to a DP16KD (``FIFO_STYLE`` shared)
     - about 4,000 cells fewer over 32 lanes, 1,600 flip-flops and 8 EBR more
       (unit figures)
     - the top-level case crc_single fails, because the shared read turn
       delays one copy of a link by up to three link cycles and the model
       then reports the other copy's CRC failure where the selector does not
   * - selector queues in one block RAM under SECDED
     - not built
     - three writes and three unclocked reads per cycle against two clocked
       ports of at most 36 bits
   * - one parser for both copies in alternate cycles
     - not built
     - every triplicated bit of the parse state would need a load enable,
       about as large as the second parser

Checks on this tree
-------------------

Lint passes. The unit benches pass on a snapshot taken before the fixes of
AR-07 and AR-13 (``bash sim/run_units.sh``: 8 suites, selector with its listed
miss), and the engine bench passes after them (1,617 checks). The short
top-level set passes 5 of 5 on ``4b47e7d``. The netlist smoke test passes on
this synthesis (nominal, 77 checks, 2,615 s). On ``e386321``, which adds the
SPI port's triplicated command, the 13 long runs of the coverage set pass,
the merged line coverage is 90.4%, and the flip sweep hits all 821
triplicated cells. The four-state run needed two lane constructs rewritten for
Icarus and passes on ``ac07027``. The rest of the long set was not repeated.
