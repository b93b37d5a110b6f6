Shared selection core
=====================

Sixteen link selectors measured 642 logic cells each out of context and
8,607 with the sequencer in the whole-design synthesis, against 4,800 in the
area plan, and the device was 98.6% full. Each selector held a complete
classification and decision datapath that works for a few cycles per event.
``link_selection`` keeps the protected state, the entry and the read port with
its decoder per link and serves the sixteen links in turn from one core. Its
scheduling, latency and ports are in the link selector chapter under Shared
selection core. ``link_selector`` is unchanged and stays the fallback.

Replay
------

The replay bench of the single selector was extended to run
``link_selection`` beside sixteen ``link_selector`` instances, each design
with its own sequencer, accept queue and router model on the same rings. A
case drives link 0 and masks both lanes of the other fifteen, or, with the
line ``links all``, drives all sixteen links with frames whose length differs
by link. Both designs are checked against the case's expectations, and then
against each other on every link: the taken entries in order, the sums of
every count and sticky pulse, ``rd_double`` on router reads, the RAM pulses,
the sequence of head pointers of every ring, the final release pointers, and
that a release pointer only takes values its head has held. The shared core
may take its entries later. The bench and the case with all links are kept
outside the repository, like the bench before them, because the committed
case format has no line for driving more than one link.

The first runs failed for four reasons:

* A ring index declared with an initializer inside the bench's loop was set
  once, so every frame went to copy A. The bench was fixed.
* After the R0 and R1 reads were issued back to back, the cycle after a job
  still looked like the action cycle, and a pass was acted on twice. That gave
  extra stale pulses while the entries stayed right. The action now needs the
  job to be busy.
* With one job per visit, sixteen busy links took about 720 cycles per event,
  and the case with all links ran into its event timeout. A visit now goes on
  while its jobs move a head or classify a frame, up to four jobs.
* ``follower_lag`` and the all-links case disagreed on the skew timeout. Read
  as in ``link_selector``, a copy whose frame waited for its link's turn was
  decided LATE, while deferring the decision for a waiting frame let a frame
  whose follower lags hold the decision. A waiting frame is now read once
  before a decision by the skew timeout, and the last step of a visit decides.

Comparing the release pointers value by value failed as well, because the
single selectors place events back to back and their release pointers skip
head values that the slower core shows. The bench now compares head
sequences and the final release pointers. The final run::

  PASS tests/cases/selector/follower_lag.txt: 2 entries per link, 0 errors, doubles 0, take lag at most 26 cycles
  PASS tests/cases/selector/lane_reset_offered.txt: 2 entries per link, 0 errors, doubles 4, take lag at most 1 cycles
  PASS build/h3_select/tb/all_links.txt: 6 entries per link, 0 errors, doubles 0, take lag at most 2811 cycles

All 13 cases and the all-links case pass. In the all-links case the core took
the six events at cycles 349 to 3110, 552 cycles per event, against 42 for
the single selectors.

Area and timing
---------------

Each revision was synthesized alone (``synth_ecp5``, ``stat``) and placed and
routed out of context at 96 MHz on seeds 1, 2 and 3 side by side, with the
commands of Resources and timing in the link selector chapter. COMB is LUT4 +
2 × CCU2C.

.. list-table:: Sixteen links out of context, without the sequencer
   :header-rows: 1

   * - Revision
     - LUT4
     - CCU2C
     - TRELLIS_FF
     - COMB
     - Fmax, seeds 1, 2, 3 (MHz)
   * - sixteen ``link_selector`` (sum of one)
     - 8,864
     - 704
     - 4,880
     - 10,272
     - 103.41, 103.15, 102.36
   * - first complete core, one job per visit
     - 6,267
     - 44
     - 4,070
     - 6,355
     - not run
   * - visits of up to four jobs, decoded word as an OR of gated registers
     - 6,577
     - 44
     - 4,504
     - 6,665
     - not recorded, 55.37, 55.66
   * - R1 address kept, work flags registered
     - 6,880
     - 44
     - 4,530
     - 6,968
     - 67.22, 68.37, 68.17
   * - R0 in the cycle after the start, decision written a cycle later,
       own reads followed per link
     - 6,830
     - 49
     - 4,587
     - 6,928
     - 67.15, 72.08, 70.24
   * - action written a cycle later
     - 6,724
     - 49
     - 4,590
     - 6,822
     - 75.24, 77.62, 78.18
   * - pass and drain taken before R1 (final)
     - 6,588
     - 49
     - 4,592
     - 6,686
     - 71.95, 78.51, 76.39

With the sequencer (114) the final core needs 6,800 logic cells against the
4,800 of the area plan, a third less than the sixteen selectors but about
2,000 over. Removing parts from copies of the RTL showed where the cells go:
the sixteen decoders take 1,077 LUT4, their copy selects 652, the votes of
the links' 848 protected bits 728, and the selects of head, commit and word
into the core about 600. ``flow/check_tmr.py`` counts 865 protected bits with
three copies each.

Place and route out of context at 96 MHz, seeds 1 to 3 side by side::

  ERROR: Max frequency for clock 'clk': 71.95 MHz (FAIL at 96.00 MHz)
  ERROR: Max frequency for clock 'clk': 78.51 MHz (FAIL at 96.00 MHz)
  ERROR: Max frequency for clock 'clk': 76.39 MHz (FAIL at 96.00 MHz)

The first routed core reached 55 MHz. Its slowest path ran from the vote of
a link's state through the selects into the core, the R1 address adder and
back into the next state of the links. Each later revision cut one such path
by a register, at the cost of a cycle per job, and the core ended at 72 to
79 MHz. On every seed about three quarters of the slowest path is routing
(9.6 to 10.4 ns), because the core's selects and commands reach sixteen links
spread over the die. Seed 1 ends at ``complete`` through the commit select of
the served link, seeds 2 and 3 run from a link's pass flag through the select
of its wants into the core's decision.

One further attempt took the commit follower a cycle before R1 and moved to
the next link one cycle after a visit ended. The core then decided event 51
of ``lane_reset_offered`` after the lane reset at cycle 130 and gave copy B
DOWN instead of GOOD, so both changes were taken out again. The registers
that were kept lengthen a job from six to eight cycles, and sixteen busy
links now take 544 of the 721 cycles per event.

The core misses both targets. The cells that must stay per link (decoder,
copy select and votes) already take about 2,450 of the 4,800, and the
selects of the core grow with the number of links.

Not checked
-----------

The core was not built into the top level, synthesized with the whole design
or run in the top-level testbench, and the unit bench was not run. The Murphi
pipeline model describes ``link_selector`` and was not changed for the core's
scheduling. The replay bench uses ``TICK_BITS`` 2, so its timeouts are far
shorter than the defaults, and its router reads four words of each kept
frame, so long router bursts on one port were not exercised. No RAM errors
and no upsets were injected. Hold was not examined.

Outcome
-------

The shared core saves about 1,800 logic cells against sixteen selectors in the
whole design, but reaches only 72 to 79 MHz out of context against 96 MHz, so
in the full device it would not hold the link clock. It was not integrated,
and its source is not kept in the tree. The top level keeps sixteen
``link_selector`` instances, and the selectors' area stays over its budget
(see the README's known issues).
