Protection
==========

Single-event upsets are routine in the cavern, so the control state of the
board is triplicated and voted, and every RAM word is stored as a SECDED
codeword. An upset in protected state is removed at the next clock edge and
changes no output. An upset in the datapath may spoil the event it belongs
to, and where a check sees it, it is flagged in that event's status and
counted. Upsets in the configuration memory of the FPGA are outside this
scheme.

Triplicated cell
----------------

Protected state is held in one cell, ``tmr_reg``. It keeps three copies (A, B
and C) of every bit, and consumers use the majority of the three. The next
value is formed once, from the vote, and loaded into all three copies: a copy
takes ``d`` when the cell is enabled and the vote otherwise, so an upset in
one copy is gone after the next edge. A protected bit costs three flip-flops
and about two LUT4, one for the vote and one for the next value.

Yosys flattens the hierarchy under ``read_slang``, and ``opt_merge`` merges
flip-flops with identical inputs even when their wires carry ``keep``. In
synthesis every copy is therefore a directly instantiated ``TRELLIS_FF``,
which no pass merges, and carries a ``tmr_copy`` attribute (``a``, ``b`` or
``c``). Each cell also keeps a marker wire whose ``tmr_protected`` attribute
gives its number of protected bits. ``flow/check_tmr.py`` compares the markers
of the elaborated design with those of the netlist and fails unless every
protected bit has exactly one flip-flop of each copy. It fails on a netlist
built with ``TMR_UNPROTECTED``, which turns the cell into a plain register.

These rules apply to every protected value:

* The next value is formed once, from the vote, and loaded into all three
  copies. No copy reloads from itself.
* A value that crosses to another clock crosses as three copies, each on its
  own synchronizer chain (``sync_level`` with three copies), and is voted on
  the far side. A chain stage costs three flip-flops and no LUT.
* Each clock domain has three reset synchronizers (``reset_sync_tmr``), one
  for each copy of its triplicated registers, and a voted reset for the rest
  of its logic. An upset in one synchronizer disturbs one copy, which the
  other two restore after the release.
* Copies A, B and C are placed in three interleaved sets of column stripes by
  ``flow/preplace.py``, so the copies of one bit never share a slice, and the
  script stops the run if a bit lacks a copy. The floorplan shows the
  stripes.
* A value that can be formed again from protected state is recomputed in every
  cycle and not stored twice.

In simulation every ``tmr_reg``, triplicated ``sync_level`` and
``reset_sync_tmr`` registers itself in ``tmr_pkg`` at time zero with its
hierarchical name and width. A testbench can list the cells and request a flip
of one copy of one bit of one cell, which is applied at the next clock edge.

What is protected
-----------------

Protected state is kept to what must survive an upset:

* FSM state, flags and pipeline tags,
* configuration registers,
* event counters (Level-1 ID, ECR count, orbit count, BCID, the spy event
  sequence),
* monitoring counters, which are one per error kind for the whole board, 16
  bits wide and wrapping, with BUSY_TIME as the one 32-bit counter, and each
  lane's and link's sticky status bits,
* ring, FIFO and buffer pointers, the followers and scrub addresses, and the
  synchronizer chains that carry them,
* the reset synchronizers.

Everything else is datapath and sits in single registers: link and frame
words, CRC and gearbox contents, running disparity, record fields, slot
distances and candidates, decoded words, descriptors, the spy packers and the
pin registers. The DELAYF setting is held in the primitive itself.

Protected bits
--------------

The design must hold at most 5,000 protected bits. The design as built holds
8,568 (whole-design synthesis of the RTL of commit ``4be1ab3``, where
``flow/check_tmr.py`` passed with 710 cells and 25,704 flip-flops that carry
``tmr_copy``), so it misses the cap by 3,568 bits.

A cell counts as many protected bits as its marker gives:

* a ``tmr_reg`` counts its width, each bit being three flip-flops behind one
  vote,
* a triplicated ``sync_level`` counts its width times its stages, so a 10-bit
  Gray pointer on a two-stage chain counts 20 bits, each stage of each bit
  being three flip-flops with no vote,
* a ``reset_sync_tmr`` counts its stages, and its voted output counts one more
  bit as a ``tmr_reg``.

The table below comes from the whole-design synthesis of the earlier RTL of
commit ``437392e`` with ``flow/synth.tcl`` (Yosys 0.69). The design
holds 16 bits more now, among them the tenth bit of each engine's track
pointer, the clock-loss detector's two counters and the timing unit's
registered busy level. ``flow/check_tmr.py``
passed on that netlist with 706 cells, 8,552 bits and 25,656 flip-flops that
carry ``tmr_copy``. The markers were read as ``flow/check_tmr.py`` and
``flow/unit_cells.py`` read them, and each cell was sorted into a unit by the
instance patterns of ``flow/unit_cells.py`` and into a class by its name:

