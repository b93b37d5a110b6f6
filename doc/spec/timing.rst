Timing, trigger and busy
========================

The timing unit (``ttc_timing``) takes the timing receiver's signals in the
bunch domain, moves every accept, counter reset and trigger type to the link
domain through two crossing FIFOs, and keeps the Level-1 ID, the ECR count and
the orbit count there, triplicated. It writes one accept descriptor per
Level-1 accept into the accept queue, which has two read heads: one for the
link selectors and the router, and one for the fragment builder. It also owns
the resync sequence after a clock loss or a reset, and the BUSY pin.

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
An ECR therefore leaves the orbit count at 0 even when a BCR shares its
crossing. An accept in the ECR crossing gets Level-1 ID 0 of the new ECR count,
and an accept in a BCR crossing gets BCID 0 and the orbit count after the BCR.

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

Both FIFOs are ``async_fifo_tmr`` instances in one EBR each, read with a
latency of three cycles, so that the decode starts at the EBR's output
register. The head of each FIFO is the RAM's own output word, which holds
until the next read. An entry that waits at the head stays in the EBR's array
latch and is decoded again in every cycle, so an upset in the output or decode
register lasts one cycle, and an upset in the array word is corrected before
the entry is used. A new read is issued from a triplicated register in the
cycle after the head is seen empty, which keeps the pop and the head state
off the EBR's read enable. The link domain therefore takes one entry every
four link cycles (18.0 M entries/s). The bunch side writes at most one entry
per crossing, and at 100 kHz of accepts and one BCR per orbit (11.2 kHz) it
writes 0.11 M entries/s, which uses 0.6% of the read rate. A burst of entries
faster than the read rate is held by the FIFO, whose BUSY level is 384.

The L1A FIFO reports its error flags when the head entry is taken, once per
entry, because an entry can wait at the head for many cycles. A corrected
entry pulses ``ram_single``. An entry with a double error pulses
``ram_double`` and is applied as read.

The type FIFO is read by the builder, so its fill follows the accepts
waiting for a fragment. Its head works as the L1A FIFO's and takes one entry
every four link cycles. That is ample for one type per fragment, and for the
types discarded after a resync.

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
   * - accept queue
     - link
     - 512
     - 77 + 8 check bits
     - 3
     - 384, counted from the builder's head

The accept queue and the type FIFO hold the same accepts, so the queue's
threshold of 384 is reached first and the type FIFO can never fill while BUSY
is honoured. The accept queue is written from the registered broadcast, one
link cycle after the accept, and stops reading the L1A FIFO at 508 entries,
which leaves room for the accept in flight.

The architecture counted 3 EBR for the trigger FIFOs. The accept queue needs 3
more, because a 77-bit descriptor with its check bits does not fit two EBR.

Interface timing budget
~~~~~~~~~~~~~~~~~~~~~~~

TTC_L1A, TTC_ECR, TTC_BCR, TTC_TTYPE[7:0], TTC_TTYPE_STB and TTC_READY pass
from their LVCMOS33 input buffers straight into the input registers of their
I/O cells (``in_reg_io``), with no delay cell, and are sampled on the rising
edge of the bunch clock. TTC_CLK reaches the same registers through its input
buffer, the DCSC and the primary clock network. No PLL compensates this path,
so the clock arrives at the registers later than the data by its insertion
delay. The bunch period is *T* = 24.95 ns. The receiver's outputs change
*t*\ :sub:`CO` after the rising edge of its clock output, and the clock and
the data travel on matched traces.

.. list-table:: Timing receiver figures
   :header-rows: 1

   * - Figure
     - Value
   * - receiver clock to output *t*\ :sub:`CO`
     - 1.0 to 6.0 ns (assumed)
   * - skew between TTC_CLK and any TTC input at the FPGA pins
     - ±0.5 ns (assumed, trace matching)
   * - LVCMOS33 input buffer
     - 0.96 to 1.06 ns (Trellis timing database, speed grade 7)
   * - input register setup, hold
     - 0.38 ns, 0.29 ns (Trellis timing database, speed grade 7)
   * - clock insertion from the TTC_CLK pin to the input registers
     - 2.5 to 4.5 ns (estimate: 1.0 ns of input buffer, 1.5 to 3.5 ns
       assumed for the DCSC and the primary network, which nextpnr does not
       time)

