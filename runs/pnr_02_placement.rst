Place and route 2: the second edition at full size
=================================================

Run: ``make synth`` (Yosys 0.69, ``flow/synth.tcl`` with ``synth_ecp5
-nowidelut``, 383 s, 2.3 GB) on the RTL of commit ``81bef90`` (synthesis 7; commit
``e91a6d7`` adds only lint waivers), then ``flow/pnr.sh`` with
``nextpnr-ecp5 --85k --package CABGA554 --speed 7``, ``flow/lpf/pins.lpf``,
``flow/lpf/clocks.lpf`` and the pre-place script ``flow/preplace.py``, with
no allow-fail or allow-unconstrained option. Every seed ran side by side on
its own core, on a copy of the netlist in ``build/pnr_b``.

Utilisation
-----------

.. list-table:: Synthesis 7 after packing
   :header-rows: 1

   * - Cell
     - Used
     - Device
     - Cap or budget
   * - TRELLIS_COMB
     - 79,127 (94%)
     - 83,640
     - 68,000
   * - logic cells before packing (LUT4 + 2 × CCU2C + 6 × DPR16X4)
     - 73,009
     -
     -
   * - TRELLIS_FF
     - 69,124 (82%)
     - 83,640
     -
   * - DP16KD
     - 171
     - 208
     -
   * - MULT18X18D
     - 150
     - 156
     -
   * - TRELLIS_IO
     - 194
     - 365
     -
   * - EHXPLLL
     - 4
     - 4
     -
   * - protected bits
     - 8,556
     -
     - 5,000

.. list-table:: By unit, logic cells before packing (``flow/unit_cells.py``)
   :header-rows: 1

   * - Unit
     - Cells
     - Budget
     - Flip-flops
     - EBR
     - MULT18
   * - lanes (32) and side blocks (2)
     - 21,578
     - 11,400
     - 19,566
     - 64
     - 0
   * - selectors (16) and sequencer
     - 8,132
     - 4,800
     - 5,087
     - 0
     - 0
   * - router
     - 2,614
     - 3,600
     - 2,191
     - 1
     - 0
   * - engines (8)
     - 28,869
     - 34,400
     - 31,042
     - 80
     - 144
   * - table copies (2)
     - 951
     - 1,600
     - 628
     - 8
     - 6
   * - builder and output link
     - 3,247
     - 3,200
     - 2,218
     - 9
     - 0
   * - spy buffer
     - 2,178
     - 2,600
     - 2,666
     - 4
     - 0
   * - timing unit
     - 1,793
     - 1,900
     - 1,865
     - 5
     - 0
   * - register bank
     - 3,442
     - 3,400
     - 3,908
     - 0
     - 0
   * - clock core and top
     - 205
     - 800
     - 250
     - 0
     - 0
   * - sum
     - 73,009
     - 67,700
     -
     -
     -

The budgets of the area plan add up to 67,700, not to the 68,100 that its
total row gives. The cap of 68,000 is used.

Placement attempts
------------------

.. list-table:: Runs on the netlist of synthesis 7
   :header-rows: 1

   * - Run
     - Placer and pre-place
     - Outcome
   * - static, seeds 1 and 2
     - ``--placer static``, column stripes
     - reached ``Strict legalising 101991 cells`` 7 minutes in and did not
       leave it in 25 minutes; stopped
   * - heap, seeds 1 to 4
     - ``--placer heap``, column stripes
     - seeds 1 and 2 stopped after 35 minutes in the first legalisation with
       ``Unable to find legal placement for cell
       '$nextpnr_CCU2C_1218$CCU2_COMB0' of type 'TRELLIS_COMB' after
       89876513 attempts``; seeds 3 and 4 were stopped
   * - heap, row stripes
     - ``--placer heap``, ``PREPLACE_AXIS=y PREPLACE_STRIPE=2``
     - the same error for ``$nextpnr_CCU2C_104$CCU2_COMB0`` after 17 minutes
   * - heap, ``--placer-heap-beta 0.98``, seeds 1 to 3
     - column stripes
     - stopped in the first legalisation once the cause below was found
   * - heap, no pre-place
     - ``--placer heap``
     - still in the first legalisation after 50 minutes; stopped
   * - sa, seed 1
     - ``--placer sa``, column stripes
     - its initial placement stopped at 109,000 of 148,576 cells for more
       than 20 minutes; stopped

