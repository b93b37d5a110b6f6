Spy buffer
==========

The spy buffer keeps a copy of one accepted event in four in the two external
2M × 36 synchronous SRAMs, so that you can read back what the front ends sent
for a sample of events without disturbing data taking. The unit
(``spy_buffer``) has two halves. On the link clock it watches the words that
the region router reads from the kept copies, packs the selected events into
records and writes them into a crossing FIFO of four EBRs. On the 100.2 MHz
SRAM clock a controller takes the records out of the FIFO and writes them into
the SRAM as a circular buffer, scrubs every SRAM word in the background and
serves the host's reads. The spy path never raises BUSY. An event that does
not fit is dropped and counted.

Capture
-------

The unit numbers the events that the router starts with a 16-bit event
sequence number, which is 0 for the first event after a reset of the link
domain and wraps. An event is captured when all of these hold at its start
strobe:

* its sequence number modulo 4 is 0,
* CONTROL.SPY_ENABLE is set,
* the buffer is not frozen,
* the FIFO has room for a header (see below) and its far side is out of reset.

An event that meets the first three conditions but not the last is dropped and
counted in SPY_RECORDS. A capture that runs out of FIFO room before its end is
dropped and counted the same way.

The router reports every word it reads from the kept copies on a tap of two
buses, one word per bus per link cycle, with the word's link number and its
position in the link's frame. The tap has no ready signal. The start strobe
carries the event's Level-1 ID, ECR count and BCID, and the end strobe follows
the event's last word. The strobes come in cycles without words, and never in
the same cycle. Words that arrive outside a captured event are ignored.

Each bus has its own packer, which holds one word. A word on the same bus with
the same link and the next position (modulo 256) joins the held word, and the
pair is emitted as one data word. Any other word emits the held word alone and
is held in its place. The end strobe emits whatever the packers hold. A bus
that reads one link's frame in order therefore fills every data word.

Record layout
-------------

A record is a header word, the data words and a trailer word, each 64 data
bits. Bits [63:62] give the kind of the word. An all-zero word is blank. It is
what the SRAM holds after initialization and is never written by a capture.

.. list-table:: Kinds of word
   :header-rows: 1

   * - [63:62]
     - Kind
   * - 00
     - blank
   * - 01
     - data word
   * - 10
     - header
   * - 11
     - trailer, or with bit 61 set an abort (never stored)

.. list-table:: Data word
   :header-rows: 1

   * - Bits
     - Field
   * - [23:0]
     - the word at position *p*
   * - [47:24]
     - the word at position *p* + 1, zero when absent
   * - [55:48]
     - position *p*
   * - [59:56]
     - link number
   * - [60]
     - zero
   * - [61]
     - 1 when bits [47:24] hold a word
   * - [63:62]
     - 01

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - [23:0]
     - Level-1 ID
   * - [31:24]
     - ECR count
   * - [43:32]
     - BCID
   * - [59:44]
     - event sequence number
   * - [61:60]
     - zero
   * - [63:62]
     - 10

.. list-table:: Trailer word
   :header-rows: 1

   * - Bits
     - Field
   * - [15:0]
     - links with at least one word in the record, bit *n* for link *n*
   * - [27:16]
     - link words in the record
   * - [39:28]
     - record length in SRAM words, header and trailer included
   * - [55:40]
     - event sequence number, as in the header
   * - [60:56]
     - zero
   * - [61]
     - 0 (1 marks an abort)
   * - [63:62]
     - 11

Data words follow the header in the order the packers emit them. When both
packers emit in the same link cycle, the word of bus 0 comes first. The order
of the words of different links is free, so you rebuild a link's frame from
the link and position fields.

A capture is aborted when the FIFO has no room for its next data word, when
its length has reached 4,093 SRAM words or its word count 4,094 words, when a
start strobe arrives before its end strobe, when the timing unit's ``resync``
is asserted (the router then drops the event without an end strobe), or when
the far side of the FIFO is reset. Except in the last case the link side sends an abort word, which
makes the controller return its write pointer to the start of the record, so
the words already written are overwritten by the next record. A legal record
is at most 16 × 244 link words in 3,906 SRAM words, so the size limits are
never reached by valid input.

Crossing FIFO
-------------