The setup slack is *T* + 2.5 − 0.5 − 6.0 − 1.06 − 0.38 = 19.51 ns. The hold
slack is 1.0 + 0.96 − 4.5 − 0.5 − 0.29 = −3.33 ns, so on these figures the
hold fails. Hold is met only if the receiver keeps each output for at least
4.33 ns after its clock edge, or if the insertion delay is smaller than the
estimate by the difference. The receiver's minimum clock to output and the
insertion delay are therefore the figures to confirm first. None of these
figures has been measured, and no full placement of the design has completed.

Link domain
-----------

Level-1 ID and ECR handling
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECR count, the Level-1 ID of the newest accept, two flags for the ID of
the next accept and the orbit count are one triplicated register. An accept
gets the newest ID plus one and becomes the newest. An ECR increments the ECR
count, clears the orbit count and sets the first flag, which gives the next
accept ID 0, and a BCR increments the orbit count. ECRs are counted in every
state, so an ECR that arrives while the board holds BUSY is not lost.

Writing EXT_L1ID sets the ECR count and the next Level-1 ID and clears the
ECR-missed flag. The written ID is kept in the newest ID with the second flag
set, which gives it to the next accept unchanged. A write in the same cycle as
an accept applies after that accept.

The ECR-missed flag (S0 bit 20) is set when the board enters its hold and by a
link-domain reset. The ECR that ends the hold keeps it, so every fragment from
the resume until the next ECR carries the bit. That next ECR, or a write of
EXT_L1ID, clears it. The formats chapter words the bit as "clock loss since
the last ECR", which under resume-at-ECR would never be seen in a fragment.
This reading is the one implemented.

Accept queue
~~~~~~~~~~~~

For each accept taken while running, ``accept_strobe`` is asserted for one
link cycle with ``accept_desc`` (``accept_desc_t``) valid in the same cycle,
and the same descriptor is written into the accept queue in the next cycle.
The queue has two read heads, each with its own read pointer.

.. list-table:: Heads of the accept queue
   :header-rows: 1

   * - Head
     - Ports
     - Holds
     - Popped by
   * - selectors' head
     - ``event_valid``, ``event_desc``, ``event_pop``
     - the oldest accept that the router has not taken
     - the event sequencer, once per event, when the router takes the
       sixteen commit entries
   * - builder's head
     - ``queued_valid``, ``queued_desc``, ``queued_pop``
     - the oldest accept without a fragment
     - the builder, with the type entry

A head is first word fall through: while ``*_valid`` is high, ``*_desc`` holds
the accept and a pop in that cycle removes it. The next accept appears six to
nine link cycles after the cycle of the pop. The builder's head offers only accepts
that the selectors' head has passed, so it is always the older of the two,
and the queue's fill, its full level of 508 and its BUSY level of 384 are
counted from it. The builder starts a fragment only after the router has
placed the event, so this order never delays it.

Both heads share the queue's single read port in a fixed round of four link
cycles: a read for the selectors' head, a read for the builder's head, and
two cycles in which the port is idle for the scrub. A head is loaded by the
first read of its accept and loaded again from the RAM on every later round,
so an upset in a head register lasts at most four cycles. A single error in a
queue word is counted once by each head that loads it, and once by each scrub
read that finds it. The queue RAM takes one scrub step on every
``scrub_tick`` from the register bank, so its 512 words are covered in 7.3 ms.

``newest_l1id`` gives the Level-1 ID of the newest accept that has reached the
link domain. It changes in the cycle of ``accept_strobe``. An ECR does not
change it, and the next accept then gets ID 0. After a write of EXT_L1ID it
shows the written ID until the next accept.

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
engines and the builder discard what they hold while it is asserted. Both
heads of the accept queue are emptied from the first cycle of ``resync`` on,
accepts read from the L1A FIFO are counted and discarded, and the same number
of type entries is discarded as they arrive, so the first accept after the
resuming ECR is paired with its own type. The hold lasts at least three link
cycles.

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

* the link-domain busy levels (``busy_levels``: lane rings, router staging,
  output FIFO), brought over by a triplicated two-flop synchronizer,
