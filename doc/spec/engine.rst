Linker engine
=============

A linker engine takes one region of one event from its staging bank, links
every track to its nearest cluster, subtracts the expected energy of the
linked tracks from each core cluster, and writes the region block into its
output buffer for the fragment builder. The algorithm, the word layouts and
the schedule recurrence are those of the Data formats chapter (sections Link,
Calibration table, Expected energy and variance, Compare, Engine schedule and
Output words), and the RTL follows them bit for bit.

Eight engines run in parallel, one per region. Four engines share one copy of
the calibration table, so the image holds two copies.

Memories
--------

Every memory goes through the project's ECC wrapper with a Hsiao code sized to
its width. The staging, accumulator and output-buffer RAMs use the wrapper's
scrub port, each with its own scrub address that steps on in every cycle in
which the RAM's read port is idle. Even with maximum-occupancy events back to back the staging port is idle
for at least 20 cycles per event, so every array is visited well inside
100 ms. The output buffer is scrubbed only in cycles without ``blk_re``, so
the builder must keep ``blk_re`` low while it does not read. The track payload
RAM and the result queue are rewritten on every pass before they are read, so
they are not scrubbed.

.. list-table:: Engine memories
   :header-rows: 1

   * - Memory
     - Words
     - EBR
     - Contents
   * - staging
     - 1,024
     - 4
     - both staging banks, bank in address bit 9, 52 data and 7 check bits
       per object
   * - accumulator
     - 512
     - 2
     - count, ΣE_exp and Σσ² per staging address, 64 data and 8 check bits
   * - output buffer
     - 512
     - 2
     - the region block, two output words per entry, 64 data and 8 check
       bits
   * - track payload
     - 48
     - 2
     - 52 data and 7 check bits per track, by slot and pass half
   * - result queue
     - 24
     - 0
     - 22 data and 6 check bits per slot result, in distributed RAM

The two staging banks share one array because the router writes only the bank
that it fills and the engine reads only the bank that it works on, so one
write port and one read port are enough, and one decoder serves both banks.
The engine stores only the 52 bits of a staging word that it reads (φ, η,
energy or pT, the EM or charge bit, quality, key and core bit). The track bit,
the zero bit and φ at the vertex are dropped at the write.

Ports
-----

All ports are on the link clock. The staging port belongs to the region
router and the block port to the fragment builder.

.. list-table:: Linker engine ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``rst_tmr``
     - in
     - 3
     - one reset per copy of the triplicated control
   * - ``rst``
     - in
     - 1
     - voted reset for the datapath flags
   * - ``cfg_copies``
     - in
     - 3 × engine_config_t
     - the three copies of the engine configuration registers
   * - ``wr_en``, ``wr_addr``, ``wr_data``
     - in
     - 1, 9, 64
     - staging word write into the bank being filled, ignored while
       ``bank_free`` is low
   * - ``wr_parity``
     - in
     - 1
     - even parity over ``wr_en``, ``wr_addr`` and bits 62 to 47 and 35 to 0
       of ``wr_data``, in every cycle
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
   * - ``cal_req``, ``cal_addr``
     - out
     - 1, 11
     - calibration lookup, table index ``{pt_bin, eta_bin}``
   * - ``cal_entry``, ``cal_parity``, ``cal_error``
     - in
     - 32, 2, 1
     - the entry exactly CAL_LAT cycles after ``cal_req``, the parity of r and
       of s, and an uncorrectable table word
   * - ``blk_valid``, ``blk_desc``
     - out
     - 1, block_desc_t
     - the region block is complete: Level-1 ID, region header word, number
       of output-buffer entries and the datapath-error bit
   * - ``blk_re``, ``blk_raddr``
     - in
     - 1, 9
     - output-buffer read
   * - ``blk_rvalid``, ``blk_rdata``, ``blk_rsingle``, ``blk_rdouble``
     - out
     - 1, 64, 1, 1
     - read data exactly 3 cycles after ``blk_re``, valid for that one cycle,
       with the corrected and uncorrectable flags
   * - ``blk_release``
     - in
     - 1
     - the builder has read the block and the buffer may be reused
   * - ``engine_cycles``
     - out
     - 16
     - cycle count of the last event (ENGINE_CYCLES)
   * - ``busy``
     - out
     - 1
     - an event is in progress
   * - ``dp_error``
     - out
     - 1
     - pulse, two cycles after the check, for each cycle in which a parity
       or residue check fails or the engine reads an uncorrectable word, and
       one cycle after a block handover whose staging descriptor or staging
       writes failed their parity, or a release whose block descriptor fails
       its parity
   * - ``ecc_single``, ``ecc_double``
     - out
     - 1, 1
     - pulses for corrected and uncorrectable words on any engine memory,
       scrub reads included