The FIFO holds 512 entries of two 72-bit codewords, lane 0 and lane 1, in four
EBRs of 512 × 36. Each lane is encoded on the link side with the 64-bit Hsiao
code of ``ecc_pkg`` (8 check bits), and that codeword is the one that is
stored in the SRAM. A link cycle writes at most one entry, with the header,
the trailer or an abort in lane 0. A lane with nothing to carry holds the
blank codeword (all zero). Two words emitted in one cycle fill one entry, lane
0 first.

The read side takes the non-blank lanes of each entry one per SRAM cycle,
corrects each codeword once (data bit or check bit) and counts a corrected or
uncorrectable word. The corrected codeword goes to the SRAM unchanged, so a
FIFO upset is never stored in the SRAM. An uncorrectable FIFO word is written
as read, and its record then holds a word that the host read flags as
uncorrectable. If the error hits the kind bits, the controller may take the
word for another kind, and the record's framing can be lost. Because the
FIFO's two ports run on different clocks it is not scrubbed. Each word is
written once, read once and corrected on that read.

The pointers follow ``async_fifo_tmr``. Each pointer crosses as a triplicated
Gray count, each copy on its own two-stage synchronizer, and the far side
votes the copies and registers the decoded value before its flags. The read
pointer is also kept in binary, triplicated, because the SRAM clock leaves no
time to decode the Gray count ahead of the increment. The link side writes a
header or a data entry only when the level of the previous link cycle shows at
most 508 entries in use. That leaves room for two entries still in flight and
one for the trailer or abort, so the end of a record always fits, and the
write port does not check for a full FIFO. The read side's ready flag is
triplicated and is cleared by a reset of either side.

Buffer and records
------------------

The SRAM is one circular buffer of 2\ :sup:`21` words (16 MB of data). The
controller keeps a write pointer and a committed pointer. A header, data word
or trailer is written at the write pointer, which then steps by one and wraps.
A trailer also moves the committed pointer to the new write pointer, and an
abort moves the write pointer back to the committed pointer. Data words and
trailers that arrive with no record open are discarded. Records therefore lie
back to back in the SRAM, and the committed pointer is the address after the
last trailer.

You find the records from the newest backwards. The word before the committed
pointer is the newest trailer. Its length *L* gives the record's header at the
trailer's address + 1 − *L*, and the word before that header is the previous
record's trailer. Stop at a blank word, at a header whose event sequence
number differs from its trailer's, or when the lengths walked add up to more
than 2\ :sup:`21` words, because the oldest record has then been partly
overwritten.

A maximum-occupancy event (16 links of 118 words, 1,888 link words) read in
frame order makes 944 data words, a record of 946 SRAM words or 7.6 kB of data
bits, so the buffer holds the last 2,216 such records. If every word of that
event were a single, the record would be 1,890 words and the buffer would hold
1,109 records.

Freeze
------

The buffer is frozen while CONTROL.SPY_FREEZE is set or after a selected
error. An error class whose bit is set in SPY_FREEZE_SELECT freezes the buffer
when it occurs and sets SPY_STATUS bit 1, which stays set until you write 1 to
it. A frozen buffer finishes the record in progress and starts no new one.
Frozen events are neither captured nor counted as dropped.

.. list-table:: Freeze causes
   :header-rows: 1

   * - Bit
     - Cause
   * - 0
     - ``freeze_event[0]``, an event with a missing link
   * - 1
     - ``freeze_event[1]``, an event whose kept copy failed its CRC, size or
       Level-1 ID check
   * - 2
     - ``freeze_event[2]``, a datapath error (uncorrectable RAM word, parity)
   * - 3
     - a spy record dropped

Before you read the buffer, set CONTROL.SPY_FREEZE, wait until SPY_STATUS
shows no record open and then read status word 0 through the window until it
shows the stream drained. The committed pointer in that word is then final.

Reading the buffer
------------------

You read the SRAM through a window in the register block, one 64-bit word at a
time. Writing SPY_READ_ADDR starts a fetch of the word at that address. When
the fetch is done, SPY_STATUS bit 4 is set and SPY_READ_LOW and SPY_READ_HIGH
return the word's corrected data bits [31:0] and [63:32], with bits 5 and 6 of
SPY_STATUS telling you whether the word had a corrected or an uncorrectable
error. Reading SPY_READ_HIGH steps SPY_READ_ADDR by one and starts the next
fetch, so you read consecutive words as LOW, HIGH, LOW, HIGH.

A fetch takes at most 30 SRAM cycles and 4 link cycles (0.36 µs), less than
one SPI transaction, so the word is always there when your next transaction
starts. Setting bit 31 of SPY_READ_ADDR fetches a status word of the SRAM
domain instead, selected by bit 0.

