Unit testbenches
================

Three unit testbenches check the timing unit (``ttc_timing``), the fragment
builder with the output link (``fragment_builder`` and ``output_link``) and
the clock core (``clock_core`` with the project's ECP5 primitive models).
Each bench drives its unit from the rules of the specification and computes
the expected result itself, so a disagreement between the RTL and the
specification shows up as a failing test. The benches never look inside the
unit, except that they read its ports and counters.

Every test prints its name when it starts and ``pass`` or ``FAIL`` when it
ends. A failing check prints the test name and the first wrong value. The
last line of a run is ``N passed, M failed``, counted in tests.

Running the benches
-------------------

Each folder has a ``run.sh`` that builds and runs its bench in Verilator
(``--binary --timing``) and in Icarus Verilog, and prints the closing line
of each simulator and the sum of both:

.. code-block:: sh

   bash sim/unit/timing/run.sh
   bash sim/unit/builder/run.sh
   bash sim/unit/clocks/run.sh

Build products and logs go to ``build/tb_units/<folder>/``. The script exits
non-zero when a test fails, when a tool is missing, when a build fails, when a
log has no closing line (a crash) or when a run exceeds ``RUN_LIMIT`` seconds
(900 by default). You can change the random seed of the timing and builder
benches with ``SEED``. The two simulators draw different random sequences
from the same seed, so their traffic differs in detail.

Timing unit
-----------

The bench drives the timing receiver's signals crossing by crossing from a
plan and runs a reference model of the timing chapter beside the unit. The
model keeps the BCID (zero in the BCR crossing, wrapping at 4,096), the open
accepts with their windows, the ECR count, Level-1 ID, orbit count and
ECR-missed flag, and applies BCR, ECR and accept in that order. The bench
plays the fragment builder: it pops a descriptor and a type entry together
and compares both with the model, and it checks every accept broadcast.

The type window is read as the TYPE_WINDOW crossings that follow the accept.
A strobe in crossing *a* + TYPE_WINDOW is paired, a strobe one crossing later
is not. The timing chapter does not say which crossing closes the window, so
the bench pins this reading down in ``type_after_window``.

After a bunch-domain reset the BCID is only compared once a BCR has been seen,
because the chapter clears the counter but does not fix its value in the
first crossing after the reset.

.. list-table:: Timing unit tests
   :header-rows: 1

   * - Test
     - Checks
     - Covers
   * - ``start_up``
     - BUSY out of reset, ECR-missed set by the link reset, resume at the first
       ECR, EXT_L1ID reads 0x01000000
     - SR-03
   * - ``bcid_bcr``
     - BCID 0 in the BCR crossing, counting, wrap at 4,096, orbit count
     -
   * - ``late_types``
     - 60 accepts with types 40 to 300 crossings late, each paired with its
       own type
     - DR-06
   * - ``burst_types``
     - six bursts of 8 accepts 5 crossings apart, types 40 to 300 late
     - DR-06
   * - ``lost_type_window_125``
     - latency 100 to 120, spacing at least 130, TYPE_WINDOW 125 by the
       chapter's rule, one strobe lost: only that accept is missing, with type 0
     - SR-01, DR-06
   * - ``lost_type_window_400``
     - the same traffic with the reset value 400, compared with the model
     - SR-01
   * - ``type_after_window``
     - a type 401 crossings late is discarded and counted and its accept is
       missing, a type at exactly 400 is paired
     - SR-01
   * - ``stray_strobe``
     - a strobe with no open accept is discarded and counted
     - SR-01
   * - ``ext_l1id_write``
     - a host write sets the next extended Level-1 ID and clears ECR-missed
     - DR-05
   * - ``ecr``
     - an accept in the ECR crossing gets Level-1 ID 0 of the new count, the
       orbit count restarts
     -
   * - ``busy_levels``
     - BUSY from each of the 18 ``busy_levels`` inputs and from BUSY_FORCE
     -
   * - ``busy_open_accepts``
     - BUSY low with 11 open accepts and high with 12
     -
   * - ``busy_descriptor_queue``
     - BUSY first seen with 384 to 386 descriptors queued
     -
   * - ``busy_counter``
     - ``busy_cycles`` stays 0 with BUSY low and matches the link cycles seen
       with BUSY high within 2
     -
   * - ``lane_state_not_busy``
     - ``links_aligned`` low and one lane PLL unlocked in running never raise
       BUSY or start a hold, every accept is taken
     - DR-04
   * - ``bunch_reset_alone``
     - bunch-domain reset in mid-traffic with descriptors pending, an accept in
       the first crossing after the reset ends: BUSY held, pending accepts
       discarded, nothing broadcast until the ECR, the ECR count kept
     - SR-03, DR-03
   * - ``link_reset_alone``
     - link-domain reset in mid-traffic, an accept in the first crossing and an
       EXT_L1ID write in the first link cycle after the reset ends, then the
       same checks after the resuming ECR
     - SR-03, DR-03
   * - ``clock_loss_ecr_after_2ms``
     - clock loss with the bunch-domain reset of the switch, clock return,
       lanes aligned, an ECR counted during realignment, then 2 ms with 200
       accepts before the ECR: BUSY never falls and no accept is taken.
       ECR-missed stays set until the ECR after the resume.
     - SR-05, DR-05
   * - ``realign_timeout``
     - clock loss with a lane that never aligns: waiting for the ECR after
       REALIGN_TIMEOUT (30 µs), then a resume with BUSY low
     - DR-04

Every test ends by draining both queues. It then checks that every accept
expected was broadcast and popped with exactly one type entry, and that
neither queue holds a leftover entry (SR-01, DR-06).

Fragment builder and output link
--------------------------------

The bench plays the descriptor queue, the type FIFO, the router status record
and the eight engines, whose output buffers answer ``blk_raddr`` with a
latency of 2 cycles and advance on ``blk_release``. For every synthetic event
it lays out the expected fragment from the formats chapter: the control
words, header, status words (S0 bits from the builder chapter's word-source
table), the region blocks and the trailer. A receiver on UCLK splits the
words into fragments by UCTRL_N alone and compares each one word by word.

The events mix odd and even cluster counts, empty regions, overflowed regions
(with nonzero counts in the header and no words), all eight regions full,
datapath and header error bits, and blocks that fail their check (wrong
Level-1 ID or wrong entry count). ``block_errors`` is compared with the number
of failing blocks.

.. list-table:: Builder tests
   :header-rows: 1

   * - Test
     - Checks
     - Covers
   * - ``random_blocks``
     - 60 random events, ``fragments_built`` and ``block_errors``
     -
   * - ``all_regions_full``
     - 12 events with all eight regions holding up to 40 clusters and 20
       tracks
     -
   * - ``control_word_values``
     - 40 % of the data words equal to 0xB0F00000 or 0xE0F00000, SOURCE_ID,
       RUN_NUMBER and DET_EVENT_TYPE set to control values, odd and even
       lengths: UCTRL_N only on the first and last word
     - DR-12
   * - ``lff_random``
     - LFF_N low in 30 % of UCLK cycles, at most two words after LFF_N
     - DR-12
   * - ``lff_bursts_and_ldown``
     - LFF_N in bursts of 1 to 40 cycles and LDOWN_N low for 600 link cycles,
       no word more than two cycles into LDOWN_N
     -
   * - ``last_fragment_before_pause``
     - seven events and then none, every fragment completes
     - DR-12
   * - ``flush_mid_fragment``
     - ``flush`` while a fragment is being built: the reader skips it,
       ``fragments_abandoned`` rises by 1, the next event is the next fragment
     - DR-03
   * - ``bunch_reset_mid_fragment``
     - bunch-domain reset while a fragment is on the link, with the timing
       unit's resync emulated: the link restarts at a fragment boundary, no
       fragment is duplicated or invented, ``fragments_abandoned`` rises by 1,
       and an event presented in the first link cycle after the reset ends is
       the first fragment sent
     - DR-03
   * - ``link_reset_mid_fragment``
     - link-domain reset while a fragment is on the link, twice: the same
       checks, and ``fragments_dropped`` reads 1 after each reset
     - DR-03

Words after LFF_N are counted on the UCLK edges after the edge at which the
source drove LFF_N low. Note that UCLK stops while the bunch domain is in
reset, because the ODDRX1F that forwards it is reset with the domain. The
receiver therefore takes URESET_N as a level, not on a UCLK edge.

Clock core
----------

The bench drives TTC_CLK at 40.08 MHz and OSC_CLK at 40.08 MHz or a set
offset from it. Each rising edge of TTC_CLK can be moved alternately early and
late by a few picoseconds, and TTC_CLK can be slewed by at most 20 ps a period
to a given phase against OSC_CLK. A monitor measures every high and low time
of the switched bunch clock from the end of start-up to the end of the run and
fails any pulse shorter than half a bunch period less 0.5 ns (11.975 ns). A
second copy of the unit with a loss threshold of 3 osc cycles runs beside it,
and while TTC_CLK runs neither copy may flag a loss, switch or assert the bunch
reset.

.. list-table:: Clock core tests
   :header-rows: 1

   * - Test
     - Checks
   * - ``plls_lock``
     - both PLLs lock within 20 µs, link clock 72.144 MHz and SRAM clock
       100.2 MHz within 0.1 %, no loss flagged
   * - ``running_on_grid``
     - OSC_CLK at the TTC_CLK frequency with TTC_CLK edges 10 ps early and
       late, held for 800 cycles at 0, +4 ps, -6 ps, a quarter, a half and
       three quarters of a period after OSC_CLK: no loss in either copy
   * - ``running_slow_beat``
     - OSC_CLK 10 ppm slow, edges 2 ps early and late, TTC_CLK drifting from
       0.2 ns after OSC_CLK to 0.3 ns before it: no loss
   * - ``running_every_phase``
     - OSC_CLK 200 ppm slow for 5,100 cycles, edges 5 ps early and late, every
       phase passed once: no loss
   * - ``clock_loss_stopped_low``
     - TTC_CLK (80 ppm fast against OSC_CLK) stopped low: ``clock_lost`` set
       13 to 15 osc cycles after the last TTC_CLK edge, the bunch domain on
       the oscillator and out of reset at most 76 osc cycles after that edge
       and within 10 µs of the stop, its clock rising with OSC_CLK
   * - ``clock_return_after_low``
     - ``clock_lost`` clear 1 µs after the return, switch back after 4,000 to
       4,040 osc cycles, the bunch clock rising with TTC_CLK, reset released
   * - ``clock_loss_stopped_high``
     - the same with TTC_CLK stopped high, after an edge of the other parity
   * - ``clock_return_after_high``
     - the same return
   * - ``clock_loss_on_grid_odd``, ``clock_loss_on_grid_even``
     - the same with TTC_CLK on the OSC_CLK grid and its edges 10 ps early and
       late, stopped after an odd and an even edge count
   * - ``clock_return_on_grid_odd``, ``clock_return_on_grid_even``
     - the same return
   * - ``switched_clock_pulses``
     - no short pulse over the whole run, and more than 10,000 edges measured

The link and SRAM PLLs must hold lock through every loss and return.

The DCSC model (``sim/prim/DCSC.sv``) takes the pessimistic reading of the
primitive in which a handover waits for an edge of the clock being left, so
the loss always ends in the multiplexer fallback (``switch_forced`` set).
The clock and reset plan states that the DCSC's documented behaviour could not
be read, so the absence of runt pulses is shown for the model only and not
for the device. The bench saw no short pulse in the model. It did see 0 ns
pulses when the model was replaced by an immediate multiplexer, and these fell
inside the bunch-domain reset that the plan holds across every switch.

Results
-------

The runs below used seed 7 (timing) and 11 (builder).

.. list-table:: Unit testbench runs
   :header-rows: 1

   * - Bench
     - Verilator 5.046
     - Icarus Verilog 13
     - Failing tests
   * - ``tb_ttc_timing``
     - 18 passed, 1 failed
     - 18 passed, 1 failed
     - ``link_reset_alone``
   * - ``tb_fragment_builder``
     - 8 passed, 1 failed
     - 8 passed, 1 failed
     - ``link_reset_mid_fragment``
   * - ``tb_clock_core``
     - 13 passed, 0 failed
     - 13 passed, 0 failed
     -

``link_reset_alone`` fails because the RTL gives the accepts after the
resuming ECR the types of earlier accepts. In the Verilator run, the first
accept after the resume (Level-1 ID 0, ECR count 0x40) came with type 0xB3
where 0xCE was sent, and every later accept carried the type of the accept
three places earlier. A link-domain reset clears both trigger FIFOs but not
the open-accept queue in the bunch domain. Strobes for accepts opened before
the reset then write type entries after the reset, although the L1A entries
of those accepts were lost. The type FIFO holds more entries than there are
accepts, and the shift lasts until the next bunch-domain reset. This breaks
the rule of exactly one type entry per accept (SR-01), which the timing
chapter also states for the resume.

``link_reset_mid_fragment`` fails in its second round. After the first
link-domain reset, ``fragments_dropped`` reads 1. After the second one it
reads 0, although a fragment was cut on the link. The reader's drop toggle
keeps its level through a link-domain reset, while the builder's synchronizer
and last-value register restart at 0. A cut is therefore counted only when
the toggle ends at 1, and a link-domain reset with the toggle already at 1
would count a drop that did not happen.

Other observations from the runs:

* With TYPE_WINDOW at its reset value of 400, one lost strobe in a train of
  accepts 130 to 160 crossings apart gave the 12 accepts after it the next
  accept's type and left only the last accept of the train missing. This is
  the behaviour that the timing chapter predicts for that setting.
* The timeout from the lane PLL lock to waiting for the ECR was 30.0 µs for
  REALIGN_TIMEOUT 30.
* The clock loss was flagged 13.6, 14.0, 15.0 and 14.0 osc cycles after the
  last TTC_CLK edge (stopped low, stopped high, on the grid after an odd and
  an even count). The bunch domain ran again on the oscillator 73.1 to 75.6
  osc cycles (1.82 to 1.89 µs) after that edge, and returned to TTC_CLK
  99.9 µs after TTC_CLK came back.
* At most one word followed LFF_N low in either LFF_N test.
* A bunch-domain reset lost the fragment on the link, which is counted by no
  fragment counter, as the builder chapter states. The fragments waiting
  complete in the output FIFO at a reset of either domain are lost as well.
  The specification does not say whether they are counted, and no counter
  counts them (one and two such fragments in the runs).

Checks seen to fail
-------------------

Each check was seen to fail once on a bad input. The two RTL failures above
exercise the type comparison and the ``fragments_dropped`` check. Copies of
the units with one change each, built outside the repository, gave these
first failures in Verilator:

.. list-table:: Altered units
   :header-rows: 1

   * - Change
     - First failure
   * - trigger type written with bit 0 inverted
     - ``bcid_bcr``: type entry of accept 0 is 10, expected 11
   * - link-domain busy left out of the BUSY pin
     - ``start_up``: BUSY fell during a hold, and ``busy_levels``
   * - UCTRL_N set by value on words equal to 0xE0F00000
     - ``random_blocks``: fragment 0 has 47 words, expected 89
   * - DCSC model switching at once in every mode
     - ``clock_return_after_low``: high time 0.000 ns on the switched clock
   * - clock-loss detector at 8 osc cycles
     - ``clock_loss_stopped_low``: clock loss flagged after only 10.1 osc
       cycles

A run with Verilator missing from ``PATH`` printed ``run.sh: FAIL verilator
not found`` and ``0 passed, 1 failed``. A run with ``RUN_LIMIT=1`` cut the
Icarus clock run short and failed it for its missing closing line.

Not covered
-----------

These parts of the units are not checked by the unit testbenches: the L1A and
type FIFOs at three-quarter fill (the descriptor queue reaches its level
first), the overflow flag, an EXT_L1ID write in the same cycle as an accept,
``ttc_ready``, the RAM error outputs, the triplicated-copy mismatch outputs,
the output FIFO's ``busy_level`` and a builder stalled on a full output FIFO.
The bunch-domain reset of the builder uses an emulated resync from the timing
unit, not the timing unit itself.
