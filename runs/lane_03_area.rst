Lane receiver: second and third area attempts
=============================================

Run: ``sim/unit/lane/ooc.sh`` (Yosys 0.69, ``synth_ecp5``, ``flow/check_tmr.py``,
``nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 96``
with SCLK at 160 MHz and the link clock at 96 MHz, seeds 1 to 3 side by side) on
the final receiver and the unchanged side block. Every trial was first
synthesized alone with the script's Yosys command, and each one that was kept
was then run through ``sim/unit/lane/run.sh``.

The receiver of ``lane_02_ring`` took 701 logic cells and 134 protected bits
against a budget of 330 cells. This attempt cut the protection down to what must
survive an upset, rewrote the followers, built the 5b decode from slice cells,
and looked at the record, the side block and the way ABC9 maps each part. The
receiver now takes 661 cells with 106 protected bits. The budget is still missed
by 331 cells, and the target of 450 cells for this attempt is missed by 211.

Protection
----------

Each follower had a binary count and a Gray copy, both triplicated. It now keeps
only its Gray count and steps it in Gray (bit 0 flips on even parity, otherwise
the bit above the lowest one). Decoding the Gray count to binary, incrementing
and coding again cost 9 cells more than the two registers (build 1), while the
Gray step saved 34 cells for the two followers (build 3). Busy, ``aligned`` and
``mask`` cross on plain chains. Room and full stay triplicated, because one wrong
cycle of full lets the write pointer reach the release, after which the ring
looks empty and unread frames are overwritten. For the same reason the release
follower as seen on SCLK can be held only in a triplicated register, never in a
plain one.

Build 2 took the drop toggle across from one copy on a plain chain. The flip
sweep caught it, because a flip of that copy shows on the link side as two
toggle changes:

.. code-block:: text

   tb_lane: FAIL at mark flips: 9 frames dropped, expected 7
   6079 passed, 3 failed

The toggle feeds a counter, so build 4 gave it back its three chains and a
triplicated last seen value, and ``aligned`` crosses from the vote instead of
one copy.

Build 2 also dropped the held copy of the release follower, so that its vote and
Gray decoding fed the fill subtractor directly. Build 8 met 120.24 MHz by 4 % at
worst, and build 9 missed it on seed 1:

.. code-block:: text

   ooc.sh: seed 1: ERROR: Max frequency for clock     'sclk': 119.93 MHz (FAIL at 160.00 MHz)

Build 10 holds the copy again, for 16 cells and 10 protected bits, and its
longest SCLK paths no longer pass through the release.

Decoder, record and side block
------------------------------

ABC9 spread the 5b decode over about 34 cells. Build 9 builds each of its five
bits as a six-input LUT from four LUT4 cells, two PFUMX and one L6MUX21, 20 cells
in all. Because the RTL simulation does not use these cells, the bench now also
runs the decoder test on the decoder's own netlist. Simpler logic for the
control and K-family terms of the decoder (trials 8a to 8c) came out 5 to 6 cells
larger than build 8 and was dropped.

Holding R0 and R1 in the word shift register instead of a multiplexer input was
not built. When K27.7 ends a frame, the next frame's first character can shift
into the register in HEAD, in the same cycle as R1 would be loaded, so R1 or the
new frame would be lost. The length taken from the pointers in TAIL instead of a
register (build 3a) gained nothing. The record needs three sources at the write
port, and each source costs about one LUT4 per bit. The link check is already a
compare with a constant, and the T0 count and the two object counts compare
different fields, so a shared comparator would need a multiplexer as large as
the comparator it replaces.

Moving the tap counter into the side block was measured on the receiver only,
with the counter replaced by new side block inputs: 642 cells instead of 656 on
build 8. This saves about 14 cells per receiver, less what the side block
spends. It needs new ports between the side block and every receiver, and so a
change of the top level, and it was not made.

ABC9 moves the count by up to about ten cells for logic that is the same. The
decoder with don't-care values took 11 cells less in the receiver of build 3,
one more in that of build 6 and 6 more alone, so the values were put back
(build 7). ``synth_ecp5 -nowidelut`` took 9 cells less than the default on
build 6. The flow was not changed.