.. list-table:: SRAM-domain status words
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [20:0]
     - committed pointer
   * - 0
     - [41:21]
     - scrub address, the next word the scrub reads
   * - 0
     - [42]
     - SRAM initialized
   * - 0
     - [43]
     - stream drained: FIFO read side and read pipeline empty, no record
       open
   * - 0
     - [44]
     - record open
   * - 0
     - [63:45]
     - zero
   * - 1
     - [15:0]
     - SRAM-domain cycles with a corrected word (FIFO, scrub or host read)
   * - 1
     - [31:16]
     - SRAM-domain cycles with an uncorrectable word
   * - 1
     - [47:32]
     - records cut by a link-domain reset and rolled back
   * - 1
     - [63:48]
     - zero

The fetch is a request and response crossing. The link side holds the address
in SPY_READ_ADDR and flips a request toggle. The SRAM side sees the toggle
through three synchronizers, one per copy, reads the word, loads a 66-bit
response register and flips an acknowledge toggle, which comes back the same
way. The response register stays unchanged until the next request, so the link
side reads it directly and the path from it is a false path. A write of
SPY_READ_ADDR while a fetch is in flight is taken when the fetch is done.

Scrub
-----

A background scrub reads one SRAM word every 430 SRAM cycles, in address
order, and when the word has a single error it writes the corrected codeword
back. Covering 2\ :sup:`21` words takes 2\ :sup:`21` × 430 = 901,775,360
cycles, 9.0 s at 100.2 MHz, inside the specification's 10 s. One read in 430
cycles is 0.23% of the bus, and a write-back is needed only after an upset.

A capture write to the scrubbed address between the scrub read and its
write-back cancels the write-back, because the capture's word is newer. The
scrub address steps when the read has been handled, so the address of the
scrub in flight is the scrub address itself. The scrub does not run while the
SRAM is initialized. The parameter ``SCRUB_INTERVAL`` sets the spacing for a
bench.

SRAM devices and bus
--------------------

The board carries two 2M × 36 pipelined synchronous SRAMs of the no-turnaround
kind (NoBL or ZBT), 2.5 V I/O, in the 200 MHz speed class, run at 100.2 MHz.
They share address and control and form one 72-bit word. Device 0 (left side)
holds codeword bits [35:0] on SRAM_DQ[35:0] and device 1 (right side) bits
[71:36] on SRAM_DQ[71:36]. Codeword bits [63:0] are the data and [71:64] the
check bits. The following board connections are assumed: the second and third
chip enables strapped active, MODE strapped for a linear burst (never used),
and the four byte-write pins of each device tied to that device's SRAM_BW_N
line.

Every address, control and data pin leaves from its I/O register and every DQ
pin is captured in its input register. SRAM_CLK[1:0] leave through ODDRX1F
inverted, so the devices sample on the SRAM clock's falling edge, half a cycle
after the FPGA launches. The controller never bursts: SRAM_ADV_N is low, so
every access loads its own address.

.. list-table:: Pin state by access
   :header-rows: 1

   * - Access
     - SRAM_CE_N
     - SRAM_WE_N
     - SRAM_BW_N
     - SRAM_DQ
   * - deselect
     - 1
     - 1
     - 11
     - released
   * - read
     - 0
     - 1
     - 11
     - released, captured three cycles after the address
   * - write
     - 0
     - 0
     - 00
     - driven two cycles after the address, for one cycle

In reset the pins are SRAM_CE_N, SRAM_WE_N, SRAM_OE_N and SRAM_CKE_N high,
SRAM_ZZ high (sleep), SRAM_ADV_N low, SRAM_BW_N high, SRAM_A zero, SRAM_DQ
released and SRAM_CLK low. After the SRAM domain leaves reset the controller
sets SRAM_ZZ, SRAM_CKE_N and SRAM_OE_N low, waits 1,024 cycles (10.2 µs, far
above the assumed sleep recovery) and then writes the blank word to every
address, which takes 2\ :sup:`21` cycles (20.9 ms). Capture writes wait for
the end of this initialization, and the FIFO fills meanwhile, so events
captured in that time are dropped and counted by the link side. Host reads are
served during it.

Each SRAM cycle carries one access. The controller chooses in this order:

#. a scrub write-back,
#. a read (host before scrub), issued only when neither of the two previous
   cycles issued a write, so while a read waits no write is issued,
#. an initialization write, never in the cycle after a read,
#. a capture write of the word at the head of the FIFO read pipeline, never
   in the cycle after a read.

