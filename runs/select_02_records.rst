Link selector from frame records
================================

The selector was rewritten to decide each event from the two-entry frame
records at the heads of the lane rings, with no event FIFO and no rollback.
Its rules were model-checked first, then built, replayed against the test
cases, synthesized alone and placed out of context. This record keeps the runs
that decided something. The rules and the figures they settle are in the link
selector chapter.

Models
------

The first message model did not finish: 48 million states after five minutes
with four threads. Three changes brought it to 17.7 million in 205 s. Every ID
is kept relative to the next accept and every ring position relative to the
release follower, a damaged frame is one entry, passed entries are undefined,
and each lane has its own subset of frame kinds. The run that passed::

  model: checking selector_msg
          17680496 states, 184536796 rules fired in 205s.
  model: selector_msg passed
  model: checking selector_pipe
          2623896 states, 18205406 rules fired in 60s.
  model: selector_pipe passed

On the way the message model stopped on two faults of the rules. A lane reset
during an offered entry was forgotten at the release of the event before it,
so the offered entry and the placed event now keep a spoil flag each. A masked
copy counted as down while its ring still held frames, which then met a later
accept after an ECR, so a masked copy now counts as down only once drained.
Both became test cases. Five other traces were assumptions missing from the
model (IDs wrapping while frames waited, timeouts before any read, ECRs a few
accepts apart), and the chapter now states those assumptions.
``model-broken`` catches all fifteen planted faults::

  model-broken: pipe BROKEN=4 caught: entry outcome differs from the holding (4146 states)
  model-broken: msg LOOSE_ECR=1 caught: belongs to (13582 states)
  model-broken: every planted fault caught

Replay
------

A short Verilator bench outside the repository replayed the 13 cases of
``tests/cases/selector`` against the RTL. On its first run most cases failed
through the bench itself (it compared the whole ID with ``event_low``, and its
follower stepped past the end of the frames), and two cases needed new cycle
numbers, because a ten-cycle record read made ``lane_reset_offered`` reset the
lane before the decision and a largest frame outlasted a 20-cycle skew timeout
in ``damaged_kept``. Two failures were RTL faults that the models could not
show. ``follower_lag`` kept copy A for an event whose A frame was not
complete: with A always read first, its incomplete frame was read again every
ten cycles and copy B was never read, so the copies now take turns.
``lane_reset_offered`` gave no ``rd_double`` because a take in the cycle of a
release cleared the new event's taken state, so the release is now applied
before the take. All 13 cases then passed::

  PASS tests/cases/selector/follower_lag.txt: 2 entries, 0 errors, doubles 0
  PASS tests/cases/selector/lane_reset_offered.txt: 2 entries, 0 errors, doubles 4

Area
----

The first complete synthesis showed 477 LUT4, but only because two processes
drove the entry fields and Yosys tied them to constants. With that fixed the
same design took 822 LUT4 and 53 CCU2C. The changes below, measured in turn,
brought it to 554 LUT4 and 44 CCU2C.

.. list-table:: Synthesis of one selector (``synth_ecp5``, ``stat``)
   :header-rows: 1

   * - Step
     - LUT4
     - CCU2C
     - COMB
   * - first complete version
     - 822
     - 53
     - 928
   * - ``keep`` on the vote of the protected state
     - 830
     - 53
     - 936
   * - R1 registered, action one cycle later
     - 735
     - 52
     - 839
   * - votes instantiated as ``LUT4`` cells
     - 578
     - 52
     - 682
   * - one adder for the start and the end, completeness on 8 bits, window
       compare as one subtraction
     - 499
     - 44
     - 587
   * - simpler pulses, turns between the copies, release before take
     - 486
     - 44
     - 574
   * - lint sinks for two unused signals (logic unchanged)
     - 550
     - 44
     - 638
   * - two selects written as ``if`` for Icarus (logic unchanged)
     - 554
     - 44
     - 642

The last row shows how far ABC moves the count of the same logic. With
``-nowidelut`` the design maps to 467 LUT4 and 44 CCU2C. The unit stays about
300 cells above its budget of about 345, and the chapter lists where they go.
The SECDED decoder with its copy select takes about 100 of them against the 45
assumed when it was moved from the router.

Timing
------

``nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 96``
on the final netlist, seeds 1 to 3 run side by side::

  Info: Max frequency for clock 'clk': 103.41 MHz (PASS at 96.00 MHz)
  Info: Max frequency for clock 'clk': 103.15 MHz (PASS at 96.00 MHz)
  Info: Max frequency for clock 'clk': 102.36 MHz (PASS at 96.00 MHz)

The slowest path on all three ends at the ``complete`` register, through the
R1 address adder and the commit distance. The sequencer reaches 205.00, 208.94
and 205.93 MHz. ``flow/check_tmr.py`` counts 58 protected bits with three
copies each in the selector's netlist.

Not checked
-----------

The unit bench was not run, because it is being rewritten for these rules.
The selector was not built into the top level, synthesized with the whole
design, or run in the top-level testbench, and hold was not examined. The
replay bench checks entries, pulse counts, the final release pointers and
``rd_double`` on spoiled events only, not the timing of every port.
