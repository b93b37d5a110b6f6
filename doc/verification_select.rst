Link selector bench
===================

The link selector bench (``sim/unit/select/tb_select.sv``) runs one
``event_sequencer`` and two ``link_selector`` instances against behavioural
models of everything around them: four lane rings (two per selector), the
timing unit's accept queue and the region router. A reference of the link
selector chapter runs beside the RTL and predicts every entry, pointer, count
and sticky pulse from the inputs that the selectors see. The bench reads only
the ports of the two units.

Every test prints its name when it starts and ``pass`` or ``FAIL`` when it
ends. A failing check prints the test name, the cycle and the first wrong
values. The last line of a run is ``N passed, M failed``, counted in tests.

Running the bench
-----------------

.. code-block:: sh

   bash sim/unit/select/run.sh            # build and run every test
   bash sim/unit/select/run.sh planted    # show that each check can fail

The script builds the bench twice in Verilator (``--binary --timing``), both
with ``READ_LATENCY`` 3. The first build keeps ``TICK_BITS`` at 6 and runs
every directed test. The second sets ``TICK_BITS`` to 2, because the case
files count 4 cycles to a tick, and replays the cases. Products and logs go to
``build/tb_select/`` (``SELECT_OUT`` moves them), and ``SEED`` sets the random
seed (1 by default). The script exits non-zero when a test fails, when a tool,
an RTL file or the case folder is missing, when a build fails or elaborates
with an ``$error``, when a log has no closing line or when a run exceeds
``RUN_LIMIT`` seconds (1,500 by default). You can run a subset with
``+tests=name,name`` on a bench binary.

The model of the rings
----------------------

Each ring is an array of 1,024 codewords of 32 bits: a 26-bit ring word under
6 Hsiao check bits, encoded with ``ecc_pkg``. Before the first frame every
entry holds an uncorrectable word, so a read of an entry that no frame has
written is visible. The bench writes a frame as the lane does: the words
from H0 at *b* + 2 first and then the two record entries at *b* and *b* + 1,
with every field of R0 and R1 laid out as the data formats chapter gives
them. A frame is written only when it fits between the lane's write pointer
and its view of the release pointer with one entry to spare, so the writer
stalls on a full ring instead of cutting a frame. A frame with *cut*,
*lost* or *code error* stops after its kept objects and has no T0, a
truncated frame keeps 120 objects, and a frame lost before H0 has *L* = 0 and
ID 0.

The commit target jumps past the frame when its record is written. A follower
steps toward it one entry per link cycle (or at the rate that a case file
sets), and its Gray value passes two register stages and is decoded to the
binary ``ring_commit``. With Gray skew on, each
bit of the decoded value is taken from the second or the third stage at
random, in every cycle, which is the skew of a real synchronizer. Follower
pauses (one cycle in four at random) can be added. The release pointer goes
back through a follower and two stages in the same way, and the writer uses
that delayed value.

The read port returns the codeword two cycles after the address.

The accept queue and the router
-------------------------------

The accept queue is first-word fall-through. ``event_valid`` and
``event_desc`` show its head, ``newest_l1id`` the last accept pushed, and the
next accept appears at the head in the cycle after ``event_pop``. While ``resync`` or ``rst`` is
high the queue is empty and accepts are dropped, as in the timing unit.

The router asserts ``entry_ready`` and ``entry_take`` in the same cycle, and
only when every selector offers an entry, so it takes all entries in one
cycle. It compares each entry's ``event_low`` with the low bits of the
accept at the head of its queue. It then reads H0, H1, H2 and every kept
object of each kept frame through the selector's ``rd_*`` port with a random
gap between reads (20% of cycles unless a test sets otherwise) and compares
``rd_data`` and ``rd_double`` ``READ_LATENCY`` cycles after each request
with the word that the bench wrote. A word with one planted error must come
back corrected with a ``ram_single`` pulse one cycle later, and a word with
two must come back with ``rd_double`` and a ``ram_double`` pulse. When the
last read has returned, the router pulses ``release_event`` to every
selector and opens again after a random delay of up to 8 cycles.

The reference
-------------

The reference runs once per link cycle, on the same inputs as each selector,
and applies the chapter's rules with no read latency. It classifies complete
head frames against E and W, decides by the three rules, forms the entry,
passes candidates at the take, drains masked copies and obeys ``resync``,
``ring_clear`` and ``rst``. A copy is down when its ring is cleared, or when
its lane is masked or not aligned and ``ring_commit`` equals its head. The
reference uses the sequencer's outputs as its inputs, so that the sequencer
is checked on its own.

