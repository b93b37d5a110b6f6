Lane receiver
=============

Each of the 32 lanes has its own receiver (``rtl/lane/lane_receiver.sv``). It
takes the four bits that the IDDRX2F of its pad delivers on every cycle of the
side's SCLK (120.24 MHz), finds the best DELAYF setting, aligns the bit stream
to 10-bit symbols on the K28.5 comma, decodes 8b/10b with a running-disparity
check, parses the frames of the front-end link and writes 26-bit lane words into
a 16-entry crossing FIFO. The link selector reads the other side of that FIFO on
the link clock. The lane status (aligned, chosen tap and three error counters) is
also delivered on the link clock. The frame and lane word formats are those of
the data formats chapter.

The sixteen receivers of a side share one side block (``rtl/lane/lane_side.sv``).
It gives every receiver of the side the slot timing of the phase scan, keeps the
run bookkeeping of every lane's scan and brings each clock's reset into the other
clock for the crossing FIFOs. It can also hold the crossing FIFOs of its lanes,
four lanes to a block RAM.

The I/O cells are outside the receiver. You connect ``rx_bits[0]`` to the
IDDRX2F output Q0 and so on up to Q3. Q0 must carry the earliest bit of the
four, which is what the project's IDDRX2F model does. The receiver drives the
DELAYF of the same pad through ``delay_loadn``, ``delay_move`` and
``delay_direction`` and reads its ``CFLAG``.

Normal operation
----------------

Phase alignment
~~~~~~~~~~~~~~~

After reset, and again after every loss of word lock while aligned, the receiver
scans the DELAYF. At every tap it lets the word aligner settle and then watches
for symbols that are not valid code words at the running disparity over a fixed
window. A tap whose window holds no such error is good. The receiver keeps the
longest run of consecutive good taps, reloads the delay, steps it up to the
centre of that run and checks the result over one more window before it declares
the lane aligned. The error count is kept only as far as zero or not zero,
because nothing else decides a tap.

Every receiver of a side works on one time base, the slot, which the side block
provides. A slot is a step of 9 cycles, a settle of 240 cycles and an error
window of 1,025 cycles. The settle is nearly three times the longest word lock.
Each receiver keeps its own phase and tap counter, and the side block keeps the
run bookkeeping of each lane apart. Every lane that needs a scan therefore starts
one at the next slot, whatever the other lanes are doing, and a lane that is
aligned never touches its delay.

A scan takes one slot per tap. The step of the first slot reloads the delay with
``LOADN`` low for nine cycles (tap 0), and the step of each later slot moves it
up one tap. The scan stops after tap 127 or as soon as ``CFLAG`` is seen, so a
delay line with fewer steps ends the scan early. The next slot is the centre
slot. Its step reloads the delay, and from the third nine-cycle tick of the slot
the delay moves up once per tick until it reaches the centre. The slot after that
confirms. If its window holds no error and the lane is still locked, the lane is
aligned at the end of the slot. Otherwise a new scan starts with the next slot.
If no tap was good, the reload of the centre slot starts the new scan at once.

Every move is a ``MOVE`` pulse of four cycles high with ``DIRECTION`` low, and
the DELAYF steps on its falling edge. The centre of a run of *n* taps starting
at *s* is *s* + ⌊(*n* − 1)/2⌋.

A tap step of 25 ps over 128 settings, as in the project's DELAYF model, spans
3.2 ns, which is 1.54 unit intervals of 2.079 ns, so every scan sees at least
one whole eye. The step size was not checked against the ECP5 data sheet. If the
real step is below 16.3 ps, the range is shorter than one unit interval and the
centre can sit on the edge of the range.

.. list-table:: Alignment steps and times (SCLK 8.317 ns)
   :header-rows: 1

   * - Step
     - Cycles
     - Time
   * - Step (reload or one move)
     - 9
     - 75 ns
   * - Settle at a tap
     - 240
     - 2.00 µs
   * - Error window at a tap
     - 1,025
     - 8.52 µs
   * - Slot
     - 1,274
     - 10.60 µs
   * - Scan of 128 taps
     - 163,072
     - 1.356 ms
   * - Centre slot and confirm slot
     - 2,548
     - 21.2 µs
   * - Whole alignment after reset
     - 1 + 130 × 1,274 = 165,621
     - 1.377 ms
   * - Whole alignment after a loss of lock, counted from the loss
     - 165,621 to 166,894
     - 1.377 to 1.388 ms

The side block leaves reset in the last cycle of a slot, so a lane that leaves
reset with it starts its scan in the next cycle. A lane that loses lock waits
for the end of the slot in progress, which is at most one slot. The centre moves
end at most 1,161 cycles into the centre slot, so the delay settles for at least
362 cycles before the confirm window.

