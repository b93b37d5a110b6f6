Linker engine
=============

A linker engine takes one region of one event from its staging bank, links
every track to its nearest cluster, subtracts the expected energy of the
linked tracks from each core cluster, and writes the region block into its
output buffer for the fragment builder. The algorithm, the word layouts and
the schedule recurrence are those of the Data formats chapter (sections Link,
Calibration table, Expected energy and variance, Compare, Engine schedule and
Output words), and the RTL follows them bit for bit.

Eight engines (``rtl/engine/linker_engine.sv``) run in parallel, one per
region. One calibration table copy (``rtl/engine/cal_table.sv``) serves four
engines and forms E_exp and σ²\ :sub:`t` for them, so the image holds two
copies. ``rtl/engine/engine_cluster.sv`` shows how four engines and a copy
are wired.

Memories
--------

Every word in an engine block RAM is a 72-bit codeword, 64 data bits and 8
Hsiao check bits of ``ecc_pkg``. A word is encoded where it is produced and
decoded where it is read, so the engine holds two decoders and one encoder.

.. list-table:: Engine memories
   :header-rows: 1

   * - Memory
     - Words
     - EBR
     - Written by
     - Decoded by
   * - staging
     - 1,024
     - 4
     - the router, as codewords (bank in address bit 9)
     - the staging decoder
   * - track payload
     - 48
     - 2
     - the raw staging codeword of each loaded track, by slot and pass half
     - the shared decoder
   * - accumulator
     - 512
     - 2
     - the engine's encoder, zero for a clear
     - the shared decoder
   * - output buffer
     - 512
     - 2
     - the engine's encoder
     - the fragment builder, after its block multiplexer

The staging array is true dual-port in the 18-bit mode, so the staging scrub
writes its corrections back through the engine's read port. The other three
arrays are pseudo dual-port in the 36-bit mode and every write goes through
port A. All four are read without the block RAM output register. A fabric
register holds each read word, and the decoder works from it.

The accumulator, payload and output buffer share one decoder, because at most
one of them is read in any cycle. The fabric register of an array that was
not read in the cycle before is cleared, so the decoder takes the OR of the
three registers and no multiplexer is needed. The accumulator bypass feeds
the same OR. The engine's service keeps its payload and accumulator reads in
separate cycles across a pass boundary as well (section Result service), and
the decoded payload fields are loaded into a register of their own.

Ports
-----

All ports are on the link clock. The staging port belongs to the region
router, the table port to the calibration table copy and the block port to
the fragment builder.

.. list-table:: Linker engine ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``rst_tmr``
     - in
     - 3
     - one reset per copy of the triplicated state
   * - ``rst``
     - in
     - 1
     - voted reset for the datapath flags
   * - ``resync``
     - in
     - 1
     - the timing unit's resync level (section Resync)
   * - ``cfg``
     - in
     - engine_config_t
     - the engine configuration registers, voted once at the top for all
       engines
   * - ``wr_en``, ``wr_addr``, ``wr_data``
     - in
     - 1, 9, 72
     - staging codeword write into the bank being filled, ``wr_data`` is
       {check[7:0], data[63:0]}, ignored while ``bank_free`` is low
   * - ``bank_free``
     - out
     - 1
     - the bank being filled may be written
   * - ``fill_valid``, ``fill_desc``
     - in
     - 1, staging_desc_t
     - hands the filled bank over with its descriptor
   * - ``fill_ready``
     - out
     - 1
     - the handover is taken in a cycle with ``fill_valid`` and ``fill_ready``
   * - ``cal_req``, ``cal_addr``, ``cal_pt``
     - out
     - 1, 11, 16
     - lookup of table index {pt_bin, eta_bin} for a track of pT ``cal_pt``,
       index and pT held for four cycles
   * - ``cal_valid``, ``cal_result``
     - in
     - 1, cal_result_t
     - the table result of this engine's lookup, 5 to 8 cycles after
       ``cal_req`` (uncorrectable flag, parity of σ²\ :sub:`t`, parity of
       E_exp, σ²\ :sub:`t` [31:0], E_exp [19:0])
   * - ``blk_valid``, ``blk_desc``
     - out
     - 1, block_desc_t
     - the region block is complete: Level-1 ID, region header word, number
       of output-buffer entries and the datapath-error bit. ``blk_valid``
       falls in the cycle after ``blk_release``.
   * - ``blk_re``, ``blk_raddr``
     - in
     - 1, 9
     - output-buffer read
   * - ``blk_rvalid``, ``blk_rdata``
     - out
     - 1, 72
     - the raw codeword exactly 3 cycles after ``blk_re``, valid for that
       one cycle
   * - ``blk_release``
     - in
     - 1
     - the builder has read the block and the buffer may be reused
   * - ``engine_cycles``
     - out
     - 16
     - cycle count of the last event (ENGINE_CYCLES), 0 after a reset
   * - ``busy``
     - out
     - 1
     - an event is in progress, and also during the 512-cycle accumulator
       clear after a reset or a resync
   * - ``dp_error``
     - out
     - 1
     - pulse, two cycles after the check, for each cycle in which a datapath
       check fails or the engine uses an uncorrectable word, and one cycle
       after a block handover or release whose descriptor fails its parity
   * - ``ecc_single``, ``ecc_double``
     - out
     - 1, 1
     - pulses for corrected and uncorrectable words that the engine decodes,
       scrub reads included