Word 0 of an output-buffer entry is bits [31:0] and word 1 is bits [63:32].
The builder must sample ``blk_rdata`` in the ``blk_rvalid`` cycle, because
the scrub port reads the buffer in idle cycles.

Operation
---------

Staging handover
~~~~~~~~~~~~~~~~

The router writes the free bank while ``bank_free`` is high and then hands it
over with ``fill_valid``. The engine keeps one descriptor waiting while it
works on the other bank. It copies the descriptor into its own event register
when it starts the event, and it releases the bank and raises ``blk_valid`` in
the same cycle when the event is done.

Link passes
~~~~~~~~~~~

A pass reads up to 24 tracks from the track area (address 511 downward, in
track-area order) and then streams every staged cluster (address 0 upward)
past them, one per cycle. A slot keeps only the fields that take part in the
link (η, φ_face and the linkable bit). The rest of the track (pT, key,
quality, charge, core flag, η and φ_face for the output word) is written into
the track payload RAM as the track arrives, at the address of its slot in the
half that belongs to the pass. The two halves alternate, so the service of one
pass reads its payload while the next pass writes the other half.

The broadcast register holds the cluster's η and φ offset by 16, so that a
slot finds the cluster inside its window exactly when the offset difference
lies between 0 and 32, and takes the 5-bit magnitude from the low five bits of
that difference. Slots 0 to 11 form ΔR² in one MULT18X18D each. They form the
differences, the window and the magnitudes in one stage into the
multiplier's input registers, ΔR² in the next into its output register, and
compare ΔR² with their best (ΔR², link number) in the third. With
a = \|Δη\| and b = \|Δφ\| below 32, the product
(a·2\ :sup:`11` + b)(a + b·2\ :sup:`11`) holds a² + b² in bits 21 to 11, apart
from ab, so no adder follows the multiplier. Slots 12 to 23 work from a second
broadcast register one cycle behind the first. They form the differences, the
window and the magnitudes in one stage, then take the squares from 4-input
tables, add them and compare the sum with their best in the next, so both
kinds of slot update their best in the same cycle. A track below PT_LINK is
loaded but never takes a candidate.

A slot breaks a tie on the link number of the cluster key alone and keeps the
earlier cluster when the link numbers are equal too. This gives the tie to the
lower key, because inside one link the stream order is the key order: core
clusters sit at key-fixed addresses, and the overlap clusters of one link are
staged in frame order. The router must keep both rules.

The best ΔR² starts at 511 when the slot is loaded, and the cut against
min(DR2_MAX, 256) is applied once, when the slot is copied into the result
queue. This gives the same link as a cut in every slot, because the smallest
ΔR² passes the cut exactly when some candidate does. A window holds no ΔR² of
511, since 511 is not a sum of two squares.

Result queue
~~~~~~~~~~~~

At the end of a pass the slot results (found bit, cluster key, cluster
address and core flag) are copied into the result queue RAM, one slot per
cycle from the cycle in which the service starts. The found bit is the cut of
the slot's best ΔR². Slot 0 is written directly
in that cycle, because the service reads it in the next one. Every later slot
is selected a cycle ahead into a register and written from there, so slot *k*
is written in cycle *k* after the start. The next pass reloads slot *k* five
cycles later, and the service reads entry *k* in cycle 4\ *k* + 1, so the
copy always runs ahead of both.

