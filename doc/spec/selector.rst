Link selector
=============

Each of the 16 links has one selector (``rtl/select/link_selector.sv``) on the
link clock (72.144 MHz). It reads the two copies of the link, lane A from the
left side and lane B from the right, out of their 16-entry crossing FIFOs,
writes each copy into its own 1,024-entry event FIFO and keeps exactly one
entry per Level-1 accept in a commit queue for the region router. The first
copy of a Level-1 ID that passes its checks is committed, and everything else
written for that ID is rolled back. The practice follows TileCal Read-Out
Drivers Production and Firmware Developments, sections 4.3.2.1 (event size),
4.3.2.2 (CRC) and 4.4.7.2 (synchronization with the TTC events, where data
behind the expected event are discarded). The lane word, frame and event FIFO
layouts are those of the data formats chapter.

Normal operation
----------------

Accepts and the expected ID
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every ``accept_strobe`` pushes ``{Level-1 ID, ECR count, arrival time}`` into
the selector's own accept queue (16 entries). The arrival time is the value of
``link_cycle``, a free-running 16-bit link-cycle counter that the top level
keeps once for all sixteen selectors. The oldest unresolved accept is the
*head*, and its Level-1 ID is the *expected ID* E. The selector resolves E
(commits it or reports it missing), pushes one commit entry and moves to the
next accept. Entries therefore leave in accept order, one per accept.

Copies
~~~~~~

Each copy is a parser with four states.

.. list-table:: Copy states
   :header-rows: 1

   * - State
     - Meaning
   * - IDLE
     - between frames, waiting for a start of frame
   * - BODY
     - receiving a frame that is kept, writing it speculatively
   * - HELD
     - the frame ended good and waits for its turn, the lane is not read
   * - DROP
     - discarding words up to the next end of frame

A copy writes from its committed pointer. It stores H0, H1, H2 and the first
120 objects, never the trailer, so a frame of *n* objects takes 3 + 2·min(*n*,
120) entries. When the copy commits, its committed pointer takes the
speculative pointer. When it is rolled back, the speculative pointer returns to
the committed pointer and a copy in BODY goes to DROP. A copy that is rolled
back in the cycle it reads its own end word goes to IDLE instead, because it
has nothing left to drop.

Classification
~~~~~~~~~~~~~~

When a start of frame is read, its H0 is compared with E, with
*d* = (H0 − E) mod 2\ :sup:`24` and a window W of 8.

.. list-table:: Classes of a frame
   :header-rows: 1

   * - Class
     - Condition
     - Action
   * - current
     - *d* = 0
     - kept (BODY)
   * - ahead
     - 1 ≤ *d* ≤ W
     - kept (BODY), held when complete until it becomes current
   * - late
     - *d* ≥ 2\ :sup:`24` − W
     - dropped silently and counted as late
   * - foreign
     - any other *d*, a frame in another ECR period, or no accept pending
     - dropped, flagged as a Level-1 ID mismatch on E when an accept is pending,
       counted as discarded otherwise

A frame in BODY or HELD is compared again with E in every cycle, using the ECR
count recorded at its start. A frame that becomes late or foreign (E moved past
it, or an ECR lies between) is rolled back at once. A frame therefore never
survives into another ECR period, and an ahead frame becomes current when E
reaches it.

Checks
~~~~~~

A frame ends good when all of these hold:

* the end tag is 10 (CRC and codes correct, as seen by the lane receiver),
* H1[23:20] equals the selector's link number,
* the number of words from H0 to T0 inclusive equals 4 + 2(*nc* + *nt*),
* T0[23:16] equals that number modulo 256.

A frame that fails is rolled back at its end. The CRC itself is checked by
the lane receiver, so T0[15:0] is not looked at here. A size error is
reported only for an end with tag 10, because a bad end already explains a
short frame.

Resolution
~~~~~~~~~~

In every cycle with an accept pending and room in the commit and release
queues, the selector takes the first of these that applies:

#. copy A is HELD, current and unmasked: commit copy A,
#. copy B is HELD, current and unmasked: commit copy B,
#. the head has timed out, or neither copy can still deliver E: report E
   missing.

The timeout holds when (``link_cycle`` − arrival time) mod 2\ :sup:`16` ≥
FRAME_TIMEOUT.
A copy can no longer deliver E when its lane is not aligned, or it is masked,
or it has already ended or been cut in a frame of E, or it holds a complete
ahead frame. With both lanes down or masked this reports E missing in the
first cycle, as required, and the same holds when both copies have failed.