Word 0 of an output-buffer entry is data bits [31:0] and word 1 is bits
[63:32]. The builder decodes ``blk_rdata`` and counts its errors. It must
sample ``blk_rdata`` in the ``blk_rvalid`` cycle, because the scrub reads the
buffer in cycles without ``blk_re``.

Operation
---------

Staging handover
~~~~~~~~~~~~~~~~

The router writes the free bank while ``bank_free`` is high and then hands it
over with ``fill_valid``. The engine registers each write and stores the
codeword as it arrives. It keeps one descriptor waiting while it works on the
other bank, copies the descriptor into its own event register when it starts
the event, and releases the bank and raises ``blk_valid`` in the same cycle
when the event is done. The router must raise ``fill_valid`` no earlier than
the cycle after its last write.

Link passes
~~~~~~~~~~~

A pass reads up to 24 tracks from the track area (address 511 downward, in
track-area order) and then streams every staged cluster (address 0 upward)
past them, one per cycle. The track pointer has ten bits, so that it ends at
−1 and not at 511 when a bank holds 512 tracks. A slot keeps only the fields
that take part in the link (η, φ_face and the linkable bit). The raw staging
codeword of each track goes into the track payload RAM as the track arrives,
at the address of its slot in the half that belongs to the pass. The two
halves alternate, so the service of one pass reads its payload while the next
pass writes the other half.

A cluster is carried past the slots as its rank and position. A region sees
clusters from links 2\ *r* − 1 to 2\ *r* + 2 only, and the rank orders these
four links by link number, so link 15 ranks last in region 0 and link 0 first
in region 7. The position is key bits [6:0]. The engine learns where the
clusters of link 2\ *r* + 1 start among the core clusters from the first of
them that streams past (address minus position), and finds a core cluster's
accumulator address from its rank and position.

The broadcast register holds the cluster's η and φ offset by 16, so that a
slot finds the cluster inside its window exactly when the offset difference
lies between 0 and 32, and takes the 5-bit magnitude from the low five bits of
that difference. Slots 0 to 13 form ΔR² in one MULT18X18D each. With a =
\|Δη\| and b = \|Δφ\| below 32, the product (a·2\ :sup:`11` + b)(a +
b·2\ :sup:`11`) holds a² + b² in bits 21 to 11, apart from ab, so no adder
follows the multiplier. Slots 14 to 23 work from a second broadcast register
one cycle behind the first and take the squares from 4-input tables, so both
kinds of slot update their best in the same cycle. A track below PT_LINK is
loaded but never takes a candidate.

A slot keeps the smallest (ΔR², rank) and the earlier cluster when both are
equal. This gives the tie to the lower key, because inside one link the
stream order is the key order: core clusters sit at key-fixed addresses, and
the overlap clusters of one link are staged in frame order. The router must
keep both rules. The best ΔR² starts at 511 on load, and the cut against
min(DR2_MAX, 256) is applied once, when the result is read for its service.