The idle cycles around a read keep the read data clear of the write data on
the bus, because the FPGA drives half a cycle later than the devices expect,
and they ensure that a read never depends on the device forwarding a write in
flight. Reads are rare, so the idle cycles cost about 3 cycles in 430.

.. list-table:: Assumed device figures (SRAM, 200 MHz class)
   :header-rows: 1

   * - Figure
     - Value
   * - address, control and data setup t\ :sub:`S`
     - 1.4 ns (assumed)
   * - hold t\ :sub:`H`
     - 0.4 ns (assumed)
   * - clock to output t\ :sub:`CO`
     - 3.0 ns (assumed)
   * - output hold t\ :sub:`OH`
     - 1.3 ns (assumed)
   * - clock to output on t\ :sub:`CLZ`
     - 1.3 ns (assumed)
   * - clock to output off t\ :sub:`CHZ`
     - 3.0 ns (assumed)
   * - read data and write data
     - at the second clock edge after the address edge (pipelined
       no-turnaround protocol)
   * - sleep recovery
     - at most 2 cycles (assumed)

Interface timing budget
~~~~~~~~~~~~~~~~~~~~~~~

The SRAM clock period is *T* = 9.98 ns. Let *F* be an FPGA clock edge. The
devices sample at *F* + *T*/2 + *d*\ :sub:`clk`, where *d*\ :sub:`clk` is the
forwarded clock's delay to the device pins, and the FPGA's outputs arrive at
*F* + *d*\ :sub:`out`. Because the two paths leave through the same kind of
I/O cell and board traces of matched length, *d*\ :sub:`out` −
*d*\ :sub:`clk` is only their skew.

.. list-table:: Assumed board and FPGA figures
   :header-rows: 1

   * - Figure
     - Value
   * - FPGA clock to pad, output register or ODDRX1F, LVCMOS25
     - 4.0 ns (assumed)
   * - skew between SRAM_CLK and any output at the device pins
     - ±0.7 ns (assumed, cell and trace matching)
   * - board flight, each way
     - 1.0 ns (assumed)
   * - FPGA input register setup, hold at the pad
     - 0.5 ns, 1.0 ns (assumed)

At the devices, the setup slack of writes and addresses is *T*/2 − 0.7 − 1.4 =
2.89 ns and the hold slack *T*/2 − 0.7 − 0.4 = 3.89 ns.

For reads, the word of an address launched at edge *F* is driven from the
device edge that follows the address edge. With *d*\ :sub:`clk` = 5.0 ns
(4.0 ns of pad delay and 1.0 ns of flight) it is valid at the FPGA pins from
*F* + 1.5\ *T* + 5.0 + 3.0 + 1.0 = *F* + 2\ *T* + 4.01 ns to
*F* + 2.5\ *T* + 5.0 + 1.3 + 1.0 = *F* + 3\ *T* + 2.31 ns. The input register
samples at *F* + 3\ *T*, so the setup slack is 9.98 − 4.01 − 0.5 = 5.47 ns
and the hold slack 2.31 − 1.0 = 1.31 ns. The hold slack falls one for one with
*d*\ :sub:`clk`, so it is the figure to confirm on the board. It is negative
below *d*\ :sub:`clk` = 3.7 ns.

After a read whose address leaves at *F*, the devices stop driving at the
second device edge after the address edge plus t\ :sub:`CHZ`, which is
*F* + 2.5\ *T* + 5.0 + 3.0 = *F* + 3\ *T* + 3.0 ns. The earliest write, whose
address leaves at *F* + 2\ *T* after the idle cycle, drives from
*F* + 4\ *T* + 4.0 ns, which leaves 11 ns. Without the idle cycle the gap
would be 1.0 ns at the device pins and none at the FPGA pins. After a write
whose address leaves at *F*, the FPGA drives until about *F* + 3\ *T* + 4.0
ns. A read issued after two idle cycles leaves at *F* + 3\ *T* and is driven
by the devices from *F* + 4.5\ *T* + 5.0 + 1.3 ns, which leaves 17 ns.

None of these figures has been measured, and the I/O delays are not reported
by nextpnr out of context. The unit's own registers are timed by nextpnr (see
Resources and timing).

Word and check bits
-------------------