Where the chapter leaves a choice, the reference takes the reading below.

.. list-table:: Readings of the chapter in the reference
   :header-rows: 1

   * - Point
     - Reading
   * - counts 2, 3 and 4
     - every classified damaged frame is counted, whether it is held as a
       damaged candidate or skipped for a wrong ID
   * - skew count
     - it starts only when a copy's candidate is classified while the other
       copy has not answered, and counts ticks after that cycle
   * - release pointer
     - it may take the head's value of the take cycle one cycle after the
       take, and stays put from then to ``release_event``
   * - event timeout
     - the reference takes the sequencer's ``event_timeout`` level as it is,
       and the sequencer check times it from the first valid cycle of E
   * - sticky pulses
     - one pulse per event at most, so the bench accepts fewer pulses than
       events but never none where one is due

Because the reference has no read latency it decides no later than the RTL.
The scenarios keep every arrival, mask and lane change at least 60 cycles
away from a timeout boundary, so a few cycles of latency cannot change an
outcome. The case files rule while they are replayed, and there the
reference only prints a note where it disagrees.

Checks
------

.. list-table:: Checks made in every cycle or at every event
   :header-rows: 1

   * - Check
     - Rule
   * - entry
     - at every take, every field of every entry equals the reference's
   * - offer timing
     - an entry is never offered before the reference decides, never later
       than the test's slack (176 cycles by default), never changes while
       offered, and is never withdrawn without a take
   * - entry ID
     - ``event_low`` equals the low bits of the router's event
   * - kept frame
     - the entry's start is H0 of a frame that ``ring_commit`` covered before
       the offer
   * - release pointer
     - it moves only to frame boundaries, never past a frame that
       ``ring_commit`` has not covered, never past the frame that the router
       reads or a frame that can still serve a pending accept (a good frame
       with 0 ≤ *d* ≤ W, or a damaged one with *d* = 0), unless the copy is
       masked, in resync or cleared, and it stays put from the cycle after
       the take to ``release_event``
   * - own reads
     - in a cycle without ``rd_req`` the selector's address lies between the
       release pointer and one entry past ``ring_commit`` on at least one
       ring
   * - reset
     - during ``rst`` no entry is offered and both release pointers are 0.
       From the second cycle of ``ring_clear`` that copy's release pointer is
       0
   * - resync
     - no entry is offered from the second cycle of ``resync``
   * - router reads
     - ``ring_raddr`` of both rings equals ``rd_addr`` whenever ``rd_req`` is
       high, and each decoded word is as written. After a ``ring_clear`` of
       the kept copy of an offered or taken event, every read of that event
       returns ``rd_double``
   * - RAM errors
     - a pulse one cycle after each corrected or uncorrectable router read,
       and no pulse in a test with no planted error
   * - sequencer
     - ``event_pop`` exactly in the take cycles outside ``resync``,
       ``select_valid`` from the cycle after an accept reaches the queue head
       and low in the cycle after a take, ``select_l1id`` equal
       to the head, ``select_window`` equal to ``newest_l1id`` of the cycle
       before less E, ``skew_tick`` every 64 cycles, and ``event_timeout``
       rising between (*n* − 1) × 64 + 1 and *n* × 64 + 1 cycles after E
       became valid (at most 1 cycle for *n* = 0)
   * - pulses
     - at the end of each test, every ``count_pulse`` bit pulsed exactly as
       often as the reference counted, and the sticky pulses as stated above
   * - idle pointers
     - when the bench is idle, each release pointer equals the reference's
       head

Tests
-----

Most tests check some entries against the outcome that the test intends,
written by hand from the chapter, on top of the reference. Link 1 carries
ordinary traffic with both copies good while link 0 is driven into the case,
unless the test says otherwise.

