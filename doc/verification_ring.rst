Ring crossing bench
===================

The ring crossing bench (``sim/unit/ring/tb_ring.sv``) drives one
``lane_receiver`` and its side block with a stream of 8b/10b frames on SCLK,
and stands in for the link selector on the link clock. It checks the crossing
of the ring pointers between the two clocks, as the data formats chapter
(Lane ring, Frame record) and the lane receiver chapter (Ring pointers and the
crossing, Fill levels, Resets) define it. The Gray bits of both pointer
crossings are delayed one by one in simulation, so that the bench sees what a
skewed route between the source register and the synchronizer can do.

How the bench drives the ring
-----------------------------

SCLK runs at 120.24 MHz. The link clock runs at 72.144 MHz with a period that
drifts by up to 400 ppm on a sine of 40,000 link cycles, so its phase against
SCLK sweeps through every value many times in a run. The side block is
``lane_side`` with LANES 2 and its default slot, and the receiver sits in
slot 0. The eye is open at every DELAYF tap, so every scan runs through all
128 taps before the receiver aligns.

``sim/unit/ring/gen_ring.py`` writes the stream and the expected frames. It
builds every frame with the model's frame packer and 8b/10b encoder, gives
frame *k* the Level-1 ID 0x100000 + *k* so that a record names its frame, and
takes the expected record and written words from the model's ``lane_record``
with the free entries that the lane will see. A frame that a K27.7 ends early
gets its record from the rule of the lane receiver chapter. Idles are K28.5,
and waits of unknown length are sent in pairs so that the running disparity
stays as the generator planned it.

The link side follows the selector chapter. When ``ring_commit`` differs from
its head *b*, it reads R0 and R1, and it takes the frame only when
(``ring_commit`` − *b*) mod 1,024 ≥ 2 + *L* with the ``ring_commit`` of the
cycle in which R1 arrives. Otherwise it reads the record again later. A taken
frame is read word by word as the router would, its head moves past it, and
``ring_release`` moves past it, by whole frames, after a random wait. A
quarter of the record reads start after a further random wait of up to 40
link cycles.

.. list-table:: Link side timing
   :header-rows: 1

   * - Mode
     - Release wait per frame (link cycles)
   * - normal
     - 0 to 600, in frame order
   * - slow
     - 2,500 to 4,000 after the previous release
   * - hold
     - no release until the stream ends the hold, then 0 to 100 per frame

Skew on the pointer crossings
-----------------------------

``sim/unit/ring/ring_skew.sv`` holds a bench module named ``sync_level``. It
wraps ``sync_level_core``, which ``run.sh`` makes from
``rtl/common/sync_level.sv`` by renaming the module and nothing else, so the
synchronizer flops under test are those of the RTL. The wrapper attaches to
the two instances ``u_commit.u_sync`` (SCLK to link) and ``u_release.u_sync``
(link to SCLK) and passes every other instance straight through. Each of the
30 input bits (10 Gray bits in each of three copies) gets a new delay at every
change, drawn uniformly between 0 and the crossing's bound. A change never
overtakes the previous change of the same bit, and no force is used.

.. list-table:: Skew bounds of the two runs
   :header-rows: 1

   * - Run
     - Commit crossing (destination link clock)
     - Release crossing (destination SCLK)
   * - ``skew_destination``
     - 13.861 ns, one link period
     - 8.317 ns, one SCLK period
   * - ``skew_sclk``
     - 8.300 ns, just under one SCLK period
     - 8.317 ns, one SCLK period

Cases
-----

One stream holds every case, in the order below. The figures are for the full
stream of 20,000 nominal frames, 20,439 frames in all.

