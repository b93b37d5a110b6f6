Timing, trigger and busy
========================

The timing unit (``ttc_timing``) takes the timing receiver's signals in the
bunch domain, moves every accept, counter reset and trigger type to the link
domain through two crossing FIFOs, and keeps the Level-1 ID, the ECR count and
the orbit count there, triplicated. It hands one accept descriptor per
Level-1 accept to the link selectors and queues it for the fragment builder.
It also owns the resync sequence after a clock loss or a reset, and the BUSY
pin.

Bunch domain
------------

The TTC inputs arrive through input registers at the top level. The BCID
counter is reset by BCR, and the crossing in which BCR is seen has BCID 0.
Without BCR the counter wraps at 4,096. The BCID counter and the free-running
time stamp of the type window are counter cells (see Counters), whose output
reads zero in the cycle of a clear.

Every crossing with an accept, ECR, BCR or discarded type strobe writes one
16-bit entry into the L1A FIFO:

.. list-table:: L1A FIFO entry
   :header-rows: 1

   * - Bits
     - Field
   * - [15]
     - type strobe discarded
   * - [14]
     - accept
   * - [13]
     - ECR
   * - [12]
     - BCR
   * - [11:0]
     - BCID of the crossing

The link domain applies the parts of one entry in the order BCR, ECR, accept.
An accept in the ECR crossing therefore gets Level-1 ID 0 of the new ECR count,
and an accept in the BCR crossing gets BCID 0 and the incremented orbit count.

Trigger type matching
~~~~~~~~~~~~~~~~~~~~~

Each accept opens a window of TYPE_WINDOW bunch crossings. A trigger-type
strobe is paired with the oldest open accept, up to and including the crossing
in which that window closes. An accept whose window closes without a strobe
gets an entry with the missing bit set, and a strobe with no open accept is
discarded and counted. The trigger-type FIFO therefore gets exactly one entry
(``type_entry_t``) per accept, in accept order, and the builder pairs the heads
of the two queues without further checks.

The open accepts are held in a 16-entry queue of 12-bit time stamps with
parity. A stamp with bad parity closes its accept at once as missing. An
accept is taken only when the L1A FIFO, the type FIFO and this queue all have
room, so the two FIFOs never disagree on the number of accepts.

The queue is emptied in every cycle in which the write port of either trigger
FIFO is blocked, whether by a bunch reset or by a pair reset from the link
side. The accepts that it held lost their L1A entries in that reset, so their
strobes must not write type entries afterwards. Such a late strobe finds no
open accept and is discarded as a stray, or pairs with an accept taken after
the reset, which the link domain discards until the resuming ECR. The blocked
level is used and not the ``w_pair_reset`` pulse, because the pulse passes two
more synchronizer stages and can arrive after the port has reopened.

A strobe carries no event number, so the window is the only thing that keeps a
lost or late type from shifting the pairing of later accepts. With a type
latency between L\ :sub:`min` and L\ :sub:`max` crossings after its accept and
a minimum accept spacing S, one lost or late type spoils only its own event
when

   L\ :sub:`max` < TYPE_WINDOW ≤ L\ :sub:`min` + S.

The reset value of 400 (10 µs) suits a slow or unknown latency. Under it a lost
type in a burst shifts the pairing of the accepts that follow it inside the
same window, and those events carry wrong types until an accept expires. You
should set TYPE_WINDOW just above L\ :sub:`max` once the latency is known.

The queue holds the accepts of one window. At 100 kHz the mean number of
accepts in a 400-crossing window is one, so a three-quarter level of 12 is
reached with a probability below 10\ :sup:`−9` per window. The four entries
above it cover accepts that arrive after BUSY is raised. An accept that finds
the queue full is lost, which raises the overflow hold described below.

Crossing FIFOs and depths
~~~~~~~~~~~~~~~~~~~~~~~~~

Both FIFOs are ``async_fifo_tmr`` instances in one EBR each. The L1A FIFO is
read with a latency of two cycles, and its head is the decode register of the
FIFO's RAM. The EBR output keeps the entry's 16 data bits and 6 check bits
until the next read, and the decode register is loaded from it in every
cycle. An upset in an entry that waits at the head, behind a full descriptor
queue for example, is therefore corrected before the entry is used, and an
upset in the decode register is overwritten in the next cycle. A new read
waits until the head is empty, so the link domain takes one entry every three
link cycles (24.05 M entries/s). The bunch side writes at most one entry per
crossing, and at 100 kHz of accepts and one BCR per orbit (11.2 kHz) it
writes 0.11 M entries/s, which uses 0.5% of the read rate. A burst of entries
faster than the read rate is held by the FIFO, whose BUSY level is 384.