Result service
~~~~~~~~~~~~~~

In the copy cycle at the end of a pass, the best (ΔR², rank, position) of all
24 slots is copied at once into the result queue, which is a bank of 24
plain registers. The next pass can then reload every slot, and the queue
holds the results until the copy cycle of the next pass, which comes only
after the last entry has been read. The service reads entry *k* in cycle
4\ *k* + 1 through a 24-to-1 select built from slice multiplexers, applies
the cut and registers the found bit, rank and position.

The queue is served in slot order, one entry every ACC_II = 4 cycles, while
the next pass runs. The payload is read two cycles before the result, so both
arrive decoded in the cycle after the issue. The payload of entry 0 is read in
the cycle before the copy, which the engine knows from the next state of its
sequencer. The engine latches the table index and pT in that cycle and holds
them until the next entry, so a later read of the payload RAM cannot change a
lookup in flight. Serving an entry writes its track entry through the encoder
into the output buffer when the track is a core track (at entry ⌈C/2⌉ plus the
number of core tracks served before it). For a track linked to a core cluster
it requests the table and adds the returned E_exp, σ²\ :sub:`t` and 1 into the
cluster's accumulator word. An address at or above the core cluster count is
never accumulated.

At a pass boundary the next pass can start while the last entries of the
previous one are still in the accumulator loop. When the first entry of the
next pass is issued 6 or 10 cycles after the last entry of the previous one,
the payload read of entry 0 falls in the cycle in which an older entry reads
its accumulator word (stage 8), and at 6 cycles the payload read of entry 1
does as well. Both words would then
reach the shared decoder together. The engine therefore issues a payload read
one cycle earlier whenever its own cycle holds an entry in stage 8. The
decoded fields of every payload word go into a register that is loaded only
from a payload word, so it keeps the early word while the accumulator word
passes through the decoder behind it. Because the builder's release cannot be
foreseen, the payload of entry 0 is read early in every cycle in which an
entry is in stage 7 and the copy can come two cycles later. Such a read that
no copy follows is spare. It takes a cycle in which the payload port and the
decoder are otherwise idle, but note that a corrected payload word is then
counted twice on ``ecc_single``.

In the same two cases the track entry of the new entry reaches the encoder in
the cycle in which the sum of the older entry is encoded. The track entry
then waits one cycle in the output word register, which the next entry loads
only four cycles later, and is encoded and written one cycle late.

Accumulator loop
~~~~~~~~~~~~~~~~

The accumulator is read at cycle 8 of an entry, its word arrives decoded at
cycle 11, the saturating sum is registered at the end of cycle 11, encoded in
cycle 12 and written in cycle 13. Entry *i* + 1 reads one cycle before entry
*i* writes, or in the same cycle when a pass boundary leaves five cycles
between them. The accumulator write register keeps the codeword and address
of the last write, so when the next entry names the same address the engine
feeds that codeword into the shared decoder instead of the RAM word. It skips
the RAM read altogether when the write is in the same cycle, because the block
RAM returns an undefined word for a read of a row written at the same edge.
The add therefore always starts from the last word written, and no
single-cycle loop runs through the RAM or the decoder.

Compare and emit
~~~~~~~~~~~~~~~~

After the last pass has been served, the engine reads the core clusters and
their accumulator words in address order, one per cycle, and writes a zero
codeword to each accumulator word behind the read, so the next event starts
from a clear accumulator. Four MULT18X18D form CAL_A·E_c, CAL_K2 times each
16-bit half of the variance, and excess². Cluster words are paired two per
entry from entry 0 and written through the encoder. The engine writes nothing
into the output buffer before the builder has released the previous block,
but it can run the link passes of the next event while the builder reads.

A region with its overflow bit set, or with no staged object, writes no entry.
Its header word carries the overflow bit, the missing-link bits and zero
counts, because no object word follows.

While in reset the engine holds ``bank_free``, ``fill_ready`` and
``blk_valid`` low, so no transfer is taken and an event in progress is
dropped. After a reset the engine writes a zero codeword to all 512
accumulator words (512 cycles) and only then starts an event. The router may
fill a bank in that time.

