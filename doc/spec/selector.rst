Link selector
=============

Each of the 16 links has one selector (``rtl/select/link_selector.sv``) on the
link clock (72.144 MHz). It keeps no copy of the data. The two lanes of the
link, lane A on the left side and lane B on the right, write their frames
straight into their own rings, and the selector reads only the two-entry frame
record at the head of each ring. From the records it decides, for every
Level-1 accept in turn, which copy the region router reads, and it offers the
router one commit entry per accept. Frames are never copied, rolled back or
rewritten. A frame leaves a ring when the selector moves that ring's release
pointer past it.

One event sequencer (``rtl/select/event_sequencer.sv``) serves all sixteen
selectors. It takes the accepts in order from the timing unit, gives every
selector the same expected Level-1 ID E, and counts the event timeout. The
router takes the entries of all sixteen links in one cycle and releases all
sixteen selectors in one cycle, so every selector always works on the same E.

The practice follows TileCal Read-Out Drivers Production and Firmware
Developments, sections 4.3.2.1 (event size), 4.3.2.2 (CRC) and 4.4.7.2
(synchronization with the TTC events). The ring, frame record, copy outcomes
and commit entry are fixed in the data formats chapter, and this chapter gives
the rules that produce them.

Normal operation
----------------

Expected event
~~~~~~~~~~~~~~

The timing unit gives a second read head on its link-domain accept queue
(``event_valid``, ``event_desc``, ``event_pop``) and the Level-1 ID of the
newest accept in the link domain (``newest_l1id``). The sequencer registers
the head as E and registers the window W = (``newest_l1id`` − E) mod
2\ :sup:`24` beside it. Both registers are loaded again in every cycle, so
an upset in them lasts one cycle. E is valid for the selectors from the cycle
after the accept reaches the head of the queue.

When the router takes the entries, the sequencer pops the queue in the same
cycle, and E is invalid for at least the next cycle. The ECR count of E is not
used by the selectors.

Reading the rings
~~~~~~~~~~~~~~~~~

Each copy has a head pointer and a release pointer, both ten bits. The head is
the base *b* of the next frame that the selector has not passed. A frame is
present when ``ring_commit`` differs from the head, and then R0 is at *b* and
R1 at *b* + 1. The selector reads R0 and then R1 through its read port, and
acts on the frame only when the frame is complete, which means that
(``ring_commit`` − *b*) mod 1,024 ≥ 2 + *L*. The lane writes a frame and its
record before it commits the frame, but ``ring_commit`` is a follower that
steps one entry per lane clock cycle, so it can show R0 of a frame whose last
entries it has not yet reached. A selector that moved its head past such a
frame would see the head ahead of ``ring_commit`` and could not tell it from a
nearly full ring. Waiting for the whole frame keeps the head between the
release pointer and ``ring_commit`` at all times. An incomplete frame is read
again later.

The selector reads one copy at a time and starts a record read only when the
previous one has been acted on. Passes of the frames of the event just taken
come first, copy A before copy B. After them a copy is read for a
classification or a drain, and when both copies want a read, the copy that was
not read last goes first, so that a frame whose follower lags cannot hold off
the other copy. R0 arrives three cycles after its address and R1 three cycles
after its own, and the selector acts on the frame in the cycle after R1
arrives.

Classification
~~~~~~~~~~~~~~

A complete head frame of a copy that holds nothing for E is classified while E
is valid, no entry is offered, and the copy is not being drained. *x* is the
Level-1 ID in R0, *d* = (*x* − E) mod 2\ :sup:`24`, and a frame is good or
damaged as defined under Frame record in the data formats chapter.

.. list-table:: Classes of a head frame
   :header-rows: 1

   * - Frame
     - Condition
     - Class
     - Action
   * - good
     - *d* = 0
     - candidate, outcome GOOD
     - held at the head
   * - good
     - 1 ≤ *d* ≤ W
     - NEWER, the copy lost E
     - held at the head
   * - good
     - any other *d*
     - stale
     - skipped, head + 2 + *L*
   * - damaged
     - *d* = 0
     - damaged candidate, outcome CRC, SIZE or CUT
     - held at the head
   * - damaged
     - *d* ≠ 0
     - damaged
     - skipped, head + 2 + *L*
   * - *L* = 0
     - any *d*
     - no ID, damaged
     - skipped, head + 2

A frame with *L* = 0 ended before H0 (see Frame record in the lane receiver
chapter). Its ID field reads 0, which is the real ID of the first accept after
an ECR, so the selector takes such a frame as damaged and never as E. It is
skipped and counted like a damaged frame whose ID is not E, and the frame
behind it is classified next.

