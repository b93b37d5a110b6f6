Lane receiver
=============

Each of the 32 lanes has its own receiver (``rtl/lane/lane_receiver.sv``). It
takes the four bits that the IDDRX2F of its pad delivers on every cycle of the
side's SCLK (120.24 MHz), finds the best DELAYF setting, aligns the bit stream
to 10-bit symbols on the K28.5 comma, decodes 8b/10b with a running-disparity
check, parses the frames of the front-end link and writes every frame word,
SECDED-encoded, straight into its own ring of 1,024 entries. The link selector
reads the ring on the link clock. The ring is both the clock crossing and the
event buffer, so the receiver has no FIFO. Its layout, the frame record and the
cases that cut a frame are fixed under Lane ring and Frame record in the data
formats chapter, and this chapter gives the receiver's side of them.

The sixteen receivers of a side share one side block (``rtl/lane/lane_side.sv``).
It gives every receiver the slot timing of the phase scan, keeps the run
bookkeeping of every lane's scan and brings each clock's reset into the other
clock for the ring crossings.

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
the lane aligned.

Every receiver of a side works on one time base, the slot, which the side block
provides. A slot is a step of 9 cycles, a settle of 240 cycles and an error
window of 1,025 cycles. Each receiver keeps its own phase and tap counter, and
the side block keeps the run bookkeeping of each lane apart. Every lane that
needs a scan therefore starts one at the next slot, whatever the other lanes
are doing, and a lane that is aligned never touches its delay.

A scan takes one slot per tap. The step of the first slot reloads the delay with
``LOADN`` low for nine cycles (tap 0), and the step of each later slot moves it
up one tap. The scan stops after tap 127 or as soon as ``CFLAG`` is seen. The
next slot is the centre slot. Its step reloads the delay, and from the third
nine-cycle tick of the slot the delay moves up once per tick until it reaches
the centre. The slot after that confirms. If its window holds no error and the
lane is still locked, the lane is aligned at the end of the slot. Otherwise a
new scan starts with the next slot. If no tap was good, the reload of the
centre slot starts the new scan at once.

Every move is a ``MOVE`` pulse of four cycles high with ``DIRECTION`` low, and
the DELAYF steps on its falling edge. The centre of a run of *n* taps starting
at *s* is *s* + ⌊(*n* − 1)/2⌋.

A tap step of 25 ps over 128 settings, as in the project's DELAYF model, spans
3.2 ns, which is 1.54 unit intervals of 2.079 ns. The step size was not checked
against the ECP5 data sheet. If the real step is below 16.3 ps, the range is
shorter than one unit interval and the centre can sit on the edge of the range.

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
   * - Whole alignment after reset
     - 1 + 130 × 1,274 = 165,621
     - 1.377 ms
   * - Whole alignment after a loss of lock, counted from the loss
     - 165,621 to 166,894
     - 1.377 to 1.388 ms

The side block leaves reset in the last cycle of a slot, so a lane that leaves
reset with it starts its scan in the next cycle. A lane that loses lock waits
for the end of the slot in progress, which is at most one slot. The window of
1,025 cycles holds about 4,100 bits, so a tap whose bit error ratio is above
about 10⁻³ is very likely to fail.

Word alignment
~~~~~~~~~~~~~~

The gearbox collects four bits per cycle and emits a 10-bit symbol whenever at
least ten unused bits are held, every 2 or 3 cycles. The count of held bits is
always even, so a symbol sits at one of two offsets in the bit history. While
the lane is not locked, every symbol that is not a valid code word slips the
symbol boundary back by one bit, and the next two symbols are ignored while the
slip works through the pipeline. A slip is made with a one-bit delay on the
incoming bits: a slip while the bits come straight in switches the delay in and
drops two held bits, and a slip while they come delayed switches it out again.
Either way the boundary moves by exactly one bit, so ten slips visit every
boundary.

After four K28.5 commas with no error in between, the lane is locked. A valid
symbol leaves the alignment alone, so data does not disturb a correct
alignment, and in a stream of idle commas the wrong boundaries are each
rejected within three symbols. A locked lane counts code errors. Each error
adds one to a count of up to four, and every 16 consecutive good symbols take
one away. The fourth outstanding error drops the lock, which ends the lane's
alignment and starts a new phase scan.