Resync
~~~~~~

Outside RUN the timing unit holds ``resync`` high for at least three cycles,
often for many microseconds, and the engine then discards everything it holds.
In the first cycle with ``resync`` high the engine lowers ``bank_free``,
``fill_ready`` and ``blk_valid``, so it takes no staging write or handover and
the builder sees no block. At the end of that cycle it drops the bank being
filled, a filled bank waiting with its descriptor, the event in progress with
its bank, a finished block, every pipeline tag and the scrub in flight, and it
enters the accumulator clear. ``busy`` is high from the next cycle on. The
clear stays at word 0 while ``resync`` is high, because an abandoned pass
leaves partial sums in the accumulator.

In the first cycle with ``resync`` low, ``bank_free`` and ``fill_ready``
behave as after a reset, so you can fill and hand over a bank at once. The
clear then takes 512 cycles, ``busy`` falls in the cycle after them, and the
engine starts the event that was handed over meanwhile. The builder must send
no ``blk_release`` for a dropped block. A table lookup still in flight
returns during the clear and its result is dropped. ENGINE_CYCLES keeps the
count of the last block that was handed over.

Pipeline
--------

Cycle 0 is the cycle in which the engine issues the read or the queue entry,
and each row gives the cycle in which a register holds the named value.

.. list-table:: Stream stages (one staging read)
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - staging address issued
   * - 2
     - raw codeword in the fabric register, a track's codeword written into
       the payload RAM
   * - 3
     - decoded fields
   * - 4
     - link fields of a track, or cluster broadcast register
   * - 5
     - the slot holds the new track, or the second broadcast register, and in
       slots 0 to 13 the differences, the window and the magnitudes
   * - 6
     - slots 0 to 13: ΔR² in the multiplier, slots 14 to 23: the magnitudes
   * - 7
     - per slot: best (ΔR², rank) updated

.. list-table:: Queue service stages (one entry)
   :header-rows: 1

   * - Cycle
     - Stage
   * - −2
     - payload read issued, or in cycle −3 when cycle −2 holds an entry in
       stage 8
   * - 0
     - result selected from the queue, cut applied
   * - 1
     - decoded payload and result, track entry registered, table index and
       pT registered
   * - 2
     - ``cal_req`` to the table, track entry encoded (in cycle 3 when the sum
       of an older entry takes the encoder)
   * - 3
     - track entry written (in cycle 4 after a late encode)
   * - 7 to 10
     - table result captured on ``cal_valid``
   * - 8
     - accumulator read issued, unless the bypass takes the word
   * - 11
     - accumulator word decoded, parity of the table result checked,
       saturating add
   * - 12
     - sum encoded into the accumulator write register
   * - 13
     - accumulator word written

.. list-table:: Compare stages (one core cluster)
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - staging and accumulator addresses issued
   * - 1
     - zero codeword written into the accumulator word
   * - 3
     - both words decoded
   * - 4
     - excess and CAL_B + Σσ², count saturated to 3 bits
   * - 5
     - CAL_A·E_c, excess saturated to 17 bits
   * - 6
     - variance, saturated to 32 bits
   * - 7
     - CAL_K2 times each variance half, excess²
   * - 8
     - CAL_K2·variance joined (48 bits), neutral decision, cluster word paired
   * - 9
     - entry encoded
   * - 10
     - output-buffer entry written

Schedule constants
------------------

The recurrence of the Data formats chapter (section Engine schedule) uses these
constants. The engine counts from the first cycle of an event to the cycle in
which it raises ``blk_valid``, and leaves out every cycle in which it waits
only for ``blk_release``, or for a scrub read that holds the shared decoder
when the compare would start.

.. list-table:: Schedule constants
   :header-rows: 1

   * - Constant
     - Value
     - Cause
   * - START_LAT
     - 2
     - one cycle to take the descriptor, one to derive the loop limits
   * - LINK_LAT
     - 6
     - 3 cycles of RAM latency and 3 slot stages after the last read
   * - ACC_II
     - 4
     - one queue entry every 4 cycles
   * - ACC_LAT
     - 10
     - the last accumulator write is 9 cycles after the queue is empty
   * - CMP_LAT
     - 11
     - the last entry is written 10 cycles after the last compare read

