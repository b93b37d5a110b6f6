Link selector bench
===================

The link selector bench (``sim/unit/select/tb_select.sv``) drives one
``link_selector`` with LINK 5 on its own, from the link selector chapter and
the data formats chapter of the specification. It is built twice, with
READ_LATENCY 3 as in the top level and with the default of 2, and every test
runs on both builds. The bench computes what it expects from the rules
and never from the RTL. The only internal value it reads is each copy's fill
(speculative pointer less released pointer), which the chapter defines for
``busy_level``.

How the bench drives the selector
---------------------------------

One process runs every link cycle. In a cycle the bench first appends the lane
words that are due, then sets the inputs, samples the outputs 1 ns later and
waits for the rising edge. Cycle 0 is the first cycle after the resets are
released, as in the case files. Each lane is a first-word fall-through FIFO
that is never full, and a word that the selector reads with ``x_rd_en`` is
gone in the next cycle.

The bench also stands in for the top level on the inputs that the top level
computes once for all selectors. It keeps the link-cycle counter, cleared by
``rst`` and counting in every cycle, the step of every accept from the
previous one and the two parity bits, as the selector chapter defines them
under the shared inputs.

Frames are built from the data formats chapter: H0 with the Level-1 ID, H1
with the link number, a random BCID and format 0x01, H2 with the counts, the
cluster and track objects with their fields in range, and T0 with the word
count and the CRC-16 over H0 to the last object. The bench checks its own CRC
on the string ``123456789`` (0x29B1) before any other test. Words are paced
one every 4 or 5 link cycles, which is the 16.03 M words/s of a lane at
72.144 MHz, except in the flip sweep and the largest-frame test of the
release check, which use 1 or 2 cycles. Faults are applied per copy:

.. list-table:: Copy faults
   :header-rows: 1

   * - Fault
     - Frame
   * - CRC
     - T0 with a wrong CRC and tag 11, as the lane receiver writes it
   * - cut
     - the frame stops after a number of words and ends with tag 11 and data
       0, optionally with ``x_aligned`` low from that word on
   * - size
     - the last object is left out and T0 carries the shorter count and its
       CRC, tag 10
   * - count
     - T0[23:16] one too high, tag 10
   * - link
     - H1[23:20] carries link 4
   * - foreign
     - H0 carries the Level-1 ID plus 0x100
   * - absent
     - no frame on that lane

The trigger issues an accept at planned slots and sends each copy's frame
after its own front-end delay. It honours ``busy_level`` as the timing unit
does, with a reaction of a given number of accepts after busy is first seen
(0 unless a test says otherwise). A skipped slot does not use up a Level-1
ID.

The router side takes every entry (``entry_ready`` held high or random),
reads every stored word of each committed event and then pulses
``release_event`` for it, in order. Missing entries are released without
reads. Reads go out with random gaps and, in the streams, in random address
order, and each ``rd_data`` is compared with the lane word READ_LATENCY cycles
after its ``rd_req``. The stored words are taken from what the selector
actually read from the lane, so the check does not depend on the bench's own
frame builder.

Checks on every stream entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every entry of a planned stream must carry the next Level-1 ID, so each ID is
resolved exactly once and in order. It is then compared with the plan for
that event:

* ``missing``, the six flags, and the copy where the plan fixes it,
* the counts, *nc*' = min(*nc*, 120) and *nt*' = min(*nt*, 120 − *nc*'),
* copy, start and counts all 0 when missing,
* the start address. Rolled-back words must take no space, so each copy's
  committed events are contiguous. An event starts where that copy's previous
  committed event ended (modulo 1,024), and at 0 after reset.

In every cycle each copy's fill must not exceed the words that the bench
still allows it to hold. These are the words already read from the lane for
frames of events that are not yet released, at most 243 per frame. Frames of
released events count zero, so the fill returns to its baseline after every
release, and is 0 when nothing is open (DR-08). At the end of a stream both
fills must be 0, the overflow counter 0, and the counters equal to the plan.
With both copies good every event adds one to the late counter, or to the
discarded counter when the losing copy arrives with no accept pending, so
the bench compares their sum.

Tests
-----

.. list-table:: Directed cases
   :header-rows: 1

   * - Test
     - Checks
     - Covers
   * - ``case NAME``
     - every case file in ``tests/cases/selector/``, driven cycle by cycle as
       the case-file format states, and every entry compared in number,
       order and all fields, and every counter the case names. The case files
       carry no read-back lines, so the bench also reads back every
       committed event and compares it with the words the lane delivered.
     - the selector chapter's decided cases and the models' counterexamples

.. list-table:: Stream tests
   :header-rows: 1

   * - Test
     - Checks
     - Covers
   * - ``two_copies``
     - 2,000 events, accepts 400 to 1,040 cycles apart (100 kHz on average),
       1 to 12 clusters and 0 to 4 tracks, both copies good. Each copy's delay
       is redrawn every 100 events between 40 and 1,600 cycles, so the copies
       lead in turn by up to about four events, inside the window of 8.
       Level-1 IDs start at 0xFFFF00 and wrap. ``busy_level`` must never
       rise.
     - DR-08, 24-bit wrap, requirement to keep the copy that passes
   * - ``lane_lost_mid_event``
     - copy A cut after 12 words with lane A down for 1,500 cycles, while
       its event is the head and before copy B arrives. Copy B commits with
       ``a_failed`` and ``crc``, then 20 more events commit normally.
     - DR-08, lane loss in the requirements
   * - ``lane_lost_for_good``
     - the same cut with lane A down for good and no more frames on A. The
       20 later events commit from copy B with no flags.
     - DR-04, DR-08
   * - ``max_occupancy_react1``
     - frames of 36 clusters and 21 tracks (118 words) back to back on both
       lanes with accepts every 540 cycles. The router holds its releases.
       The trigger sends one more accept after ``busy_level`` rises and then
       skips its slots. The router releases everything once every accept is
       resolved, or 3,000 cycles after the first skipped slot, because the
       selector resolves at most eight unreleased events (its release queue).
       24 events, no overflow, none missing.
     - DR-09
   * - ``max_occupancy_react2``
     - the same with two accepts after ``busy_level`` rises
     - DR-09
   * - ``crc_one_copy``
     - copy A ends with a CRC error before copy B arrives: copy B commits
       with ``a_failed crc``
     - single-lane CRC error in the requirements
   * - ``crc_both_copies``
     - both copies end with a CRC error: missing with ``a_failed b_failed
       crc``
     - dual-lane CRC error in the requirements
   * - ``size_words``
     - copy A one object short: copy B commits with ``a_failed size``
     - event size check
   * - ``size_count``
     - copy A with a wrong T0 count: copy B commits with ``a_failed size``
     - event size check
   * - ``l1id_foreign``
     - copy A with a foreign H0: copy B commits with ``l1id``, mismatch
       counter 1
     - Level-1 ID check
   * - ``wrong_link``
     - copy A with another link number: copy B commits with ``a_failed``
       only
     - selector chapter, commit entry
   * - ``mask_one``
     - lane A masked between frames for one event: copy B commits with no
       flag
     - lane mask, DR-04
   * - ``mask_both``
     - both lanes masked for one event: missing with no flag, offered at most
       2 cycles after the accept
     - selector chapter, resolution
   * - ``frame_timeout``
     - lane B down, copy A of one event arrives 2,500 cycles after its accept
       with FRAME_TIMEOUT 2,000: the entry is missing and first offered
       exactly 2,001 cycles after the accept, the late frame is dropped and
       counted as late, and the next event commits from copy A
     - selector chapter, resolution
   * - ``busy_accepts``
     - 16 accepts 20 cycles apart with frames 1,200 cycles later:
       ``busy_level`` rises with the twelfth pending accept, not before
     - busy at three-quarter fill
   * - ``router_reads``
     - 80 events of up to 40 objects with copies leading in turn, reads on
       40% of cycles in random address order, ``entry_ready`` on 60% and
       releases on 20% of the cycles where one is due
     - router port, fixed latency
   * - ``release_frees``
     - lane B down, nine frames of 120 objects (243 stored words) on lane A.
       Four fill copy A to 972 words and raise ``busy_level`` while the
       router holds its releases. The fifth slot is skipped, and after the
       releases the rest are stored across the end of the FIFO with no
       overflow.
     - router port, release
   * - ``reset_mid_traffic``
     - link-domain reset, asserted away from the clock edge with lane A
       inside a frame and accepts pending, held 10 cycles while lane words,
       accepts, reads, releases and ``entry_ready`` are offered in every
       cycle. Then an accept, a start of frame on lane A and a release in the
       first cycle after the reset, five more events, and the checks below.
     - requirements on resets, DR-03
   * - ``flip_sweep``
     - a stream of 8 events (one with a CRC error on copy A) is run once
       without upsets. Then, for every ``tmr_reg`` cell under the selector in
       the ``tmr_pkg`` registry, every copy and every bit, the stream is run
       again from reset with one flip requested in a cycle between 40 and
       1,240. The flip must be taken, and every entry and every counter
       must equal the run without upsets.
     - requirement on flips, protection chapter

The reset test expects the following, from the lane receiver chapter (the
selector shares the link reset with the lane FIFO read port, and both are
cleared) and from the requirements (no port accepts a transfer while the
logic behind it is in reset):

* ``a_rd_en`` and ``b_rd_en`` low and ``entry_valid`` low in every cycle of
  the reset,
* all counters 0 and ``busy_level`` low in the first cycle after it,
* no entry for any accept from before or during the reset,
* the start of frame offered in the first cycle taken, the accept of that
  cycle committed from copy A at start 0, and the next five events
  committed normally.

Running the bench
-----------------

You run the bench with

.. code-block:: sh

   bash sim/unit/select/run.sh

The script prints the md5 sum of every RTL source it builds, builds the bench
in Verilator (``--binary --timing``) once per latency, runs it, and ends with
``N passed, M failed`` summed over both builds. It exits non-zero when a test
fails, a source or tool is missing, a build fails, a run ends without its
closing line, or a run exceeds ``RUN_LIMIT`` seconds (1,500). Build products
and logs go to ``build/tb_select/``. ``SELECT_LATENCIES`` selects the builds
(``3 2``), ``JOBS`` the compile jobs (8) and ``SELECT_CASES`` the case folder.
The binary takes ``+tests=NAME,...`` to run a subset, ``+events=N`` for the
length of ``two_copies`` and ``+latency=N`` for the latency at which reads are
checked.

``bash sim/unit/select/run.sh planted`` builds variants with a planted fault
and passes only when each one makes its test fail.

.. list-table:: Planted faults
   :header-rows: 1

   * - Fault
     - Test that must fail
   * - case ``b_only_good`` expecting copy A
     - ``case b_only_good.txt``
   * - reads checked at latency 2 on the latency 3 build
     - ``router_reads``
   * - a rolled-back copy keeps its speculative pointer
     - ``two_copies`` (300 events)
   * - ``busy_level`` at 1,000 words instead of 768
     - ``max_occupancy_react1``
   * - ``tmr_reg`` output taken from copy A instead of the vote
     - ``flip_sweep``

Results
-------

The runs below used the working-tree RTL with these md5 sums, in which the
selector had been reworked for area since its last commit:

.. list-table:: Sources run
   :header-rows: 1

   * - File
     - md5
   * - ``rtl/select/link_selector.sv``
     - 6e083fbee7350151b44e845be96bcce1
   * - ``rtl/common/ecc_ram.sv``
     - ad79d373adc7a1db1eb9db1af6858210
   * - ``rtl/common/ecc_pkg.sv``
     - 8b36d4aa15c10171b71c9f01abee3a33
   * - ``rtl/common/tmr_reg.sv``
     - 48f06aeebde37c81ac5a29db38770971
   * - ``rtl/common/tmr_pkg.sv``
     - 5942cacf10282864074476655e07e559
   * - ``rtl/pkg/pf_pkg.sv``
     - be1668d25a563483a95785414ed9b99a

``bash sim/unit/select/run.sh`` ended with ``74 passed, 4 failed`` (37 and 2
per build) in 73 s, most of it compiling. ``run.sh planted`` ended with
``5 passed, 0 failed``, so every planted fault was caught.

.. list-table:: Results
   :header-rows: 1

   * - Test
     - READ_LATENCY 3
     - READ_LATENCY 2
   * - ``bench_crc``
     - pass
     - pass
   * - 19 directed cases
     - pass
     - pass
   * - ``two_copies`` (2,000 events, 1,437,674 cycles, largest fill 35 words
       per copy)
     - pass
     - pass
   * - ``lane_lost_mid_event``, ``lane_lost_for_good``
     - pass
     - pass
   * - ``max_occupancy_react1`` (busy in cycle 4,112, largest fill 936)
     - pass
     - pass
   * - ``max_occupancy_react2``
     - FAIL
     - FAIL
   * - ``crc_one_copy``, ``crc_both_copies``, ``size_words``, ``size_count``,
       ``l1id_foreign``, ``wrong_link``
     - pass
     - pass
   * - ``mask_one``, ``mask_both``, ``frame_timeout``, ``busy_accepts``
     - pass
     - pass
   * - ``router_reads``, ``release_frees`` (largest fill 972)
     - pass
     - pass
   * - ``reset_mid_traffic``
     - FAIL
     - FAIL
   * - ``flip_sweep`` (13 cells, 819 and 813 flips)
     - pass
     - pass

``max_occupancy_react2`` fails on an overflow of copy A. ``busy_level`` rises
at 768 words during the seventh frame, with 51 of its 117 stored words still
to come. Two more frames of 117 words then need 285 words, more than the 256
above the threshold. The eighth frame after busy fails on copy A at the word
that does not fit, so the first wrong values are:

.. code-block:: text

   max_occupancy_react2: commit 000008 b 0 36 21 a_failed, expected flags - (cycle 8403)
   max_occupancy_react2: overflow counter 1 (cycle 16902)

No event is lost, because copy B, whose earlier frames were all rolled back,
commits event 8. The architecture sizes the quarter above busy for one
largest frame (244 words) arriving after busy is raised, which is the rest of
the current frame and one more maximum-occupancy frame, and
``max_occupancy_react1`` passes with a largest fill of 936 words. A busy
reaction of two maximum-occupancy events is therefore outside that sizing,
and the test stays in as a failure to show where the margin ends.

``reset_mid_traffic`` fails because the selector reads the lane FIFOs while
it is in reset. The first wrong value is:

.. code-block:: text

   reset_mid_traffic: a_rd_en or b_rd_en asserted in 10 of 10 reset cycles (cycle 1411)

The reset returns every copy to IDLE, and a copy in IDLE asserts ``x_rd_en``
whenever ``x_valid`` is high, so a word offered during the reset is read and
lost. ``rst`` is not used inside the selector. In the top level the lane FIFO
read port is cleared by the same link reset, so it should offer no word
then, but the selector itself does not refuse the transfer. Every other check
of the test passes: ``entry_valid`` stays low during the reset, the counters
read 0 and ``busy_level`` is low in the first cycle after it, no entry
appears for the accepts from before or during the reset, and the accept and
start of frame in the first cycle after it commit from copy A at start 0,
followed by five more events.

The committed selector (md5 63d171861df05b642cb5b64fc56332ec, with the
committed ``ecc_ram.sv`` and ``ecc_pkg.sv``) was also run once at READ_LATENCY
3, outside ``run.sh``. It passed the 19 directed cases, the error, mask,
timeout and busy tests and the flip sweep (17 cells, 1,389 flips), and failed
``two_copies``, ``max_occupancy_react1``, ``max_occupancy_react2``,
``router_reads``, ``release_frees`` and ``reset_mid_traffic`` (33 passed, 6
failed). Its first wrong value in ``two_copies`` is a fill that stays a whole
FIFO ahead of what is held:

.. code-block:: text

   two_copies: copy a holds 1024 words with 60 events released, at most 0 expected (cycle 44533)

The cause was not traced, because that version has since been replaced in
the working tree.

What is not checked
~~~~~~~~~~~~~~~~~~~

* ECC on the event FIFO. No stored word is flipped, so ``ram_single``,
  ``ram_double`` and a non-zero ``rd_double`` are never exercised. Parity on
  the selector's queues is not exercised either.
* ``tmr_mismatch`` is not observed in the flip sweep.
* ``resync`` and an ECR change inside a stream, a start of frame inside a
  frame, and a full accept queue are covered only by the directed cases or
  not at all (the full accept queue and counter 4 for lost accepts are not
  covered).
* Truncation at 120 objects is covered only by the directed case
  ``truncated``.
* Reads during the reset are offered but not judged, because the read port
  has no valid output.