A damaged frame's ID is never used to classify it as NEWER, because one
flipped bit of H0 would otherwise hold the copy until E reached the wrong ID.
Once a copy holds a candidate or NEWER for E, its head stays put and it reads
nothing more until E is decided. A NEWER frame stays at the head and is
classified again against each later E until it becomes a candidate.

Decision
~~~~~~~~

A copy has answered for E when it holds a candidate or NEWER, or when it holds
nothing and is down. A copy is down when its ring is in reset, or when its
lane is masked or not aligned and its ring holds no frame. A masked ring is
drained, so a masked copy is down as soon as its frames have been skipped. An
unmasked lane that loses alignment keeps the frames it committed before the
loss, and those are still read.

The selector decides E in the first cycle in which E is valid, no entry is
offered, no pass is pending, resync is low, and one of these holds:

#. both copies have answered,
#. one copy holds a candidate, the other has not answered, and the skew
   timeout has run since the candidate was classified,
#. the event timeout has expired.

With both lanes down or masked, the first rule decides E as missing as soon as
both rings are empty. The decision waits for both copies wherever it can, so
an outcome never depends on which copy arrived first. It is never taken in a
cycle in which a classification changes what a copy holds, because the
outcomes are formed from the holdings at the start of the cycle.

.. list-table:: Copy outcome at the decision
   :header-rows: 1

   * - Copy holds
     - Outcome
   * - a candidate
     - GOOD, or CRC, SIZE or CUT for a damaged candidate, in that order of
       precedence (CRC for *crc error* or *code error*, SIZE for *size
       error*, CUT for *cut*, *truncated* or *lost* alone)
   * - NEWER
     - NEWER
   * - nothing, lane masked or not aligned, or ring in reset
     - DOWN
   * - nothing, lane aligned and unmasked
     - LATE

Commit entry
~~~~~~~~~~~~

The kept copy is the first of A and B whose outcome is GOOD, or else the first
that holds a damaged candidate, or else there is none and the link is missing.
The entry is offered from the cycle after the decision until the router takes
it. Its fields are those of ``commit_entry_t``.

.. list-table:: Entry fields
   :header-rows: 1

   * - Field
     - Value
   * - ``event_low``
     - E[3:0]
   * - ``missing``
     - 1 when no copy is kept, and then ``copy``, ``start``, ``clusters``,
       ``tracks``, ``truncated`` and ``damaged`` are 0
   * - ``copy``
     - kept copy, 0 for A
   * - ``start``
     - *b* + 2 of the kept frame, the address of its H0
   * - ``clusters``, ``tracks``, ``truncated``
     - from R1 of the kept frame
   * - ``damaged``
     - 1 when the kept frame is a damaged candidate
   * - ``outcome_a``, ``outcome_b``
     - the copy outcomes

Take and release
~~~~~~~~~~~~~~~~

The router takes the entry in a cycle in which ``entry_valid`` and
``entry_ready`` are both high. ``entry_valid`` stays high until the take, and
falls without a take only when ``resync`` rises or the link domain is reset. In that cycle every copy that holds a candidate,
kept or not, is marked for a pass, both copies drop what they hold, and the
sequencer pops E. A pass reads R1 of the frame again and moves the head past
it. A copy whose outcome was NEWER, DOWN or LATE keeps its head.

The release pointer of each copy follows its head, one cycle later, in every
cycle in which no taken event awaits its release. From the take to
``release_event`` it stays where it was, so it never passes the frame that
the router is reading. At the release it follows the head again, which by then
lies past the copy's frame of the released event and past any stale frame
skipped since. The decision of the next E waits for every pending pass, so the
head cannot stop short of the released frame when the next entry is taken.
The selector can classify and decide the next E while the router places the
current one. The router takes the next entry only after it has released the
current one, and a take in the cycle of a release starts the new event.

``ring_release`` is the voted release pointer in binary. A follower on the link
side steps toward it one entry per link cycle and crosses to the lane clock,
as described under Lane ring in the data formats chapter.

Router read port
~~~~~~~~~~~~~~~~

The selector holds the only SECDED decoder of the link's rings, for its own
record reads and for the router's reads of the kept frame. The router has
priority. In a cycle with ``rd_req`` high, ``rd_addr`` goes to both rings. In
every other cycle the selector may put its own record address on both rings.
The ring returns the raw codeword two cycles after the address, and the copy
is selected and decoded in that cycle. The selector's own read takes the copy
it reads, and every other read takes the kept copy of the event being placed,
because the router reads nothing else, so ``rd_copy`` is not used. The decoded
word is registered, so ``rd_data`` and ``rd_double`` hold the word in cycle
*t* + 3 for an address in cycle *t*. ``READ_LATENCY`` must be 3, the value that
the router uses.