The queue is served in slot order, one entry every ACC_II = 4 cycles, while
the next pass runs. The result is read in the issue cycle and the payload two
cycles earlier, so both arrive in the cycle after the issue. The payload of
entry 0 is read in the cycle before the copy, which the engine knows from the
next state of its sequencer. Serving an entry writes its track entry into the output
buffer when the track is a core track (at entry ⌈C/2⌉ plus the number of core
tracks served before it), and for a track linked to a core cluster it looks up
the table, forms E_exp and σ²_t with three registered MULT18X18D multipliers
and adds them into the cluster's accumulator word.

Compare and emit
~~~~~~~~~~~~~~~~

After the last pass has been served, the engine reads the core clusters and
their accumulator words in address order, one per cycle, and writes zero to
each accumulator word behind the read, so the next event starts from a clear
accumulator. Four more MULT18X18D multipliers form CAL_A·E_c, excess² and
CAL_K2·variance (two halves). Cluster words are packed two per entry from
entry 0. The engine writes nothing into the output buffer before the builder
has released the previous block, but it can run the link passes of the next
event while the builder reads.

A region with its overflow bit set, or with no staged object, writes no entry.
Its header word carries the overflow bit, the missing-link bits and zero
counts, because no object word follows.

While in reset the engine holds ``bank_free`` and ``fill_ready`` low and
``blk_valid`` low, so no transfer is taken and an event in progress is
dropped. After a reset the engine writes zero to all 512 accumulator words
(512 cycles) and only then starts an event. The router may fill a bank in that
time.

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
   * - 3
     - corrected word out of the RAM
   * - 3
     - a track's payload written into the payload RAM
   * - 4
     - link fields of a track, or cluster broadcast register (η and φ offset
       by 16) with the parity check of η and φ
   * - 5
     - the slot holds the new track, or the second broadcast register with
       its parity check, and in slots 0 to 11 the differences, the window and
       the magnitudes
   * - 6
     - slots 0 to 11: ΔR² and the window bit, slots 12 to 23: the
       differences, the window and the magnitudes
   * - 7
     - per slot: best (ΔR², link number) updated

.. list-table:: Queue service stages (one entry)
   :header-rows: 1

   * - Cycle
     - Stage
   * - −2
     - payload read issued
   * - 0
     - result read issued
   * - 1
     - corrected payload and result, table index, output-buffer write
       prepared
   * - 2
     - ``cal_req`` to the table, track entry written
   * - 8
     - table entry arrives, accumulator read issued
   * - 9
     - multiplier operands in fabric registers, parity checks
   * - 10
     - r·pT and s·pT in the output registers, residue checks
   * - 11
     - E_exp, and σ²_t in its multiplier's output register, accumulator word
       arrives, saturating add
   * - 12
     - sums, residue checks, write prepared
   * - 13
     - accumulator word written

.. list-table:: Compare stages (one core cluster)
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - staging and accumulator addresses issued
   * - 1
     - zero written into the accumulator word
   * - 3
     - both words out of their RAMs
   * - 4
     - fields registered with their residues, count saturated to 3 bits
   * - 5
     - excess and CAL_B + Σσ², E_c in a fabric register with its parity
   * - 6
     - CAL_A·E_c, excess saturated to 17 bits
   * - 7
     - variance, saturated to 32 bits
   * - 8
     - CAL_K2 times each 16-bit half of the variance
   * - 9
     - CAL_K2·variance joined (48 bits), excess²
   * - 10
     - neutral decision and cluster word
   * - 11
     - output-buffer entry written

Schedule constants
------------------

The recurrence of the Data formats chapter (section Engine schedule) uses these
constants. The engine counts from the first cycle of an event to the cycle in
which it raises ``blk_valid``, and leaves out every cycle in which it waits
only for ``blk_release``.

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
     - the last entry is written 11 cycles after the last compare read
   * - CAL_LAT
     - 6
     - table latency from ``cal_req`` to ``cal_entry``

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