Every SRAM word is a 72-bit codeword of the 64-bit Hsiao code in ``ecc_pkg``:
data bit *i* uses the *i*-th column of odd weight 3 or 5 in order of weight,
then value, and check bit *j* is the XOR of the data bits whose column has bit
*j* set. The codeword is made once, on the link side, and is decoded where it
is consumed, at the FIFO read, at a scrub read and at a host read. A zero
syndrome is no error, a data column is a data-bit error, a unit syndrome is a
check-bit error, and any other syndrome is uncorrectable. A corrected word has
its data bit or its check bit flipped back, so the codeword written back by
the scrub or passed on from the FIFO is exactly the word that was encoded.

Bandwidth
---------

The SRAM moves 100.2 M words of 72 bits per second, 7.21 Gb/s, and the
specification allows 70% of it, 5.05 Gb/s or 70.1 M words/s.

The most the spy can be offered in the long run is a quarter of the links'
payload. The sixteen links carry 6.156 Gb/s, or 256.5 M words of 24 bits per
second, so the spy gets 64.1 M link words/s. With the specification's dense
packing and 8 check bits per 64 that is 1.73 Gb/s. This layout spends 16 of
every 64 data bits on the link and position, so two link words take one 72-bit
SRAM word, and the same capture needs 32.1 M SRAM writes per second, 2.31 Gb/s
or 32.0% of the cycles. If every word were a single it would be 64.0%.

.. list-table:: Share of SRAM cycles at the capture ceiling
   :header-rows: 1

   * - Use
     - Rate
     - Share
   * - capture, words in pairs (all singles)
     - 32.1 M/s (64.1 M/s)
     - 32.0% (64.0%)
   * - headers and trailers, 25,000 records/s
     - 50,000/s
     - 0.05%
   * - scrub reads
     - 233,000/s
     - 0.23%
   * - host fetches, one per two 64-bit SPI transactions at 6 MHz, with
       three idle cycles each
     - 187,500 cycles/s
     - 0.19%
   * - idle cycles around the scrub reads
     - 699,000/s
     - 0.70%
   * - total
     -
     - 33.2% (65.2%), below 70%

Both figures fit, so the specification's 1.73 Gb/s stands with this layout's
2.31 Gb/s beside it.

The tap can deliver bursts faster than the SRAM. The router reads at most two
words per link cycle, so the link side writes at most one entry per link
cycle. Words in pairs are at most 72.1 M SRAM words/s, below what the
controller drains, and the FIFO stays nearly empty. Singles on both buses are
144.3 M words/s against about 99.5 M/s drained. A maximum-occupancy event read
that way in 13.1 µs leaves at most 586 words (293 entries) in the FIFO, which
fits. An event of sixteen largest frames (3,904 words in 27.1 µs) read
entirely as singles would leave 1,214 words, more than the FIFO, and is
dropped.

Where requests meet
-------------------

.. list-table:: Outcomes
   :header-rows: 1

   * - Requests
     - Outcome
   * - Host read and capture write of the same word
     - The accesses are ordered on the SRAM bus and each moves a whole
       72-bit word, so the read returns the old or the new word, never a
       mix. A read issued after the write returns the new word, because a
       read waits two idle cycles after any write. Words at or after the
       committed pointer may belong to a record still being written or
       rolled back. Freeze and drain the buffer to read a consistent
       snapshot.
   * - Scrub write-back and capture write of the same word
     - The capture wins. A capture write to the scrubbed address between the
       scrub read and the write-back cancels the write-back.
   * - Scrub read and host read of the same word
     - The order is free, because neither changes the word.
   * - Host read and scrub write-back of the same word
     - The read returns the corrected data either way, flagged as corrected
       if it came before the write-back.
   * - Write of SPY_READ_ADDR during a fetch
     - The new address is fetched after the current fetch is done.
   * - Capture start while the FIFO is full or its far side is in reset
     - The event is dropped and counted, and the tap is never stalled.

Counters and status
-------------------

Counters are 16 bits and wrap. The monitoring counters are cleared with the
board's counters (SOFT_RESET bit 8), the SRAM-side ones through a toggle
crossing. The event sequence number is not cleared by it.

.. list-table:: Counters
   :header-rows: 1

   * - Counter
     - Domain
     - Counts
   * - records written
     - link
     - trailers sent to the FIFO
   * - records dropped
     - link
     - captures dropped at the start or aborted, and records cut by a reset
       of the SRAM domain
   * - event sequence number
     - link
     - events started by the router
   * - corrected
     - SRAM
     - cycles with a corrected word from the FIFO, a scrub read or a host read
   * - uncorrectable
     - SRAM
     - cycles with an uncorrectable word from any of them
   * - rolled back
     - SRAM
     - records cut by a reset of the link domain