The router reads a frame from *b* + 2 to *b* + 1 + *L*, and the later entries
can still lie beyond ``ring_commit`` when it starts. They were written before
the record, so they are valid.

One decoder per link instead of one in the router for each of its read buses
was priced at about 45 logic cells per selector, taken from the router's
budget, because the router no longer decodes ring words. The decoder measures
71 cells and the copy select in front of it 32 (see Resources and timing).

Timeouts
--------

Both timeouts are counted in ticks of a prescaler in the sequencer, one tick
every 64 link cycles (0.887 µs), which keeps the selectors' share of protected
bits at three per selector for the skew count. A tick comes at a fixed phase,
so a timeout of *n* ticks expires between (*n* − 1) × 64 + 1 and *n* × 64 link
cycles after it starts.

.. list-table:: Timeout registers
   :header-rows: 1

   * - Register
     - Width
     - Default
     - Starts
     - Default time
   * - SKEW_TIMEOUT
     - 3
     - 5
     - when the first candidate of E is classified while the other copy has
       not answered
     - 3.56 to 4.44 µs
   * - EVENT_TIMEOUT
     - 8
     - 64
     - when E becomes valid
     - 55.9 to 56.8 µs

The two copies of a frame leave the front end together. Their arrival at the
heads differs by the lane paths (below 0.1 µs, assumed), by the ring
followers when one copy is cut short (up to 246 lane clock cycles, 2.05 µs,
for a largest frame) and by the selector's own reads of the other copy while
the router holds the port (about 0.4 µs). That is about 2.6 µs, and the
default SKEW_TIMEOUT of 5 waits at least 3.56 µs. A SKEW_TIMEOUT of 0 decides
on the first candidate, so the outcomes then depend on arrival order.

The event timeout decides E when a copy never answers. It must cover the front
end's latency (up to 10 µs, assumed), a largest frame still on the lane ahead
of the frame of E and the frame of E itself (15.26 µs each), the follower
(2.05 µs) and the crossing, about 43 µs in all. The default of 64 ticks waits
at least 55.9 µs. A link whose lane stays aligned while its front end sends
nothing holds every event for the whole timeout, so you should mask its lanes.
An EVENT_TIMEOUT of 0 decides every E as soon as it is valid.

Busy headroom
-------------

The lane raises its busy level when it holds 768 or more entries, counted
against the release follower and including the frame in progress. The lane
keeps one entry free, so 255 entries remain above the level. The level reaches
the BUSY pin in about 130 ns (two link cycles to the link clock, one for the
busy OR, three bunch cycles to the pin), and the timing chapter allows for
four accepts after BUSY is raised. At most five frames can therefore still
arrive: the rest of the frame that crossed the level, and one frame for each
of those four accepts. A front end that still holds unsent frames of earlier
accepts adds them.

.. list-table:: Frames that fit above the busy level
   :header-rows: 1

   * - Frame
     - Entries (2 + *L*)
     - Frames after the one that crossed the level
   * - nominal occupancy, 12 objects per link
     - 30
     - 7
   * - maximum occupancy, 57 objects per link
     - 120
     - 1
   * - largest, 120 objects
     - 246
     - 0

With the rest of the open frame and four more, the headroom holds frames of up
to 51 entries (22 objects), so nominal traffic is covered with room to spare,
and a run of maximum-occupancy or largest frames is not. The three-quarter
level is the requirements' figure and is kept. A frame that reaches the full
ring is cut by the lane, which sets *cut* in its record and counts it. The
selector treats it as a damaged candidate with outcome CUT when its ID is E
and counts it as cut or lost. Both copies fill alike, so such an event is
usually kept from copy A with ``damaged`` set, which the fragment shows in S0
bits 21 and 3. A frame that finds fewer than three free entries is not started
and is counted by the lane, and the selector then sees no frame of that event
on the copy.

Special cases
-------------

Masks and lane loss
~~~~~~~~~~~~~~~~~~~

A masked copy that holds nothing is drained. Every complete frame at its head
is read and skipped without being classified or counted, and its release
pointer follows. A copy that already holds a candidate or NEWER when its mask
is set keeps it until E is decided, and its frame is passed at the take. The
mask is never applied to a decision already made.

A lane that loses alignment stops writing, and the open frame is committed with
*lost* set. The aligned level and ``ring_commit`` cross separately, so a frame
committed within about 2 µs before the loss can become visible after the
selector has decided E with that copy DOWN. Such a frame is then stale and is
skipped.

Resync
~~~~~~