Decoder
~~~~~~~

The decoder (``lane_symbol_decoder`` in the same file) takes a symbol to be
valid when its 6b block has two, three or four ones and is not 111100 or
000011, its 4b block has one, two or three ones, each block's disparity agrees
with the running disparity before it (the balanced 111000 and 1100 need a
negative one, 000111 and 0011 a positive one), and D.x.A7 or D.x.P7 is used
exactly where the code requires it. K28.5, K27.7 and K29.7 are recognised by
their exact code words, and K28.y, K23.7, K27.7, K29.7 and K30.7 are control
characters. The running disparity is updated from every symbol, block by block,
valid or not. The ones in each half of the 6b block are counted in LUT4 cells
that are instantiated, so that the block's properties are mapped from the two
counts. A registered trial of the same function took 118 LUT4 when ABC mapped it
from the code bits and 55 with the counts as cells. Each bit of the 5b value is
built as a six-input LUT from four instantiated LUT4 cells, two PFUMX and one
L6MUX21, with the tables computed from the decoding function at elaboration.
This takes 20 cells where ABC took about 34. The value of an invalid or control
symbol is never used, and the tables give 0 there. Synthesis of the receiver
alone needs the declarations of ``sim/unit/lane/slice_cells_bb.sv``, which the
whole design takes from the timing unit.

Frames and ring writes
~~~~~~~~~~~~~~~~~~~~~~

Frames are taken only while the lane is aligned and not masked. K27.7 opens a
frame. Data characters are packed three to a word, most significant byte first.
Each complete word is held until the first character of the next word arrives,
because only K29.7 shows which word is T0, and it is then released as a frame
word. On K29.7 at a word boundary the held word is T0. A released word or T0 is
written into the ring at the write pointer, which then moves on.

The CRC is computed one nibble per cycle from the byte that leaves the three-byte
word window as each data character arrives, so it covers H0 to the last word
before T0. The receiver counts the words it receives, and the objects, clusters
first, as their second words are released. These counts describe the frame as
received, and a frame that is cut is still parsed to its end, so that its CRC
and size checks cover the whole frame, as the data formats chapter requires.

Before the first write of a frame the ring must have room, which is checked in
the cycle after K27.7. This check opens the frame. With room, the receiver
reserves R0 and R1 at the frame base *b*, one entry per cycle, and H0 goes to
*b* + 2. Without room the frame is dropped. When the frame ends, the receiver
writes T0 if it was received and fits, then writes R0 at *b* and R1 at *b* + 1,
and only then commits the frame.
The record is written through the write pointer itself. In SWAP the write
pointer takes the frame base and the frame base takes the write pointer, so the
write pointer walks *b* and *b* + 1 and then takes the end of the frame back,
and the frame base holds the committed end. The sequence after the end of a
frame is LAST (T0), SWAP, HEAD (R0), TAIL (R1) and SETTLE, five SCLK cycles. A
K27.7 that ends a frame has the room for the next one checked in the cycle after
SETTLE, and the reservation is complete before the first word of the new frame
can be released.

Each write is registered once more before the RAM, where the ring word is
encoded once with 6 Hsiao check bits (``ecc_check_tree`` of the ECC library).
The ring is two DP16KD of 1,024 × 18, each holding 16 bits of an entry.

Frame record
~~~~~~~~~~~~

R0 and R1 carry the fields of the data formats chapter. The receiver sets them
as follows.

.. list-table:: Record fields
   :header-rows: 1

   * - Field
     - Set by
   * - Level-1 ID
     - H0, taken as it is released or as it ends the frame as T0, zero if the
       frame ended before H0
   * - *lost*
     - K27.7 inside the frame, loss of alignment or the mask while the frame
       is open
   * - *cut*
     - a word or T0 that finds the ring full, or truncation
   * - *code error*
     - an invalid symbol, a disparity error or a control character other than
       K27.7 and K29.7 inside the frame
   * - *crc error*
     - T0's CRC field differs from the CRC, or K29.7 arrives inside a word or
       before any word
   * - *size error*
     - T0's count differs from the words H0 to T0 modulo 256, the objects
       received differ from H2's counts or end in half an object, H1's link
       number differs from ``LINK``, or T0 came before H2 was complete. It is
       judged only on frames that end with T0.
   * - *truncated*
     - the 244th word is an object word, so it and the words after it are not
       written
   * - kept counts
     - the objects counted, clusters first up to H2's nc and then tracks up to
       nt, taken where writing stops or at the end of the frame
   * - *L*
     - the words written from H0 on, computed from the write pointer and the
       frame base at each write, 0 if the frame ended before H0