A region with its overflow bit set or with no staged object takes
START_LAT + CMP_LAT = 13 cycles.

.. list-table:: Cycle counts from the recurrence
   :header-rows: 1

   * - Region
     - N
     - T
     - C
     - Passes
     - Cycles
   * - balanced maximum occupancy
     - 145
     - 27
     - 96
     - 2
     - 462
   * - 3σ heavy
     - 178
     - 41
     - 118
     - 2
     - 620
   * - a full bank of tracks
     - 0
     - 512
     - 0
     - 22
     - 2,123

The first two fit the 721 cycles of the 10 µs trigger spacing. The largest
count over all regions that fit a staging bank is 3,597 (N = 271, T = 241,
C = 271), which needs 12 bits of ENGINE_CYCLES. The engine's counter has 12 bits, and
the upper four bits of ``engine_cycles`` are zero.

Calibration table
-----------------

One copy holds the 2,048 entries as 1,024 words of 72 bits in four EBRs. Port
B reads, port A writes. Engine *e* of the copy owns port B in phase *e* of a
free-running 4-cycle phase counter, so a request waits at most three cycles,
and engines need at most one lookup every four cycles. In its phase the copy
reads the row, takes ``eng_pt`` into its pipeline, decodes the selected half
of the row word, and forms

* E_exp = (r · pT) >> 12 in one MULT18X18D,
* σ_t = (s · pT) >> 16 in a second, and σ²\ :sub:`t` = σ_t · σ_t in a third.

The result leaves on one bus for the four engines five cycles after the read,
in phase *e* + 1, with ``eng_valid[e]`` and the parity of each product.
Counted from ``cal_req``, a lookup takes 5 to 8 cycles, and the engine holds
``cal_addr`` and ``cal_pt`` for four. A row word with an uncorrectable error
sets the result's error bit, which the engine turns into a datapath error.

.. list-table:: Calibration table ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``eng_req``, ``eng_addr``, ``eng_pt``
     - in
     - 4 × (1, 11, 16)
     - lookup requests of the four engines
   * - ``eng_valid``
     - out
     - 4
     - the result on ``eng_result`` belongs to this engine
   * - ``eng_result``
     - out
     - cal_result_t
     - uncorrectable flag, parity of σ²\ :sub:`t`, parity of E_exp,
       σ²\ :sub:`t`, E_exp
   * - ``run``
     - in
     - 1
     - CONTROL.RUN
   * - ``host_write``, ``host_addr``, ``host_wdata``
     - in
     - 1, 11, 32
     - CAL_DATA write at CAL_ADDR, taken only while ``run`` is low
   * - ``host_rdata``
     - out
     - 32
     - the entry at ``host_addr``, refreshed about every 14 cycles
   * - ``host_write_ignored``
     - out
     - 1
     - pulse for a write while ``run`` is high, for its counter
   * - ``ecc_single``, ``ecc_double``
     - out
     - 1, 1
     - pulses for corrected and uncorrectable table words, and for a host
       write dropped on a parity error

A maintenance sequencer runs in the cycles in which no engine reads. It takes
a pending host write first, and otherwise alternates a scrub of the next row
with a read-back of the host address. A host write or a scrub reads both
halves of the row, low half first, into a 64-bit register, takes the host data
in place of the half that the write replaces, and writes the row word through
the copy's encoder on port A in a cycle without an engine read. The copy keeps
the host address and data with one parity bit from the strobe to the write
and drops the write, with an ``ecc_double`` pulse, when the parity fails. Host
writes must be at least 32 cycles apart, which the SPI port guarantees many
times over.

Scrub
-----

Every block RAM of the engine and the table copy is read and, where a word
carries a single error, rewritten corrected while it holds live data. A scrub
read takes an idle cycle of the array's read port and the decoder behind it.
The write-back writes the read codeword with the one bit that the syndrome
names flipped: the staging decoder corrects the check bits as well and the
staging write-back goes out on the read port, while the shared decoder's
corrected data go through the write register and the encoder, which gives back
the original check bits.