While ``resync`` is high the selector offers no entry, forgets a decided or
taken event, drops what each copy holds, cancels pending passes and drains both
rings. The release pointers follow the heads, because the router discards its
event as well. When ``resync`` falls, the selector waits for E. The first E is
the first accept after the resuming ECR, with Level-1 ID 0.

ECR and the Level-1 ID wrap
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The record carries only the 24-bit Level-1 ID of the front end, and every
compare is modulo 2\ :sup:`24`, so the wrap from 0xFFFFFF to 0 needs nothing
special. After an ECR the IDs restart at 0. A frame from before the ECR that is
still in a ring when E has passed the ECR is good or damaged with an ID of the
old period. When that ID lies outside E to ``newest_l1id`` it is stale or
damaged and is skipped and counted (DR-16), which is the normal case, because
such frames carry the large IDs of a long period and the window holds only the
backlog of accepts.

The rules leave two cases open:

* A frame from before the ECR whose ID falls inside the window of the new
  period is taken as a candidate or as NEWER. It needs an old period shorter
  than the backlog of accepts, or a frame late by a whole period. The kept
  frame then belongs to the wrong event, and the router's check of
  ``event_low`` does not see it.
* When an ECR lies between E and the newest accept, W covers the IDs after E
  up to 0xFFFFFF and from 0 up to ``newest_l1id``. If the new period has
  already passed E's own ID, W wraps short and frames of the new period below
  E are taken as stale.

Both need an ECR period shorter than the accept backlog, which is at most the
512 entries of the descriptor queue. The first is shown by a variant of the
message model (see Protocol models).

Resets
~~~~~~

A link-domain reset clears every selector and the sequencer. The head and
release pointers go to 0, nothing is offered, and no record read is issued
while ``rst`` is asserted. The crossing is reset as one unit, so the lane's
pointers and followers also return to 0, and the first frame after the reset
starts at entry 0.

A reset of one lane side alone reaches the selector as ``ring_clear`` of that
copy, which the lane asserts from the lane reset until both halves of
the crossing are out of reset. ``ring_commit`` of that copy must read 0 when
``ring_clear`` falls. While it is high the copy's head and release
pointers are held at 0, the copy holds nothing, its pending pass is cancelled,
a record read of it is abandoned, and the copy counts as down. The other copy
goes on. If the cleared copy is the kept copy of an offered or taken event,
every router read of that event returns ``rd_double`` high, so the router flags
its datapath error. The entry is not withdrawn, because the other fifteen
links already hold theirs. The offered entry and the event being placed keep a
flag each, because the release of the placed event can fall between the reset
and the take of the offered one. When a copy that holds a candidate is
cleared before the decision, both copies drop what they hold and read their
frames again, because the kept fields may have come from the cleared copy.

RAM errors
~~~~~~~~~~

A corrected word pulses ``ram_single`` and an uncorrectable one ``ram_double``,
one cycle after the word is in ``rd_data``, for the router's reads and the
selector's own alike. A record is read at least twice, at its classification
and at its pass, so a stored single error can be counted more than once. A
record with an uncorrectable word is classified as read. Its ID and *L* can be
wrong, and a wrong *L* misframes the ring until the next reset of that ring or
of the link domain. The completeness rule still keeps the head inside the
committed entries. This needs two upsets in one word between its write and its
read, and the known issues list it.

Counters and sticky pulses
--------------------------

The selector pulses one output for one cycle per event below. The register bank
counts each kind for the whole board and keeps a sticky bit per lane and per
link that the host clears. Drained frames and passes are not counted.

.. list-table:: Count pulses (``count_pulse``)
   :header-rows: 1

   * - Bit
     - Counts
   * - 0
     - good frames skipped as stale
   * - 1
     - damaged frames skipped because their ID is not E or they have no ID
   * - 2
     - classified frames with *crc error* or *code error*
   * - 3
     - classified frames with *size error*
   * - 4
     - classified frames with *cut* or *lost*
   * - 5
     - decisions with a copy NEWER
   * - 6
     - decisions by the skew timeout
   * - 7
     - decisions by the event timeout, where neither of the other rules held
   * - 8
     - entries offered with ``missing``
   * - 9
     - entries offered with ``damaged``

.. list-table:: Sticky pulses
   :header-rows: 1

   * - Output
     - Pulses when
   * - ``sticky_copy[0]``, ``sticky_copy[1]``
     - the copy's outcome at a decision is not GOOD, except DOWN while its
       lane is masked, or a frame of the copy is skipped as stale or damaged
   * - ``sticky_link``
     - an entry is offered with ``missing`` or ``damaged``

Ports
-----