Resets
------

Each half takes its own domain's reset (``link_rst_tmr`` and
``sram_rst_tmr``). The FIFO resets as one unit. A reset on either side clears
both pointer sets through a synchronized request, and both ports refuse
transfers until both sides are out of reset. The window toggles are cleared in
the same way.

A reset of the SRAM domain alone puts the pins in their reset state, clears
the pointers and counters of that domain and starts the sleep recovery and the
initialization again, so the buffer restarts empty. On the link side an open
capture is dropped and counted, captures are refused while the FIFO is
blocked, a fetch in flight is lost (SPY_STATUS bit 4 stays clear) and the
link-side counters, configuration and event sequence are kept. Write
SPY_READ_ADDR again once bit 3 of SPY_STATUS is clear.

A reset of the link domain alone clears the link half and the FIFO. The SRAM
side rolls back an open record, counts it, and keeps every committed record,
the pointers and its counters. The SRAM is not initialized again.

A reset of either domain also loses the complete records that are still in the
FIFO. The link side has counted them as written, so SPY_RECORDS can then
exceed the records in the SRAM by the FIFO's contents, at most about two
records.

An access in the first cycle after a reset ends is safe. The link side starts
a capture only when the FIFO reports its far side out of reset, and the SRAM
side pops nothing until the FIFO holds an entry written after both sides were
released.

Protection
----------

Control state is held in ``tmr_reg`` cells and the crossing pointers, toggles
and resets in ``sync_level`` and ``reset_sync_tmr`` chains of three copies.
The unit holds 333 protected bits (999 flip-flops), counted by
``flow/check_tmr.py`` on the unit's own synthesis.

.. list-table:: Protected bits
   :header-rows: 1

   * - Class
     - Bits
     - Contents
   * - FSM state and control
     - 35
     - capture state, FIFO room, entry strobe, fetch and clear toggles
       (link), phase, scrub and host states, record open, commit pending,
       cancel, bus grant, command and drive-enable stages, read pipeline,
       request and clear seen, acknowledge (SRAM), FIFO read ready
   * - configuration
     - 5
     - SPY_FREEZE_SELECT, frozen by error
   * - event counter
     - 16
     - event sequence number
   * - monitoring counters
     - 80
     - records written and dropped (link), corrected, uncorrectable, rolled
       back (SRAM)
   * - pointers
     - 145
     - SPY_READ_ADDR (22), write, committed and scrub pointers (21 each),
       FIFO write and read pointers, the registered far pointers and the far
       write pointer minus one (60)
   * - synchronizer chains
     - 52
     - FIFO pointer copies (40), request, clear and acknowledge toggles (6),
       far-side reset synchronizers (6)

The datapath registers are single. An upset in one of these classes is not
detected and can spoil the record or fetch it belongs to:

* the valid flags of the FIFO read pipeline, where an upset can drop or repeat
  one word, so that a trailer's length no longer leads to its header and the
  walk back stops there,
* the packers' held words, links and positions, and the two lane registers
  between the packers and the encoders,
* the record sizes and link mask that go into the trailer,
* the command address, the per-pin registers and the I/O registers of the
  address, control and drive-enable pins, where an upset can send one access
  to another word,
* the address of a host fetch and the response register.

Words in the FIFO, in the read pipeline, in the write data stages and in the
SRAM are codewords, so an upset there is corrected and counted. The scrub
interval timer is a single counter, because an upset only moves one scrub
read.

Ports
-----