* the accept queue at 384 entries, counted from the builder's head,
* the resync hold and CONTROL.BUSY_FORCE,
* the L1A FIFO, type FIFO and open-accept queue at three-quarter fill,
* the overflow flag and either trigger FIFO blocked by a reset.

Counters
--------

The unit counts the link cycles in which the synchronized BUSY pin is
asserted in a 32-bit counter (``busy_cycles``, BUSY_TIME). It keeps 32 bits,
because it counts every link cycle and would wrap after 0.9 ms at 16 bits. At
32 bits it wraps after 59.5 s. SOFT_RESET bit 8 (``counters_clear``) clears
it.

Every other event leaves the unit as a one-cycle pulse, and the register bank
counts it in a board counter. The first four pulses below come from
registers, and the RAM error pulses from the decoders.

.. list-table:: Event pulses
   :header-rows: 1

   * - Output
     - Pulses for
   * - ``strobe_discarded``
     - a trigger-type strobe with no open accept
   * - ``type_missing``
     - a type entry with the missing bit handed to the builder
   * - ``accept_discarded``
     - an accept read while the board was not running
   * - ``resync_entered``
     - an entry into the hold
   * - ``ram_single``, ``ram_double``
     - a corrected or uncorrectable word of the accept queue, the L1A FIFO
       or the type FIFO (board counters 0x0066 and 0x0067)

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
     - accept broadcast, the descriptor written into the accept queue
   * - ``newest_l1id[23:0]``
     - out
     - link
     - Level-1 ID of the newest accept in the link domain
   * - ``event_valid``, ``event_desc``, ``event_pop``
     - out, out, in
     - link
     - selectors' head of the accept queue
   * - ``queued_valid``, ``queued_desc``, ``queued_pop``
     - out, out, in
     - link
     - builder's head of the accept queue
   * - ``type_valid``, ``type_entry``, ``type_pop``
     - out, out, in
     - link
     - type FIFO head
   * - ``resync``, ``waiting_for_ecr``, ``ecr_missed``, ``ttc_ready``
     - out
     - link
     - hold, STATUS bit 6, S0 bit 20 source, synchronized ``ready``
   * - ``counters_clear``, ``busy_cycles[31:0]``
     - in, out
     - link
     - SOFT_RESET bit 8 and BUSY_TIME
   * - ``strobe_discarded``, ``type_missing``, ``accept_discarded``,
       ``resync_entered``, ``ram_single``, ``ram_double``
     - out
     - link
     - event pulses, see Counters
   * - ``scrub_tick``
     - in
     - link
     - scrub pacing from the register bank

The timing receiver's ``ready`` is only reported. TYPE_WINDOW crosses to the
bunch domain through a synchronizer and is taken once two successive samples
agree. The earlier sample is a single register, because an upset in it only
makes the samples differ and delays the load by a cycle. The builder must pop
the descriptor and the type in the same cycle.

Protected state
---------------

.. list-table:: Triplicated bits of the timing unit
   :header-rows: 1

   * - Class
     - Registers
     - Bits
   * - FSM state and control
     - resync state, broadcast strobe, flush, ECR-missed flag, overflow flag,
       FIFO heads, read round and head flags of the accept queue, scrub slots
       and read pipelines of the three RAMs
     - 42
   * - configuration
     - TYPE_WINDOW in the bunch domain
     - 12
   * - event counters
     - ECR count 8, newest Level-1 ID 24 and its two flags, orbit count 32,
       BCID 13
     - 79
   * - timers
     - type-window time stamp 13, microsecond count 17 and its prescaler 7
     - 37
   * - monitoring counters
     - busy time
     - 33
   * - pointers
     - open accepts 10, accept queue 40, owed types 11, scrub addresses 18,
       FIFO pointers and their registered far copies 84
     - 163
   * - synchronizer chains
     - FIFO pointer copies 84, far resets 20, hold and busy levels 4
     - 108
   * - total
     -
     - 474

Resources and timing
--------------------

The unit was synthesized alone and placed and routed out of context, from the
repository root, with these commands::

   yosys -p "read_slang -D SYNTHESIS flow/tmr_cells_bb.sv flow/pins/io_cells_bb.sv \
             $FILES --top ttc_timing; \
             synth_ecp5 -top ttc_timing -json ttc_timing.json; stat"
   nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 96 \
                --seed S --json ttc_timing.json --pre-pack bunch_53.py