.. list-table:: ``link_selector`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst_tmr[2:0]``, ``rst``
     - in
     - link clock, the reset copies of the protected registers, and the
       voted reset
   * - ``event_valid``, ``event_l1id[23:0]``, ``event_window[23:0]``
     - in
     - E and W from the sequencer
   * - ``event_timeout``, ``skew_tick``
     - in
     - event timeout level and prescaler tick from the sequencer
   * - ``skew_timeout[2:0]``, ``resync``
     - in
     - SKEW_TIMEOUT and the timing unit's resync level
   * - ``ring_raddr[1:0][9:0]``
     - out
     - read address of each ring, index 0 for copy A
   * - ``ring_rdata[1:0][31:0]``
     - in
     - raw codeword of each ring, two cycles after the address
   * - ``ring_commit[1:0][9:0]``, ``ring_clear[1:0]``
     - in
     - voted commit follower in binary, and the ring's reset request
   * - ``ring_release[1:0][9:0]``
     - out
     - voted release pointer in binary
   * - ``lane_aligned[1:0]``, ``lane_mask[1:0]``
     - in
     - synchronized aligned level and LANE_MASK bit of each lane
   * - ``entry_valid``, ``entry_ready``, ``entry``
     - out, in, out
     - commit entry (``pf_pkg::commit_entry_t``)
   * - ``rd_req``, ``rd_copy``, ``rd_addr[9:0]``
     - in
     - router read request
   * - ``rd_data[25:0]``, ``rd_double``
     - out
     - decoded word and its uncorrectable flag, ``READ_LATENCY`` cycles after
       the request
   * - ``release_event``
     - in
     - the router has placed the taken event
   * - ``count_pulse[9:0]``, ``sticky_copy[1:0]``, ``sticky_link``
     - out
     - event pulses (Counters and sticky pulses)
   * - ``ram_single``, ``ram_double``
     - out
     - corrected and uncorrectable words read

The window is the same for all sixteen selectors, so the sequencer forms it
once from ``newest_l1id`` and each selector takes ``event_window``, which saves
a 24-bit subtractor per selector.

.. list-table:: ``event_sequencer`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst_tmr[2:0]``, ``rst``
     - in
     - link clock and resets
   * - ``event_valid``, ``event_desc``, ``event_pop``
     - in, in, out
     - second read head of the timing unit's accept queue, first word fall
       through, popped in the cycle of the take
   * - ``newest_l1id[23:0]``
     - in
     - Level-1 ID of the newest accept in the link domain
   * - ``entry_take``
     - in
     - the router takes the sixteen entries in this cycle
   * - ``event_timeout_ticks[7:0]``, ``resync``
     - in
     - EVENT_TIMEOUT and the resync level
   * - ``select_valid``, ``select_l1id[23:0]``, ``select_window[23:0]``
     - out
     - E and W for every selector's ``event_valid``, ``event_l1id`` and
       ``event_window``
   * - ``event_timeout``, ``skew_tick``
     - out
     - to every selector

``TICK_BITS`` (6) sets the prescaler to 2\ :sup:`TICK_BITS` link cycles. A
testbench can set it lower to shorten the timeouts. The sequencer pops nothing
while ``resync`` is high, because the timing unit empties the queue itself.

Protected state
---------------

.. list-table:: Triplicated bits per selector
   :header-rows: 1

   * - Register
     - Bits
   * - head pointers
     - 20
   * - release pointers
     - 20
   * - what each copy holds (nothing, candidate, damaged candidate, NEWER)
     - 4
   * - pass pending per copy
     - 2
   * - entry offered, event taken
     - 2
   * - skew count
     - 3
   * - record read (busy, R0 or R1, age, copy)
     - 6
   * - kept copy of the event being placed
     - 1
   * - total
     - 58

The sequencer holds 15 more, shared by the sixteen selectors: the prescaler
(6), the event timer (8) and the valid bit of E (1). Everything else is
datapath: the entry, the R0 compare results, the damaged kind of each copy,
the decoded word and the pulses. An upset there can spoil the outcome of one
event and does not move a pointer.

Protocol models
---------------

Two Murphi models in ``murphi/`` were checked with rumur before the RTL was
written, and again after it. You run them with ``make model``, which builds
each verifier with ``cc -O2 -mcx16``, runs it with four threads and fails on
any error or on a run longer than five minutes. ``make -f murphi/model.mk
model-broken`` builds every planted fault listed in ``murphi/planted.txt`` and
fails unless each one stops with its own message.

