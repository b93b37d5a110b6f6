Lane receiver: SCLK margin after the reservation mend
=====================================================

Run: ``sim/unit/lane/ooc.sh`` (Yosys 0.69, ``synth_ecp5``, ``flow/check_tmr.py``,
``nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 96``
with SCLK at 160 MHz and the link clock at 96 MHz, seeds 1 to 3 side by side).
The script now fails when any seed gives less than 142.90 MHz on SCLK, the
worst seed of ``lane_03_area``.

Cause
-----

The reservation mend of commit ``4be1ab3`` lets a frame that ends in RESERVE go
straight to LAST. The RTL of ``342cac8`` gave 141.74, 126.31 and 141.44 MHz on
SCLK, every seed below ``lane_03_area``. On seed 2 the longest path ran from
the ring state through four LUTs that ABC9 had shared with the next-state logic
to the follower's hold input, and then through the Gray step to the follower's
count:

.. code-block:: text

   Source u_lane.u_ring.gen_bit[2].tmr_b.Q
   Source u_lane.release_word_LUT4_D_Z_LUT4_Z_1.F
   Source u_lane.u_ring.d_LUT4_Z_1_D_LUT4_Z.F
   Source u_lane.pointers_swapped_LUT4_Z.F
   Source u_lane.u_commit.u_step.hold_LUT4_Z.F
   Source u_lane.u_commit.u_step.u_advance.F
   Source u_lane.u_commit.u_step.u_step_odd.F
   Source u_lane.u_commit.u_step.gen_next[3].u_next.F
   1.92 ns logic, 6.00 ns routing

Seed 1 showed the same path.

Fix
---

LAST always leads to SWAP, SWAP to HEAD and HEAD to TAIL, so the hold
(HEAD or TAIL) and the pointer swap (SWAP, HEAD or TAIL) are known a cycle
ahead. The ring's ``tmr_reg`` now holds both as flags of their own, set from
the current state. The follower and the busy flag read a voted flag instead
of a decode of the voted state. A simulation check in the receiver compares
the flags with the state in every cycle. The frame decisions and the state
sequence are unchanged. The ring gains 2 protected bits (108 per receiver).

With the receiver fixed (build 1), seed 2 gave 142.47 MHz on a path of the
side block: ``pick_tap`` through the tap-0 test, the new-run multiplexer and
the centre subtraction into the record ring. Build 2 forms the centre of a
continued run from the run count alone and selects 0 after the subtraction
for a run that starts at tap 0, where the old formula also gave 0 (tap 0
less half of a run of 1).

.. list-table:: SCLK and link clock Fmax out of context (MHz)
   :header-rows: 1

   * - RTL
     - SCLK, seeds 1, 2, 3
     - Link clock, seeds 1, 2, 3
     - Harness logic cells
   * - ``lane_03_area``
     - 147.30, 146.24, 142.90
     - 154.54, 161.19, 154.06
     - not recorded
   * - ``342cac8``
     - 141.74, 126.31, 141.44
     - 143.82, 156.45, 159.26
     - 900
   * - build 1 (ring flags)
     - 151.01, 142.47, 149.50
     - 146.76, 164.64, 154.85
     - 913
   * - build 2 (and the side block's centre)
     - 147.95, 155.18, 149.95
     - 153.85, 162.36, 161.45
     - 901

Report lines of build 2::

   ooc.sh: lane_receiver: 637 logic cells (LUT4 575, CCU2C 31, DPR16X4 0), 591 flip-flops, 2 EBR
   ooc.sh: check_tmr: PASS 13 cells, 108 bits, three copies each
   ooc.sh: lane_side: 377 logic cells (LUT4 317, CCU2C 30, DPR16X4 0), 472 flip-flops, 0 EBR
   ooc.sh: lane_ooc_top: 901 logic cells (LUT4 779, CCU2C 61, DPR16X4 0), 1063 flip-flops, 2 EBR
   ooc.sh: seed 1 SCLK 147.95 MHz meets 142.90 MHz
   ooc.sh: seed 2 SCLK 155.18 MHz meets 142.90 MHz
   ooc.sh: seed 3 SCLK 149.95 MHz meets 142.90 MHz
   ooc.sh: PASS

The longest SCLK paths of build 2 run from the frame base through the commit
follower's Gray step (seed 1) and from the write pointer through the fill
subtraction into the room and full levels (seeds 2 and 3). Every seed still
misses the 160 MHz goal, by 3 to 8 %.

The same script on the RTL of ``342cac8`` fails, as it must::

   ooc.sh: FAIL seed 1 SCLK 141.74 MHz is below 142.90 MHz
   ooc.sh: FAIL seed 2 SCLK 126.31 MHz is below 142.90 MHz
   ooc.sh: FAIL seed 3 SCLK 141.44 MHz is below 142.90 MHz
   ooc.sh: FAIL

Area
----

The receiver alone grows from 628 to 637 logic cells. The side block alone
moves from 281 to 377 cells, almost all of it LUT4, PFUMX and L6MUX21 cells of
the sixteen-way tap multiplexer, which ABC9 maps differently with the new
centre logic. A trial that only registered the tap-0 test took 320 LUT4. In
the harness, which holds both blocks, the count is 901 against 900, and the
whole design (synthesis 11) puts the lanes at 21,346 cells against 21,373 in
synthesis 10. The side block's standalone figure is therefore not taken as a
real growth, but the cause of the spread was not traced further.

Tests
-----

The flag check fires when the hold flag is planted to miss SWAP
(``lane_receiver: pointer flags disagree with ring state 5`` in ``tb_lane``).
``sim/unit/lane/run.sh`` passes 12,361 checks with no failure on both builds,
the same count as on ``4be1ab3``, including the steps that came with the
reservation mend and the two other lane mends. The top-level short set passes
8 of 8 on build 2. The long set is recorded in the README.