.. list-table:: Tests
   :header-rows: 1

   * - Test
     - What it drives and checks
   * - ``both_good``
     - 48 events of 0 to 24 objects with the copies up to 12 cycles apart.
       Every entry is kept from A with GOOD/GOOD, and no timeout decides
   * - ``skew_inside``
     - copy B 0, 60, 120 and 180 cycles after A and the reverse, with
       SKEW_TIMEOUT 5: every entry is GOOD/GOOD and equal apart from
       ``event_low`` and ``start``
   * - ``skew_beyond``
     - copies 520 cycles apart each way, then SKEW_TIMEOUT 0 and 1 with 200
       cycles: the late copy is LATE, the other kept, four skew decisions,
       and each late frame is skipped as stale at the next event
   * - ``event_timeout``
     - EVENT_TIMEOUT 8 with no frame on link 0 (missing, LATE/LATE), copy A
       holding the next event and copy B nothing (NEWER/LATE, missing, then
       GOOD at the next event), EVENT_TIMEOUT 0 with nothing on either link,
       and the default of 64
   * - ``damaged_one``
     - one copy with *crc error*, *code error*, *size error*, *cut*, *lost*,
       or CRC and size together, the other good, both ways round: the good
       copy is kept and the damaged one has outcome CRC, SIZE or CUT in the
       chapter's precedence
   * - ``damaged_both``
     - SIZE/CRC, CRC/CUT, CUT/SIZE, CRC/CRC and two truncated frames of 130
       objects: copy A is kept with ``damaged``, and the truncated entry has
       98 clusters and 22 tracks
   * - ``damaged_id``
     - DR-16. Copy A's frame of E with Level-1 ID bit 20 flipped and a CRC
       error, then a damaged frame whose ID falls inside the window: both are
       skipped and counted, A is LATE (never NEWER), and the next two events
       are GOOD/GOOD
   * - ``newer``
     - copy A without E but with E + 1: NEWER/GOOD decided at once, then A
       kept at E + 1, and both copies NEWER: missing at once
   * - ``stale``
     - two old good frames and an old damaged frame ahead of E: skipped and
       counted
   * - ``pre_ecr``
     - DR-16. The last accept before an ECR times out, and its frames (one
       good, one damaged) arrive after the ECR: both skipped, events 0 onward
       GOOD/GOOD
   * - ``lane_down``
     - lane A not aligned with an empty ring: DOWN/GOOD decided at once, with
       ``sticky_copy``. Then two frames committed before a loss are still read
       and kept
   * - ``both_down_masked``
     - DR-17. 30 events with both lanes of link 0 down (missing, DOWN/DOWN,
       offered at most 4 cycles after E is valid) and 20 with both masked
       while their frames still arrive (missing once the rings are drained,
       both rings drained to their write pointers, no ``sticky_copy``), with
       normal events after each
   * - ``mask_candidate``
     - a mask on B while A holds a candidate (GOOD/DOWN at once), and a mask
       on A while A holds it (A kept, GOOD/GOOD, then DOWN while masked)
   * - ``resync``
     - resync while the router reads, with frames still arriving: every ring
       drained, then events from Level-1 ID 0 after the ECR
   * - ``link_reset``
     - ``rst`` while the router reads, and in the first cycle after it an
       accept, a frame on every ring and the router open: the first entry
       starts at 2, and six more events follow
   * - ``ring_clear``
     - ``ring_clear`` of copy A while it holds a candidate, with a frame
       written at entry 0 in the first cycle after (NEWER/GOOD, then A kept
       from start 2), and ``ring_clear`` of the kept copy while the router
       reads it and while its entry waits for the take (``rd_double`` on
       every later read)
   * - ``router_priority``
     - 12 events of 100 objects with back-to-back router reads, and a take in
       the cycle of each release, while the next events wait to be
       classified: every word checked
   * - ``ram_errors``
     - single errors in data words of both copies, double errors in two words
       of the kept copy and single errors in R0 and R1: corrected words,
       ``rd_double`` on the two, a pulse one cycle after each router read,
       and at least one pulse per record error
   * - ``largest_frames``
     - 20 events of 120 objects (246 entries) written back to back, with and
       without router gaps: the ring wraps at least six times
   * - ``l1id_wrap``
     - Level-1 IDs 0xFFFFFB to 0x000004, with copy A holding 0x000000 as
       NEWER while E is 0xFFFFFF
   * - ``gray_skew``
     - per-bit Gray skew and follower pauses, frames of 2 to 120 objects with
       uneven copies: no read or release beyond a complete frame, counted
       over the cycles with a partly visible frame
   * - ``entry_id``
     - DR-17, the router's entry check. Selector 1's E is offset by one for
       one event through a bench hook on its ``event_l1id`` input. Its entry
       is decided for E + 1 and the router's check reports it, then the
       selector times out on the next event and recovers
   * - ``lost_before_h0``
     - a frame lost before H0 (ID 0, *L* = 0) ahead of frame 0 after an
       ECR, on both copies: both are skipped and counted, and frame 0 is kept
       from A with GOOD/GOOD. After the next ECR, with lane B down, the same
       on A gives GOOD/DOWN with frame 0's six clusters and two tracks
   * - ``case NAME``
     - every case file in ``tests/cases/selector/``, on both selectors alike