``selector_msg.m`` is the model of the messages. Each rule is one step of one
party: an accept with its frame on each lane (good, damaged, with a wrong ID,
behind a frame without an ID, lost, or owed and sent later), a step of either
commit follower, a step of either release follower, a record read with its classification, drain or pass,
the decision by each of its three rules, the router's take, its read and its
release, lane loss, a mask, an ECR, a reset of one lane side and a reset of the
link domain with its resync. A message that arrives where the receiving state
does not expect it is an assertion failure: a record that is not at the head,
a release with no event taken, a release pointer beyond the written entries.

``selector_pipe.m`` is the model of the selector's pipeline. One rule is one
link cycle, and every register takes its next value from the values at the
start of the cycle, as in ``link_selector.sv``: the record read state and its
age, the three stages of the read port with the copy select, R0 and R1 as they
arrive, the action one cycle after R1, the holdings, passes, the decision, the
take, the release pointers and the release followers. The router's read has
priority in every cycle. The router, the accepts, the commit followers and the
event timeout are inputs chosen anew in every cycle.

.. list-table:: What the models check
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - the lane never writes past its free entries or frees an unreleased
       entry, and the router never reads an entry behind the release pointer
   * - data
     - a good candidate and a good kept frame belong to E, a NEWER frame
       belongs to a later accept in the queue, and no frame without an ID is
       a candidate or kept. In the pipeline model every word that the selector
       or the router takes is the word it asked for.
   * - order
     - every taken entry is for the accept after the one taken before
   * - deadlock
     - in every state in which nothing but the environment can move, E can
       still be decided (no pending pass that cannot complete)
   * - framing
     - the head stays between the release pointer and the commit follower,
       and a record is found at the head whenever it is read
   * - pipeline hazard
     - no entry says LATE for a copy that holds a candidate at the take

.. list-table:: Model sizes
   :header-rows: 1

   * - Size
     - Message model
     - Pipeline model
     - Design
   * - Level-1 ID
     - modulo 8
     - modulo 8
     - modulo 2\ :sup:`24`
   * - accepts in the queue
     - 2
     - 2
     - 512
   * - ring entries
     - 4 (3 usable)
     - 6 (5 usable)
     - 1,024
   * - good frame
     - record and one word
     - R0, R1 and one word
     - R0, R1 and 4 to 244 words
   * - damaged frame
     - record alone
     - R0, R1 and one word
     - R0, R1 and 1 to 244 words
   * - frame without an ID
     - record alone, followed by the whole frame, into an empty ring
     - R0 and R1 alone
     - R0 and R1 (*L* = 0)

The IDs are kept relative to the ID of the next accept, and the ring positions
of the message model relative to the release follower, so that translations of
the IDs and rotations of a ring are one state each.

The models leave out, and so do not check:

* frame contents and the size, link and CRC checks, which reach the selector
  only as record flags,
* the skew timeout in the pipeline model, where the event timeout stands for
  both,
* lane loss, masks, resets and frames sent late in the pipeline model,
  damaged frames and frames without an ID on lane B there, and the router's
  reads of a damaged kept frame,
* in the message model, loss of alignment on lane A, masks on lane B, damaged
  frames with the right ID on lane A, frames with a wrong ID or without an ID
  on lane B, and frames without an ID into a ring that holds frames, where the
  whole frame behind would be cut,
* busy, the cut at a full ring beyond the one entry of the message model, and
  the counters and sticky pulses.

Both models assume what the design's timing gives. The commit followers catch
up before the next accept, because a follower needs at most 2.05 µs and the ID
space is far wider than the accepts that fit in that time. A timeout in the
message model expires only when a copy that holds nothing has read every
frame written to its ring, and in the pipeline model only when no stale frame
or frame without an ID waits at a head, because the timeouts last thousands of
cycles and the reads a few. An ECR comes only when every frame not yet passed belongs to an accept
in the queue, and every accept in the queue to the current period, which is
what a period longer than the backlog gives. ``LOOSE_ECR`` drops that
assumption and shows the open case under ECR and the Level-1 ID wrap.