* configuration: the register bank's configuration registers, the bunch-side
  copy of TYPE_WINDOW and SPY_FREEZE_SELECT,
* event counters: the ECR count, newest Level-1 ID, its flags and the orbit
  count, the BCID and the spy event sequence,
* monitoring counters: the board counters and sticky bits, BUSY_TIME, the
  builder's four fragment counters and the spy's record and error counters,
* pointers: the lanes' write pointers, frame bases and followers (with the
  held release copy), the crossing FIFO pointers with their registered far
  copies, the accept queue and open-accept pointers, the owed types, the
  SRAM write, committed and scrub pointers, SPY_READ_ADDR, the status FIFO
  pointer, BEND_ADDR, CAL_ADDR and the scrub addresses,
* control: everything else that is voted, which includes timers and the
  counts that live for one event.

Note that a cell holding several kinds of state is counted under one class.
Each selector's ``u_state`` (58 bits) holds its head and release pointers (40
bits) beside its decision state, and each engine's ``u_ctl`` (124 bits) holds
counters, pointers, tags and the ENGINE_CYCLES counter. Both are counted as
control here, and their unit chapters split them further.

.. list-table:: Protected bits by unit and class (commit 437392e)
   :header-rows: 1

   * - Unit
     - Control
     - Configuration
     - Event counters
     - Monitoring counters
     - Pointers
     - Voted bits
     - Pointer synchronizer stages
     - Level and reset synchronizer stages
     - Total
   * - Lane receivers (32), side blocks and lane I/O
     - 514
     - 0
     - 0
     - 0
     - 1,600
     - 2,114
     - 1,280
     - 88
     - 3,482
   * - Link selectors (16) and sequencer
     - 943
     - 0
     - 0
     - 0
     - 0
     - 943
     - 0
     - 0
     - 943
   * - Region router
     - 381
     - 0
     - 0
     - 0
     - 14
     - 395
     - 0
     - 0
     - 395
   * - Linker engines (8)
     - 1,160
     - 0
     - 0
     - 0
     - 0
     - 1,160
     - 0
     - 0
     - 1,160
   * - Calibration table copies (2)
     - 68
     - 0
     - 0
     - 0
     - 0
     - 68
     - 0
     - 0
     - 68
   * - Fragment builder and output link
     - 257
     - 0
     - 0
     - 132
     - 88
     - 477
     - 88
     - 30
     - 595
   * - Spy buffer
     - 37
     - 5
     - 16
     - 80
     - 145
     - 283
     - 40
     - 10
     - 333
   * - Timing, trigger and busy
     - 74
     - 12
     - 79
     - 33
     - 172
     - 370
     - 84
     - 20
     - 474
   * - Register bank
     - 29
     - 252
     - 0
     - 752
     - 21
     - 1,054
     - 0
     - 0
     - 1,054
   * - Clock core and domain resets
     - 32
     - 0
     - 0
     - 0
     - 0
     - 32
     - 0
     - 16
     - 48
   * - Total
     - 3,495
     - 269
     - 95
     - 997
     - 2,040
     - 6,896
     - 1,492
     - 164
     - 8,552

The lanes hold 41% of the protected bits. Each receiver keeps four 10-bit
pointers, a held copy of the release follower and two 20-bit follower
chains, 108 bits in all with its control state, as the lane receiver chapter
lists. The register bank's 40 board counters take 640 bits.

SECDED
------

Every RAM word is a Hsiao codeword. For *k* data bits the check width *r* is
the smallest value for which the *r*-bit columns of odd weight 3 or more number
at least *k* and 2\ :sup:`r−1` ≥ *k* + *r*. Data bit *i* uses the *i*-th of
those columns in order of weight, then value, and check bit *j* is the XOR of
the data bits whose column has bit *j* set.

.. list-table:: Code widths in use
   :header-rows: 1

   * - Data bits
     - Check bits
     - Used for
   * - 9
     - 5
     - trigger-type FIFO
   * - 10
     - 5
     - bend table
   * - 14
     - 6
     - fragment-length FIFO
   * - 16
     - 6
     - L1A FIFO
   * - 26
     - 6
     - lane rings
   * - 64
     - 8
     - staging, track payload, accumulator, output buffers, calibration
       table, output FIFO, spy FIFO and SRAM
   * - 77
     - 8
     - accept queue

A zero syndrome means no error. A syndrome equal to a data column is corrected
by flipping that bit, and a unit syndrome is a check-bit error with the data
unchanged. Any other syndrome is uncorrectable.