The window of 1,025 cycles holds about 410 symbols or 4,100 bits at 480.96
Mb/s. A tap passes only when it shows no error in those bits, so a tap whose bit
error ratio is above about 10⁻³ is very likely to fail. The whole alignment
fits well inside the default REALIGN_TIMEOUT of 4,096 µs.

Word alignment
~~~~~~~~~~~~~~

The gearbox collects four bits per cycle and emits a 10-bit symbol whenever at
least ten unused bits are held, which is every 2 or 3 cycles (one symbol per 2.5
cycles on average). While the lane is not locked, every symbol that is not a
valid code word drops one bit (a bit slip), and the next two symbols are ignored
while the slip works its way through the pipeline. A valid symbol leaves the
alignment alone, so data inside a frame does not disturb a correct alignment.
After four K28.5 commas with no error in between, the lane is locked. In a
stream of idle commas the wrong offsets are each rejected within three symbols,
so lock takes at most about 34 symbols (0.7 µs).

A locked lane counts code errors. Each error adds one to a count of up to four,
and every 16 consecutive good symbols take one away. The fourth outstanding
error drops the lock. While the lane is aligned, that starts a new phase scan
and counts one lock loss.

Decoder
~~~~~~~

The decoder is built from the 5b/6b and 3b/4b tables of the code. A symbol is
accepted when its 6b block has two, three or four ones and is not 111100 or
000011, its 4b block has one, two or three ones, each block's disparity agrees
with the running disparity before it (the balanced 111000 and 1100 need a
negative one, 000111 and 0011 a positive one), and D.x.A7 or D.x.P7 is used
exactly where the code requires it. K28.y, K23.7, K27.7, K29.7 and K30.7 are
control characters. K28.5, K27.7 and K29.7 are recognised by their exact code
words. The running disparity is updated from every symbol, valid or not, so it
recovers after an error. An invalid code word and a disparity error are counted
alike as code errors.

The rules were compared with an encoder built from the same tables for all
1,024 code words at both running disparities: the accepted set is exactly the
268 characters at each disparity.

Frames and lane words
~~~~~~~~~~~~~~~~~~~~~

K27.7 opens a frame. Data characters are packed three to a word, most
significant byte first. Every word is held until the first character of the
next word arrives, because only K29.7 shows which word is T0. H0 is written
with tag 01 and later words with tag 00. On K29.7 at a word boundary the held
word is T0 and is written with tag 10 if its CRC field matches and with tag 11
otherwise. The CRC is computed one byte per symbol as each held word is released,
so it covers H0 to the last object word. The receiver counts words only as far as
the tags need it. The T0 word count and the object counts are checked by the
link selector.

A frame that is cut ends with one word of tag 11 and data 0, written before any
other word. A frame is cut by a code error, by any control character other than
K29.7, by K29.7 inside a word, by a new K27.7 (which then opens the next frame),
by the loss of alignment, by the mask and by a full FIFO. A frame that ends
before its second word is complete writes nothing, because its start was never
written, and its K29.7 counts as a code error.

Crossing FIFO and read port
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The FIFO is built into the receiver. Its 16 words of 26 data bits are held in
distributed RAM through ``ecc_ram`` with SECDED and a read latency of one link
cycle. ``FIFO_STYLE`` can place them in a block RAM of the lane or in a block RAM
of the side block shared by four lanes instead, as described at the end of this
section and in the next. Each side keeps its pointer as a 4-bit Gray count in a
``tmr_reg``, and the RAM is addressed by the Gray count itself. Each copy of a
pointer crosses to the other side on its own two-stage synchronizer, and the
three copies are voted there.

Because the pointers carry no wrap bit, at most 15 words are held at a time.
The full flag that the frame logic sees is a ``tmr_reg``. It is registered and
already counts the write under way, and the frame logic never decides two writes
in consecutive cycles, so the 15th word is the last one written and every write
that the flag allowed finds room.

The read port works in show-ahead fashion. ``rd_valid`` high means ``rd_word``
holds the next word, and ``rd_en`` with ``rd_valid`` takes it. ``rd_word`` is
the RAM's read register seen through the SECDED decoder, so it reaches the
consumer about five logic levels after a flip-flop, and the consumer must
register it before further logic of any depth. A word can be taken every third
link cycle, which is 24 M words/s against the 16.03 M words/s that a lane can
deliver.