One walk of 4,096 steps in each engine covers the staging banks (steps 0 to
1,023), the accumulator (1,024 to 1,535), the output buffer (1,536 to 2,047)
and the payload, whose 48 words it visits 32 times in steps 2,048 to 4,095 and
whose 16 unused addresses it skips. One scrub is in flight at a time. The
walk follows these rules.

* A staging word is scrubbed only while its bank belongs to the engine, from
  the handover of the bank to its release. The router writes only the bank it
  fills, so no write meets a staging scrub, and a pending staging write-back
  is dropped at the release. A word of a bank that the engine does not own is
  skipped in one cycle.
* The accumulator, the output buffer and the payload are scrubbed only while
  no queue entry is in flight and the engine is not in the accumulator clear,
  the accumulate wait or the compare, and never in a cycle in which the
  decoder is taken. Waits for the builder count as idle. A compare that would
  start while such a scrub is in flight waits for it, and those cycles are not
  counted.
* An accumulator scrub read also waits for a cycle without an accumulator
  write. The write leaves its voted register one cycle after the service
  entry or the clear word that made it, so the last write of a pass's service
  and the last write of the accumulator clear land in a cycle in which the
  engine already looks idle. The other arrays need no such guard. Track
  entries and cluster pairs are written while their entry or the compare
  drain is still in flight, a payload load is written in the cycle that its
  tag names, and the router's last staging write lands no later than the
  handover cycle, before the engine owns the bank.
* An output-buffer scrub read takes a cycle without ``blk_re``, and its
  write-back is cancelled in a cycle with ``blk_re``.
* A payload load between the scrub read and its write-back, or a payload read
  in the write-back cycle, cancels the write-back, and the walk reads the word
  again.
* Resync drops the scrub in flight without its write-back, and the walk takes
  the same step again. The held table result,
  which the write-back of an accumulator word adds to the word, is cleared
  during the clear.
* The simulation model of each array counts the reads of a row that the
  other port writes at the same edge, and the testbench expects none.

A step takes 4 cycles when the word is clean, 6 when it is corrected, and 1
when it is skipped. An idle engine, which owns no staging bank, therefore
completes a walk in 1,024 + 2,048 + 2,048 + 1,536 × 4 + 512 = 11,776 cycles,
or 163 µs at 72.144 MHz. The testbench measured 7,875 cycles from planting
four single errors in an idle engine to the last of them rewritten. A busy
engine needs at most 3,584 reads of 6 cycles, 21,504 cycles in all, which is
0.3% of the 7,214,400 link cycles in 100 ms. Its staging read port is idle for
at least START_LAT + LINK_LAT + ACC_LAT + CMP_LAT = 29 cycles per event, which
gives 7 staging scrubs per event and 147 events for both banks, and at
100 kHz an engine that needs at most 623 of the 721 cycles per event leaves
98 idle cycles per event for the other arrays, which gives 24 scrubs per event
and 107 events for them. A walk under full load therefore ends within about
254 events, or 2.6 ms, well inside 100 ms.

The table copy scrubs one row for every read-back. A scrub takes two reads and
at most one write and a read-back one read, so with the port free the pair
takes 14 cycles and a walk of the 1,024 rows about 14,300 cycles (0.2 ms). The
four engines of a copy make at most 4 × 41 = 164 lookups in a 3σ event, one
port cycle each, so at 100 kHz at least 557 of the 721 port cycles per event
are free, and a walk ends within about 30 events (0.3 ms).

Protection
----------

The control state is held in triplicated registers (``tmr_reg``) whose next
value is formed once from the vote and loaded into all three copies. The
configuration arrives voted from the top and is not stored in the engine.

.. list-table:: Protected bits of one engine
   :header-rows: 1

   * - Class
     - Bits
     - Contents
   * - FSM state and flags
     - 13
     - state, bank ownership, fill and work bank, waiting descriptor, pass
       half, copy start, event error, ``blk_valid``
   * - pipeline tags
     - 32
     - stream, slot load and broadcast tags, service and compare tags
   * - counters and pointers
     - 51
     - loop counter, track pointer, pass size, arrival slot, queue service
       counters, track entry address
   * - monitoring counter
     - 12
     - cycle counter of ENGINE_CYCLES
   * - scrub
     - 17
     - walk, stage, cancel and write-back flags
   * - RAM write control
     - 21
     - staging write enable and address, accumulator write enable and address
   * - total
     - 146
     -