``$FILES`` is ``rtl/pkg/pf_pkg.sv``, the shared cells in ``rtl/common``
(``ecc_pkg``, ``tmr_pkg``, ``tmr_reg``, ``sync_level``, ``reset_sync_tmr``,
``ecc_ram``, ``async_fifo_tmr``), ``rtl/timing/event_counter.sv``,
``rtl/timing/fifo_head.sv`` and ``rtl/timing/ttc_timing.sv``.
``bunch_53.py`` holds ``ctx.addClock("bunch_clk", 53.4)``, so the bunch side
is timed at 53.4 MHz and the link side at 96 MHz, a third above their clocks.
COMB is LUT4 + 2 × CCU2C + 6 × TRELLIS_DPR16X4, the share of the device's
83,640 logic cells. The previous version is the unit of the first plan, run
with the same commands on the same shared cells. The column at a 20 ns target
was made with ``scratchpad -set abc9.D 20000`` ahead of ``synth_ecp5``, which
removes the noise of the delay-driven mapping.

.. list-table:: ttc_timing results (budget 1,900 logic cells)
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
     - 1,191
     - 239
     - 4
     - 1,909
     - 1,693
     - 1,639
     - 5
   * - this
     - 1,458
     - 190
     - 4
     - 1,889
     - 1,862
     - 1,791
     - 5

.. list-table:: Routed Fmax, seeds 1, 2 and 3
   :header-rows: 1

   * - Clock
     - Target
     - Previous
     - This
   * - link
     - 96 MHz
     - 91.4, 93.3, 88.9 MHz
     - 93.7, 89.1, 100.8 MHz
   * - bunch
     - 53.4 MHz
     - 78.1, 71.5, 73.6 MHz
     - 84.9, 85.4, 79.6 MHz

The unit grew by 169 logic cells. The scrub of the accept queue takes 141 of
them, its write-back multiplexer in front of the 77-bit encoder and its scrub
slot, as a build without it shows (1,721 COMB with the same commands). The
two heads with their round of reads and registered read decisions, the
registered flush and the newest Level-1 ID take about 170 more. Their
descriptor registers load through the flip-flops' clock enable and need no
logic. Moving four 32-bit counters to the register bank gave back about 140
cells and 396 flip-flops.

The link clock now meets 96 MHz on seed 3. In the previous version the
slowest paths started at the L1A FIFO. On seed 1 (10.9 ns) a path ran from the
copies of the FIFO's Gray read pointer through the vote, the Gray decode, the
level and the empty flag, then through the head's read request, and ended at
the EBR's read clock enable. On seeds 2 and 3 (10.7 and 11.3 ns) a path ran
from the EBR's array output, which takes 4.85 ns from the clock, through the
syndrome to the double-error flag. These changes removed both, and the paths
that the new logic added:

* The L1A FIFO is read with a latency of three, so the decode starts at the
  EBR's output register.
* The FIFO heads issue each read from a triplicated register, so the head
  state and the pop no longer reach the read enable.
* The read decisions of the accept queue are made a cycle ahead and issued
  from registers. Issued directly from the pointer compares, they ran through
  the queue RAM's scrub slot and reached only 73 to 77 MHz.
* The flush of the two heads is registered, in step with ``resync``, so the
  far side's reset state no longer reaches the pointer adders, and the pops
  select between sums formed ahead of them.
* The queue RAM keeps its own copy of the scrub address. With
  ``SCRUB_STEP`` its decrement of the scrub address lay on the path from the
  read enable into the scrub slot.

On seeds 1 and 2 the slowest paths (10.67 and 11.23 ns) now lie inside the
shared crossing FIFO cell. Both start at the copies of a FIFO's Gray read
pointer, run through the vote, the Gray decode, the level subtraction and the
empty flag, and end at the head's read register (seed 1, L1A FIFO) or, through
the FIFO's own gate of the read enable with the empty flag, at the EBR's
clock enable (seed 2, type FIFO). About 70% of each is routing. Registering
the decoded read pointer or the empty flag inside ``async_fifo_tmr`` would
remove them, and the unit would not need to change.