.. list-table:: Attempts (receiver synthesized alone)
   :header-rows: 1

   * - Build
     - Change
     - Logic cells
     - Protected bits
     - SCLK Fmax, seeds 1, 2, 3 (MHz)
     - Bench
   * - 0
     - ``lane_02_ring``, after its timing changes
     - 701
     - 134
     - 148.4, 155.5, 147.7
     - 6,082 passed
   * - 1
     - followers keep only the Gray count, binary decoded from it
     - 710
     - 114
     - not placed
     - not run
   * - 2
     - 1, held release copy removed, busy, mask and status on plain chains
     - 705
     - 93
     - not placed
     - 3 failed
   * - 3
     - 2, Gray count stepped in Gray
     - 671
     - 93
     - not placed
     - not run
   * - 3a
     - 3, length taken from the pointers in TAIL
     - 674
     - 93
     - not placed
     - not run, dropped
   * - 4
     - 3, drop toggle chains triplicated again, decoder don't-cares
     - 665
     - 96
     - not placed
     - 6,082 passed
   * - 5
     - 4, write pointer stepped on the carry input
     - 661
     - 96
     - not placed
     - 6,082 passed
   * - 6
     - 5, level ID clear given priority over its load
     - 660
     - 96
     - not placed
     - 6,082 passed
   * - 6a
     - 6, lowest one isolated on the carry chain
     - 660
     - 96
     - not placed
     - not run, dropped
   * - 7
     - 6, decoder don't-cares taken out
     - 659
     - 96
     - not placed
     - 6,082 passed
   * - 7a
     - 7, tap counter without reset
     - 668
     - 96
     - not placed
     - not run, dropped
   * - 8
     - 7, unused copies removed, the bench decodes the follower itself
     - 656
     - 96
     - 125.4, 133.9, 124.8
     - 6,082 passed
   * - 8r
     - 8 with the held release copy triplicated again
     - 677
     - 106
     - 139.7, 141.6, 132.3
     - not run
   * - 8a to 8c
     - 8, control and K-family terms from fewer code bits
     - 661 to 662
     - 96
     - not placed
     - not run, dropped
   * - 9
     - 8, 5b decode built from slice cells
     - 645
     - 96
     - 119.9, 128.3, 126.7
     - 10,252 passed
   * - 10
     - 9 with the held release copy triplicated again
     - 661
     - 106
     - 145.6, 137.6, 141.1
     - 10,252 passed

.. code-block:: text

   ooc.sh: lane_receiver: 661 logic cells (LUT4 593, CCU2C 34, DPR16X4 0), 585 flip-flops, 2 EBR
   ooc.sh: check_tmr: PASS 13 cells, 106 bits, three copies each
   ooc.sh: lane_side: 281 logic cells (LUT4 221, CCU2C 30, DPR16X4 0), 472 flip-flops, 0 EBR
   ooc.sh: seed 2: ERROR: Max frequency for clock     'sclk': 137.55 MHz (FAIL at 160.00 MHz)
   ooc.sh: seed 2: Info: Max frequency for clock 'link_clk': 148.88 MHz (PASS at 96.01 MHz)

Build 10 is the receiver in the tree. Every seed meets 120.24 MHz on SCLK, by 14
to 21 %, and misses 160 MHz. Where its cells go is tabled in the lane receiver
chapter. The two crossings with the fill take 189 cells, the record 110, the
write port 83 and the decoder 72, so the budget of 330 cannot be met without
changing how the ring pointers cross or what the receiver checks.

The bench passes 10,252 checks on build 10 (decoder 4,170 on the RTL and 4,170
on its netlist, lane 1,845, sixteen lanes 67). The netlist run was seen to fail
with 248 misses when the two inputs of one PFUMX of the 5b decode were swapped.
The flip sweep makes 132 flips, one for each protected bit of the receiver and
the side block. Not checked: hold times, the routes from the other fifteen lanes
to the side block, the receiver in the whole design, the bench on build 8r, and
the planted bugs, whose lane row m14 no longer finds its line.

Third attempt
-------------

The third attempt started from build 10 at 661 cells with a target of 560 and
the same run. Synthesizing each follower alone showed where ABC9 spends its
cells. A follower took 87: 10 for its vote, about 55 for the Gray step and the
compare with its target, and about 22 for the far-side vote and Gray decoding.
The step needs 35 LUT4 and the far side 19, so build 11 builds the step
(``lane_gray_step``) and build 12 the far side (``lane_gray_vote``) from
instantiated LUT4 cells whose tables are computed at elaboration. A follower
alone now takes 64 cells. The write pointer took about 20 cells for its
incrementer and the load multiplexer behind it, and build 13 makes its next
value (``lane_pointer_next``) from six CCU2C cells that select the frame base
or the pointer and take the step as the first carry. The receiver now takes 640
cells. The saving is smaller than the sum of the parts, because ABC9 maps the
rest of the receiver differently from build to build.

The hand-placed cells are not exercised by the RTL simulation, so the bench now
runs ``tb_lane_cells`` on the RTL and on the netlists of the three modules
synthesized alone. Each planted error below was caught, one at a time: a
decoding cell with one input moved to the wrong bit, one step cell with the
wrong table, and carry cells that generate a carry of their own.

.. code-block:: text

   tb_lane_cells: FAIL 15872 of 31,744 votes wrong
   tb_lane_cells: FAIL 2093056 of 4,194,304 pointer steps wrong