The staging write register's enable and address are voted, because a lost or
misplaced write would leave a word of an earlier event with good check bits in
the bank. The accumulator write enable and address are voted for the same
reason, since a clear that misses its word spoils the next event. A table copy
protects 34 bits: its phase counter, the waiting requests, the lookup and
maintenance tags, the half select, the maintenance sequencer and the scrub row.
``flow/check_tmr.py`` counts three copies for each of these bits after
synthesis.

In the engine the three copies of each bit feed one vote cell
(``engine_vote``, one LUT4), and the next state is formed from the voted net.
When the vote was left to the mapper, it was folded into each consumer of the
bit, and the same logic took 74 cells more.

Datapath upsets are caught by the codewords and by parity where it is cheap,
and each check that fails, and each uncorrectable word that the engine uses,
sets the region's datapath-error bit (header bit 27) and pulses ``dp_error``.
Each check is registered on its own and their OR is registered again. The last
check of an event is taken two cycles before the block is handed over, so its
error still reaches the header.

.. list-table:: Datapath checks
   :header-rows: 1

   * - Word
     - Check
     - Taken at
   * - staging word, payload, accumulator word
     - SECDED
     - their decoders
   * - table row word
     - SECDED in the copy, then the result's error bit
     - stage 11 of the service
   * - E_exp and σ²\ :sub:`t` from the table
     - one parity bit each
     - stage 11 of the service
   * - accumulator flag and address behind the queue
     - parity, taken at stage 5, and a write with bad parity is dropped
     - stage 12 of the service
   * - staging descriptors
     - parity
     - block handover
   * - block descriptor
     - parity
     - block release
   * - output-buffer entries
     - SECDED
     - the builder's decoder

The descriptor parity follows the descriptor from the handover to the working
register and is checked when the block is handed over. A failure there is
counted through ``dp_error`` one cycle after the handover and not through the
event error, because the next event can start in the cycle after the handover
and would then take the error bit. The block descriptor's parity is checked
once, when the builder releases the block, and a failure is only counted.

These words carry no check, and an upset in them can change a link or a result
without a flag: the slot link fields, the window and ΔR² arithmetic and the
best candidate in the slots and in the result queue, the broadcast registers,
the start of link 2\ *r* + 1, the decoded payload fields, the track entry and
cluster pair registers, the sum and the compare arithmetic, and the table's
index and pT while they wait for the table. The write register of the output
buffer and the payload is covered by its codeword, and the accumulator's by
the codeword and the vote on its address.

Choices where the formats are silent
------------------------------------

These choices are the engine's, and the model must make the same ones.

* A region with its overflow bit set reports zero core counts in its header
  word, because no object word follows it. The missing-link bits are kept.
* Header bit 26 carries ``links_missing[1]`` (link 2\ *r* + 1) and bit 25
  carries ``links_missing[0]`` (link 2\ *r*).
* A track below PT_LINK is still served. Its track entry is written when it is
  a core track, with the linked bit clear.
* The linked bit of a track entry is set for a link to an overlap cluster as
  well, with that cluster's key, although only links to core clusters are
  accumulated.
* The cycle count stops at the cycle that raises ``blk_valid``. A region with
  no staged object still waits for the previous block to be released before
  it raises ``blk_valid``, and those cycles are not counted.

Resources and timing
--------------------

The figures below come from each unit synthesized alone and placed alone. The
synthesis is

.. code-block:: text

   TMPDIR=/tmp yosys -p "read_slang -D SYNTHESIS flow/tmr_cells_bb.sv
     flow/pins/io_cells_bb.sv sim/unit/lane/slice_cells_bb.sv
     rtl/pkg/pf_pkg.sv rtl/common/ecc_pkg.sv
     rtl/engine/engine_pkg.sv rtl/common/tmr_reg.sv rtl/common/ecc_ram.sv
     rtl/engine/cal_table.sv rtl/engine/engine_cluster.sv
     rtl/engine/linker_engine.sv --top <unit>; hierarchy -check -top <unit>;
     scratchpad -set abc9.verify 0; synth_ecp5 -top <unit> -json <unit>.json; stat"