The L1A FIFO reports its error flags when the head entry is taken, once per
entry, because an entry can wait at the head for many cycles. A corrected
entry pulses ``ram_single``. An entry with a double error pulses
``ram_double`` and is applied as read.

The type FIFO is read by the builder, so its fill follows the accepts
waiting for a fragment. Its head is the output word of the FIFO's RAM, and a
new read waits until the head is empty, so the head takes one entry every
four link cycles. That is ample for one type per fragment, and for the types
discarded after a resync.

.. list-table:: Queues and busy thresholds
   :header-rows: 1

   * - Queue
     - Domain
     - Depth
     - Entry
     - EBR
     - BUSY at
   * - open accepts
     - bunch
     - 16
     - 13 bits (stamp, parity)
     - 0
     - 12
   * - L1A FIFO
     - bunch to link
     - 512
     - 16 + 6 check bits
     - 1
     - 384
   * - type FIFO
     - bunch to link
     - 1,024
     - 9 + 5 check bits
     - 1
     - 768
   * - descriptor queue
     - link
     - 512
     - 77 + 8 check bits
     - 3
     - 384

The descriptor queue and the type FIFO hold the same accepts, so the queue's
threshold of 384 is reached first and the type FIFO can never fill while BUSY
is honoured. The descriptor queue is written from the registered broadcast,
one link cycle after the accept, and stops reading the L1A FIFO at 508
entries, which leaves room for the accept in flight.

The architecture counted 3 EBR for the trigger FIFOs. The descriptor queue
needs 3 more, because a 77-bit descriptor with its check bits does not fit
two EBR.

Link domain
-----------

Level-1 ID and ECR handling
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECR count, the Level-1 ID of the next accept and the orbit count are one
triplicated register. Every accept takes the current values and then
increments the Level-1 ID. An ECR increments the ECR count and clears the
Level-1 ID and the orbit count, and a BCR increments the orbit count. ECRs
are counted in every state, so an ECR that arrives while the board holds BUSY
is not lost.

Writing EXT_L1ID sets the ECR count and the next Level-1 ID and clears the
ECR-missed flag. A write in the same cycle as an accept applies after that
accept.

The ECR-missed flag (S0 bit 20) is set when the board enters its hold and by a
link-domain reset. The ECR that ends the hold keeps it, so every fragment from
the resume until the next ECR carries the bit. That next ECR, or a write of
EXT_L1ID, clears it. The formats chapter words the bit as "clock loss since
the last ECR", which under resume-at-ECR would never be seen in a fragment.
This reading is the one implemented.

Accept descriptor
~~~~~~~~~~~~~~~~~

For each accept taken while running, ``accept_strobe`` is asserted for one
link cycle with ``accept_desc`` (``accept_desc_t``) valid in the same cycle.
Every selector and the router see the same pulse and keep the fields they use.
The same descriptor is written into the descriptor queue, whose head the
builder reads through ``queued_valid``, ``queued_desc`` and ``queued_pop``.

Resync sequence
~~~~~~~~~~~~~~~

.. list-table:: Resync states
   :header-rows: 1

   * - State
     - Leaves when
   * - HOLD_CLOCK
     - the bunch clock is good, both lane PLLs are locked, both trigger FIFOs
       are out of reset and no overflow is pending
   * - HOLD_ALIGN
     - every unmasked link has an aligned lane (``links_aligned``), or
       REALIGN_TIMEOUT microseconds have passed in this state
   * - WAIT_ECR
     - an ECR entry is read
   * - RUN
     - a hold condition appears

The hold conditions are a bad bunch clock, a trigger FIFO in reset and a
pending overflow. The link-domain reset value is HOLD_CLOCK. A microsecond is
counted as 72 link cycles (0.998 µs). The microseconds are counted in a counter
cell that is cleared outside HOLD_ALIGN. The count needs no saturation,
because it expires at 0xFFFF at the latest and the state then moves on. Lane state enters the sequence only in
HOLD_ALIGN, so a dead lane never holds BUSY in normal running.

Outside RUN the unit asserts ``resync``. The selectors, the router, the
engines and the builder discard what they hold while it is asserted. The
descriptor queue is emptied, accepts read from the L1A FIFO are counted and
discarded, and the same number of type entries is discarded as they arrive,
so the first accept after the resuming ECR is paired with its own type. The
hold lasts at least three link cycles.

An accept, marker or strobe that the bunch domain cannot store sets an
overflow flag. The flag crosses to the link domain, forces HOLD_CLOCK and is
cleared once the hold is seen back in the bunch domain. The board then
resumes at the next ECR, because a lost accept leaves the Level-1 ID out of
step with the front ends.