With ``FIFO_STYLE`` set to ``block`` the words are held in one DP16KD per lane.
Its output comes about 5 ns after the clock, so the wrapper then registers the
decoded word (a read latency of two link cycles), and ``rd_word`` is that
register seen through the cut multiplexer. The fetch of the next word goes out
in the cycle that hands the head word over, so a word can still be taken every
third link cycle, and the first word into an empty FIFO is offered one cycle
later than with distributed RAM. The block RAM saves the 48 LUT4 equivalents of
the distributed RAM in every lane and costs 32 EBR for the 32 lanes. The EBR
scrubber does not visit these block RAMs. Every FIFO word is written before it is
read, and a word that waits is read within microseconds, so a scrub would find
nothing that the read does not correct.

Shared block RAM FIFO
~~~~~~~~~~~~~~~~~~~~~

With ``FIFO_STYLE`` set to ``shared`` in the receivers and ``SHARED_FIFO`` set in
their side block, the words of four lanes are held in one DP16KD of the side
block, so a side uses four and the design eight. Lane *i* of the side is member
*i* mod 4 of group ⌊*i*/4⌋, and its words sit at address 16 × member + write
pointer. One SECDED encoder and one decoder serve the four lanes. The pointers,
their synchronizers, the full flag and the read port stay in the receiver and
behave as above, except for the points below.

Each member has the write port in one SCLK cycle of four and the read port in
one link cycle of four (``fifo_read_turn``). The turns come from a 2-bit count
per clock in a ``tmr_reg`` of the side block.

The word that the frame logic writes is taken into a holding register of the
receiver one cycle after the decision and offered to the side block for the next
four SCLK cycles, one of which is the lane's write turn. The side block
registers the word of the member in turn and writes it into the block RAM one
cycle later. The write pointer moves at the end of the fourth cycle whatever the
turn, so the turn adds nothing to the spread of the write latency, and the word
is in the RAM at most one SCLK cycle after the pointer moves. The far side sees
a pointer no earlier than two link cycles after it moves, so the word is always
in the RAM before it can be read. The full flag stays high while the holding
register is occupied. Three symbols take at least seven SCLK cycles, so a data
or end word always finds the register free. A cut word that finds it occupied is
owed and written later, as for a full FIFO, and the first word of a new frame
that finds it occupied drops that frame whole.

A fetch goes out at the lane's read turn. The block RAM output is registered
before the decoder and the decoded word is registered again, so the word reaches
the receiver three link cycles after the turn and is loaded into its head
register. ``rd_word`` comes straight from that register, and the tag 11 word of
a cut is loaded into it as well. A word can be taken at most every fourth link
cycle, which is 18.0 M words/s against the 16.03 M words/s that a lane can
deliver. Together with the four cycles of the write side, a word is offered four
to eight link cycles later than with distributed RAM, and the read turn can put
up to three link cycles more between the two copies of a link than FIFOs of
their own would. A fetch that is in flight when either reset arrives is dropped
when it returns. ``fifo_corrected`` and ``fifo_uncorrectable`` pulse in the
cycle that the word reaches the lane.

The block RAMs of the side block, like that of the single-lane block style, are
not visited by the EBR scrubber, because every word is written before it is read
and is read within microseconds.

Status and counters
~~~~~~~~~~~~~~~~~~~

``aligned`` is high from the end of a successful confirm window until the lane
loses word lock or is reset. ``tap`` is the tap chosen by the last scan. It is
held while a new scan runs. The three counters saturate at 255 and are cleared
by ``clear_counters`` or a link clock reset.

.. list-table:: Counters
   :header-rows: 1

   * - Counter
     - Counts
   * - ``code_errors``
     - invalid code words, disparity errors, control characters out of place and
       K29.7 inside a word, all only while aligned. Characters out of place are
       not counted while the lane is masked.
   * - ``crc_errors``
     - T0 words whose CRC field does not match, while aligned
   * - ``lock_losses``
     - losses of word lock while aligned

Each counter is kept on the link clock only. Code errors cross as a two-bit
Gray count and CRC errors as a toggle. Each triplicated copy has its own
two-stage synchronizer, and the copies are voted on the link side, where every
change of the voted value adds to its counter. The Gray count lets two code
errors in one link cycle be counted.

The event registers on the lane side are cleared by the link reset, taken into
the lane clock, and never by the lane reset. A lane reset therefore cannot add a
count, and after a link reset both sides start from zero together. Every event
on the lane side is counted, including those of the first and last cycles of an
alignment.

A lock loss is counted on the link side where ``aligned``, as seen through its
synchronizer, falls. Only a lock loss and a reset take ``aligned`` down. A lane
reset is seen on the link side at once, through ``sclk_rst_in_link``, and
``aligned`` two link cycles later, so a fall while that reset is seen is not
counted.

Special cases
-------------

Mask
~~~~

``mask`` is taken into the SCLK domain through two flip-flops. A masked lane
starts no frame and writes nothing. If a frame is open when the mask is set, it
is ended with tag 11. Clearing the mask takes effect at the next K27.7, so a
frame that started while the lane was masked is never written. Alignment,
status and symbol error counting go on while the lane is masked.