.. list-table:: Planted faults
   :header-rows: 1

   * - Model
     - Fault
     - Caught by
   * - message 1
     - the release pointer follows the head while an event is placed
     - router read a released entry
   * - message 2
     - the lane fills the entry it must keep free
     - lane wrote past its free entries
   * - message 3
     - a damaged frame is classified by its ID like a good one (DR-16)
     - NEWER frame belongs to a later pending accept
   * - message 4
     - the kept start is taken from the other copy's head
     - kept frame is not a frame of E
   * - message 5
     - a frame counts as soon as its record is visible
     - head between release and commit follower
   * - message 6
     - the queue is not popped at the take
     - entry out of order
   * - message 7
     - a frame counts only when the follower is exactly at its end
     - no deadlock
   * - message 8
     - a frame without an ID is classified by its ID field
     - candidate has an ID
   * - message ``LOOSE_ECR``
     - a period shorter than the backlog
     - good candidate belongs to E
   * - pipeline 1
     - the release pointer follows the head while an event is placed
     - router read a released entry
   * - pipeline 2
     - R1 is taken one cycle early
     - selector took a word of another read
   * - pipeline 3
     - the own copy is selected one stage late
     - read returned the wrong word
   * - pipeline 4
     - the decision is taken in the cycle of a classification
     - entry outcome differs from the holding
   * - pipeline 5
     - the lane's release follower steps toward the head
     - lane freed an unreleased entry
   * - pipeline 6
     - the queue is not popped at the take
     - entry out of order
   * - pipeline 7
     - a pass is never chosen
     - no deadlock
   * - pipeline 8
     - a frame with *L* = 0 is classified by its ID field
     - kept frame is not a frame of E

Findings
~~~~~~~~

The message model found two faults in the first rules, and both are fixed in
the rules above. A reset of lane B while event 51 was offered with B kept set
the spoil flag, and the release of event 50 cleared it before the take, so
the router read event 51 from a cleared ring without ``rd_double`` (case
``lane_reset_offered``). The offered entry and the placed event now keep a
flag each. A masked copy counted as down while its ring still held frames, so
E was decided, the frames stayed, and after an ECR one of them met a later
accept with the same ID. A masked copy is now down only when its ring is empty
(case ``mask_with_frames``). The model also gave the open case of a short ECR
period (case ``ecr_short_period``). Other traces on the way showed
assumptions the model lacked, not faults of the rules: IDs that wrapped in
the small ID space while frames waited, and timeouts that expired before any
record was read. They are now stated above.

The pipeline model was written with the decision suppressed in the cycle of a
classification, and its fault 4 shows why: a timeout in the cycle that R1
makes a copy a candidate gives an entry that says LATE for a frame that the
take then passes. The replay of the test cases against the RTL, with a short
bench kept outside the repository, found two more faults that the models did
not. With copy A chosen first, a frame of A whose follower lagged was read
again and again and held off copy B, which the alternation between the copies
now prevents (case ``follower_lag``). A take in the cycle of a release cleared
the new event's taken state, which the order of the two now prevents. The
pipeline model lets the router take or release in one cycle, never both, and
its followers catch up before the next accept, so neither fault could show
there.

Fault 8 of each model gives a trace in which a record with *L* = 0 whose ID
field equals E is taken as a damaged candidate. The unit bench replays the case
as ``lost_before_h0``.

The figures below come from ``make -f murphi/model.mk model MODEL_THREADS=4``
and ``make -f murphi/model.mk model-broken`` with the same setting, on the
models of this revision, on a 15-core machine shared with other builds.

.. list-table:: Model runs
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ``selector_msg``
     - 19,510,800
     - 203,257,008
     - 234 s
   * - ``selector_pipe``
     - 3,326,899
     - 23,240,246
     - 94 s

Every one of the seventeen planted faults was caught, after 214 to 29,440
states.

Test cases
----------

``tests/cases/selector/`` holds one text file per case, written by hand. A
line starting with ``#`` is a comment, and the comment at the top of each file
says what the case shows and which model it came from. Cycle 0 is the first
cycle after the resets are released. Lanes start aligned and unmasked, and
``resync`` starts low. The router takes an entry as soon as it is offered,
reads words of the kept frame while it places the event, and pulses
``release_event`` PLACE cycles after the take.