An opened frame always has room for H0, so *L* is 0 exactly when the frame
ended before H0. Such a record carries no Level-1 ID, although its ID field
reads 0, and the selector never takes it for an event.

*L* comes from the pointers rather than from a word counter, so that an upset in
the frame logic cannot give a record whose length disagrees with the entries
that the frame takes. The unit bench compares every record with its own
reference and with the model's ``lane_record``, and both agree on every frame
that ends with K29.7.

Ring pointers and the crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receiver keeps the write pointer, the frame base and the commit follower on
SCLK. The frame base is the committed end. The follower steps one entry per
SCLK cycle toward it, and its Gray value crosses to the link clock, each of its
three copies on its own two-stage synchronizer, voted there and decoded to
binary as ``ring_commit``. The follower holds while R0 and R1 are being written,
so ``ring_commit`` passes *b* only after R0 is in the RAM and *b* + 1 only after
R1 is.

A largest frame is 246 entries and so needs 246 follower steps. It is 734
characters on the wire, 1,835 SCLK cycles at 2.5 cycles per character, and the
next frame starts at least two K28.5 later, 1,840 cycles after it. The follower
is therefore never more than one frame behind the committed end. ``ring_commit``
reaches the link side two to three link cycles after the follower moves, and
can move by up to two entries in one link cycle.

The selector's release pointer ``ring_release`` jumps by whole frames. A follower
on the link clock steps toward it one entry per link cycle, 246 cycles (3.41 µs)
for a largest frame, and its Gray value crosses back to SCLK the same way. On
SCLK the voted, decoded value is held in a triplicated register, which keeps the
synchronizer vote and the Gray decoding out of the path into the fill levels.
A build without it reached only 110 to 112 MHz on SCLK.

Each follower is held as its Gray count alone, in one triplicated register, and
is stepped in Gray. When the count has even parity bit 0 flips, and otherwise
the bit above the lowest one flips (the top bit at the wrap from 1,023 to 0).
The follower stops when its count equals the Gray code of its target. No binary
copy is kept, so the synchronizers see only the flip-flops of that register.

The step (``lane_gray_step``) and the far-side vote with its Gray decoding
(``lane_gray_vote``) are built from instantiated LUT4 cells, 35 and 19 of them,
with each table computed from its function at elaboration. ABC took about 55
and 25 cells for the same logic. The decoding is a prefix parity three cells
deep, so the path from the synchronizer into the held release copy stays short.
The write pointer's next value (``lane_pointer_next``) is six CCU2C cells. Each
carry cell selects the frame base or the pointer, and the step enters as the
first carry, which a load cuts. This takes 12 cells where ABC took about 20 for
the incrementer and the multiplexer behind it. Like the decoder, these cells are
checked on their own netlists, because the RTL simulation does not use them.

Fill levels, busy and drops
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fill is the write pointer minus the release follower as seen on SCLK. It
counts every entry written and reserved, the open frame included, against a
release that lags the selector's own, so it is never too low. Three levels are
formed from it and registered. Room and full are triplicated, because one wrong
cycle of either could let a write reach the release. Busy is a plain register,
since a wrong cycle only raises busy for one cycle.

.. list-table:: Fill levels
   :header-rows: 1

   * - Level
     - Fill
     - Use
   * - busy
     - 768 or more
     - ``ring_busy``, through a plain two-stage synchronizer
   * - room
     - 1,020 or less (three or more free entries)
     - a frame may start
   * - full
     - 1,023
     - no further word of the frame is written

A level is one cycle old when it is used. The write pointer does not move in the
cycle before a decision that reads a level, because words are released at least
six cycles apart and the room check follows SETTLE. The one exception is the
first word after a reservation, and there the room check has already left space
for H0. No write can therefore pass the release. While the write pointer is
swapped out, busy holds its value and room and full are not read.

