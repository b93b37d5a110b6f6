Lane receiver on the ring: area and timing out of context
=========================================================

Run: ``sim/unit/lane/ooc.sh`` (Yosys 0.69, ``synth_ecp5``, ``flow/check_tmr.py``,
``nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 96``
with SCLK at 160 MHz and the link clock at 96 MHz, seeds 1 to 3 side by side) on
the receiver and side block of the lane receiver chapter. The bench run is
``sim/unit/lane/run.sh`` on the same RTL.

The receiver now writes its frames straight into a two-EBR ring with a record
per frame, and keeps a write pointer, a frame base and two Gray followers, one
for the committed end and one for the selector's release. The side block lost
its shared FIFO option. The unit's budget is 330 logic cells for a receiver and
840 for the two side blocks.

The first build carried the first edition's datapath over to the ring and took
686 logic cells. The second reworked the gearbox to two symbol offsets, mapped
the decoder from ones counts held in instantiated LUT4 cells (118 to 55 LUT4 in
a trial of the decoder alone), kept each follower as a binary count beside a
Gray copy, and wrote the record through the write pointer by swapping it with
the frame base, which needs no address multiplexer. With the size and CRC checks
made on the frame as received, as the model's ``lane_record`` does, it took 641
cells, but SCLK reached only 83 to 88 MHz. The longest path ran from the release
synchronizer through its vote, the Gray decoding, the fill subtractor and the
start check into the pointer adder:

.. code-block:: text

   ERROR: Max frequency for clock     'sclk': 82.95 MHz (FAIL at 160.00 MHz)
   Info:    routing  0.99  8.65 Net u_lane.opening (49,7) -> (44,7)
   Info:                          Sink u_lane.u_frame_base.next_LUT4_Z_D_CCU2C_S0$CCU2_COMB1.A

The third build registered the fill levels in a triplicated cell and held the
release follower's value on SCLK in another, split the reservation and the end
of a frame over more ring states (RESERVE, LAST, SETTLE) so that the pointer
increment is formed from the vote alone, took the frame delimiters from the code
word in the decoder stage, and registered the lane enable. SCLK reached 148 to
155 MHz, and the count rose to 701 cells.

.. code-block:: text

   ooc.sh: lane_receiver: 701 logic cells (LUT4 613, CCU2C 44, DPR16X4 0), 661 flip-flops, 2 EBR
   ooc.sh: check_tmr: PASS 17 cells, 134 bits, three copies each
   ooc.sh: lane_side: 281 logic cells (LUT4 221, CCU2C 30, DPR16X4 0), 472 flip-flops, 0 EBR
   ooc.sh: seed 2: ERROR: Max frequency for clock     'sclk': 155.45 MHz (FAIL at 160.00 MHz)
   ooc.sh: seed 2: Info: Max frequency for clock 'link_clk': 170.91 MHz (PASS at 96.01 MHz)

.. list-table:: Before and after
   :header-rows: 1

   * - Build
     - Receiver logic cells
     - Protected bits
     - SCLK Fmax, seeds 1, 2, 3 (MHz)
     - Link Fmax, seeds 1, 2, 3 (MHz)
   * - First edition, with its lane FIFO (lane receiver chapter of that edition)
     - 699
     - 98
     - 156.0, 151.8, 158.4
     - 133.4, 128.9, 127.5
   * - Ring, first-edition datapath
     - 686
     - not counted
     - not placed
     - not placed
   * - Ring, reworked datapath and pointers
     - 641
     - 119
     - 88.2, 83.0, 87.6
     - 131.9, 126.7, 122.8
   * - Ring, after the timing changes
     - 701
     - 134
     - 148.4, 155.5, 147.7
     - 167.3, 170.9, 177.6

The side block went from 302 to 281 logic cells and keeps 26 protected bits.

The receiver misses its budget of 330 cells by 371, and 32 receivers with two
side blocks take 22,994 cells against 11,400. Replacing each part by a stub
shows the record fields with their checks and multiplexer at 172 cells, the two
followers with their crossings at 71 and 61, and the phase alignment at 32. The
plan priced the lane at 200 cells of gearbox, decoder, CRC and word assembly, 20
of encoder and 80 for 40 protected bits, which leaves out the followers'
comparators and incrementers, their far-side votes and Gray decoding, the fill
subtractor and the record. The target is not met, and it is not eased. Every
seed also misses 160 MHz on SCLK, by 3 to 8 %, and meets 120.24 MHz.

The bench passes 6,082 checks (decoder 4,170, lane 1,845, sixteen lanes 67).
Nine faults planted one at a time in copies of the final receiver were each seen
to fail it: H0 taken shifted by a byte, the far-side vote of the commit follower
removed (caught under the flip sweep), the kept counts taken again after a cut,
the busy level at 767, the room level at 1,019 and at 1,021, the full level at
1,022, the CRC nibbles of an ended frame not flushed at K27.7, and the follower
hold in HEAD and TAIL removed. The last one is caught only by the lane-side
assertion on the follower, because the synchronizers hide an early step from the
reader.

Not checked: hold times, the routes from the other fifteen lanes to the side
block (ports in this harness), the receiver in the whole design, which still
instantiates the first edition's ports, and a run with per-bit skew on the
crossing pointers.