.. list-table:: Cases of the stream
   :header-rows: 1

   * - Case
     - Stream
     - Expected
   * - ``warm_up``
     - 50 nominal frames (12 objects, 30 entries)
     - every frame whole
   * - ``fill_cut``
     - release held on an empty ring, seven largest frames (120 objects, 246
       entries) back to back
     - four whole, the fifth cut at 39 free entries (*L* 37, *cut*), two
       dropped and counted, ``ring_busy`` at 768 entries
   * - ``room_3``
     - held, four largest frames and one of 15 objects (fill 1,020), then two
       nominal frames
     - the first kept to H0 (*L* 1, *cut*), the second dropped
   * - ``room_2``, ``room_1``
     - held, four largest frames and a frame that the next K27.7 ends after
       35 or 36 words (fill 1,021 or 1,022), then two nominal frames
     - the short frame with *lost*, both nominal frames dropped
   * - ``slow``
     - slow link side, 40 largest frames back to back
     - each frame whole, cut with a prefix of its words, or dropped, in
       order, and the drop count equal to the frames missing
   * - ``nominal``
     - 20,000 frames at full rate (two K28.5, one frame in ten three), of 12
       objects, with one of random size up to 120 objects in every 97 and
       one of 125 objects in every 499
     - every frame whole, the 125-object frames truncated (*L* 243), which
       moves the frame bases between even and odd entries
   * - ``link_reset``
     - a link reset one third into a nominal frame
     - the open frame lost, the next frame the first after the reset
   * - ``link_reset_first``
     - eight link resets asserted 0 to 7 SCLK cycles into the four K28.5
       before a frame, whose K27.7 then falls from a few cycles after the
       reset to a few cycles inside it
     - the frame whose K27.7 is decided in the first SCLK cycle after the
       lane side leaves the reset is taken, one decided inside it is not
       written and the next frame is the first
   * - ``lane_reset``
     - a lane reset one third into a nominal frame, then realignment
     - the open frame dropped and counted, the next frame the first
   * - ``full_reset``
     - held, four largest frames, a link reset inside the fifth, then five
       largest frames into the held ring from entry 0
     - after the reset four whole and the fifth cut at 39 free entries
   * - ``end``
     - a lane reset inside a largest frame, then 40 nominal frames
     - as ``lane_reset``

Checks
------

Each case's records and words are compared frame by frame. The rules below
are watched in every cycle, counted, and each becomes one check at the end, so
a run fails if any of them was broken once. The bench reads a few internal
signals for them: the write port, the write pointer, the frame base, the ring
state, both followers with their Gray copies and the release as seen on SCLK
(``release_far``).

.. list-table:: Rules watched in every cycle
   :header-rows: 1

   * - Rule
     - Holds when
   * - ``COMMIT_AHEAD``
     - ``ring_commit`` is never ahead of the commit follower on SCLK, so it
       never covers an entry that the follower has not passed
   * - ``COMMIT_BACK``
     - ``ring_commit`` never moves back outside a reset
   * - ``RELEASE_AHEAD``, ``RELEASE_BACK``
     - the release as seen on SCLK is never ahead of the link side's
       follower and never moves back
   * - ``COMMIT_GRAY``, ``RELEASE_GRAY``
     - each copy of each follower's Gray register changes at most one bit
       per cycle of its own clock
   * - ``COMMIT_STEP``, ``RELEASE_STEP``
     - each follower moves at most one entry per cycle of its own clock
   * - ``RELEASE_PAST``
     - the release follower steps only while it is short of the
       ``ring_release`` it saw
   * - ``FOLLOWER_LAG``
     - the commit follower is never more than 246 entries behind the
       committed end
   * - ``FOLLOWER_BEHIND``
     - at each commit the follower is within the frame committed before
   * - ``EARLY_COMMIT``
     - the commit follower passes an entry only after the lane has written
       it in this lap of the ring
   * - ``OVERWRITE``
     - the lane never writes an entry that the follower has passed and the
       link side has not released
   * - ``STALE_ACT``
     - every entry of a frame that the link side takes has been passed by
       the commit follower, so no record of an incomplete frame and no stale
       record is ever used
   * - ``COMMIT_IN_RESET``
     - while either side is in reset the frame base and the follower are 0
       and ``ring_commit`` is 0, so no frame is committed
   * - ``BAD_RELEASE``
     - the link side releases only committed entries (a check of the bench)

The other checks are made per frame or at a mark.