A frame is dropped, and ``frame_dropped`` pulses once, in three cases:

* it finds no room at the check that would open it,
* it ends before that check, by K29.7, an error, the mask or the K27.7 of the
  next frame,
* a lane reset arrives while it is open or waiting to be opened.

The check waits for SETTLE while the ring writes the record of the frame
before, so K29.7 followed at once by two K27.7 drops the frame of the first
K27.7. Once the check has opened a frame, the frame is committed however it
ends, also in the two reservation cycles, unless a reset clears the ring. A
frame that a K27.7 ends before H0 is committed with *lost* set and *L* = 0,
and the selector skips it and counts it as a damaged frame.

Link side
~~~~~~~~~

The selector reads the ring through ``ring_raddr``. ``ring_rdata`` is the raw
32-bit codeword two link cycles after the address, through the DP16KD array and
output registers. The read port takes no scrub, because every entry is written
once, read and corrected by the selector's decoder, and written again only
after the selector has released it.

``aligned`` is the lane's voted aligned level through a plain two-stage
synchronizer, reported one link cycle late so that ``tap`` is loaded first.
``tap`` is the tap chosen by the last scan, taken across as held data while
``aligned`` is high. ``lock_lost`` pulses when ``aligned`` falls on an unmasked
lane, unless ``ring_reset`` shows a reset. ``frame_dropped`` pulses for each
change of the drop toggle, which crosses on a two-stage synchronizer per copy.
The selector counts both, and the frame errors travel in the records.

Special cases
-------------

Mask
~~~~

``mask`` is taken into SCLK through a plain two-stage synchronizer. A masked
lane starts no frame and writes nothing. A frame open when the mask takes effect
ends with *lost* set. Clearing the mask takes effect at the next K27.7.
Alignment goes on while the lane is masked.

Cut and truncated frames
~~~~~~~~~~~~~~~~~~~~~~~~

When a word finds the ring full, it and the rest of the frame are not written
and the record has *cut* set. When the 244th word turns out to be an object
word, the frame is kept to 120 objects, *L* is 243 and the record has *cut*
and *truncated* set. A frame of exactly 120 objects is whole, with *L* 244. In
both cases the frame is parsed to its end and its CRC and size are judged on
the frame as received.

Resets
~~~~~~

The receiver has one reset per clock, each as three copies for the triplicated
registers (``sclk_rst_tmr``, ``link_rst_tmr``) and one voted copy for the
others (``sclk_rst``, ``link_rst``). Each reset reaches the other clock through
the side block (``link_rst_in_sclk``, ``sclk_rst_in_link``), so the side block
must take the same two resets as the receivers of its side. A reset of either
side resets the ring crossing as one unit. The write pointer, frame base and
both followers restart at 0 together, no frame is committed while either side
is in reset, and ``ring_reset`` is high on the link side from the reset until
both halves of the crossing are out of reset. While ``ring_reset`` is high the
selector must hold its pointers of this ring at 0.

.. list-table:: Reset of one side alone
   :header-rows: 1

   * - Reset
     - Lane clock side
     - Link clock side
   * - SCLK
     - The receiver starts a new phase scan with the next slot. A frame open or
       waiting to start is dropped and counted. The ring restarts at entry 0.
     - ``ring_reset`` rises at once, ``ring_commit`` reads 0, and ``aligned``
       falls two link cycles later without a ``lock_lost`` pulse.
   * - link
     - The ring restarts at entry 0. A frame in progress is not written, and
       frames start again at the next K27.7. Alignment is kept.
     - The crossing, ``aligned`` and the event crossings restart, together
       with the selector that shares the reset. Events of the reset are not
       counted.

Protection
~~~~~~~~~~

The protected state is held in ``tmr_reg`` cells and triplicated
synchronizers, 108 bits in 324 flip-flops as ``flow/check_tmr.py`` counts them.
It is what must survive an upset: the control state, the pointers and the
chains that carry them across, and the drop toggle that feeds a counter.