Without the held release copy (builds 11a and 12a) the receiver is 6 to 9 cells
smaller, but on build 12 the path from the synchronizer through the vote, the
decoding and the fill subtractor into the levels failed 120.24 MHz on every
seed, so the copy stays:

.. code-block:: text

   seed 1: ERROR: Max frequency for clock     'sclk': 110.56 MHz (FAIL at 160.00 MHz)

A stub that crossed the release under a toggle handshake took 620 cells, 27 fewer
than the build it was cut from (build 12 at 647, before the vote cells moved to
their own module). The link side loaded ``ring_release`` into a triplicated held
copy whenever the handshake was idle and toggled a request, which crossed on
three chains, and SCLK loaded the held release copy on the voted toggle and sent
an acknowledge back the same way. The stub was not simulated and is not in the
tree, because the ring crossing bench checks the release follower itself: one
entry and one Gray bit per link cycle, never past ``ring_release``, skew on its
synchronizer and two faults planted in that crossing. A handshake needs those
checks written again for held data, not only new hierarchy references.

The tap counter was not moved into the side block. In the centre slot every lane
moves its delay once per nine-cycle tick until it reaches its own centre, so the
count must advance in every lane in the same tick, while the side block visits
one lane per cycle and only during the walk. Moving it needs a comparator per
lane in the side block and a centre output that holds still through the walk,
which would take back most of the 14 cells measured in the second attempt. The
fill, room and full levels already come from one subtractor with registered
comparisons (build 10), and hand-placed cells for the two compares gained about
one cell, so that was dropped. Selecting the write word from registered record
flags (build 12b) cost 6 cells.

.. list-table:: Third attempt (receiver synthesized alone)
   :header-rows: 1

   * - Build
     - Change
     - Logic cells
     - Protected bits
     - SCLK Fmax, seeds 1, 2, 3 (MHz)
     - Bench
   * - 10
     - second attempt, in the tree before this one
     - 661
     - 106
     - 145.6, 137.6, 141.1
     - 10,252 passed
   * - 11
     - 10, Gray step from 35 instantiated LUT4 cells
     - 653
     - 106
     - 137.1, 136.9, 136.1
     - 12,304 passed
   * - 11a
     - 11 without the held release copy
     - 644
     - 96
     - 125.9, 125.6, 132.6
     - not run, dropped
   * - 12
     - 11, far-side vote and Gray decoding from 19 instantiated LUT4 cells
     - 646
     - 106
     - 145.8, 144.9, 136.0
     - 12,306 passed
   * - 12a
     - 12 without the held release copy
     - 640
     - 96
     - 110.6, 112.4, 110.1
     - not run, dropped
   * - 12b
     - 12, write word selected from registered record flags
     - 652
     - 106
     - not placed
     - not run, dropped
   * - 12h
     - 12, release under a toggle handshake (stub)
     - 620
     - not counted
     - not placed
     - not simulated, not built
   * - 13
     - 12, next write pointer from six CCU2C cells
     - 640
     - 106
     - 147.3, 146.2, 142.9
     - 12,308 passed

.. code-block:: text

   ooc.sh: lane_receiver: 640 logic cells (LUT4 570, CCU2C 35, DPR16X4 0), 585 flip-flops, 2 EBR
   ooc.sh: check_tmr: PASS 13 cells, 106 bits, three copies each
   ooc.sh: seed 3: ERROR: Max frequency for clock     'sclk': 142.90 MHz (FAIL at 160.00 MHz)
   ooc.sh: seed 3: Info: Max frequency for clock 'link_clk': 154.06 MHz (PASS at 96.01 MHz)

Build 13 is the receiver in the tree. It misses the target of 560 by 80 cells and
the budget of 330 by 310. Thirty-two receivers and two side blocks now take
21,042 cells out of context, 672 fewer than with build 10. With the handshake
and the tap counter at their measured figures the receiver would still be about
600 cells. The receiver's ports, the side block and the top level are unchanged.
The longest SCLK paths now end in the commit follower's Gray step instead of the
write pointer's carry chain.

The lane bench passes 12,308 checks on build 13 (decoder 4,170 on the RTL and
4,170 on its netlist, hand-placed cells 1,028 on the RTL and 1,028 on their
netlists, lane 1,845, sixteen lanes 67). The ring crossing bench gives 41,021
passed and 2 failed. The two are the listed ``skew_destination`` miss
(``COMMIT_AHEAD`` 20 times and ``COMMIT_BACK`` 502 times), exactly as before the
change, and the bench catches its four planted faults. Not checked: hold times,
the routes from the other fifteen lanes, the receiver in the whole design and
the top-level bench on it, the handshake stub in any simulation, and the
project's planted bugs, whose lane row m14 still finds no line.