.. list-table:: Checks per frame, per mark and at the end
   :header-rows: 1

   * - Check
     - Rule
   * - frame
     - R0, R1 and every word equal to what was sent, every codeword valid,
       every frame word tagged 00, frames in order and each exactly once
   * - cut frame
     - in the slow case, *cut* set and the words a prefix of the frame, with
       the kept counts of that prefix
   * - missing frame
     - only a planned drop, a slow-case frame, or a frame lost to a reset (at
       most five per reset, and only up to the frame on the wire at the reset)
   * - first frame after a reset
     - the planned one, whole
   * - first access
     - in the first link cycle after every reset the link side reads entry 0
       and sees ``ring_commit`` 0 and ``ring_busy`` low
   * - K27.7 after a link reset
     - at least one decided in the first SCLK cycle after the lane side
       leaves the reset and at least one inside it
   * - busy
     - ``ring_busy`` rises with 768 to 771 entries written while the release
       rests, falls with fewer than 770 held, and at each mark is high
       exactly when the held ring holds 768 or more
   * - drops
     - ``frame_dropped`` pulses equal the planned drops plus the slow-case
       frames missing, at every mark
   * - follower arithmetic
     - at most 246 follower steps between two commits
   * - reading
     - at least ten frames committed while the link side is reading

Planted faults
--------------

``+fault=NAME`` plants a fault in the bench's wrapper of one crossing. Each
must make the bench fail, and ``run.sh`` counts a planted fault as one pass
only when it does. The faults run on a short stream of 2,000 nominal frames
with the commit skew at 8.3 ns, which passes on its own.

.. list-table:: Planted faults
   :header-rows: 1

   * - Fault
     - What the wrapper does
   * - ``binary_commit``
     - crosses each copy of the commit follower as a binary count
   * - ``jump_commit``
     - crosses the commit follower only after it has rested for three SCLK
       periods, so the far side sees it jump by whole frames
   * - ``binary_release``, ``jump_release``
     - the same on the release follower

How to run
----------

You run the suite with::

    bash sim/unit/ring/run.sh

It writes both streams, makes the renamed synchronizer, builds the bench
once in Verilator, runs ``skew_destination`` and ``skew_sclk`` side by side,
then the four planted faults two at a time, and ends with
``N passed, M failed``. It fails when a tool, a source or a stream is
missing, when the build fails, when a run times out or ends without its
closing line, and when a planted fault is not caught. The variables below
change its defaults.

.. list-table:: Variables of ``run.sh``
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``RING_BUILD``
     - ``build/tb_units2/ring``
     - output folder
   * - ``RING_FRAMES``
     - 20000
     - nominal frames of the full stream
   * - ``RING_SHORT_FRAMES``
     - 2000
     - nominal frames of the stream for the planted faults
   * - ``RUN_LIMIT``
     - 1500
     - seconds allowed for each run

.. list-table:: Plusargs of ``tb_ring``
   :header-rows: 1

   * - Plusarg
     - Default
     - Meaning
   * - ``+stream=FOLDER``
     - none
     - folder with ``wire.txt`` and ``frames.txt``
   * - ``+commit_skew=NS``, ``+release_skew=NS``
     - 13.861, 8.317
     - skew bound of each crossing
   * - ``+drift_ppm=PPM``
     - 400
     - drift of the link clock
   * - ``+seed=N``
     - 1
     - seed of the bench's waits and of the skew draws
   * - ``+fault=NAME``
     - none
     - planted fault
   * - ``+limit=N``
     - 40,000,000
     - SCLK cycles allowed for the stream

Results
-------