.. list-table:: Protected bits of one receiver
   :header-rows: 1

   * - Class
     - Clock
     - Bits
   * - phase, aligned and locked
     - sclk
     - 5
   * - ring state, waiting start, pointer-swap and follower-hold flags
     - sclk
     - 6
   * - write pointer and frame base
     - sclk
     - 20
   * - commit follower, Gray count
     - sclk
     - 10
   * - room and full levels, drop toggle and open frame
     - sclk
     - 4
   * - release follower as seen on SCLK
     - sclk
     - 10
   * - release follower synchronizer
     - sclk
     - 20
   * - release follower, Gray count
     - link
     - 10
   * - commit follower synchronizer
     - link
     - 20
   * - drop toggle synchronizer and last seen drop toggle
     - link
     - 3

Values that can be formed again from protected state are not stored twice. The
binary position of a follower and the fill are decoded or computed from the
voted registers in every cycle. The exceptions are the release follower as seen
on SCLK, held for timing as described above, and the ring's pointer-swap and
follower-hold flags. They repeat a decode of the ring state a cycle early, so
that the decode stays off the follower's step and the busy flag's enable.

The busy level, ``aligned`` on the link side and ``mask`` on SCLK cross on plain
two-stage synchronizers, and the busy level and the last seen ``aligned`` are
plain registers. An upset there lasts one cycle. It can end an open frame as
*lost*, show as one lock loss with ``aligned`` low for one link cycle, or raise
busy for one cycle, so it spoils at most one frame or event and is counted,
and it never moves a pointer. The gearbox, bit history, running disparity,
word window, CRC, counts, record fields, write staging, DELAYF controls and tap
counter are datapath registers as well. An upset there can spoil one frame or
one scan, which the confirm window, the next loss of lock or the CRC of the
twin copy catches. The delay setting itself is held in the DELAYF.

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
   * - ``LINK``
     - 0
     - link number that H1 must carry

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
   * - ``ring_raddr[9:0]``
     - in
     - link
     - ring read address
   * - ``ring_rdata[31:0]``
     - out
     - link
     - raw codeword, check bits in [31:26], two link cycles after the address
   * - ``ring_commit[9:0]``
     - out
     - link
     - commit follower, voted, in binary
   * - ``ring_release[9:0]``
     - in
     - link
     - the selector's release pointer, voted, in binary
   * - ``ring_busy``
     - out
     - link
     - 768 or more entries written
   * - ``ring_reset``
     - out
     - link
     - the ring crossing is in reset on either side (the selector's
       ``ring_clear``)
   * - ``aligned``
     - out
     - link
     - lane aligned (LANE_ALIGNED bit)
   * - ``tap[6:0]``
     - out
     - link
     - DELAYF tap chosen by the last scan
   * - ``lock_lost``, ``frame_dropped``
     - out
     - link
     - one pulse per event

Clock crossings
~~~~~~~~~~~~~~~

.. list-table:: Crossings
   :header-rows: 1

   * - Signal
     - From, to
     - Method
   * - ring entries
     - sclk to link
     - dual-clock block RAM, each entry written before ``ring_commit`` covers it
   * - commit follower
     - sclk to link
     - Gray count, one step per SCLK cycle, two-stage synchronizer per copy, voted
   * - release follower
     - link to sclk
     - Gray count, one step per link cycle, two-stage synchronizer per copy, voted
   * - drop toggle
     - sclk to link
     - two-stage synchronizer per copy, voted
   * - busy level, aligned
     - sclk to link
     - plain two-stage synchronizer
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
     - plain two-stage synchronizer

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
The slot repeats without a gap. The last tick of a slot is cut short after five
cycles (*k* = 0 to 4). The seven outputs come straight from flip-flops. The slot
count, the tick count and the seven flags are one ``tmr_reg`` of 22 bits.

Run bookkeeping
~~~~~~~~~~~~~~~

A receiver raises ``scan_record`` at the end of every slot in which it measured a
tap, and holds ``scan_tap`` and ``scan_bad`` steady until ``scan_walk_end``. In
cycle *s* = *i* of every slot, for *i* from 0 to ``LANES`` − 1, the block samples
these three inputs of lane *i*, and if ``scan_record`` was high it updates the
lane in the next cycle.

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
end of the slot. The receiver reads them only outside the walk. The
bookkeeping is held in single registers without reset. An upset there can spoil
one scan, which the confirm window catches.