.. list-table:: spy_buffer ports
   :header-rows: 1

   * - Port
     - Dir
     - Domain
     - Meaning
   * - ``link_clk``, ``link_rst_tmr``, ``link_rst``
     - in
     - link
     - clock and reset
   * - ``sram_clk``, ``sram_rst_tmr``, ``sram_rst``
     - in
     - SRAM
     - clock and reset (``u_sram_reset`` of the top)
   * - ``spy_enable``, ``spy_freeze``
     - in
     - link
     - CONTROL.SPY_ENABLE and CONTROL.SPY_FREEZE
   * - ``counters_clear``
     - in
     - link
     - one-cycle pulse, SOFT_RESET bit 8
   * - ``freeze_event[2:0]``
     - in
     - link
     - one-cycle pulses of the freeze causes 0 to 2
   * - ``resync``
     - in
     - link
     - the timing unit's hold, which aborts an open capture
   * - ``tap_start``
     - in
     - link
     - an event starts, in a cycle without words
   * - ``tap_l1id[23:0]``, ``tap_ecr[7:0]``, ``tap_bcid[11:0]``
     - in
     - link
     - the event's Level-1 ID, ECR count and BCID, valid with ``tap_start``
   * - ``tap_end``
     - in
     - link
     - the event's last word has been sent, in a cycle without words
   * - ``tap_valid[1:0]``
     - in
     - link
     - a word on bus 1 or bus 0
   * - ``tap_word[47:0]``
     - in
     - link
     - the decoded 24-bit words, bus *b* in bits [24\ *b* + 23:24\ *b*]
   * - ``tap_link[7:0]``
     - in
     - link
     - the words' link numbers, bus *b* in [4\ *b* + 3:4\ *b*]
   * - ``tap_position[15:0]``
     - in
     - link
     - the words' positions in their link frames, bus *b* in
       [8\ *b* + 7:8\ *b*]
   * - ``reg_offset[2:0]``
     - in
     - link
     - register offset within the SPY block
   * - ``reg_write``, ``reg_write_data[31:0]``
     - in
     - link
     - write strobe and data
   * - ``reg_read``
     - in
     - link
     - read strobe, in the cycle in which the bank samples ``reg_read_data``
   * - ``reg_read_data[31:0]``
     - out
     - link
     - the register at ``reg_offset``, combinational
   * - ``spy_frozen``
     - out
     - link
     - the buffer is frozen
   * - ``sram_dq[71:0]``
     - inout
     - pad
     - SRAM_DQ
   * - ``sram_a[20:0]``
     - out
     - pad
     - SRAM_A
   * - ``sram_ce_n``, ``sram_we_n``, ``sram_oe_n``, ``sram_adv_n``,
       ``sram_cke_n``, ``sram_zz``, ``sram_bw_n[1:0]``
     - out
     - pad
     - SRAM control pins
   * - ``sram_clk_pad[1:0]``
     - out
     - pad
     - SRAM_CLK

The top connects the pad ports straight to the pins. The positions are those
of the router's read, 0 for the first word of a frame, and must step by one
along a frame for the words to pair.

.. list-table:: spy_buffer parameters
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``SRAM_ADDR_WIDTH``
     - 21
     - address bits used, with SRAM_A above them held at 0, so a bench can
       model a small SRAM and a short initialization
   * - ``SCRUB_INTERVAL``
     - 430
     - SRAM cycles between scrub reads
   * - ``WAKE_CYCLES``
     - 1024
     - SRAM cycles from the end of reset to the first access

Registers
---------

The SPY block holds eight 32-bit registers on the link clock. Its base address
is given in the register map.

.. list-table:: SPY block
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0
     - SPY_STATUS
     - R, W1C
     - 0x00000080
     - [0] frozen, [1] frozen by a selected error (write 1 to clear), [2]
       record open, [3] SRAM domain in reset (FIFO blocked), [4] fetch done,
       [5] fetched word had a corrected error, [6] fetched word was
       uncorrectable, [7] FIFO empty, [31:8] zero
   * - 1
     - SPY_FREEZE_SELECT
     - RW
     - 0
     - [3:0] freeze causes
   * - 2
     - SPY_READ_ADDR
     - RW
     - 0
     - [20:0] word address, [31] status space, a write starts a fetch
   * - 3
     - SPY_READ_LOW
     - R
     - 0
     - fetched data bits [31:0]
   * - 4
     - SPY_READ_HIGH
     - R
     - 0
     - fetched data bits [63:32], a read steps SPY_READ_ADDR [20:0] and
       starts the next fetch
   * - 5
     - SPY_RECORDS
     - R
     - 0
     - [15:0] records written, [31:16] records dropped
   * - 6
     - SPY_EVENTS
     - R
     - 0
     - [15:0] event sequence number of the next event
   * - 7
     - 
     - R
     - 0
     - reserved

SPY_READ_LOW and SPY_READ_HIGH return the response register, which reads 0
after a reset of the SRAM domain. Read them only when SPY_STATUS bit 4 is set,
because the register changes under a fetch in flight.

Resources and timing
--------------------

The unit was synthesized alone from the repository root with::

   yosys -p "read_slang -D SYNTHESIS flow/tmr_cells_bb.sv flow/pins/io_cells_bb.sv \
             $FILES --top spy_buffer; synth_ecp5 -top spy_buffer -json spy_buffer.json; stat"