Resets
~~~~~~

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
   * - bunch domain
     - clears the BCID, the open-accept queue and the BUSY pin register (which
       resets asserted). Both trigger FIFOs are cleared as pairs, so the link
       domain sees them blocked, enters HOLD_CLOCK and resumes at the next ECR
       with the counters it kept.
   * - link domain
     - clears the counters, sets the ECR-missed flag and starts in HOLD_CLOCK.
       Both trigger FIFOs are cleared as pairs, and the bunch side empties its
       open-accept queue as for a bunch reset. You must write EXT_L1ID before
       the resuming ECR if the ECR count matters.
   * - FIFO pair reset
     - either side's reset blocks both ports until both sides are out of
       reset. Pending entries and open accepts are lost and the link domain
       holds as above.

BUSY
----

The BUSY pin is the OR of these sources, registered in the bunch domain. The
pin register is a single flip-flop so that it packs into the I/O cell.

* the link-domain busy levels (``busy_levels``: selector FIFOs, router
  staging, output FIFO), brought over by a triplicated two-flop synchronizer,
* the descriptor queue at 384 entries,
* the resync hold and CONTROL.BUSY_FORCE,
* the L1A FIFO, type FIFO and open-accept queue at three-quarter fill,
* the overflow flag and either trigger FIFO blocked by a reset.

The busy-time counter counts link cycles in which the synchronized pin is
asserted. It wraps after 2\ :sup:`32` cycles (59.5 s).

Counters
--------

.. list-table:: Counters (32 bits, cleared by SOFT_RESET bit 8)
   :header-rows: 1

   * - Output
     - Counts
   * - ``busy_cycles``
     - link cycles with BUSY asserted
   * - ``strobes_discarded``
     - trigger-type strobes with no open accept
   * - ``types_missing``
     - type entries with the missing bit handed to the builder
   * - ``accepts_discarded``
     - accepts read while the board was not running
   * - ``resyncs``
     - entries into the hold

Each counter holds an event for one link cycle in its triplicated cell before
adding it, so a late event never runs down the carry chain. A count therefore
shows an event one cycle after it occurs.

Ports
-----

.. list-table:: ttc_timing ports
   :header-rows: 1

   * - Port
     - Dir
     - Domain
     - Meaning
   * - ``bunch_clk``, ``bunch_rst_tmr[2:0]``, ``bunch_rst``
     - in
     - bunch
     - DCSC-switched bunch clock and its reset
   * - ``l1a``, ``ecr``, ``bcr``, ``ttype[7:0]``, ``ttype_stb``, ``ready``
     - in
     - bunch
     - registered timing receiver signals
   * - ``busy_pin``
     - out
     - bunch
     - BUSY output register
   * - ``clk``, ``rst_tmr[2:0]``, ``rst``
     - in
     - link
     - link clock and its reset
   * - ``busy_force``, ``type_window[11:0]``, ``realign_timeout[15:0]``
     - in
     - link
     - CONTROL.BUSY_FORCE, TYPE_WINDOW, REALIGN_TIMEOUT
   * - ``ext_l1id_write``, ``ext_l1id_data[31:0]``, ``ext_l1id_next[31:0]``
     - in, in, out
     - link
     - EXT_L1ID write and read value
   * - ``bunch_clock_good``, ``lane_pll_locked[1:0]``
     - in
     - any
     - levels, synchronized inside
   * - ``links_aligned``
     - in
     - link
     - every unmasked link has an aligned lane
   * - ``busy_levels[17:0]``
     - in
     - link
     - three-quarter levels of the other units
   * - ``accept_strobe``, ``accept_desc``
     - out
     - link
     - accept broadcast
   * - ``queued_valid``, ``queued_desc``, ``queued_pop``
     - out, out, in
     - link
     - descriptor queue head
   * - ``type_valid``, ``type_entry``, ``type_pop``
     - out, out, in
     - link
     - type FIFO head
   * - ``resync``, ``waiting_for_ecr``, ``ecr_missed``, ``ttc_ready``
     - out
     - link
     - hold, STATUS bit 6, S0 bit 20 source, synchronized ``ready``
   * - ``counters_clear`` and the counters above
     - in, out
     - link
     - see Counters
   * - ``ram_single``, ``ram_double``
     - out
     - link
     - corrected and uncorrectable words of the three RAMs

The timing receiver's ``ready`` is only reported. TYPE_WINDOW crosses to the
bunch domain through a synchronizer and is taken once two successive samples
agree. The earlier sample is a single register, because an upset in it only
makes the samples differ and delays the load by a cycle. The builder must pop the descriptor and the type in the same cycle.

Resources and timing
--------------------

The unit was synthesized alone and placed and routed out of context, from the
repository root, with these commands::

   yosys -p "read_slang -D SYNTHESIS flow/tmr_cells_bb.sv flow/pins/io_cells_bb.sv \
             $FILES --top ttc_timing; \
             synth_ecp5 -top ttc_timing -json ttc_timing.json; stat"
   nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 96 \
                --seed S --json ttc_timing.json --pre-pack bunch_60.py