Resets
~~~~~~

The receiver has one reset per clock, each as three copies for the triplicated
registers (``sclk_rst_tmr``, ``link_rst_tmr``) and one voted copy for the
others (``sclk_rst``, ``link_rst``). A reset of either side clears the FIFO as
one unit, and both FIFO ports refuse transfers until both sides are out of
reset. Each reset reaches the other clock through the side block
(``link_rst_in_sclk``, ``sclk_rst_in_link``), so the side block must take the
same two resets as the receivers of its side.

.. list-table:: Reset of one side alone
   :header-rows: 1

   * - Reset
     - Lane clock side
     - Link clock side
   * - SCLK
     - The receiver starts a new phase scan with the next slot. A frame in
       progress is dropped.
     - If the last word handed over was a start or data word, the read port
       offers one word of tag 11 and data 0. Words still in the FIFO are lost.
       The counters keep their values, and ``aligned`` falls without a lock loss
       being counted.
   * - link
     - A frame in progress is dropped without an end word, and frames start
       again at the next K27.7 once the FIFO is out of reset. Alignment is kept.
     - Counters, status and the read port are cleared, together with the link
       selector that shares the reset.

The tag 11 word that the read port offers after an SCLK reset comes from the
link side itself, so it is offered while the FIFO is still in reset. An end word
that was already waiting in the read register is delivered instead.

Full FIFO and uncorrectable words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the FIFO has no room for a word of an open frame, the frame is cut and its
tag 11 word is written as soon as there is room. A frame whose start finds no
room is dropped whole. A word that the FIFO reports as uncorrectable ends an
open frame with tag 11, or is dropped outside a frame, and the read port then
drops every word up to the next start. ``fifo_corrected`` and
``fifo_uncorrectable`` pulse once per corrected or uncorrectable word.

Protection
~~~~~~~~~~

The alignment phase, tap counter, gearbox fill, running disparity, lock and
error counts, frame state, aligned level, full flag and event counts on the SCLK
side, the counters, read-port state, last seen event values and last seen
aligned level on the link side,
and both FIFO pointers are ``tmr_reg`` cells. The synchronizers of the pointers,
the events and ``aligned`` carry three chains each. Together these are 98
protected bits held in 294 flip-flops, as ``flow/check_tmr.py`` counts them, and
100 with a block RAM FIFO, whose wrapper and fetch add one stage each. With the
shared FIFO the receiver has 102, because the write age (three bits) and the
fetch and drop flags take the place of the wrapper's stage. The side block adds
26 protected bits in 78 flip-flops for its side, and 42 with the shared FIFOs,
whose turn counts and read stages add 16.

``sclk_mismatch`` and ``link_mismatch`` are tied low. The top level leaves them
open, and the comparators cost about a tenth of the lane's logic.

The window error flag and record flag, the data path (history, code word,
symbol, word, CRC and FIFO write registers, and the holding and head registers of
the shared FIFO), the mask and CFLAG synchronizers, the DELAYF control registers
and the read register are single registers. An
upset there can spoil one frame, one tap decision or one scan, which the confirm
window and the next loss of lock catch. The delay setting itself is held in the
DELAYF, which cannot be triplicated.

Ports
-----