Case files
----------

The case replay follows the case file format of the link selector chapter.
Both selectors receive the same lines, the accepts go to the shared queue,
and the router takes as soon as every selector offers, reads the kept frames
back to back and releases ``place`` cycles after the take. A frame line is
written with *L* = 4 + 2 (NC + NT) and its flags in the record. After ``run``
the bench compares the entries taken, in number and order, with the
``expect`` lines, ``spoiled`` included, and the pulse and pointer lines with
both selectors. A case whose ``tick`` differs from the build's fails.

Planted faults
--------------

``+plant=NAME`` plants one fault in the bench's own view, and ``run.sh
planted`` runs each with the test named beside it, which must then fail. The
script also replays a copy of ``b_only_good`` that expects the wrong copy, and
builds a copy of ``link_selector.sv`` in which a damaged frame is classified by
its ID as before the DR-16 fix.

.. list-table:: Planted faults
   :header-rows: 1

   * - Fault
     - Test
     - Check that must fail
   * - ``entry``
     - ``both_good``
     - entry, expected copy inverted at the third take
   * - ``data``
     - ``both_good``
     - router reads, one expected word wrong
   * - ``release``
     - ``both_good``
     - release pointer, every frame counted as needed
   * - ``commit``
     - ``gray_skew``
     - release pointer, frames counted as complete one entry late
   * - ``count``
     - ``stale``
     - pulses, stale skips counted twice
   * - ``sequencer``
     - ``both_good``
     - sequencer, E expected one cycle early
   * - ``timeout``
     - ``event_timeout``
     - sequencer, event timeout expected one tick early
   * - ``ram``
     - ``ram_errors``
     - RAM errors, pulse expected one cycle late
   * - ``address``
     - ``both_good``
     - own reads, no entry past ``ring_commit`` allowed

Results
-------

The results below are from ``bash sim/unit/select/run.sh`` and ``bash
sim/unit/select/run.sh planted`` (``SELECT_OUT`` set to a private folder) on
``link_selector.sv`` with MD5 1f8c4d6f, ``event_sequencer.sv`` d8cc604a and
``ring_decoder.sv`` fb200f4e.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Result
   * - directed tests, seed 1
     - 23 passed, 0 failed
   * - case files (13)
     - 13 passed, 0 failed, no note from the reference
   * - planted faults (9 in the bench, 1 case, 1 RTL copy)
     - 11 caught, 0 missed
   * - directed tests, seeds 2 to 21 (binary run by hand)
     - 23 passed, 0 failed at every seed

A run with both builds takes about 3.6 minutes on the shared machine, nearly
all of it in Verilator. The test figures of interest are these.

.. list-table:: Figures from the directed run
   :header-rows: 1

   * - Test
     - Figure
   * - ``both_good``
     - 2,650 router reads checked
   * - ``skew_beyond``
     - the RTL offered at most 17 cycles after the reference
   * - ``router_priority``
     - 4,872 router reads checked, the RTL offered up to 237 cycles after
       the reference because the router held the read port
   * - ``ram_errors``
     - 12 corrected and 2 uncorrectable router reads, 27 ``ram_single``
       pulses for them and 4 record upsets, because a record is read again
       while its frame is incomplete
   * - ``largest_frames``
     - 8 wraps of the rings
   * - ``gray_skew``
     - 15,011 ring cycles with a partly visible frame
   * - ``entry_id``
     - selector 1 offered ``low 4 kept A start 118 clusters 6 tracks 2,
       GOOD/GOOD`` for event 0x00D003, and the router's check reported it
   * - ``lost_before_h0``
     - 3 frames without an ID skipped (``count_pulse`` bit 1), none stale

The bench was not run in Icarus Verilog, not on ``link_selection.sv``, and not
on a synthesized netlist. Line coverage of the selector was not measured.