where ``$FILES`` is ``rtl/pkg/pf_pkg.sv``, ``rtl/common/ecc_pkg.sv``,
``tmr_pkg.sv``, ``tmr_reg.sv``, ``sync_level.sv``, ``reset_sync_tmr.sv`` and
``ecc_ram.sv`` from ``rtl/common``, ``out_reg_io.sv``, ``bidir_reg_io.sv`` and
``clk_out_oddr.sv`` from ``rtl/io``, and the five files of ``rtl/spy``. Logic
cells are LUT4 + 2 × CCU2C + 6 × TRELLIS_DPR16X4.

.. list-table:: spy_buffer after synth_ecp5 (Yosys 0.69)
   :header-rows: 1

   * - Figure
     - Value
     - Budget
   * - LUT4, CCU2C, TRELLIS_DPR16X4
     - 1,981, 147, 0
     -
   * - logic cells
     - 2,275
     - 2,600
   * - flip-flops
     - 2,699, of which 999 are protected copies and 245 are I/O registers
     -
   * - EBR (DP16KD)
     - 4
     - 4 to 5
   * - multipliers
     - 0
     - 0
   * - protected bits
     - 333
     -

The unit contains its own I/O cells, and nextpnr-ecp5 places I/O registers
only on constrained pins, also out of context. The timing run therefore places
the unit in a wrapper whose only ports are the two clocks, one reset pin, a
scan input and a scan output besides the 103 SRAM pins. The wrapper feeds the
163 link-side inputs from a shift register on the link clock, XORs the outputs
into one flip-flop, and makes the resets with ``reset_sync_tmr``. The SRAM
pins take their sites from ``flow/lpf/pins.lpf`` and the five other ports
sites of bank 0. The wrapper is not in the repository. The clocks get a third
above their own frequencies through a pre-pack script
(``ctx.addClock("link_clk", 96)`` and ``ctx.addClock("sram_clk", 134)``)::

   nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
                --lpf spy_pins.lpf --pre-pack clocks.py --seed S --json spy_ooc_top.json

.. list-table:: Fmax out of context (nextpnr-ecp5 0.11)
   :header-rows: 1

   * - Seed
     - SRAM clock, target 134 MHz
     - Link clock, target 96 MHz
   * - 1
     - 135.8 MHz
     - 115.0 MHz
   * - 2
     - 132.5 MHz
     - 107.8 MHz
   * - 3
     - 133.7 MHz
     - 110.3 MHz

The SRAM clock meets 134 MHz on seed 1 and the link clock meets 96 MHz on all
three. Seeds 2 and 3 miss by 0.09 and 0.02 ns on a route from the control
register through the bus grant to the enable of the spare register (7.55 and
7.48 ns, 5.8 ns of it routing). The SRAM-clock logic was the same in the run
before the last change, which added one triplicated bit on the link side, and
there seeds 1 and 3 met 134 MHz (138.9 and 143.6 MHz) and seed 2 reached
133.6 MHz, so the margin is within the placer's spread. The crossings are
reported at 2.09 to 2.42 ns (link to SRAM) and 5.53 to 5.99 ns (SRAM to link,
the response register read by the register block). Every crossing is a pointer
or toggle synchronizer, or data held under a toggle.

The first placement reached 86 MHz on the SRAM clock. The main changes since
then are the following:

* the read data and the command cross the die, because the two devices' pins
  lie on opposite sides, so the read path has a raw stage before the syndrome
  trees and every pin register has a flop of its own,
* the arbiter's decision no longer reaches the FIFO read stages, because a
  spare register behind the head of the word pipeline takes one word when the
  head stalls,
* the Gray decode is written as a parity per bit, the read pointer is kept in
  binary as well, and the read side compares against the far write pointer
  and that pointer minus one, so its ready flag needs no carry,
* the single-error flag is a sum of compares, because Yosys turned the lookup
  table into a ROM and moved the syndrome register behind it,
* the scrub's address compare, the bus grant for captures, the committed
  pointer's update and the FIFO's reset flag are registered a cycle ahead.

The following were not run: a place and route inside the full design, any
timing of the I/O paths between the pins and the devices (the budget above is
arithmetic on assumed figures), and hold analysis. The only simulation so far
is a bring-up bench outside the repository (capture of 9 events into 3 records
and their walk, a scrub correction, a FIFO upset, and a reset of each domain
alone during a record). The unit bench in ``sim/unit/spy`` is not part of
these figures.