.. list-table:: Parameters
   :header-rows: 1

   * - Name
     - Default
     - Meaning
   * - ``TAPS``
     - 128
     - DELAYF settings scanned
   * - ``COUNT_WIDTH``
     - 8
     - width of each counter
   * - ``FIFO_DEPTH``
     - 16
     - crossing FIFO entries
   * - ``FIFO_STYLE``
     - ``"distributed"``
     - ``"distributed"``, ``"block"`` or ``"shared"``, the RAM that holds the FIFO

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Meaning
   * - ``sclk``
     - in
     -
     - divided lane clock of the side, 120.24 MHz
   * - ``sclk_rst_tmr[2:0]``, ``sclk_rst``
     - in
     - sclk
     - lane reset, three copies and the voted copy, asynchronous assertion
   * - ``scan_step``, ``scan_walk``, ``scan_walk_end``, ``scan_pulse``,
       ``scan_tick_end``, ``scan_measure``, ``scan_slot_end``
     - in
     - sclk
     - slot timing from the side block
   * - ``scan_tap[6:0]``, ``scan_bad``, ``scan_record``
     - out
     - sclk
     - tap counter, window result and record flag, to the side block
   * - ``scan_centre[6:0]``, ``scan_found``
     - in
     - sclk
     - centre of the best run and whether any tap was good, from the side block
   * - ``link_rst_in_sclk[2:0]``
     - in
     - sclk
     - link reset seen in SCLK, from the side block
   * - ``rx_bits[3:0]``
     - in
     - sclk
     - IDDRX2F Q3 to Q0, bit 0 earliest
   * - ``delay_loadn``, ``delay_move``, ``delay_direction``
     - out
     - sclk
     - DELAYF controls, registered (direction is always 0, upward)
   * - ``delay_cflag``
     - in
     - async
     - DELAYF CFLAG, synchronized inside
   * - ``sclk_mismatch``
     - out
     - sclk
     - tied low
   * - ``link_clk``
     - in
     -
     - link clock, 72.144 MHz
   * - ``link_rst_tmr[2:0]``, ``link_rst``
     - in
     - link
     - link reset, three copies and the voted copy
   * - ``sclk_rst_in_link[2:0]``
     - in
     - link
     - lane reset seen in the link clock, from the side block
   * - ``mask``
     - in
     - link
     - 1 masks the lane (LANE_MASK bit)
   * - ``clear_counters``
     - in
     - link
     - one-cycle pulse that clears the three counters
   * - ``rd_en``
     - in
     - link
     - takes ``rd_word`` when ``rd_valid`` is high
   * - ``rd_word[25:0]``
     - out
     - link
     - lane word, tag in [25:24]
   * - ``rd_valid``
     - out
     - link
     - ``rd_word`` holds a word
   * - ``aligned``
     - out
     - link
     - lane aligned (LANE_ALIGNED bit)
   * - ``tap[6:0]``
     - out
     - link
     - DELAYF tap chosen by the last scan
   * - ``code_errors``, ``crc_errors``, ``lock_losses``
     - out
     - link
     - saturating counters, ``COUNT_WIDTH`` bits each
   * - ``fifo_corrected``, ``fifo_uncorrectable``
     - out
     - link
     - one pulse per corrected or uncorrectable FIFO word
   * - ``fifo_write_valid``, ``fifo_write_address[3:0]``, ``fifo_write_word[25:0]``
     - out
     - sclk
     - shared FIFO: word held for writing, its write pointer and the word
   * - ``fifo_read_request``, ``fifo_read_address[3:0]``
     - out
     - link
     - shared FIFO: fetch wanted, and the read pointer
   * - ``fifo_read_turn``
     - in
     - link
     - shared FIFO: the lane's read turn
   * - ``fifo_read_valid``, ``fifo_read_word[25:0]``, ``fifo_read_single``,
       ``fifo_read_double``
     - in
     - link
     - shared FIFO: decoded word for this lane, and its SECDED flags
   * - ``link_mismatch``
     - out
     - link
     - tied low

Clock crossings
~~~~~~~~~~~~~~~

.. list-table:: Crossings
   :header-rows: 1

   * - Signal
     - From, to
     - Method
   * - lane words
     - sclk to link
     - FIFO with 4-bit Gray pointers, two-stage synchronizer per copy, voted
   * - code and CRC events
     - sclk to link
     - two-bit Gray count and a toggle, two-stage synchronizer per copy, voted
   * - aligned
     - sclk to link
     - two-stage synchronizer per copy, voted
   * - either reset
     - each way
     - two-stage reset synchronizer per copy, one pair per side in the side block
   * - ``tap``
     - sclk to link
     - held data, loaded while ``aligned`` is seen and held still for at least
       eighteen SCLK cycles after it falls, so its routed delay must stay below
       one link period
   * - ``mask``
     - link to sclk
     - two-stage synchronizer

Side block
----------

The side block (``lane_side``) serves the sixteen receivers of one side. One
instance per side takes the side's SCLK and lane reset and the link clock and
link reset, exactly the resets that its receivers take. Receiver *i* of the side
connects to element *i* of the block's lane ports.

Slot timing
~~~~~~~~~~~

The block counts slots of 9 + ``SETTLE_CYCLES`` + ``WINDOW_CYCLES`` SCLK
cycles, 1,274 with the defaults, and divides each slot into ticks of nine
cycles that start with the slot. With *s* the cycle within the slot (0 to 1,273)
and *k* = *s* mod 9 the cycle within the tick, the outputs in the SCLK cycle are
as follows.

.. list-table:: Slot timing outputs
   :header-rows: 1

   * - Output
     - High when
     - Use in the receiver
   * - ``scan_step``
     - *s* < 9
     - reload or move of the delay
   * - ``scan_walk``
     - *s* < 18
     - bookkeeping walk, no centre move, window result held
   * - ``scan_walk_end``
     - *s* = 17
     - tap counter update and found check after the walk
   * - ``scan_pulse``
     - 4 ≤ *k* ≤ 7
     - ``MOVE`` high, one cycle later at the pin
   * - ``scan_tick_end``
     - *k* = 8
     - tap counter update after a centre move
   * - ``scan_measure``
     - *s* ≥ 9 + ``SETTLE_CYCLES``
     - error window (1,025 cycles)
   * - ``scan_slot_end``
     - *s* = 1,273
     - tap decision, end of the centre and confirm slots