with Yosys 0.69, and the placement is ``nextpnr-ecp5 --85k --package CABGA554
--speed 7 --out-of-context --freq 96 --seed <seed> --json <unit>.json`` with
nextpnr 0.11, on seeds 1, 2 and 3. Cells are LUT4 + 2 × CCU2C + 6 ×
TRELLIS_DPR16X4 after synthesis, the logic cells that the unit takes of the
83,640 in the LFE5U-85F. Protected bits are counted by ``flow/check_tmr.py``
on the same netlist. The previous-version row is the same commands on the RTL
that this version replaced. Note that the engine instantiates PFUMX and
L6MUX21 cells, so a synthesis of the engine alone needs the declarations of
``sim/unit/lane/slice_cells_bb.sv``, which the whole design takes from
``rtl/timing/event_counter.sv``.

.. list-table:: Timed alone
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - DPR16X4
     - Cells
     - Budget
     - TRELLIS_FF
     - EBR
     - MULT18X18D
     - Protected bits
     - Fmax (MHz), seeds 1, 2, 3
   * - engine, previous version
     - 2,375
     - 654
     - 0
     - 3,683
     -
     - 3,946
     - 10
     - 18
     - 145
     - 102.75, 101.45, 98.10
   * - engine
     - 2,494
     - 654
     - 0
     - 3,802
     - 4,300
     - 3,949
     - 10
     - 18
     - 146
     - 101.27, 100.24, 99.76
   * - table copy
     - 572
     - 5
     - 0
     - 582
     - 800
     - 348
     - 4
     - 3
     - 34
     - 112.33, 115.82, 109.89

After packing, nextpnr reports 4,256 TRELLIS_COMB for the engine and 588 for
the table copy. On seeds 1 and 2 the slowest engine path runs from the scrub
stage of the control state through the encoder into the accumulator write
register (9.9 and 10.0 ns), and on seed 3 from the shared decoder's input
registers through the syndrome into the uncorrectable flag (10.0 ns). The
slowest path of every table seed runs from the block RAM output register
through the decoder into the entry register (8.6 to 9.1 ns). With
``synth_ecp5 -nowidelut``, as in the whole-design synthesis, the engine takes
3,717 cells.

Eight engines and two table copies take 31,580 cells against the 36,000 of
their two budgets, 32,288 flip-flops, 88 EBR, 150 of the 156 MULT18X18D
(14 slot and 4 compare multipliers per engine, 3 per table copy) and 1,236
protected bits. The result queue moved from distributed RAM into 432
flip-flops, so an engine alone holds 3,949 flip-flops beside 4,256
TRELLIS_COMB after packing.

The engine cells fall into these groups, counted by the names of the nets that
the cells drive, so the split between neighbouring groups is approximate. The
split was counted before the steering at the pass boundary was added, which
moved the total by less than ABC's spread between runs, and before the resync
discard, the ten-bit track pointer and the accumulator scrub guard, which
added 119 cells.

.. list-table:: Engine cells by function
   :header-rows: 1

   * - Function
     - Version of 4,161 cells
     - Version of 3,712 cells
   * - 24 slots, result queue and its select
     - 1,757
     - 1,734
   * - RAM coders, write multiplexers
     - 735
     - 623
   * - triplicated control and its next state
     - 857
     - 535
   * - service, accumulate, compare, descriptors
     - 812
     - 820

The control fell because every protected bit feeds one vote cell, because the
loop counter and the cycle counter step through their carry input and are
cleared by one condition instead of taking a next value in every state, and
because the pass size and the first track-entry address are formed once. The
result queue is a bank of registers loaded in the copy cycle, which removes
the copy index, the queue's coder and its distributed RAM. Its 24-to-1 select
is built from LUT4, PFUMX and L6MUX21 cells, 14 LUT4 per bit, because the LUT
mapper spent about 25 per bit on the same select. A cluster pair is assembled
in the output word register, which removes a 64-bit multiplexer.