Both fit the 721 cycles of the 10 µs trigger spacing. The largest count over
all regions that fit a staging bank is 3,597 (N = 271, T = 241, C = 271),
which needs 12 bits of ENGINE_CYCLES. The engine's counter has 12 bits, and
the upper four bits of ``engine_cycles`` are zero.

Accumulator loop
----------------

The accumulator is read at cycle 8 of an entry and written at cycle 13, so
the loop through the RAM, the decoder, the adder and the encoder spans 6
cycles, longer than the issue interval. Entry *i* + 1 reads at cycle 12 of
entry *i*, one cycle before entry *i* writes. When both entries add to the
same cluster, the engine takes the old word from its own sum register instead
of the RAM, and ignores that read's ECC flags, because the RAM read collides
with the pending write. The sum register always holds the last word written,
so the bypass is exact. Entry *i* + 2 reads at cycle 16 of entry *i*, after
the write. The only single-cycle loop is the sum register through the bypass
multiplexer and the saturating adder, which contains no RAM and no decoder.
The bypass is disabled at the start of each event.

Calibration table
-----------------

One copy holds the 2,048 entries as 1,024 words of 72 bits in four EBRs used as
true dual-port RAM. Port A serves engines 0 and 1 and port B engines 2 and 3,
each engine in its own phase of a free-running toggle, so each engine has a
slot every second cycle and its 4-cycle window always contains two. A request
is issued in its engine's first slot at least two cycles after ``eng_req``,
and the engine must hold ``eng_addr`` steady until then (three cycles at
most). The linker engine holds ``cal_addr`` for four cycles. Each port decodes
its read into the selected 32-bit entry with the parity of r and of s and an
uncorrectable flag, and keeps that result one cycle longer in a second
register. An engine takes the second register in its own slot phase and the
first one in the other phase, so every lookup takes exactly CAL_LAT = 6
cycles and the outputs need no state of their own. The array output register
of both ports is the block RAM's own output register.

.. list-table:: Calibration table ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``eng_req``, ``eng_addr``
     - in
     - 4 × (1, 11)
     - lookup requests of the four engines
   * - ``eng_entry``, ``eng_parity``, ``eng_error``
     - out
     - 4 × (32, 2, 1)
     - the entries, CAL_LAT cycles after the request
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
     - the entry at ``host_addr``, refreshed about every 16 cycles
   * - ``host_write_ignored``
     - out
     - 1
     - pulse for a write while ``run`` is high, for its counter
   * - ``ecc_single``, ``ecc_double``
     - out
     - 1, 1
     - pulses for corrected and uncorrectable table words

A host write is a read-modify-write of its 72-bit word, because the word holds
two entries. Its read takes an idle slot of port B and its write an idle slot
of port A. The same sequencer alternates a scrub of the next word, which it
writes back when it corrects it, with the read-back of the host address. The
sequencer completes one operation before it starts the next, so a scrub never
writes back a word that a host write has changed. Host writes must be at least
16 cycles apart, which the SPI port guarantees.

Protection
----------

The control state is held in triplicated registers: the state machine, the
counters and pointers, the pass bookkeeping, the stream, copy, queue and
compare valid flags, the cycle counters and the scrub addresses. The loop
limits are compared with the working descriptor directly instead of being
copied into the control state. The configuration arrives as the register bank's three copies and
is voted where it is used, with no local copy. The table's slot phase, request
flags and sequencer are triplicated in the same way.

The waiting and working staging descriptors are plain registers with one
parity bit, which follows the descriptor from the handover to the working
register. The parity is checked when the block is handed over, and a failure
sets the region's datapath-error bit. An upset there can change the loop
limits of its own event, but every loop still ends, so it spoils only that
event. The failure is counted through ``dp_error`` one cycle after the
handover and not through the event error, because the next event can start in
the cycle after the handover and would then take the error bit.