While the lane reset is asserted, and in the first cycle after it ends, the
block is in the last cycle of a slot (*s* = 1,273, so ``scan_measure`` and
``scan_slot_end`` are high and the other five low). The next cycle is *s* = 0.
The slot repeats without a gap, whether or not any lane is scanning. The last
tick of a slot is cut short after five cycles (*k* = 0 to 4).

The seven outputs come straight from flip-flops. The slot count, the tick count
and the seven flags are one ``tmr_reg`` of 22 bits, reset by ``sclk_rst_tmr``,
so a single upset in any copy changes no output.

Run bookkeeping
~~~~~~~~~~~~~~~

A receiver raises ``scan_record`` at the end of every slot in which it measured a
tap, and holds ``scan_tap`` (the tap just measured) and ``scan_bad`` (its window
saw an error) steady until ``scan_walk_end``. In cycle *s* = *i* of every slot,
for *i* from 0 to ``LANES`` − 1, the block samples these three inputs of lane
*i*. If ``scan_record`` was high, it updates the lane in the next cycle, and
every lane is up to date when ``scan_walk_end`` is high.

For each lane the block holds a run length *r* and a best length *b* (8 bits
each), the centre ``scan_centre`` (7 bits) and ``scan_found``. With *t* the
sampled tap, a record at *t* = 0 starts a new scan.

.. list-table:: Update of lane *i* on a record
   :header-rows: 1

   * - Value
     - New value
   * - run length
     - 0 if ``scan_bad``, else 1 if *t* = 0, else *r* + 1. Call it *r'*.
   * - best length
     - *r'* if *r'* > *b₀*, else *b₀*, where *b₀* is 0 if *t* = 0 and *b*
       otherwise
   * - ``scan_centre``
     - *t* − ⌊*r'*/2⌋ if *r'* > *b₀*, else unchanged
   * - ``scan_found``
     - not ``scan_bad`` if *t* = 0, else ``scan_found`` or not ``scan_bad``

The four values of all lanes sit on a ring of registers that turns one place in
each cycle from *s* = 1 to *s* = ``LANES``, so the lane being updated is always
at its head. ``scan_centre`` and ``scan_found`` of lane *i* are read from place
*i* of the ring, so they hold the lane's values from *s* = ``LANES`` + 1 to the
end of the slot and are undefined while the ring turns. The receiver reads them
only outside the walk. Because *r* never exceeds *b* within a scan, the block
finds *r'* > *b₀* by testing *t* = 0 or *r* = *b* on a good tap. The bookkeeping
is held in single registers without reset. An upset there can spoil one scan,
which the confirm window catches. ``scan_centre`` and ``scan_found`` are
undefined until the lane's first record.

Reset crossing
~~~~~~~~~~~~~~

``link_rst_in_sclk[i]`` is ``link_rst_tmr[i]`` through a two-stage synchronizer
on SCLK, and ``sclk_rst_in_link[i]`` is ``sclk_rst_tmr[i]`` through a two-stage
synchronizer on the link clock, one chain per copy. Each output is set at once
when its reset copy is asserted and falls on the second clock edge of its own
clock after that copy is released. The receivers of the side use them to clear
and block their crossing FIFOs.

Shared crossing FIFOs
~~~~~~~~~~~~~~~~~~~~~

With ``SHARED_FIFO`` set, the block holds the crossing FIFOs of its lanes for
receivers whose ``FIFO_STYLE`` is ``shared``, one ``ecc_ram`` of 64 words in
block RAM (read latency three link cycles) for each group of four lanes. The
write turn of member *m* is the SCLK cycle in which the write count equals *m*,
and its read turn the link cycle in which the read count equals *m*. In its
write turn the member's ``fifo_write_valid``, ``fifo_write_address`` and
``fifo_write_word`` are registered and written in the next cycle, and its
``fifo_read_request`` and ``fifo_read_address`` go to the block RAM. A word read
in the turn of member *m* leaves the decoder three cycles later, when the read
count is *m* + 3 modulo 4, and is shown on ``fifo_read_valid`` of that member.
The counts are ``tmr_reg`` cells reset by ``sclk_rst_tmr`` and ``link_rst_tmr``.
Without ``SHARED_FIFO`` the FIFO ports are unused and their outputs are held at
zero.