The figures come from ``RING_BUILD=build/h2_ringtb/run3 bash
sim/unit/ring/run.sh`` with Verilator 5.046, on ``lane_receiver.sv`` with
MD5 ``515ad7d1`` and ``lane_side.sv`` with MD5 ``4999bb62``. The suite took
3 minutes 4 seconds, a full run about 88 s and a short one about 17 s. An
earlier receiver (MD5 ``aa0431bd``), which kept a binary count beside each
follower's Gray count, gave the same figures.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Result
   * - ``skew_destination``
     - 20,508 passed, 2 failed (``COMMIT_AHEAD`` 20 times, ``COMMIT_BACK``
       502 times)
   * - ``skew_sclk``
     - 20,509 passed, 0 failed
   * - ``planted_binary_commit``
     - caught, 3 failed (``COMMIT_AHEAD`` 1,691, ``COMMIT_BACK`` 5,054,
       ``STALE_ACT`` 90 times)
   * - ``planted_jump_commit``
     - caught, 2 failed (``COMMIT_AHEAD`` 193, ``COMMIT_BACK`` 383 times)
   * - ``planted_binary_release``
     - caught, 14 failed (``RELEASE_AHEAD`` 4,215, ``RELEASE_BACK`` 16,157
       times, ``ring_busy`` falling with up to 1,020 entries held 12 times)
   * - ``planted_jump_release``
     - caught, 5 failed (``RELEASE_AHEAD`` 5,318, ``RELEASE_BACK`` 342
       times, ``ring_busy`` falling early 3 times)

In ``skew_sclk`` every case passes. The link side read 20,389 of the 20,439
frames, 20,000 of the nominal case among them, and took none before it was
complete, although 40,742 of its 61,133 record reads came too early. The
commit follower lagged by 246 entries at most, took at most 246 steps between
two commits, and 339 frames were committed while the link side was reading.
``ring_busy`` rose seven times, each time with exactly 768 entries written.
Over the eight link resets before a frame, the K27.7 was decided 3, 1, 0,
−1, −2, −3, −3 and −4 SCLK cycles after the lane side left the reset, and
each outcome was as expected.

``run.sh`` was also run on a copy of the tree without ``lane_receiver.sv``
and on one with a broken ``lane_receiver.sv``. It ended with
``0 passed, 1 failed`` and exit status 1 each time.

``skew_destination`` fails, and ``tests/known_misses.txt`` lists it. The
commit follower changes its Gray value every SCLK cycle, 8.317 ns apart, and
a skew bound of one link period (13.861 ns) lets two successive changes of
two different bits reach the first synchronizer stage in the wrong order. A
sample can then hold the newer bit but not the older one, which is neither
the old value nor the new one. From an even *n*, the follower's steps to
*n* + 1 and *n* + 2 change bit 0 and then a higher bit, and the torn value
decodes to *n* + 3. When the follower stops at the committed end *n* + 2,
``ring_commit`` shows *n* + 3 for a link cycle and covers the R0 of the open
frame before it is written. The first case in the run was at entry 142,
with ``ring_commit`` 143 while the committed end was 142. From an odd *n*, which
follows a frame of odd length, the torn value decodes to *n* − 1, so
``ring_commit`` steps back. A selector whose head rests at *n* then sees
1,023 committed entries. The bench's link side took no stale record in this
run, because it judges completeness on the ``ring_commit`` of the cycle in
which R1 arrives, after the torn value has passed. A selector that judged on
the value that started its read would take the frame at *n* and then find
its head ahead of ``ring_commit``, which is the failure that the ring was
designed to avoid.

With a bound below one SCLK period no sample can hold two changes, which
``skew_sclk`` confirms. The constraint that the crossing needs is therefore
a skew below one period of the faster of the two clocks, 8.317 ns for both
crossings, and not one destination period. The two full runs repeated with
``+seed=2`` gave the same outcome (``skew_destination`` 20,507 passed with
``COMMIT_AHEAD`` 29 and ``COMMIT_BACK`` 510 times, ``skew_sclk`` 20,509
passed, 0 failed).

With any skew, ``ring_commit`` can move by three entries in one link cycle
(8,660 times in ``skew_sclk``), where the lane receiver chapter gives two.
Without skew (``+commit_skew=0 +release_skew=0`` on the short stream, 2,508
passed, 0 failed) the largest move was two.

Not covered
-----------

The real ``link_selector`` is not in the bench, which follows the selector
chapter's rules with its own code. The mask, a loss of lock, a closed eye
and upsets of the triplicated copies are not exercised here, and the lane
bench covers them. The bench was not run in Icarus Verilog.
On the lane side the first access after a link reset is the K27.7 decision,
which the sweep places from four cycles inside the reset to three cycles
after it. The bench names internal signals of the receiver, so it stops at
the build when they are renamed.