The engine registers ``wr_parity`` with the staging write (enable, address
and the 52 stored bits) and checks the write register against it in every
cycle, ahead of the encoder. Checking the cycles without a write catches a
lost or a stray enable as well. The bank being written belongs to a later
event than the one in progress, so a failure does not go to the event error.
It is held in a flag until the bank is handed over, and then inverts the
parity taken with the waiting descriptor. The block of that event carries the
datapath-error bit, and ``dp_error`` pulses once at its handover. The router
must raise ``fill_valid`` no earlier than the cycle after its last write, so
that the check of that write is still counted with its own bank.

The block descriptor is a plain register with one parity bit as well, loaded
at the handover. Its parity is checked once, when the builder releases the
block. The block has been read by then, so a failure is only counted through
``dp_error`` and does not set the error bit of the event in progress.

Datapath words carry parity or a mod-3 residue from the decoder that produces
them to the encoder or output that consumes them.

.. list-table:: Datapath checks
   :header-rows: 1

   * - Word
     - Check
     - Taken at
   * - cluster η, φ in the two broadcast registers
     - parity
     - each broadcast register
   * - slot link fields (η, φ_face, linkable)
     - parity
     - every cycle, in each slot
   * - cluster key, core flag and address
     - parity, carried into each slot's best candidate
     - queue copy
   * - track payload and slot result
     - SECDED in their RAMs
     - queue service
   * - staging write register
     - parity from the router
     - every cycle, result held until the bank is handed over
   * - staging descriptors
     - parity
     - block handover
   * - block descriptor
     - parity
     - block release
   * - pT and accumulator address behind the queue
     - parity
     - multiplier operand register, accumulator read and write
   * - table entry r and s
     - parity from the table decoder
     - multiplier operand registers
   * - r·pT, s·pT, σ_t²
     - residue of the product against the residues of the operands, taken
       ahead of the operand registers
     - product register
   * - count, ΣE_exp, Σσ² after the add
     - residue against the operands, when not saturated
     - sum register
   * - excess, CAL_B + Σσ², and E_c in the multiplier operand register
     - residue, and parity for E_c
     - stage 5
   * - CAL_A·E_c, excess²
     - residue
     - stage 6
   * - variance
     - residue, when not saturated
     - stage 7
   * - CAL_K2·variance halves and their sum
     - residue
     - stages 8 and 9
   * - saturated excess, cluster key and count, cluster word
     - parity
     - stages 9 and 10

The residue of a value is its remainder modulo 3, taken as the sum of its bit
pairs because 4 is 1 modulo 3. A shift by 4, 12 or 16 bits keeps the residue
of the dropped and kept parts additive for the same reason. Any check that
fails, and any uncorrectable word that the engine reads, sets the region's
datapath-error bit (header bit 27) and pulses ``dp_error``. Each check is
registered on its own and their OR is registered again, so no residue tree
feeds the triplicated control. The last check of an event is taken two cycles
before the block is handed over, so its error still reaches the header.

The multipliers of the service and compare stages keep their products in
their own output registers, and a single upset there changes the product by a
power of two, which its residue check always sees. Their operands stay in
fabric registers under parity. A residue check of a product misses any upset
of one operand while the other operand is a multiple of 3, so an operand in a
multiplier's input register would be covered only two times in three. The
slot multipliers keep the magnitudes in their input registers, because the
slot arithmetic is not covered in any case.

The neutral comparison, the window and ΔR² arithmetic in the slots and the
best-candidate ΔR² are not covered. An upset there can change a link without
a flag.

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