On a commit or a missing report, every other copy whose frame is E is rolled
back, whether it is still arriving or complete, and a copy of E that arrives
later is late and dropped at its start.

Commit entry
~~~~~~~~~~~~

The entry is ``commit_entry_t`` of ``pf_pkg``. Flags collect what was seen
while E was the head, up to and including the cycle of its resolution.

.. list-table:: Commit entry
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - copy
     - 1
     - 0 for copy A, 1 for copy B
   * - start
     - 10
     - event FIFO address of H0 in that copy
   * - clusters, tracks
     - 7, 7
     - kept counts *nc*\ ' = min(*nc*, 120), *nt*\ ' = min(*nt*, 120 − *nc*\ ')
   * - l1id
     - 24
     - the expected ID
   * - missing
     - 1
     - no copy committed; copy, start and counts are then 0
   * - truncated
     - 1
     - the committed frame held more than 120 objects
   * - copy_a_failed, copy_b_failed
     - 1, 1
     - a frame of E on that lane was cut or failed a check, or was masked
       while open
   * - l1id_error
     - 1
     - a foreign header arrived while E was the head
   * - size_error
     - 1
     - a copy of E ended with tag 10 and a wrong word count
   * - crc_error
     - 1
     - a copy of E ended with tag 11

Note that a copy rolled back because the other copy committed first is not a
failure and sets no flag. A frame with a wrong link number sets only its
copy's failed flag.

Event FIFO, router port and busy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router reads a committed event with ``rd_req``, ``rd_copy`` and
``rd_addr``. Data (``rd_data``) and the uncorrectable flag (``rd_double``)
follow READ_LATENCY cycles later (parameter, 2 by default, 2 to 4 allowed).
Every resolution, missing ones included, also pushes the event's end address
into a release queue, and each ``release_event`` pulse frees the oldest one,
so the router must release every entry it took, in order. ``busy_level`` is
asserted while either copy holds 768 or more entries (speculative words
included) or the accept queue holds 12 or more.

Ports
~~~~~

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst_tmr[2:0]``, ``rst``
     - in
     - link clock and its resets (the three copies drive the protected
       registers)
   * - ``link_cycle[15:0]``, ``link_cycle_next[15:0]``
     - in
     - link-cycle counter and its value plus one, from one triplicated
       counter in the top level, reset with the link domain
   * - ``frame_timeout[15:0]``, ``resync``
     - in
     - FRAME_TIMEOUT register and the timing unit's resync level
   * - ``accept_strobe``, ``accept_desc``
     - in
     - accept pulse and descriptor (``l1id`` is used)
   * - ``accept_step[5:0]``, ``accept_jump``, ``accept_step_parity``
     - in
     - step of the accept's Level-1 ID from the previous accept, from the top
       level, below
   * - ``accept_parity``
     - in
     - parity of the accept's Level-1 ID and ``link_cycle``, from the top
       level
   * - ``a_rd_en``, ``a_word``, ``a_valid``
     - out, in, in
     - lane A crossing FIFO read side, first word fall-through
   * - ``a_aligned``, ``a_mask``
     - in
     - lane A aligned level and LANE_MASK bit
   * - ``b_…``
     - 
     - the same for lane B
   * - ``entry_valid``, ``entry_ready``, ``entry``
     - out, in, out
     - head of the commit queue (16 entries)
   * - ``rd_req``, ``rd_copy``, ``rd_addr``, ``rd_data``, ``rd_double``
     - in, in, in, out, out
     - router read port, latency READ_LATENCY
   * - ``release_event``
     - in
     - frees the oldest resolved event
   * - ``busy_level``
     - out
     - three-quarter fill
   * - ``counters[5:0][15:0]``
     - out
     - saturating counters, below
   * - ``ram_single``, ``ram_double``
     - out
     - corrected and uncorrectable event FIFO reads, and parity errors

.. list-table:: Counters
   :header-rows: 1

   * - Index
     - Counts
   * - 0
     - committed events
   * - 1
     - missing events
   * - 2
     - late copies (dropped at the start, or rolled back by the other copy's
       commit)
   * - 3
     - foreign headers while an accept was pending
   * - 4
     - event FIFO overflows, and accepts lost to a full accept queue
   * - 5
     - frames discarded with no accept pending

Inputs shared by all selectors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top level computes the link-cycle counter, the accept step and two
parity bits once, on the link clock, and feeds the same values to all sixteen
selectors.

.. list-table:: Shared inputs
   :header-rows: 1

   * - Port
     - Value
   * - ``link_cycle``
     - a ``tmr_reg`` of 16 bits, reset by the link domain's resets and loaded
       with ``link_cycle_next`` in every cycle, so it reads 0 in the first
       cycle after the reset
   * - ``link_cycle_next``
     - ``link_cycle`` + 1 modulo 2\ :sup:`16`
   * - ``accept_step``
     - bits 5 to 0 of (``l1id`` − previous ``l1id``) mod 2\ :sup:`24`
   * - ``accept_jump``
     - set when ``ecr_count`` differs from the previous one, or that
       difference lies outside −32 to 31
   * - ``accept_step_parity``
     - parity of ``accept_step`` and ``accept_jump``, inverted when the
       register holding the previous accept fails its own parity
   * - ``accept_parity``
     - parity of ``l1id`` and ``link_cycle``, which the selector completes
       with the step to form the parity of the stored accept

The previous accept is the ``l1id`` and ``ecr_count`` of the last
``accept_strobe``, with one parity bit, in a register that ``rst`` clears to
zero. A selector checks the parity of the step word on every accept, so an
upset in that register is counted once by every selector.

Special cases
-------------

.. list-table:: Decided cases
   :header-rows: 1

   * - Case
     - Outcome
   * - Both copies end good in the same cycle
     - Copy A commits one cycle later and copy B is rolled back.
   * - Timeout in the cycle a good end is read
     - The frame is too late. A copy must be HELD, which is one cycle after
       its end word is read, before the timeout expires to be committed.
   * - Mask change in the cycle of a commit
     - The mask input is registered first. A commit decided while the
       registered mask is still clear goes through, and from the next cycle
       the masked copy's open or held frame is rolled back.
   * - Lock loss
     - An open frame is cut by the bad end that the lane receiver writes, in
       order with the data. The aligned level only feeds the rule that ends a
       wait for a copy. A complete frame still commits after its lane loses
       lock.
   * - Copy masked while HELD
     - Rolled back, so the host can exclude a lane at any time.
   * - Event FIFO full
     - The word that does not fit fails the copy, which is rolled back and
       drops the rest of the frame (counter 4). Busy at 768 should prevent it.
   * - Start of frame inside a frame
     - Taken as a cut frame. The open copy fails and the new frame is
       dropped. The lane receiver never sends this.
   * - Data or end word in IDLE
     - Discarded without a count, as after a resync.
   * - Accept queue full
     - The accept is lost and counted (counter 4). Busy at 12 should prevent
       it.
   * - ``resync`` asserted
     - All pointers, queues and flags are cleared, lane words are read and
       discarded, and no entry is offered. After it falls, frames are kept
       again from their next start of frame, and only against accepts that
       arrive after it. The first of those, after the resuming ECR, has
       Level-1 ID 0.
   * - 24-bit wrap
     - Classification is modular, so E = 0xFFFFFF with H0 = 0x000001 is
       ahead.

Limits
~~~~~~

A frame that reaches the lane before its accept reaches the selector is
dropped as foreign or discarded. This assumes the front-end latency is well
above the accept crossing. Skew between the two lanes beyond eight events makes
late copies look foreign, so they flag the expected event. A stale frame from
before an outage, with a Level-1 ID within eight of the new expected ID in the
same ECR period, would be taken as ahead. Both are outside the link's normal
operation and are not covered by the models.

A parity error in the head, the open frame's word count, the header counts,
the step of an accept or a queue entry is counted through ``ram_double``, but
the event itself is not flagged, because the commit entry has no field for it. The protection is
described under Implementation.

Protocol models
---------------

Two Murphi models in ``murphi/`` check the rules above with rumur. You run
them with ``make model``, which builds each verifier with ``cc -O2 -mcx16``
and fails on any error or on a run longer than five minutes.

``selector_msg.m`` is the message model. Two lanes deliver frames of
start and end words for accepts the model issues. A frame can be clean, end
bad, be cut by loss of lock, be lost while its lane is down, or be late by any
interleaving. Lane B can be masked and unmasked at any time. A word that the
copy's state does not expect is an assertion failure. Each rule is one step of
one party, so it checks the rules without their timing.

``selector_pipe.m`` is the pipeline model. One rule is one link clock cycle.
Every copy register, pointer, queue count and the head are computed from their
values at the start of the cycle, exactly as the RTL does. It keeps the only
stall (resolution waits for a free commit queue entry, with no bypass from the
router's pop in the same cycle) and has no other bypass. A start of frame read
in the cycle E is resolved is classified against the old E and rolled back in
the next cycle, which is the reason for the classification in every cycle.

For timing, the RTL does not compare a held frame with E in every cycle. It
updates the class of each copy's frame when E moves and computes the timeout
of every possible next head a cycle early, as described under
Implementation. This gives the same decisions as the model's comparison at
the start of the cycle, but that equivalence is covered by the test cases
and a random comparison with the earlier RTL, not by the model.

.. list-table:: What the models check
   :header-rows: 1

   * - Property
     - How
   * - committed at most once and in order
     - the router side asserts that every entry carries the next ID
       (``commit out of order``) and that no ID is resolved before its accept
       (pipeline model)
   * - data
     - the router side checks that the stored header at the entry's start
       carries the entry's ID
   * - a good copy is never lost when it is the only one
     - a HELD current copy blocks a missing report, and a clean frame whose
       ID was reported missing while both lanes were live and untimed-out is
       an error when its end is read
   * - space reclaimed (DR-08)
     - with the commit queue empty and both copies IDLE or DROP, every copy's
       speculative, committed and released pointers are equal
   * - no deadlock
     - message model: from every state, a state with no pending accept, an
       empty queue and no open or held copy can be reached (rumur liveness);
       pipeline model: no frame stays late for a second cycle
   * - protocol
     - every word fits the copy state, and no genuine frame is foreign

.. list-table:: Model sizes
   :header-rows: 1

   * - Size
     - Model
     - Design
   * - Level-1 ID
     - modulo 4
     - modulo 2\ :sup:`24`
   * - window W
     - 1
     - 8
   * - pending accepts
     - 2
     - 16
   * - event FIFO per copy
     - 2 entries, one per frame
     - 1,024 entries
   * - commit queue
     - 1 entry
     - 16 entries
   * - lane FIFO
     - 1 word
     - 16 words

Each model leaves out:

* frame contents, so the size, link number and truncation checks are only
  an end tag,
* ECR and the resync state, and the ECR guard of the classification,
* the release queue as a separate table (the router reads and releases in
  one step),
* corrupted headers and lanes skewed by more than the window (the
  environment issues an accept only while every lane word is within W of
  it),
* loss of lock while the lane FIFO word is still a start of frame.

The pipeline model also lets only lane A lose lock and only lane B be masked,
has no separate bad-CRC frames (a bad end comes from lock loss), and has no
liveness property, because rumur's liveness proof did not finish in five
minutes on it.

Planted faults
~~~~~~~~~~~~~~

``make model-broken`` sets the ``BROKEN`` constant of each model to 1 to 5 and
fails unless every variant is caught with its expected message.

.. list-table:: Planted faults
   :header-rows: 1

   * - Model
     - Fault
     - Caught by
   * - message 1
     - commit an ahead frame
     - commit out of order
   * - message 2
     - report missing when either copy is finished
     - good copy lost
   * - message 3
     - keep a late copy's words, as before the DR-08 fix
     - space reclaimed when idle
   * - message 4
     - keep the class found at the header
     - good copy lost
   * - message 5
     - never commit a frame that was ahead at its header
     - liveness
   * - pipeline 1
     - lose the pending decrement when an accept and a resolution meet
     - ID resolved before its accept
   * - pipeline 2
     - report missing when either copy is finished
     - good copy lost
   * - pipeline 3
     - skip the rollback of late frames
     - late frame kept
   * - pipeline 4
     - send a copy rolled back while reading its end to DROP
     - start of frame inside a dropped frame
   * - pipeline 5
     - forget the speculative pointer of a held copy rolled back by the
       other copy's commit
     - space reclaimed when idle

Findings
~~~~~~~~

The message model found two problems with the first rules. A lane masked and
unmasked inside a frame cut the copy, and the good end that followed was then
taken as a lost good copy, so masking is now a deliberate cut (case
``mask_mid_frame``). Lanes skewed by more than the window made a genuine late
frame foreign, which is why the window must cover the skew (case
``far_mismatch``). The pipeline model's fault 4 shows why a copy rolled back
while reading its own end must go to IDLE (case ``end_during_rollback``).
Message fault 5 was first written as "leave a held frame in place when it
becomes late", and the message model did not catch it, because without
same-cycle classification a held frame never becomes late there. Only the
pipeline model needs that rollback (its fault 3).

The figures below come from ``make -f murphi/model.mk model`` run on
2026-12-20 at 15:25 UTC, with 15 threads on a machine shared with other
builds. An earlier run of the message model on the same day took 101 s while
the machine was idle.

.. list-table:: Model runs
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ``selector_msg``
     - 13,320,192
     - 74,428,672
     - 167 s
   * - ``selector_pipe``
     - 3,003,904
     - 61,987,840
     - 176 s

Test cases
----------

``tests/cases/selector/`` holds one text file per case, written by
``make_cases.py`` in the same folder (``python3 make_cases.py``). Each file
holds the words of every frame, and its expected entries were worked out by
hand from the rules above. Every counterexample and decided case above has a
case. On 2026-12-20 the 19 cases were run against ``link_selector.sv`` with a
short Verilator bench kept outside the repository, and all 19 matched. That
bench failed, as it should, on a copy of ``b_only_good`` with the committing
copy changed.

A line starting with ``#`` is a comment. The other lines are:

.. list-table:: Case file lines
   :header-rows: 1

   * - Line
     - Meaning
   * - ``case NAME``
     - the case name
   * - ``link N``
     - the selector's ``LINK`` parameter
   * - ``timeout N``
     - FRAME_TIMEOUT in link cycles
   * - ``C accept ID ECR``
     - ``accept_strobe`` in cycle C with the Level-1 ID and ECR count (hex)
   * - ``C a TAG DATA``, ``C b TAG DATA``
     - one word appended to lane A or B in cycle C, tag ``sof``, ``dat``,
       ``eg`` (good end) or ``eb`` (bad end), data in hex
   * - ``C mask a|b 0|1``, ``C lock a|b 0|1``
     - ``x_mask`` or ``x_aligned`` takes the value from cycle C on
   * - ``C release``
     - ``release_event`` in cycle C
   * - ``C resync 0|1``
     - ``resync`` takes the value from cycle C on
   * - ``run N``
     - run N cycles in all
   * - ``expect commit ID COPY START NC NT FLAGS``
     - the next entry is a commit (copy ``a`` or ``b``, decimal start and
       counts)
   * - ``expect missing ID FLAGS``
     - the next entry is missing
   * - ``counter NAME N``
     - counter ``committed``, ``missing``, ``late``, ``mismatch``,
       ``overflow`` or ``discarded`` equals N after the run

FLAGS is ``-`` or a list of ``truncated``, ``a_failed``, ``b_failed``,
``l1id``, ``size`` and ``crc`` in that order. Cycle 0 is the first cycle
after the resets are released, and the arrival time of an accept in cycle C
is C. Lane words are appended before the cycle's inputs are sampled, each
lane behaves as a first-word fall-through FIFO that is never full, and a word
read in cycle C is gone in cycle C + 1. ``entry_ready`` is held high, so an
entry counts in the cycle it is first valid. The entries must match in number
and order. Lanes start aligned and unmasked, and ``resync`` starts low.

Implementation
--------------

The selector is one module, ``link_selector``, with its types in
``select_pkg``. Its state falls into three groups: control state in
``tmr_reg`` cells, data registers and queue words under parity, and the two
event FIFOs in block RAM under a Hsiao SECDED code.

.. list-table:: Triplicated state
   :header-rows: 1

   * - Register
     - Bits
     - Contents
   * - copy state, per copy
     - 42
     - parse state, class and distance of the kept frame, finished flag,
       speculative, committed and released pointers
   * - queue pointers
     - 5, 5, 5, 5
     - accept write, resolution, commit read and release read pointer
   * - flags
     - 5
     - resolution flags of the head
   * - counters and their events
     - 96, 10
     - the six counters and the counts of the previous cycle
   * - lane levels
     - 4
     - registered mask and aligned inputs
   * - head and queue state
     - 5
     - accept pending, one-entry queue, timeout, commit queue full, release
       queue full
   * - read pipeline
     - 5
     - a read in each of the READ_LATENCY stages and the copy asked for, in
       two stages

That is 229 bits, or 687 flip-flops, at READ_LATENCY 3. The resolution
pointer serves as the accept queue's read pointer and as the write pointer of
the commit and release queues, because every resolution moves all three and a
resync clears them together. No triplication mismatch is computed. An upset
in one copy is removed by the vote on the next clock. The data registers and
queue words below carry parity, as the architecture asks for datapath words.

.. list-table:: State under parity
   :header-rows: 1

   * - Word
     - Bits
     - Checked
   * - head accept (ID and arrival time)
     - 41
     - when the head is resolved
   * - summed steps of lost accepts
     - 9
     - on every accept
   * - word count and link check of the open frame, per copy
     - 13
     - on every word read in BODY
   * - header counts, per copy
     - 25
     - on the end word, and carried into the commit entry's parity
   * - accept queue, 16 words
     - 48
     - as the head, after it moves up
   * - commit queue, 16 words
     - 63
     - when the router takes the entry
   * - release queue, 16 words
     - 14
     - when the event is released

A parity error pulses ``ram_double`` one cycle later, so it is counted with
the uncorrectable RAM errors. A commit queue word holds the entry, a second
copy of its five flags and one parity bit over the other fields. The flags
are duplicated because they settle last in the cycle of the resolution, and
a parity bit over them would lengthen that path. An entry whose flags differ
from their copy counts as a parity error.

The word count of a frame only describes that frame, so it is kept under
parity instead of in the triplicated copy state. An upset there can spoil the
frame's size check, and it is counted when the next word of the frame is
read. The count stops at 1,024 words, because every check gives the same
result for any larger count.

Note that the three queues are distributed RAMs with parity and do not carry
SECDED, although the architecture puts every RAM under SECDED. Synthesized
alone with ``synth_ecp5`` at the queue widths of an earlier revision, the
``ecc_ram`` wrapper cost 268, 305 and 109 LUT4 for the three queues, about a
third of the whole selector now. A queue word is held only until its event is
resolved or released, so one parity bit is kept for its single upsets, and
this deviation is recorded for the architecture. One spare DP16KD per link
does not remove it either. The three queues need three writes and three reads
in one cycle, the reads without a clock so that the head and the commit entry
are ready in the cycle their pointer moves, while a DP16KD has two clocked
ports of at most 36 bits, and an accept word with its check bits takes 54
bits and a commit word 64.

Event FIFOs
~~~~~~~~~~~

Each copy writes its own array of 1,024 words of 33 bits (26 data bits and
seven check bits, two DP16KD). Every word that the lane gives is written at
the speculative pointer in the cycle it is read, whether it is kept or not,
unless the FIFO is full. A word that is not kept lands in free space and is
overwritten by the next kept word, so the write enable does not wait for the
parse decision and the write needs no register. The router reads one copy at
a time, so the raw words of both arrays are selected by the copy of the read
before they are decoded, and one decoder serves both. The decoder follows the one in ``ecc_ram`` (four XOR groups per
syndrome bit, two one-hot line decoders, one correction cell per data bit).
Its cells are instantiated, because ABC otherwise folds the line decode into
every data bit, which cost about 250 more LUT4 here. The ``LUT4`` cell is
declared for synthesis in ``ecc_ram.sv``, so that file must be read with the
selector even though the selector no longer uses the wrapper. At READ_LATENCY
3 and 4 the DP16KD tiles are instantiated with the output register of port B
(``REGMODE_B`` OUTREG, declared beside ``LUT4`` in ``ecc_ram.sv``), which
takes the place of a fabric register before the decoder. The copy select then
uses the copy of the read one cycle later. At READ_LATENCY 2 the array is
inferred. In simulation each array is registered with
``tmr_pkg::register_ram``, so you can flip a stored bit from a bench.

Classifying kept frames
~~~~~~~~~~~~~~~~~~~~~~~

Only a start of frame is compared with the full 24-bit E, with one
subtractor per copy. A kept frame is current or ahead, so its distance *d*
from E is 0 to W and is held in four bits. Each accept is stored with its
step from the accept before it (six bits, signed) and a jump flag, which is
set when the step is beyond −32 to 31 or an ECR lies between the two. When
E moves to the next accept, the new distance is *d* minus that step. This is
exact, because the new distance can only be within W of the new E when the
step is between −W and 2W, well inside the stored range, and a jump makes the
frame foreign. A frame that starts in the cycle E moves is placed from the
distance found at its start in the same way.

The step of each accept from the previous one comes from the top level
(``accept_step`` and ``accept_jump``). An accept that is lost to a full
accept queue is not stored, so its step is added to a sum under parity
(seven bits, signed, and a flag that is set by a jump or when the sum leaves
−64 to 63), and the next accept taken stores the sum with its own step. This
gives the step from the last accept taken, as the selector computed it
before. The two differ only while accepts are being lost, in three cases: a
Level-1 ID moves by 32 or more and comes back, the ECR count goes round all
256 values, or an EXT_L1ID write sets the ECR count back to that of the last
accept taken. The summed step then reads as a jump, and a kept frame is
rolled back instead of being moved.

Short paths
~~~~~~~~~~~

The head is a register, and the accept behind it is read from the queue at
the read pointer, because each accept is written one slot before its write
pointer. The timeout of each possible next head is compared a cycle early,
and the resolution only picks one. Whether an accept is pending and whether
the commit and release queues are full are kept in registers, so the
resolution and the classification of a start of frame do not wait for the
pointer voters and their differences. The commit entry is built from the
copies that are held and current, not from the resolution, so the queue write
does not wait for it. The class of a start of frame is written before the
parse decision is known, because the class of a copy that holds no frame is
never used.

The size check needs no adder. At H2 the copy stores *nc* + *nt* + 1, and at
the end word a good frame has a word count (H0 up to the word before T0) of
twice that plus one, and T0[23:16] one above the count modulo 256. The second
test is a bitwise compare against the stored count. The counts held before
the first H2 after a reset give 1,023 words, so a frame that ends before its
own H2 still fails.

Each counter adds the count of the previous cycle (0, 1 or 2) to its voted
value. When bits 15 to 1 are all set, only bit 0 can still change, so the
adder input is held at zero there instead of widening the adder to find the
overflow.

Release pointer
~~~~~~~~~~~~~~~

Every release entry holds the whole 11-bit end pointer of its event, wrap bit
included, and releasing the event copies it into the copy's released pointer.
An earlier revision stored ten bits and derived the wrap bit from a compare
with the released pointer. That compare gives the wrong wrap bit for an
event that leaves the copy's FIFO exactly full, which then stayed full after
its release.

The lane read enables are held low while ``rst`` is asserted, so no lane
word is taken during a link-domain reset.

Checks
~~~~~~

The following was run on 2026-12-21 against the working-tree RTL, with the
working copy of ``rtl/common`` of that night, and compared with the RTL of
commit 8f49ff1.

.. list-table:: Checks run
   :header-rows: 1

   * - Check
     - Result
   * - ``verilator --lint-only -Wall`` with the waivers of ``make lint``, and
       Yosys ``read_slang`` with and without ``-D SYNTHESIS``
     - clean, and elaborates
   * - random comparison with the RTL of commit 8f49ff1, cycle by cycle on
       every output (a bench kept outside the repository that computes the
       shared inputs as the top level does), with accepts in bursts, ECRs and
       ID jumps, frames near and far from the accepts with bad ends, wrong
       sizes, cuts and truncation, lane loss and masks, resyncs, and router
       stalls that fill the commit and accept queues so that accepts are
       lost, six seeds of 1,000,000 cycles at READ_LATENCY 3, four at
       READ_LATENCY 2 and two of 500,000 at READ_LATENCY 4
     - no difference on any output, with 230 to 2,160 events committed
       and 5,900 to 11,100 missing per run, up to 31,000 overflows and lost
       accepts and up to 38,000 checked reads
   * - the synthesized netlist (LINK 5, READ_LATENCY 3) against this RTL in
       the same comparison bench, with the Yosys cell models and the
       project's DP16KD model, three seeds of 200,000 cycles and two of
       1,000,000
     - no difference, so the block RAM tiles are wired as the RTL expects
   * - one upset in the register of the previous accept (top side) and one
       in the sum of lost steps
     - each pulsed ``ram_double`` once, with no other difference
   * - the selector bench, ``sim/unit/select/run.sh`` (a copy that writes
       to its own build folder), at READ_LATENCY 3 and 2
     - 76 passed, 2 failed (``max_occupancy_react2`` at both latencies,
       the listed miss), as before the change
   * - the same bench in ``planted`` mode
     - 5 passed, 0 failed, every planted fault caught
   * - the short top-level set with a copy of the top level that adds the
       shared inputs
     - 5 passed, 0 failed

No protocol rule changed, so the Murphi models were not run again. The whole
design was elaborated with ``read_slang`` and linted with Verilator with that
copy of the top level, but it was not synthesized with this selector.

Resources and timing
--------------------

The selector alone was synthesized and then placed and routed out of context
with these commands (READ_LATENCY 3 is the value the top uses).

.. code-block:: sh

   yosys -p "read_slang -D SYNTHESIS flow/tmr_cells_bb.sv \
     flow/pins/io_cells_bb.sv rtl/pkg/pf_pkg.sv rtl/common/tmr_pkg.sv \
     rtl/common/ecc_pkg.sv rtl/common/tmr_reg.sv rtl/common/ecc_ram.sv \
     rtl/select/link_selector.sv --top link_selector -G READ_LATENCY=3; \
     synth_ecp5 -top link_selector -json sel.json; stat"
   nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
     --freq 96 --seed 1 --json sel.json

COMB is LUT4 + 2 × CCU2C + 6 × TRELLIS_DPR16X4, the share of the device's
83,640 logic cells. The target is 96 MHz, a third above the 72.144 MHz link
clock. Both revisions were run on 2026-12-21 with the same ``rtl/common``
files. No MULT18X18D is used.

.. list-table:: Out-of-context results
   :header-rows: 1

   * - RTL
     - READ_LATENCY
     - LUT4
     - CCU2C
     - DPR16X4
     - FF
     - COMB
     - DP16KD
     - Fmax seeds 1, 2, 3
   * - commit 8f49ff1
     - 3
     - 1,501
     - 211
     - 32
     - 1,047
     - 2,115
     - 4
     - 96.60, 102.52, 97.86 MHz
   * - this
     - 3
     - 1,455
     - 189
     - 32
     - 842
     - 2,025
     - 4
     - 103.70, 107.25, 106.09 MHz
   * - commit 8f49ff1
     - 2
     - 1,639
     - 211
     - 32
     - 1,012
     - 2,253
     - 4
     - not run
   * - this
     - 2
     - 1,542
     - 189
     - 32
     - 836
     - 2,112
     - 4
     - not run

The flip-flops fell by 205. The link-cycle counter that moved to the top
level accounts for 48 of them, the shared queue pointer for 30, the
unregistered event FIFO writes for 74, the block RAM output register in place
of the fabric word register for 29 and the accept step from the top level for
24. The logic fell by 90 cells, 44 of them in the 22 CCU2C of the adders that
left. The rest comes from ``keep`` on the voted copy state, the queue
pointers, the head state and the winner select. Without it ABC folds the
voters into their consumers and builds wide LUTs from PFUMX and L6MUX21, and
the same RTL then took 1,745 LUT4. Note that ABC's count moves by up to about
300 LUT4 between formulations of the same logic, so a change of less than
that in one run says little.

Seed 4 gave 101.26 MHz. The limiting path is 9.64 ns on seed 1 and 9.43 ns
on seed 3, from the head ID through the classification of a start of frame
into the counter events. On seed 2 it is 9.32 ns, from the accept pointers
through the timeout of the next head, and on seed 4 it is 9.88 ns, from the
accept pointers into the class of a copy.

The top level adds one 16-bit ``tmr_reg`` (48 flip-flops), a register of 33
bits for the previous accept, a 24-bit subtractor and about 30 LUT4 for the
step and the parity bits, once for all sixteen selectors.

The selector does not reach the 1,000 logic cells and 650 flip-flops per link
that the whole design needs to fit the device. The parts below are fixed by the architecture's
protection rules and the counts that this chapter specifies.

.. list-table:: Fixed part of the selector
   :header-rows: 1

   * - Part
     - COMB
     - Flip-flops
   * - 229 triplicated bits, one LUT4 per bit for the vote
     - about 230
     - 687
   * - six 16-bit saturating counter adders
     - about 130
     - 0
   * - three queues in 32 distributed RAM slices
     - 192
     - 0
   * - two SECDED encoders, the copy select, one decoder and its output
       register
     - about 160
     - 28
   * - total
     - about 710
     - 715

The triplicated bits alone exceed 650 flip-flops. Of their 687 flip-flops,
288 are the six counters, 198 are the event FIFO pointers and 60 are the
queue pointers. The rest of the logic is the two parsers, the classification,
the resolution, the parity trees and the timeout arithmetic. Sixteen
selectors take about 32,400 logic cells and 13,470 flip-flops against the
requirements' 2,880 LUT4.

Three further changes were weighed and left out. One parser and classifier
for both copies in alternate cycles would change the cycle at which lane
words are read and frames are held, which the decided cases fix, and every
triplicated bit would then need a load enable, which costs about as much
logic as the second parser. One adder for all six counters needs a load
enable on each of their 96 bits for the same reason. Narrower time stamps,
or a timeout computed once in the top level for each accept, are exact only
while a selector's head lags the newest accept by a bounded number of
accepts, and a router stall can make that lag unbounded.
