Whole-design synthesis 4: second area attempt
=============================================

Run: ``yosys -c flow/synth.tcl`` (Yosys 0.69) on the RTL of commit
``8b3dcc8``, then ``nextpnr-ecp5 --85k --package CABGA554 --speed 7
--pack-only`` with ``flow/lpf/pins.lpf`` and ``flow/lpf/clocks.lpf``.
Synthesis took 1,531 s (3.9 GB peak) on a machine shared with other runs,
against 2,555 s for synthesis 3, because the design is smaller and ABC's
per-snippet equivalence check is now left out.

Every unit was reworked once more for area. The lane receivers share one
alignment block per side, the router walks clusters on two buses, the selector
shares one decoder between its event FIFOs and keeps frame words under parity,
the engine forms dR2 in a multiplier for twelve of its slots and triplicates
196 bits instead of 303, the counters vote inside their carry chains, the
register bank pages its read multiplexer, and no unit compares the copies of
its triplicated registers any more. The unit chapters give the figures of
each unit alone.

.. list-table:: Against the device
   :header-rows: 1

   * - Cell
     - Synthesis 3 (``bf00e79``)
     - Synthesis 4 (``8b3dcc8``)
     - Device
   * - TRELLIS_COMB after packing
     - 163,415
     - 127,004
     - 83,640
   * - LUT4 positions before packing (LUT4, carry, RAM, RAMW)
     - 153,421
     - 119,908
     - 83,640
   * - TRELLIS_FF
     - 87,009
     - 78,919
     - 83,640
   * - DP16KD
     - 151
     - 151
     - 208
   * - MULT18X18D
     - 56
     - 152
     - 156
   * - Protected bits (``check_tmr.py``, pass)
     - 13,462
     - 11,542
     -

Cells attributed to units by instance name (LUT4 positions with each CCU2C
as two and each TRELLIS_DPR16X4 as six; ABC renames some LUTs after another
unit's signal, so the split is approximate):

.. list-table:: By unit
   :header-rows: 1

   * - Unit
     - Synthesis 3
     - Synthesis 4
     - Flip-flops (4)
   * - Linker engines (8)
     - 65,058
     - 52,457
     - 38,604
   * - Link selectors (16)
     - 42,254
     - 30,839
     - 16,804
   * - Lane receivers (32) and side blocks (2)
     - 26,603
     - 22,073
     - 14,537
   * - Region router
     - 7,472
     - 3,736
     - 1,962
   * - Register bank
     - 3,352
     - 4,044
     - 1,719
   * - Fragment builder and output link
     - 3,201
     - 2,685
     - 1,697
   * - Calibration tables (2)
     - 2,116
     - 1,931
     - 1,232
   * - Timing unit
     - 2,881
     - 1,889
     - 2,092

The register bank is larger in the whole design than in synthesis 3, although
it is smaller alone (3,914 against 4,984 logic cells out of context). The
cause was not traced.

The design still needs 1.52 times the device's logic cells and 94% of its
flip-flops, so it cannot be placed. Out of context every unit misses its
target. What limits each unit is given in its chapter: in the engine the 24
slots, five SECDED wrappers and the residue checks; in the selector the 254
triplicated bits, the six counters, the queues and the two parsers; in the
lane the FIFO's SECDED wrapper, the counters and about 300 copy flip-flops.
The multipliers are nearly all used (152 of 156), which leaves four for the
later change.

The same tree passed the short top-level set (5 of 5) and the long set, with
every run passing except the three listed misses in status word S2. A
reading of the reworked specification against the requirements found six
faults (AR-01 to AR-06 in the design review), among them that the router now
needs about 1,100 cycles when two links of one walker carry 120 clusters each.