The figures below come from the unit synthesized alone and placed alone. The
synthesis is ``yosys -p "read_slang -D SYNTHESIS flow/tmr_cells_bb.sv
flow/pins/io_cells_bb.sv rtl/pkg/pf_pkg.sv rtl/common/ecc_pkg.sv
rtl/engine/engine_pkg.sv rtl/common/tmr_reg.sv rtl/common/ecc_ram.sv
rtl/engine/<unit>.sv --top <unit>; synth_ecp5 -top <unit> -json <unit>.json;
stat"`` (Yosys 0.69). The placement is ``nextpnr-ecp5 --85k --package CABGA554
--speed 7 --out-of-context --freq 96 --seed <seed> --json <unit>.json``
(nextpnr 0.11). COMB is LUT4 + 2 × CCU2C + 6 × TRELLIS_DPR16X4, the logic
cells that the unit takes of the 83,640 in the LFE5U-85F.

.. list-table:: Timed alone
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - DPR16X4
     - COMB
     - TRELLIS_FF
     - EBR
     - MULT18X18D
     - Fmax (MHz)
   * - engine, previous version
     - 5,064
     - 709
     - 59
     - 6,836
     - 4,860
     - 8
     - 19
     - 102.4, 101.1 (seeds 1, 2)
   * - engine, this version
     - 4,868
     - 717
     - 14
     - 6,386
     - 3,891
     - 10
     - 19
     - 90.9, 101.0, 100.5 (seeds 1, 2, 3)
   * - calibration table copy, previous version
     - 1,078
     - 5
     - 0
     - 1,088
     - 633
     - 4
     - 0
     - 105.7, 105.4 (seeds 1, 2)
   * - calibration table copy, this version
     - 961
     - 5
     - 0
     - 971
     - 489
     - 4
     - 0
     - 104.4, 111.2 (seeds 1, 2)

The engine figures of this version were taken with the ECC wrapper that keeps
the array output register inside the block RAM. With the wrapper that holds it
in the fabric, the same engine takes 6,402 COMB and 4,153 flip-flops and
reaches 108.1 and 109.6 MHz (seeds 1 and 2). The slowest path of every engine
seed with the newer wrapper lies in the wrapper. On seed 1 it runs from
the output buffer's block RAM output register through the decoder into the
uncorrectable flag (11.0 ns), and on seeds 2 and 3 through the accumulator's
decoder and scrub slot (9.9 ns).

Every multiplier keeps its operands and its product in its own input and
output registers, which removes about 530 flip-flops from the fabric. Yosys
does not pack these registers, so the engine instantiates MULT18X18D through a
small wrapper, whose simulation model holds the same registers. The track
payload moved into two EBRs, which removes 45 of the 59 TRELLIS_DPR16X4 and
their read multiplexers, about 430 positions. The table slots start a cycle
later from a shared second broadcast register and keep no register behind
their adder, and the compare stage saturates the count to 3 bits as soon as
it arrives. The slot load index is taken from the arrival counter instead of
a triplicated copy of it.

In the slots the comparison is 14 bits wide (ΔR² and the link number), the cut
is applied at the queue copy, the broadcast offset turns the window into a
6-bit test, and the magnitude needs no sign bit. The working descriptor
replaces the loop limits, the next-pass split and the track base in the
control state. The residue trees of the accumulator word are shared between
the service and the compare stage, and the residues of E_exp, CAL_A·E_c
without its low four bits and the upper variance half are taken from the
residues of the whole words.

In the calibration table each port keeps its decoded entry in two registers
that both of its engines share. The array output register is the block RAM's
own output register (REGMODE OUTREG) instead of 144 fabric flip-flops, and the
syndrome and check trees are the ECC wrapper's shared-group trees. The decoder
corrects each bit from one line of each syndrome half.

Counted by the names of the nets that they drive, the slots take about 2,150
positions and 1,370 flip-flops, the five ECC wrappers about 1,380 positions,
and the triplicated control about 510 positions and 570 flip-flops. By the
figures above eight engines and two table copies take about 53,000 COMB,
32,100 flip-flops, 88 EBR and 152 of the 156 MULT18X18D. The engine misses the
target of 3,400 COMB and 2,300 flip-flops, and the table copy misses the
target of 700 COMB and meets that of 500 flip-flops.