Reset crossing
~~~~~~~~~~~~~~

``link_rst_in_sclk[i]`` is ``link_rst_tmr[i]`` through a two-stage synchronizer
on SCLK, and ``sclk_rst_in_link[i]`` is ``sclk_rst_tmr[i]`` through a two-stage
synchronizer on the link clock, one chain per copy. Each output is set at once
when its reset copy is asserted and falls on the second clock edge of its own
clock after that copy is released. The receivers use them to reset their ring
crossings as one unit.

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
   * - ``link_rst_in_sclk[2:0]``
     - out
     - sclk
     - link reset seen in SCLK, three copies
   * - ``sclk_rst_in_link[2:0]``
     - out
     - link
     - lane reset seen in the link clock, three copies

Testbench
---------

``sim/unit/lane/run.sh`` builds four benches in Verilator, runs two of them
again on synthesized netlists, and fails on any failed check, a build failure,
a time-out or a missing closing line. ``LANE_BUILD`` sets its output folder and
``LANE_OOC`` that of ``ooc.sh``.

``tb_lane_decoder`` compares the decoder with the model's 8b/10b decoding for all
1,024 code words at both running disparities, 536 of them valid. It runs twice,
on the RTL and on the decoder synthesized alone with Yosys, whose netlist is
simulated with the slice cell models of ``sim/unit/lane/slice_cells.sv``. The
second run checks the instantiated cells, which the RTL simulation does not
use. It fails with 248 misses when the two inputs of one of the decoder's PFUMX
cells are swapped in the RTL.

``tb_lane_cells`` steps every Gray count toward every target, held and free
(2,097,152 steps against a binary reference), walks the count once round the
ring checking that each step changes one bit, votes and decodes every count
with each of the 30 copy bits flipped in turn, and steps and loads the write
pointer from every pointer and base (4,194,304 cases). It runs on the RTL and on
the netlists of ``lane_gray_step``, ``lane_gray_vote`` and ``lane_pointer_next``
synthesized alone, with the cell models of ``sim/unit/lane/slice_cells.sv``. The
netlist run fails when one input of a decoding cell is moved to the wrong bit,
when one step cell is given the wrong table, and when the carry cells generate a
carry of their own.

``tb_lane`` runs one receiver in slot 0 of a side block. It drives ``rx_bits``
with four bits per SCLK cycle and models the DELAYF, with the eye open from tap
37 to tap 70. ``sim/unit/lane/gen_stream.py`` takes the frames of lane 5 from
``tests/cases/nominal/lanes.txt`` and writes the wire stream and the expected
ring frames. The bench reads the ring as the selector would, waiting for
``ring_commit`` to cover the record and then the whole frame, checks every
codeword, every record field and every frame word, and moves ``ring_release``
past each frame. It checks the alignment time and tap, ``ring_commit`` moving
by at most two entries per link cycle and ending at the last frame, the commit
follower never passing a record that is still being written, ``ring_busy``
rising at 768 entries, and the drop and lock-loss counts at marks in the stream.

.. list-table:: Lane stream
   :header-rows: 1

   * - Step
     - Expected
   * - alignment from reset
     - tap 53 after 165,621 SCLK cycles (±16)
   * - the 20 frames of lane 5, a CRC error, a code error at data character
       31, K27.7 after 20 data characters, the mask in mid-frame
     - every frame and record as the formats give them
   * - K27.7 twice before a whole frame, three times, with the second K27.7
       two and three cycles after the first
     - a record with *lost*, *L* = 0 and ID 0 ahead of each frame
   * - K27.7 after 20 data characters, then at once K27.7 and a whole frame
     - the first frame lost, the frame of the second K27.7 dropped, the last
       frame whole
   * - 60 invalid symbols after 40 data characters, then idles
     - a code error record, one ``lock_lost``, realignment at tap 53
   * - a wrong T0 count, object count and link number, K29.7 inside a word
     - *size error* three times, then *crc error*
   * - a frame of 120 objects and one of 125
     - *L* 244, then *L* 243 with *cut* and *truncated*
   * - the release held until frames are dropped, four times, with the fill at
       the start of a frame made exactly 1,022 − *L*, 1,020 and 1,021
     - busy, a frame cut before T0, one cut after H0 and one dropped
   * - one flip of one copy of every triplicated bit, 132 flips under traffic
     - every frame unchanged
   * - a link reset and a lane reset in mid-frame
     - the ring restarting at entry 0, an empty ring in the first link cycle
       after each, one frame dropped for the lane reset