A word is encoded where it is produced and decoded where it is consumed, and
it travels as a codeword in between. Every encoder and syndrome is a balanced
tree of instantiated LUT4 cells (``ecc_check_tree``), and each decoder splits
the syndrome into one-hot lines so that every data bit is corrected by one
LUT4. The trees have been proven equal to ``ecc_pkg::encode_with`` by a Yosys
SAT run at 1, 4, 9, 10, 14, 16, 22, 26, 32, 52, 64 and 77 data bits. A RAM
that one unit both writes and reads (the bend table, the accept queue and the
storage of every crossing FIFO) uses ``ecc_ram``, which holds its own encoder
and decoder. In simulation a backdoor flips any bit of any word.

.. list-table:: Encoders and decoders by RAM
   :header-rows: 1

   * - RAM
     - Words × data bits
     - EBR
     - Encoder (producer)
     - Decoder (consumer)
     - Clocks
   * - lane ring (32)
     - 1,024 × 26
     - 2 each, 64
     - lane receiver, one per lane
     - link selector (``ring_decoder``), one per link for both rings and the
       router's reads
     - crossing, SCLK to link
   * - staging (8)
     - 1,024 × 64, two banks
     - 4 each, 32
     - region router, one per write bus
     - linker engine, staging decoder
     - link
   * - track payload (8)
     - 48 × 64
     - 2 each, 16
     - none, the staging codeword is stored as read
     - linker engine, shared decoder
     - link
   * - accumulator (8)
     - 512 × 64
     - 2 each, 16
     - linker engine
     - linker engine, shared decoder
     - link
   * - output buffer (8)
     - 512 × 64
     - 2 each, 16
     - linker engine
     - fragment builder (``block_decoder``), one after the block multiplexer,
       and the engine's shared decoder for scrub reads
     - link
   * - calibration table copy (2)
     - 1,024 × 64
     - 4 each, 8
     - the copy, for host writes and scrub write-backs
     - the copy (``engine_decoder``), half a row per lookup
     - link
   * - bend table
     - 1,024 × 10
     - 1
     - ``ecc_ram`` in the router
     - ``ecc_ram`` in the router
     - link
   * - accept queue
     - 512 × 77
     - 3
     - ``ecc_ram`` in the timing unit
     - ``ecc_ram``, shared by both heads
     - link
   * - L1A FIFO
     - 512 × 16
     - 1
     - write side of ``async_fifo_tmr``
     - read side
     - crossing, bunch to link
   * - trigger-type FIFO
     - 1,024 × 9
     - 1
     - write side of ``async_fifo_tmr``
     - read side, popped by the builder
     - crossing, bunch to link
   * - output FIFO
     - 2,048 × 64
     - 8
     - write side of ``async_fifo_tmr``, after the builder's word assembly
     - read side, in the output link
     - crossing, link to bunch
   * - fragment-length FIFO
     - 512 × 14
     - 1
     - write side of ``async_fifo_tmr``
     - read side, in the output link
     - crossing, link to bunch
   * - spy FIFO
     - 512 × 2 × 64
     - 4
     - spy capture, one per lane of an entry
     - SRAM side of the spy buffer (``spy_ecc_fix``)
     - crossing, link to SRAM
   * - SRAM
     - 2\ :sup:`21` × 64
     - external
     - none, the FIFO codeword is stored as corrected
     - SRAM side of the spy buffer (``spy_ecc_fix``), for scrub and host reads
     - SRAM

The design holds 171 EBR. The one distributed RAM is the open-accept queue of
the timing unit (16 × 13 bits in four TRELLIS_DPR16X4), whose time stamps
carry one parity bit instead of SECDED. A stamp that fails its parity closes
its accept as missing, so an upset there costs at most that event's trigger
type, but the RAM does not meet the rule that every RAM has SECDED.

Corrected and uncorrectable words are counted per RAM kind in the board
counters 0x0056 to 0x0067, and the spy FIFO and SRAM in SRAM-domain status
word 1 of the spy buffer. Note that each engine reports the errors of its two
decoders on one pair of pulses, which the staging counters (0x0058, 0x0059)
take. The accumulator and track payload counters and the engine bits of the
output buffer counters stay at zero, and only the builder's decoder reaches
0x005C and 0x005D.

Scrub
-----

A scrub read takes an idle cycle of the consumer's read port and its decoder.
When the word has a single error, the write-back writes the read codeword with
the bit that the syndrome names flipped, so it needs no encoder. The engine's
accumulator, payload and output buffer send the corrected data through the
engine's write register and encoder instead, which gives back the same
codeword. An owner's write to the same address between the scrub read and its
write-back cancels the write-back, because the owner's word is newer. A
staging bank is scrubbed only while its engine owns it, from the handover to
the release, and a write-back still pending at the release is dropped.