``$FILES`` is ``rtl/pkg/pf_pkg.sv``, the shared cells in ``rtl/common``
(``ecc_pkg``, ``tmr_pkg``, ``tmr_reg``, ``sync_level``, ``reset_sync_tmr``,
``ecc_ram``, ``async_fifo_tmr``), ``rtl/timing/event_counter.sv``,
``rtl/timing/fifo_head.sv`` and ``rtl/timing/ttc_timing.sv``.
``bunch_60.py`` holds ``ctx.addClock("bunch_clk", 60)``, so the bunch side
is timed at 60 MHz and the link side at 96 MHz, a third above their clocks.
COMB is LUT4 + 2 × CCU2C + 6 × TRELLIS_DPR16X4, the share of the device's
83,640 logic cells. Both versions were synthesized with the same shared
cells. The column at a 20 ns target was made with
``scratchpad -set abc9.D 20000`` ahead of ``synth_ecp5``. It removes the
noise of the delay-driven mapping, which can move COMB by a hundred cells
after a small change.

.. list-table:: ttc_timing results
   :header-rows: 1

   * - Version
     - LUT4
     - CCU2C
     - DPR16X4
     - FF
     - COMB
     - COMB at a 20 ns target
     - EBR
   * - previous
     - 1,271
     - 239
     - 4
     - 2,023
     - 1,773
     - 1,711
     - 5
   * - this
     - 1,189
     - 239
     - 4
     - 2,008
     - 1,691
     - 1,637
     - 5

.. list-table:: Routed Fmax, seeds 1 to 4
   :header-rows: 1

   * - Clock
     - Version
     - Target
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - link
     - previous
     - 96 MHz
     - 89.7 MHz
     - 90.7 MHz
     - not run
     - not run
   * - link
     - this
     - 96 MHz
     - 95.6 MHz
     - 93.6 MHz
     - 89.4 MHz
     - 87.5 MHz
   * - bunch
     - previous
     - 60 MHz
     - 74.0 MHz
     - 78.8 MHz
     - not run
     - not run
   * - bunch
     - this
     - 60 MHz
     - 79.3 MHz
     - 81.7 MHz
     - 76.8 MHz
     - 72.0 MHz

The unit came down by three changes. The BCID counter, the type-window time
stamp and the microsecond count of HOLD_ALIGN use the counter cell, which
votes inside its carry chain, instead of a triplicated register with a
separate adder. The microsecond count lost its saturation. The earlier of the
two TYPE_WINDOW samples is a single register. The three RAM queues still take
about 900 COMB and 800 flip-flops of the unit, and the five counters take 495
flip-flops, so the unit stays above the requirements' estimate of 1,600 LUT4
and far above 1,500 flip-flops. The queues are sized by the table under
Crossing FIFOs and depths, and the triplicated pointers of the two crossing
FIFOs, with a synchronizer for each copy, are most of their flip-flops.

The link clock misses 96 MHz on every seed, as the previous version did on
seeds 1 and 2. On seed 1 the slowest path (10.5 ns, 6.1 ns of it logic) runs
from the L1A FIFO's EBR output through the syndrome to its double-error flag
inside the shared ECC RAM cell. On seeds 2 to 4 it starts at the Gray read
pointer copies of the same FIFO, passes the empty compare and the head's read
request, and ends at the EBR's read clock enable, about 70% of it routing.
Neither path passes through logic that this version changed.

The L1A FIFO head has no storage of its own. The open-accept queue is LUT RAM
with parity, as described under Trigger type matching.

The L1A head once kept four LUT RAM slots without a code, filled through a
read latency of three. Reading the FIFO through its decode register removed
the slots and their triplicated pointers. Both versions were synthesized with
the shared cells of the current tree and placed and routed on seeds 1 and 2
with the commands above.

.. list-table:: L1A head, slots and decode register
   :header-rows: 1

   * - Head
     - LUT4
     - DPR16X4
     - FF
     - COMB
     - link, seeds 1 and 2
     - bunch, seeds 1 and 2
   * - four slots
     - 1,290
     - 8
     - 2,078
     - 1,816
     - 91.4, 88.1 MHz
     - 68.4, 69.2 MHz
   * - decode register
     - 1,271
     - 4
     - 2,023
     - 1,773
     - 89.7, 90.7 MHz
     - 74.0, 78.8 MHz

CCU2C stays at 239 and EBR at 5. With the decode register the slowest link
path on seed 1 runs from the L1A FIFO's EBR output through the syndrome to
its double-error flag (11.2 ns, of which 4.9 ns is the EBR clock-to-output),
which leaves 2.7 ns at 72.144 MHz.