.. list-table:: Side block parameters
   :header-rows: 1

   * - Name
     - Default
     - Meaning
   * - ``LANES``
     - 16
     - receivers served, 2, 4, 8 or 16
   * - ``SETTLE_CYCLES``
     - 240
     - settle at a tap, 18 or more
   * - ``WINDOW_CYCLES``
     - 1,025
     - error window at a tap, 16 or more
   * - ``SHARED_FIFO``
     - 0
     - 1 holds the lanes' crossing FIFOs in block RAM, 4 or more lanes
   * - ``FIFO_DEPTH``
     - 16
     - entries of each lane's FIFO, as in the receivers

.. list-table:: Side block ports
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Meaning
   * - ``sclk``
     - in
     -
     - divided lane clock of the side
   * - ``sclk_rst_tmr[2:0]``
     - in
     - sclk
     - lane reset of the side, three copies
   * - ``link_clk``
     - in
     -
     - link clock
   * - ``link_rst_tmr[2:0]``
     - in
     - link
     - link reset, three copies
   * - ``scan_step``, ``scan_walk``, ``scan_walk_end``, ``scan_pulse``,
       ``scan_tick_end``, ``scan_measure``, ``scan_slot_end``
     - out
     - sclk
     - slot timing, to every receiver of the side
   * - ``scan_tap[LANES]`` (7 bits each), ``scan_bad[LANES-1:0]``,
       ``scan_record[LANES-1:0]``
     - in
     - sclk
     - tap, window result and record flag of each receiver
   * - ``scan_centre[LANES]`` (7 bits each), ``scan_found[LANES-1:0]``
     - out
     - sclk
     - centre of the best run and found flag of each receiver
   * - ``fifo_write_valid``, ``fifo_write_address[LANES]``,
       ``fifo_write_word[LANES]``
     - in
     - sclk
     - shared FIFO write side of each receiver
   * - ``fifo_read_request``, ``fifo_read_address[LANES]``
     - in
     - link
     - shared FIFO read side of each receiver
   * - ``fifo_read_turn``, ``fifo_read_valid``, ``fifo_read_word[LANES]``,
       ``fifo_read_single``, ``fifo_read_double``
     - out
     - link
     - read turn of each receiver, and the decoded word with its flags
   * - ``link_rst_in_sclk[2:0]``
     - out
     - sclk
     - link reset seen in SCLK, three copies
   * - ``sclk_rst_in_link[2:0]``
     - out
     - link
     - lane reset seen in the link clock, three copies

A testbench of the block alone should check the period of every timing output
over several slots, the position of each within the slot and the tick, the values
during and just after reset, the release delay of each reset copy, and that
flipping any one copy of any bit of the timing register leaves every output
unchanged. For the bookkeeping it should drive records for several lanes in the
same slot with different taps and results, including a scan that restarts at tap
0 and a scan with no good tap, and compare ``scan_centre`` and ``scan_found`` of
every lane with the table above after each walk. The lane testbench covers one
receiver with its side block.

Resources and timing
--------------------

The figures below come from out-of-context runs. Synthesis is Yosys 0.69, read
from ``stat``::

  read_slang -D SYNTHESIS flow/tmr_cells_bb.sv flow/pins/io_cells_bb.sv \
    rtl/pkg/pf_pkg.sv rtl/common/tmr_pkg.sv rtl/common/ecc_pkg.sv \
    rtl/common/tmr_reg.sv rtl/common/sync_level.sv rtl/common/reset_sync_tmr.sv \
    rtl/common/ecc_ram.sv rtl/lane/lane_receiver.sv --top lane_receiver
  synth_ecp5 -top lane_receiver -json lane_receiver.json
  stat

The side block is read the same way from ``rtl/lane/lane_side.sv`` with ``--top
lane_side``. The other FIFO styles add ``-G FIFO_STYLE="block"`` or ``-G
FIFO_STYLE="shared"`` to the receiver's ``read_slang`` and ``-G SHARED_FIFO=1``
to the side block's. A logic cell count (COMB) is LUT4 + 2 × CCU2C + 6 ×
TRELLIS_DPR16X4, which is what the unit takes of the 83,640 logic cells of the
device.

.. list-table:: Resources
   :header-rows: 1

   * - Item
     - Receiver
     - Receiver, block RAM FIFO
     - Receiver, shared FIFO
     - Side block
     - Side block, shared FIFOs
   * - LUT4
     - 613
     - 631
     - 498
     - 242
     - 1,101
   * - CCU2C
     - 19
     - 19
     - 19
     - 30
     - 30
   * - TRELLIS_DPR16X4
     - 8
     - 0
     - 0
     - 0
     - 0
   * - TRELLIS_FF
     - 424
     - 426
     - 456
     - 472
     - 758
   * - DP16KD
     - 0
     - 1
     - 0
     - 0
     - 4
   * - MULT18X18D
     - 0
     - 0
     - 0
     - 0
     - 0
   * - COMB
     - 699
     - 669
     - 536
     - 302
     - 1,161
   * - Triplicated bits (``flow/check_tmr.py``)
     - 98
     - 100
     - 102
     - 26
     - 42