``tb_lanes`` aligns sixteen receivers with different eyes, loses one lane and
realigns it without moving the others, and checks that a lane reset gives no
``lock_lost``.

Resources and timing
--------------------

The figures below come from ``sim/unit/lane/ooc.sh`` on the receiver and side
block of this chapter (resources from run ``lane_03_area``, Fmax from run
``lane_04_timing``). The script synthesizes each block
alone with Yosys 0.69 (``read_slang -D SYNTHESIS flow/tmr_cells_bb.sv`` and the
common RTL, then ``synth_ecp5``), counts the triplicated flip-flops with
``flow/check_tmr.py``, and places and routes ``sim/unit/lane/lane_ooc_top.sv``,
one receiver in slot 0 of a side block whose other fifteen slots are ports, with
``nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 96``
and a pre-pack script that sets SCLK to 160 MHz and the link clock to 96 MHz. A
logic cell count is LUT4 + 2 × CCU2C + 6 × TRELLIS_DPR16X4.

.. list-table:: Resources
   :header-rows: 1

   * - Item
     - Receiver
     - Side block
     - Budget, receiver and side block
   * - LUT4
     - 570
     - 221
     -
   * - CCU2C
     - 35
     - 30
     -
   * - TRELLIS_DPR16X4
     - 0
     - 0
     -
   * - Logic cells
     - 640
     - 281
     - 330 and 420
   * - TRELLIS_FF
     - 585
     - 472
     -
   * - DP16KD
     - 2
     - 0
     -
   * - MULT18X18D
     - 0
     - 0
     -
   * - Protected bits
     - 106
     - 26
     -

Thirty-two receivers and two side blocks take 21,042 logic cells against the
budget of 11,400, and the receiver alone misses its 330 by 310 cells. The table
shows where the receiver's cells go. Each LUT4 and CCU2C is charged to the
registers and ports that its output reaches before the next flip-flop, and a
cell that reaches several parts is split evenly between them. ABC9 moves these
figures by up to about ten cells from one build to the next.

.. list-table:: Where the receiver's cells go (run lane_03_area)
   :header-rows: 1

   * - Part
     - Logic cells
   * - record fields, counts, size check and kept counts
     - 124
   * - release follower, its crossing, the held copy, the fill and the levels
     - 95
   * - write word multiplexer, ring encoder and write port
     - 84
   * - 8b/10b decoder
     - 72
   * - commit follower and its crossing
     - 70
   * - phase alignment and DELAYF controls
     - 55
   * - gearbox and word lock
     - 40
   * - write pointer and frame base
     - 37
   * - CRC and its check
     - 35
   * - the rest (frame parse, ring control, event crossings)
     - 29

.. list-table:: Fmax out of context (MHz, run lane_04_timing)
   :header-rows: 1

   * - Seed
     - SCLK
     - Link clock
   * - 1
     - 147.95
     - 153.85
   * - 2
     - 155.18
     - 162.36
   * - 3
     - 149.95
     - 161.45

Every seed meets 120.24 MHz on SCLK, by 23 to 29 %, and the 96 MHz goal on the
link clock. Every seed misses the 160 MHz goal on SCLK, by 3 to 8 %. The
script fails when any seed gives less than 142.90 MHz on SCLK, the worst seed
of run ``lane_03_area``. The longest SCLK paths end in the commit follower's
Gray step, starting at the frame base (seed 1), or in the fill levels,
starting at the write pointer and passing through the fill subtraction (seeds
2 and 3). The ring state reaches the follower only through its follower-hold
flag (see Protection), and the side block forms the centre of a run apart from
its tap-0 test. The lane ports between the receivers and the side block are
unconstrained in these runs except where the harness ties them together, so
the routes from the other fifteen lanes are not timed. Hold was not examined,
and no run of the side's clocks in the full design has been made.