Both chains that could not be placed start a counter whose three copies
are loaded from the carry outputs. The packer pairs a flip-flop with the
logic cell that drives its data, whatever the fanout of that net, so one copy
of each bit goes into the chain's slice. In the packed netlist the chain of
the builder's ``abandoned_counter`` (36 cells) holds copy C of its bits, and
a 16-cell chain in engine 1's control holds copies A and C of different bits.
A cluster with flip-flops of two regions cannot be placed in any stripe, and
a 36-cell chain spans more columns than one 4-column stripe, so the
legaliser can never succeed. The static placer's legaliser retries a cluster
without limit, which is why it stayed in that step.

``flow/preplace.py`` now leaves out of the stripes the copies of every bit of
which one copy sits in a carry chain's slice: 1,494 of the 8,556 protected
bits. Every copy of a triplicated register has its own reset net, and the two
flip-flops of a slice share one LSR, so two copies of a bit still cannot share
a slice. The other 7,062 bits (21,186 flip-flops) keep their stripes.

Carry plumbing
--------------

In the packed netlist 6,116 of the 79,127 logic cells are CCU2C cells that
nextpnr adds itself, a feed-in ahead of each of the 1,529 chains and a
feed-out behind each. The packer adds a feed-in whenever the first carry in is
connected, a constant included, and a feed-out whenever the last carry out is
connected, whether or not anything reads it. 1,229 chains end in a carry out
that nothing reads. ``flow/trim_carry.py`` now disconnects those after
synthesis, which takes the packed design from 79,127 to 76,669 logic cells on
the same netlist. The feed-ins stay.

.. list-table:: Synthesis 8, with the trim, on the RTL of ``8d459d7``
   :header-rows: 1

   * - Figure
     - Synthesis 7
     - Synthesis 8
   * - TRELLIS_COMB after packing
     - 79,127 (94%)
     - 76,452 (91%)
   * - logic cells before packing
     - 73,009
     - 72,876
   * - TRELLIS_FF
     - 69,124
     - 69,572
   * - CCU2C carry outs disconnected
     -
     - 1,219 of 8,339
   * - protected bits (``check_tmr.py`` PASS)
     - 8,556
     - 8,556

Synthesis 8 includes the engine's pass-boundary fix and the lane's header
fix, and took 489 s and 2.3 GB.

Runs at landing
---------------

With the chain fix in the pre-place script, two seeds on the trimmed
netlist of synthesis 7 and four seeds on synthesis 8 ran with ``--placer
static``. Each reached ``Strict legalising`` (101,991 and 102,480 cells) about
eight minutes in and was still there, with no error, when the runs were
stopped 80 to 90 minutes later. Two heap-placer seeds on synthesis 8 failed
in their first legalisation after about 60 minutes, now on single
flip-flops:

.. code-block:: text

   seed 1: ERROR: Unable to find legal placement for cell
           'gen_region[2].u_engine.out_word_TRELLIS_FF_Q' of type 'TRELLIS_FF'
   seed 2: ERROR: Unable to find legal placement for cell
           'u_spy.u_fifo.u_far_in_w.gen_bit[1].tmr_b' of type 'TRELLIS_FF'

No seed has been placed, so no routing, Fmax, hold slack, placement picture
or bitstream exists.

The flip-flops of one slice share their clock and LSR net, and synthesis 7
has 665 distinct LSR nets, 206 of them with fewer than 8 flip-flops. Packed
eight to a tile by clock, LSR and triplication copy, the 69,124 flip-flops
would take about 9,100 of the 10,455 logic tiles. The static placer's
legaliser places each cluster only on free bels or on single cells that it
may rip up, never over another cluster, and it has no limit on the attempts
for a cluster. With 22,260 flip-flops paired with their logic cells and 1,529
carry chains, all of them clusters, on a device whose logic cells are 91%
used, it finds room for the last cells slowly or not at all. The heap placer runs the same kind of legalisation in every one of
its iterations. Placement needs the logic cells well below 90%, which is
what the area plan's cap of 68,000 (81%) provides.

Not checked
-----------

No routed run exists, so the whole-device Fmax and hold slack of every
clock, the routed skew of the ring pointer crossings (which must stay below
one SCLK period) and the routed delays of every other crossing are
unmeasured, and no placement picture is committed. The heap placer's options
other than ``--placer-heap-beta 0.98`` and the simulated-annealing placer on
the trimmed netlist were not tried. The feed-in cells could be saved by a
carry mapping that starts each chain inside its first CCU2C; this was not
built.