Thirty-two receivers and their two side blocks compare as follows. The earlier
design is the one before the shared FIFO and before the side block kept the
centre and found flag on its ring (708 and 397 logic cells, 424 and 476
flip-flops).

.. list-table:: Thirty-two lanes with two side blocks
   :header-rows: 1

   * - Design
     - COMB
     - TRELLIS_FF
     - DP16KD
   * - Earlier, distributed RAM
     - 23,450
     - 14,520
     - 0
   * - Distributed RAM
     - 22,972
     - 14,512
     - 0
   * - Shared FIFO
     - 19,474
     - 16,108
     - 8

The shared FIFO saves 3,976 logic cells (17 %) against the earlier design and
costs 1,588 flip-flops and eight EBR. In a lane it removes the distributed RAM,
the SECDED wrapper and the multiplexer of the cut word, and adds the holding and
head registers (52 flip-flops). In the side block each group of four lanes costs
about 215 logic cells (the write multiplexer, one encoder and one decoder) and 69
flip-flops (the registered write word and the decoded word). The ring of the
side block saves about 95 logic cells, because the centre and found flag no
longer need a load decode for every lane. The estimate of 7,680 LUT4 in the
requirements is not met. The LUT4 count moves by up to about 30 from one
synthesis to the next for changes that leave the logic equivalent, so
differences below that size are not significant.

Place and route is nextpnr-ecp5 0.11 with ``--85k --package CABGA554 --speed 7
--out-of-context --freq 96`` and a pre-pack script that constrains SCLK to 160
MHz and the link clock to 96 MHz (``ctx.addClock("sclk", 160)`` and
``ctx.addClock("link_clk", 96)``), on seeds 1 to 8.

.. list-table:: Fmax out of context (MHz)
   :header-rows: 1

   * - Seed
     - Receiver SCLK
     - Receiver link
     - Shared FIFO SCLK
     - Shared FIFO link
     - Side block SCLK
     - Side block shared SCLK
     - Side block shared link
   * - 1
     - 156.0
     - 133.4
     - 158.2
     - 158.6
     - 159.6
     - 173.3
     - 140.9
   * - 2
     - 151.8
     - 128.9
     - 158.1
     - 161.3
     - 167.9
     - 171.8
     - 141.6
   * - 3
     - 158.4
     - 127.5
     - 157.8
     - 169.0
     - 169.2
     - 173.2
     - 142.5
   * - 4
     - 160.0
     - 129.4
     - 161.5
     - 173.6
     - 172.2
     - 169.8
     - 133.9
   * - 5
     - 156.3
     - 123.4
     - 166.6
     - 162.2
     - 173.0
     - 172.9
     - 128.9
   * - 6
     - 160.4
     - 121.0
     - 160.8
     - 154.3
     - 180.5
     - 173.6
     - 141.6
   * - 7
     - 159.3
     - 128.5
     - 161.1
     - 165.3
     - 169.2
     - 172.2
     - 137.4
   * - 8
     - 158.0
     - 127.1
     - 158.6
     - 161.6
     - 174.4
     - 166.4
     - 138.4

Every run meets 120.24 MHz on SCLK and 72.144 MHz on the link clock, and every
run meets the 96 MHz margin on the link clock. The receiver meets the 160 MHz
margin on SCLK on seed 6 and misses it on seed 4 by less than 0.01 MHz, and with
the shared FIFO it meets it on seeds 4 to 7. The misses are up to 8.2 MHz. The
longest SCLK paths run from the code word register through the decoder into the
symbol register, from the phase and error counts of the lane state through the
alignment logic back into the state, and from the frame state into the reset of
the FIFO tag register. The LUT4 netlist of the receiver changes from one
synthesis to the next, and the SCLK figure of the same logic moves by about 5
MHz with it. The side block meets 160 MHz on seeds 2 to 8, and its link clock
holds only a reset synchronizer. With the shared FIFO the block RAM output is
registered before the decoder, so the link clock of the side block holds 129 MHz
or more. A first trial that wrote the multiplexed word into the block RAM in the
turn itself, without the side's write register, reached only 119 to 125 MHz on
SCLK. The lane ports between the receivers and the side block are unconstrained
ports in these runs, so the routes between the lanes of a side and their side
block, including the shared FIFO ports, are not timed. Hold was not examined,
and no run with the side's clock constraints in the full design has been made.