Every same-clock block RAM must be visited within 100 ms, which is 7,214,400
cycles at 72.144 MHz, or 7,045 cycles per word for the largest RAMs of 1,024
words.

.. list-table:: Scrub of the same-clock block RAMs
   :header-rows: 1

   * - RAM
     - Words
     - Scrub step
     - Every word visited within
   * - accept queue
     - 512
     - one word per ``scrub_tick`` of the register bank, every 1,024 link
       cycles, in one of the two idle cycles of the queue's read round
     - 512 × 1,024 = 524,288 cycles, 7.3 ms
   * - bend table
     - 1,024
     - the router's own, one read in each cycle left by track lookups and
       the host read-back
     - 4,400 cycles (61 µs) in the router's unit bench, and tracks take at
       most one cycle in three
   * - calibration table copy
     - 1,024 rows
     - the copy's maintenance sequencer, one row for each host read-back
     - 14 cycles per row with the port free, about 14,300 cycles (0.2 ms),
       and about 30 events (0.3 ms) at 100 kHz under 3σ load
   * - engine staging, accumulator, output buffer, track payload
     - 1,024, 512, 512, 48
     - the engine's own walk of 4,096 steps, one scrub in flight
     - 11,776 cycles (163 µs) in an idle engine, and about 254 events
       (2.6 ms) at 100 kHz under 3σ load

The lane rings, the L1A and trigger-type FIFOs, the output and length FIFOs
and the spy FIFO cannot be written back, because their two ports run on
different clocks and a write-back from the read clock would meet the writer
unsynchronized. Each of their words is written once and corrected on its read
(a ring record on each of its reads), and the stored word stays as written.
A word in one of these RAMs is therefore not scrubbed within 100 ms.

The SRAM is scrubbed by the spy buffer, one word every 430 SRAM cycles in
address order. Covering 2\ :sup:`21` words takes 901,775,360 cycles, 9.0 s at
100.2 MHz, inside the 10 s limit. A capture write to the scrubbed address
between the scrub read and its write-back cancels the write-back, and the
scrub does not run while the SRAM is initialized.

Datapath checks
---------------

Datapath upsets are caught by the codewords, which cover every transfer
between units, by parity on registers between a decoder and the next encoder
where that is cheap, and by the frame CRC and 8b/10b checks on the lanes, where
the twin copy of the link then serves. The parity checks are these:

* the region router's held entries, bus registers, track reader word and
  status record, and the staging write parity that each engine checks in its
  write register,
* the engine's table results (E_exp and σ²\ :sub:`t`), the accumulator flag
  and address behind the service queue, and the staging and block
  descriptors,
* the calibration table copy's held host write,
* the open-accept time stamps of the timing unit.

An uncorrectable word that the event uses, or a failed parity check, sets the
datapath-error bit of that event (S0 bit 19, and region header bit 27 for an
engine) and is counted in 0x004D. The builder's block check (Level-1 ID and
entry count) sends a failing block as its header alone with bit 27 set and
counts it in ``block_errors``.

These datapath registers carry no check, so an upset in them can change an
event without a flag:

.. list-table:: Datapath classes not covered
   :header-rows: 1

   * - Unit
     - Registers
   * - lane receiver
     - gearbox, bit history, running disparity, word window, CRC, counts,
       record fields, write staging, DELAYF controls and tap counter, the
       side block's run bookkeeping, and the plain busy, aligned and mask
       synchronizers. The confirm window, the next loss of lock or the twin
       copy's CRC limits the damage to one frame or one scan.
   * - region router
     - the held bend write (address and data) in the few cycles it waits for
       the table port, which can write a wrong entry with correct check bits
   * - link selector
     - the commit entry, the R0 compare results, the damaged kind of each
       copy, the decoded word and the pulses, which can spoil the outcome of
       one event
   * - linker engine
     - the slot link fields, the window and ΔR² arithmetic, the best
       candidates in the slots and the result queue, the broadcast registers,
       the start of link 2\ *r* + 1, the track entry and cluster pair
       registers, the sum and compare arithmetic, and the table index and pT
       while they wait
   * - fragment builder
     - the word assembly registers between the block decoder and the output
       FIFO's encoder, which the builder chapter does not list
   * - spy buffer
     - the valid flags of the FIFO read pipeline, the packers and the lane
       registers, the record sizes and link mask, the command address and the
       pin registers, and the host fetch address and response register
   * - register bank
     - the SPI pin synchronizers and shift register, the registered write
       decodes, the pulse registers in front of the counters, the read word
       and the scrub tick counter

The sampled flip campaign of the top-level testbench (the ``dp_flips`` and
``dp_live`` runs) lists the flips that changed a fragment without a flag. The
fraction of all datapath flip-flops whose upset is detected is not known.
