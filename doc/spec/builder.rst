Fragment builder and output link
================================

The fragment builder (``fragment_builder``) assembles one fragment per
Level-1 accept in the link domain and writes it into the output FIFO. The
output link (``output_link``) reads complete fragments in the bunch domain and
sends them on UD[31:0]. The fragment layout is the one in the data formats
chapter.

Fragment assembly
-----------------

The builder starts an event when the heads of the descriptor queue, the type
FIFO and the router's status record are all valid and every engine shows a
block (``blk_valid``). It walks the eight block descriptors, one per link
cycle, and checks each block and adds up its data words one cycle behind the
walk, which takes nine cycles. It then sends one word per link cycle in this
order: the control word, the 9 header words, the 5 status
words, the region blocks 0 to 7, the 3 trailer words and the end control word.

A region block is the region header word followed by the words read from the
engine's output buffer. The builder reads entry *k* of the buffer for each
word at ``blk_raddr`` and takes the lower half first. Cluster words occupy
entries 0 to ⌈C/2⌉ − 1, with the upper half of the last one skipped when C is
odd, and each core track occupies one entry from ⌈C/2⌉ on. C and T are taken
from the region header word. ``blk_release`` is pulsed for a region when its
last word has been read, so an engine can start its next event before the
fragment is complete. A region with overflow or with no object words is
released with its header.

The header and status words come from these sources:

.. list-table:: Word sources
   :header-rows: 1

   * - Word
     - Source
   * - H3, H4, H8
     - SOURCE_ID, RUN_NUMBER, DET_EVENT_TYPE
   * - H5, H6, S4
     - accept descriptor (ECR count and Level-1 ID, BCID, orbit count)
   * - H7, S0 bit 16
     - type entry
   * - S0 bits 2, 18, 21 to 23, S1
     - router status record
   * - S2
     - router status record, S1, and the lane mask and aligned levels in the
       cycle S2 is written
   * - S0 bit 17, S3 [7:0]
     - router's overflowed regions OR the region headers' bit 28
   * - S0 bit 19, S3 [15:8], region header bit 27
     - engine datapath error, header bit 27, or a block check failure
   * - S0 bit 20
     - ECR-missed flag of the accept descriptor
   * - S0 bit 3
     - any other bit of S0
   * - T1
     - sum of the region block lengths

A block fails its check when its Level-1 ID differs from the accept's, or when
it is not in overflow and its entry count differs from ⌈C/2⌉ + T. Such a block
is sent as its header alone, with the counts in bits [19:0] cleared and bit 27
set, so the fragment stays parseable. The failure is counted in
``block_errors``.

Entries are written into the output FIFO two words at a time, the first word
in bits [31:0]. A fragment always starts in a new entry and the upper half of
an odd fragment's last entry is zero. Once the end control word is in the
FIFO, the fragment length is written into the length FIFO and the descriptor,
type and status heads are popped in the same cycle.

Length FIFO entry
~~~~~~~~~~~~~~~~~