.. list-table:: Case file lines
   :header-rows: 1

   * - Line
     - Meaning
   * - ``case NAME``
     - the case name
   * - ``tick N``, ``skew N``, ``event N``, ``place N``
     - link cycles per tick (2\ :sup:`TICK_BITS`), SKEW_TIMEOUT and
       EVENT_TIMEOUT in ticks, and cycles from a take to the release (defaults
       64, 5, 64 and 20)
   * - ``C accept ID``
     - an accept with Level-1 ID ID (hex) joins the queue in cycle C and
       becomes ``newest_l1id``
   * - ``C frame COPY ID NC NT FLAGS``
     - a frame is committed to ring COPY (``a`` or ``b``) in cycle C, with R0
       and R1 as in the data formats chapter, *x* = ID, kept counts NC and NT
       in R1, *L* = 4 + 2(NC + NT), and FLAGS ``-`` or a comma list of
       ``crc``, ``code``, ``size``, ``cut``, ``lost`` and ``truncated``
   * - ``C follower COPY N``
     - from cycle C the commit follower of COPY steps N entries per cycle
       toward the end of the committed frames (1 at the start, 0 holds it)
   * - ``C mask COPY 0|1``, ``C aligned COPY 0|1``, ``C clear COPY 0|1``,
       ``C resync 0|1``
     - ``lane_mask``, ``lane_aligned``, ``ring_clear`` or ``resync`` takes the
       value from cycle C on. A ring that is cleared starts again at entry 0.
   * - ``run N``
     - run N cycles in all
   * - ``expect ID KEPT OUTCOME_A OUTCOME_B [spoiled]``
     - the next entry taken is for ID, with ``event_low`` = ID[3:0], kept copy
       ``a``, ``b`` or ``none``, and the two outcomes by name. ``spoiled``
       means that every router read of it returns ``rd_double``.
   * - ``count NAME N``
     - the pulses of one kind add up to N after the run: ``stale``,
       ``damaged``, ``crc``, ``size``, ``cut``, ``newer``, ``skew``,
       ``timeout``, ``missing`` or ``damaged_entry``, in the order of the
       count pulse table
   * - ``release COPY N``
     - ``ring_release`` of COPY after the run

Entries must match in number and order. The 13 cases were replayed against
``link_selector.sv`` and ``event_sequencer.sv`` with the short bench kept
outside the repository (Verilator 5, ``TICK_BITS`` 2), and all 13 passed after
the two fixes under Findings. That bench is not the unit bench and checks only
the lines above.

Resources and timing
--------------------

One selector was synthesized alone and placed and routed out of context with
these commands, read from ``stat`` and from the nextpnr log. COMB is LUT4 + 2
× CCU2C + 6 × TRELLIS_DPR16X4.

.. code-block:: sh

   yosys -p "read_slang -D SYNTHESIS flow/tmr_cells_bb.sv rtl/pkg/pf_pkg.sv \
     rtl/common/tmr_pkg.sv rtl/common/ecc_pkg.sv rtl/common/tmr_reg.sv \
     rtl/common/ecc_ram.sv rtl/select/ring_decoder.sv \
     rtl/select/link_selector.sv --top link_selector; \
     synth_ecp5 -top link_selector -json link_selector.json; stat"
   nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
     --freq 96 --seed 1 --json link_selector.json

``ecc_ram.sv`` is read for the ``LUT4`` declaration and ``ecc_check_tree``.
The sequencer was read the same way from ``rtl/select/event_sequencer.sv``
with ``--top event_sequencer``.

.. list-table:: Out-of-context results
   :header-rows: 1

   * - Item
     - ``link_selector``
     - ``event_sequencer``
   * - LUT4
     - 554
     - 68
   * - CCU2C
     - 44
     - 23
   * - TRELLIS_FF
     - 305
     - 93
   * - COMB
     - 642
     - 114
   * - DP16KD, MULT18X18D
     - 0, 0
     - 0, 0
   * - protected bits (``flow/check_tmr.py``)
     - 58
     - 15
   * - Fmax at 96 MHz, seeds 1, 2, 3
     - 103.41, 103.15, 102.36 MHz
     - 205.00, 208.94, 205.93 MHz

Every run meets the 96 MHz target. On all three seeds the slowest selector
path runs from a vote of the head pointer through the R1 address adder and
the commit distance into the ``complete`` register (9.7 to 9.8 ns, about 60%
routing).

The selector does not meet its budget of about 300 logic cells, or 345 with
the decoder. Sixteen selectors and one sequencer take about 10,390 cells
against 4,800. The parts were measured by removing each from a copy of the RTL
and synthesizing it again.

.. list-table:: Where the selector's cells go
   :header-rows: 1

   * - Part
     - COMB
   * - SECDED decoder and the copy select in front of it
     - about 100 (71 and 32 when synthesized alone)
   * - votes of the 58 protected bits, one LUT4 each
     - 58
   * - classification (24-bit distance, window compare, zero test)
     - about 60
   * - record read, completeness, pointer adders and address select
     - about 120
   * - next state of the pointers, holdings and passes, the decision, the
       entry and the pulses
     - about 300

ABC moves the LUT4 count of the same logic by up to about 60 from one
formulation to the next: two pieces of RTL that differ only in an unused wire
gave 486 and 550 LUT4, and writing two selects as ``if`` statements for Icarus
gave 554. The votes are instantiated as ``LUT4`` cells, because
ABC otherwise folds each majority into every consumer of the bit and builds
wide LUTs from the three copies. That took the count from 822 LUT4 to 578.
Synthesized with ``-nowidelut`` the same RTL needs 467 LUT4, so about 80 LUT4
go to wide-LUT mapping that the flow's settings choose.