.. list-table:: Length FIFO entry (14 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - [13]
     - drop, the words are to be skipped
   * - [12:0]
     - fragment length in words

Because the length is written last, the reader only starts a fragment that is
complete in the data FIFO, and the data FIFO needs no spare bit to mark
control words.

Output FIFO sizing
~~~~~~~~~~~~~~~~~~

The data FIFO is 2,048 entries of 64 data bits and 8 check bits (8 EBR), so it
holds 4,096 words, or about 15.9 nominal fragments of 257 words. The busy level
is raised at 1,536 entries (3,072 words). The builder stops issuing words when
fewer than 9 entries are free. The room check is registered, so it is one
cycle late, and the margin covers that cycle and the words still in the
pipeline.
The length FIFO is 512 entries (1 EBR) with its busy level at 384. The
shortest fragment is 27 words (14 entries), so the data FIFO holds at most
146 fragments and the length FIFO cannot fill first.

Because the reader waits for a complete fragment, a fragment longer than the
data FIFO would stall the board. The longest fragment is bounded by the frame
limit of 120 objects on 16 links. Taking every object as a core track gives
19 + 8 + 2 × 1,920 = 3,867 words, which fits in 4,096.

Output link
-----------

The reader takes the head of the length FIFO and then sends that many words,
two per data FIFO entry. UCTRL_N is low on the first and the last word of each
fragment, by position, so a data word equal to a control word is sent as data.
UWEN_N is low for every word sent. An entry with the drop bit is skipped
without sending.

The reader sees the output word of each FIFO's RAM as its head, so the heads
hold no data of their own and every stored word stays under SECDED. The next
read goes out in the cycle of each pop, so the reader can take an entry every
bunch cycle.

.. list-table:: Output link pins
   :header-rows: 1

   * - Pin
     - Dir
     - Meaning
   * - UD[31:0]
     - out
     - fragment word
   * - UCTRL_N
     - out
     - low on the first and last word of a fragment
   * - UWEN_N
     - out
     - low when UD holds a word
   * - UCLK
     - out
     - bunch clock forwarded through ODDRX1F
   * - LFF_N
     - in
     - link full, the reader stops
   * - LDOWN_N
     - in
     - link down, the reader stops
   * - URESET_N
     - out
     - low while the output FIFO or the bunch domain is in reset

UD, UCTRL_N, UWEN_N and URESET_N leave from output registers, and LFF_N and
LDOWN_N enter through input registers. The ODDRX1F for UCLK is driven with
D0 = 0 and D1 = 1 (``clk_out_oddr`` with INVERT set), so UCLK rises in the middle of
each bunch period and the link source samples with half a period of setup and
of hold.

Words after LFF_N
~~~~~~~~~~~~~~~~~

LFF_N is sampled by its input register and decides UWEN_N in the next output
register. The source drives LFF_N low after a UCLK rising edge, which falls in
the middle of a bunch period. The input register takes it half a period later
and UWEN_N goes high one bunch period after that. The source therefore
receives one more word after asserting LFF_N, or two if LFF_N reaches the
input register later than half a period. At most two words follow LFF_N low,
and the source must have room for them. The reader stops within two UCLK
cycles.

Output load
~~~~~~~~~~~

At nominal occupancy a fragment is 257 words. At 100 kHz that is
25.7 M words/s against the 40.08 M words/s of the link, a load of 64%. The
mean of 250 words in the requirements gives 62%. The builder writes at up to
one word per link cycle (72.144 M words/s), so the link is the slower side.

Resets and resync
-----------------

The two FIFOs are ``async_fifo_tmr`` instances. A reset of either domain
clears both pointer sets of both FIFOs, and each port refuses transfers until
both sides are out of reset.

.. list-table:: Reset behaviour
   :header-rows: 1

   * - Event
     - Builder (link)
     - Reader (bunch)
   * - link-domain reset
     - restarts idle, the fragment in progress is lost
     - the read port is blocked, a fragment being sent is cut, URESET_N is
       driven low, and the cut is counted in ``fragments_dropped`` once the
       port reopens
   * - bunch-domain reset
     - the write port is blocked, the fragment in progress is abandoned and
       counted in ``fragments_abandoned``
     - restarts idle, URESET_N is low
   * - ``resync`` while building
     - stops, discards the words still in its read pipeline and sends no
       further block release, writes the half entry, then writes a length
       entry with the drop bit and the number of words written
     - skips those entries and sends the next complete fragment
   * - LDOWN_N or LFF_N low
     - no effect until the FIFO fills
     - waits inside the fragment

From the first cycle of ``flush`` or of a blocked write port, the builder pops
none of the three heads and sends no block release, and that cycle empties
its token pipeline. The timing unit empties the accept and type heads, the
router its status FIFO and every engine its blocks on ``resync``, so the
abandoned event leaves nothing behind, and the next fragment is built from the
first accept after the resuming ECR. No release is left in flight when
``resync`` falls, where it would free a block of the next event.

A bunch-domain reset blocks the write port in the same link cycle as the read
ports of the timing unit's trigger FIFOs. The timing unit raises ``resync`` in
the next cycle and holds it until the resuming ECR, long after the port has
reopened. Until then the builder waits idle, and its heads and the engines'
blocks of the abandoned event are discarded by that ``resync``.

The reader reports a cut through ``fragment_dropped_toggle``, which the
builder synchronizes and counts on every change. The toggle is held at 0 while
the read port is blocked, and a cut made during that time is flipped in only
when the port reopens. At that point the builder is out of reset and its
synchronizer has settled at 0, so each cut is counted exactly once after the
counters were cleared, and a reset never counts a drop that did not happen.
The builder ignores changes while its own write port is blocked, because a
bunch reset clears the toggle.

A fragment cut by a bunch-domain reset of the reader is not counted in
``fragments_dropped``, because the reader's own state is cleared by that
reset. The resync counter of the timing unit counts the event.

Complete fragments waiting in the output FIFO are lost on a reset of either
domain, because the pair reset clears both pointer sets of the data and
length FIFOs. They are never sent in part, since the reader starts only at a
length entry. They are not counted by the builder. After a link-domain reset
every counter of the builder restarts at 0 anyway. After a bunch-domain reset
the builder does not know how many of the fragments that it wrote the reader
had started, because the read pointer reaches it through a synchronizer. The
loss is seen only as Level-1 IDs missing before the resuming ECR and in the
timing unit's ``resyncs`` counter. The architecture asks that the fragments
that a clock-switch reset drops are counted, and this count is not yet
provided. It needs a counter beside the length FIFO and a register for it.

Ports
-----

.. list-table:: fragment_builder ports
   :header-rows: 1

   * - Port
     - Dir
     - Domain
     - Meaning
   * - ``clk``, ``rst_tmr``, ``rst``
     - in
     - link
     - clock and reset
   * - ``bunch_clk``, ``bunch_rst_tmr``, ``bunch_rst``
     - in
     - bunch
     - FIFO read side
   * - ``flush``
     - in
     - link
     - the timing unit's ``resync``
   * - ``source_id``, ``run_number``, ``det_event_type``
     - in
     - link
     - registers
   * - ``accept_valid``, ``accept_desc``, ``accept_pop``
     - in, in, out
     - link
     - descriptor queue head
   * - ``type_valid``, ``type_entry``, ``type_pop``
     - in, in, out
     - link
     - type FIFO head
   * - ``status_valid``, ``status_ready`` and the status fields
     - in, out, in
     - link
     - router status record
   * - ``blk_valid[7:0]``, ``blk_desc[8]``
     - in
     - link
     - engine blocks
   * - ``blk_raddr[8]``, ``blk_rdata[8]``, ``blk_release[7:0]``
     - out, in, out
     - link
     - engine output buffer read, latency BLOCK_LATENCY (2)
   * - ``length_*``, ``data_valid``, ``data``, ``data_pop``, ``read_port_ready``
     - out, in
     - bunch
     - show-ahead heads for the reader
   * - ``fragment_dropped_toggle``
     - in
     - bunch
     - the reader's drop toggle, synchronized and counted
   * - ``busy_level``
     - out
     - link
     - output or length FIFO at three-quarter fill
   * - ``fragments_built``, ``fragments_abandoned``, ``fragments_dropped``,
       ``block_errors``
     - out
     - link
     - 32-bit counters, cleared by ``counters_clear``, each showing an
       event one link cycle after it occurs
   * - ``output_ram_single``, ``output_ram_double``
     - out
     - bunch
     - corrected and uncorrectable FIFO words

``output_link`` has the bunch clock and reset, the show-ahead heads above, the
pins and ``fragment_dropped_toggle``.

Resources and timing
--------------------

Each module was synthesized alone and placed and routed out of context, from
the repository root, with these commands::

   yosys -p "read_slang -D SYNTHESIS flow/tmr_cells_bb.sv flow/pins/io_cells_bb.sv \
             $FILES --top fragment_builder -G BLOCK_LATENCY=3; \
             synth_ecp5 -top fragment_builder -json fragment_builder.json; stat"
   nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 96 \
                --seed S --json fragment_builder.json --pre-pack bunch_60.py

``$FILES`` is ``rtl/pkg/pf_pkg.sv``, the shared cells in ``rtl/common``
(``ecc_pkg``, ``tmr_pkg``, ``tmr_reg``, ``sync_level``, ``reset_sync_tmr``,
``ecc_ram``, ``async_fifo_tmr``), ``rtl/timing/event_counter.sv``,
``rtl/timing/fifo_head.sv`` and the module's own file. ``bunch_60.py`` holds
``ctx.addClock("bunch_clk", 60)``, so the read side is timed at 60 MHz and
the link side at 96 MHz, a third above their clocks. The output link was
synthesized with ``-G OUTPUT_REGISTERS=0``, as the top level uses it, and
placed with its clock at 60 MHz. COMB is LUT4 + 2 × CCU2C + 6 ×
TRELLIS_DPR16X4, the share of the device's 83,640 logic cells. Both versions
were synthesized with the same shared cells.

.. list-table:: Synthesis results
   :header-rows: 1

   * - Module
     - Version
     - LUT4
     - CCU2C
     - DPR16X4
     - FF
     - COMB
     - EBR
   * - ``fragment_builder``
     - previous
     - 3,641
     - 259
     - 20
     - 1,561
     - 4,279
     - 9
   * - ``fragment_builder``
     - this
     - 2,175
     - 155
     - 0
     - 1,607
     - 2,485
     - 9
   * - ``output_link``
     - previous
     - 199
     - 26
     - 0
     - 90
     - 251
     - 0
   * - ``output_link``
     - this
     - 151
     - 26
     - 0
     - 90
     - 203
     - 0

.. list-table:: Routed Fmax, seeds 1 to 4
   :header-rows: 1

   * - Module
     - Clock
     - Target
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - ``fragment_builder``
     - link
     - 96 MHz
     - 97.5 MHz
     - 105.2 MHz
     - 98.5 MHz
     - 96.9 MHz
   * - ``fragment_builder``
     - bunch
     - 60 MHz
     - 92.2 MHz
     - 96.6 MHz
     - 97.5 MHz
     - 95.8 MHz
   * - ``output_link``
     - bunch
     - 60 MHz
     - 118.6 MHz
     - 115.6 MHz
     - 117.8 MHz
     - 118.3 MHz

These changes took the builder down:

* No triplicated register compares its copies.
* Each counter votes its copies inside the LUTs of its own carry chain, which
  costs one CCU2C per two bits instead of three LUT4 per bit.
* The eight block checks, which ran side by side, are replaced by one check
  that follows the walk during SUM. The walk selects the descriptor through
  one eight-way multiplexer, which also serves the counts during EMIT.
* The header word and the RAM data of a region come through one eight-way
  multiplexer of 96 bits. The wide multiplexers are built from LUT4, PFUMX
  and L6MUX21 cells (``page_mux``), four LUT4 per bit, because the LUT mapper
  spends about twice that.
* Both FIFO heads show the RAM output word, which removes their LUT RAM.
* Each output FIFO entry is formed from registers only, and the length entry
  is the written count, so no adder or pipeline flag sits in front of the
  SECDED encoders.

The two crossing FIFOs take 787 COMB and 606 flip-flops of this, measured
alone (data FIFO 473 and 327, length FIFO 314 and 279). The four counters
take 396 flip-flops and the two region multiplexers about 650 LUT4. The pair
takes 2,688 logic cells against the requirements' estimate of 2,600 LUT4,
and 1,697 flip-flops, most of them the three copies of the FIFO pointers and
the counters.

The slowest link path (seed 4, 10.3 ns, three quarters of it routing) runs
from the registered entry count of the checked block through the count
compare and the word count select into ``data_words``. The previous version
reached 91.0 MHz on seed 1, limited by the eight-way descriptor multiplexer
in front of the walk. That multiplexer now feeds only registers, and the
walk reads a registered bit per region (``bare_regions``) to decide whether
a region is sent as its header alone. With the shared FIFO cell of the
previous version, which keeps a binary copy of each pointer, the builder takes
2,859 COMB and 1,739 flip-flops and reaches 112.5, 105.2, 110.0 and 107.5 MHz
on the link clock.
