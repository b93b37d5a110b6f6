Protection
==========

Single-event upsets are routine in the cavern, so every bit of control state
is triplicated and voted, every RAM word carries a SECDED code, and datapath
words carry parity between the RAMs. An upset in protected state is masked
and corrected on the next clock. An upset in the datapath may spoil the event
it belongs to, and is then flagged in that event's status and counted.
Upsets in the configuration memory of the FPGA itself are outside this
scheme.

Triplicated registers
---------------------

Control FSMs, configuration registers, counters and FIFO pointers use one cell,
``tmr_reg``. It holds three copies (A, B and C) of every bit. Each copy loads
the new value when the cell is enabled and the majority of the three copies
otherwise, so an upset in one copy is removed on the next clock edge. The
consumer uses the voted value. Where the value crosses to another unit or
clock domain, the three copies travel separately and are voted at the far
side.

Yosys flattens the hierarchy under ``read_slang``, and ``opt_merge`` merges
flip-flops with identical inputs even when their wires carry ``keep``. In
synthesis each copy is therefore a directly instantiated ``TRELLIS_FF`` cell,
which no optimization pass merges. The cell carries a ``tmr_copy`` attribute
(``a``, ``b`` or ``c``). After synthesis ``flow/check_tmr.py`` compares the
protected bits of the elaborated design with the netlist and fails unless every
bit has exactly one flip-flop of each copy. It fails on a netlist built with
``TMR_UNPROTECTED``, which replaces the cell by a plain register.

Copies in separate regions
~~~~~~~~~~~~~~~~~~~~~~~~~~

Before placement, ``flow/preplace.py`` constrains every copy-A flip-flop to one
region, every copy-B flip-flop to a second and every copy-C flip-flop to a
third. The regions are interleaved stripes four columns wide, so the three
copies of a bit are never in the same slice or column, while every voter still
finds all three within about eight columns. The script fails if a protected bit
lacks a copy. The floorplan page shows the stripes.

Resets
~~~~~~

Each clock domain has three reset synchronizers, one per copy, built by
``reset_sync_tmr``. Each resets only its own copy of the triplicated registers,
so an upset in one synchronizer disturbs one copy, which the other two restore
after the release. The rest of the domain's logic takes the vote of the three
synchronizer outputs. The synchronizer flip-flops are in the flip sweep.

Upset hook
~~~~~~~~~~

In simulation every ``tmr_reg`` and ``reset_sync_tmr`` registers itself in
``tmr_pkg`` at time zero with its hierarchical name and width. A testbench can
list the cells and request a flip of one copy of one bit of one cell, which is
applied at the next clock edge.

SECDED
------

Every RAM, block or distributed, goes through ``ecc_ram``. The code is a Hsiao
code sized to the data width. For *k* data bits the check width *r* is the
smallest value for which the *r*-bit vectors of odd weight 3 or more number at
least *k* and 2\ :sup:`r−1` ≥ *k* + *r*. Data bit *i* uses the *i*-th of those
vectors in order of weight, then value. Check bit *j* is the XOR of the data
bits whose vector has bit *j* set.

.. list-table:: Code widths used
   :header-rows: 1

   * - Data bits
     - Check bits
     - Used for
   * - 10
     - 5
     - bend table
   * - 26
     - 6
     - lane FIFO words, event FIFO words
   * - 32
     - 7
     - fragment-length and trigger FIFOs
   * - 64
     - 8
     - staging, accumulator, calibration table, output buffer and output FIFO

A zero syndrome means no error. A syndrome equal to a data bit's vector is
corrected by flipping that bit, and a unit vector is a check-bit error with
the data unchanged. Any other syndrome is an uncorrectable double error, which
sets the datapath-error status of the event that reads it and is counted
(0x002A). Corrected words are counted (0x0029).

The wrapper has a scrub port that reads a word only in a cycle when the user
read port is idle and writes the corrected word back only in a cycle when the
user write port is idle. A user write to the same address in between cancels
the write-back. In simulation a backdoor flips any bit of any word.

.. list-table:: ``ecc_ram`` parameters
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``DEPTH``, ``DATA_WIDTH``
     - 1024, 26
     - words and data bits, the check bits are added inside
   * - ``STYLE``
     - ``"block"``
     - ``"block"`` or ``"distributed"``
   * - ``READ_LATENCY``
     - 2
     - cycles from ``re`` to ``rvalid``, 1 to 4
   * - ``SCRUB``
     - 0
     - builds the scrub port, which needs ``wclk`` and ``rclk`` to be one clock
   * - ``SCRUB_STEP``
     - 0
     - the caller promises that ``scrub_addr`` steps by one on every
       ``scrub_ack`` and holds otherwise, and the depth is a power of two

With ``SCRUB_STEP`` set, the wrapper takes the address of the scrub in flight
as ``scrub_addr`` − 1 instead of keeping its own triplicated copy, which saves
3 × ``ADDR_WIDTH`` flip-flops. The engine and the router step their scrub
counters exactly that way. A caller that jumps its counter must leave the
parameter at 0, because the write-back would then go to the wrong word.

Encoder and decoder
~~~~~~~~~~~~~~~~~~~

Each check bit on the write port and each syndrome bit on the read side is a
balanced tree of instantiated ``LUT4`` cells, four inputs to a cell. Data bits
whose columns share the same two check bits are first combined four at a time,
and each such cell feeds both trees, which saves about a sixth of the tree
cells at 64 bits. The grouping is fixed by the column table, so every width
gets its own plan at elaboration. Simulation evaluates the same parities
directly, because the many small cell scopes make the unit bench builds in
Verilator several times slower. The synthesized trees have been proven equal
to ``ecc_pkg::encode_with`` by a Yosys SAT run at 1, 4, 9, 10, 14, 16, 22, 26,
32, 52, 64 and 77 data bits, for the encoder and for the syndrome.

The syndrome is split into three parts of at most three bits, and each part is
decoded into one-hot lines (4 + 4 + 4 lines for 26 data bits, 8 + 8 + 4 for
64). Every data bit is then corrected by one ``LUT4`` that takes the bit and
the line of each part that matches its column, so no bit compares the whole
syndrome. Check bits are never corrected on the read side. The lines and the
corrections are instantiated cells, because ABC otherwise folds the line decode
back into every bit.

Where every odd syndrome is a single error, as at 26 data bits where all 26
columns of weight 3 and 5 are used, the single-error flag is the parity of the
syndrome, built from two cells. At the other widths it is the parity ANDed
with a lookup of the syndrome. The lookup takes each even syndrome, which is
never a single error, from its neighbour across one fixed bit, so that it
needs one input fewer. At 64 and 77 data bits this brings the flag from 30
cells to 11 or 12, and the bit (2 at 64 bits, 7 at 77) was chosen by trial. The double-error flag is a chain of OR cells over the syndrome whose
last cell is vetoed by the single-error flag, so it adds two or three cells.
Before this, ABC built each flag and each error pulse as its own function of
the syndrome and spent 17 cells on the flags of a lane FIFO.

A scrub write-back holds only the corrected data and sends it through the
encoder of the write port, which also takes the user data. A word that the
decoder flags as a single error has a zero syndrome once it is corrected, and
such a word is fixed by its data bits, so the word written back is exactly the
corrected codeword. Without ``SCRUB`` the write and read ports go straight to
the array, with no multiplexer in front of them.

The address of the scrub in flight is voted by instantiated cells of its own
and reloaded in every cycle with ``issue ? scrub_addr : vote``. That value also
feeds the hit test, two address bits to a cell. When the vote was left to ABC,
it was copied into the write-port multiplexer and the hit test, and the scrub
slot, its addresses and the hit test of a 512 × 64 RAM took 75 cells. They
take 61 now.

.. list-table:: Read pipeline by ``READ_LATENCY``
   :header-rows: 1

   * - ``READ_LATENCY``
     - Registers after the array register
     - Used by
   * - 1
     - none, the decode drives the outputs
     - lane FIFOs, builder FIFOs, engine result queue
   * - 2
     - decode register
     - L1A FIFO
   * - 3
     - array output register, decode register
     - engine RAMs and payload, bend table, accept queue and trigger-type
       FIFO
   * - 4
     - array output register, syndrome register, decode register
     - no user yet

The triplicated pipeline tracks scrub reads only when ``SCRUB`` is set. With
``READ_LATENCY`` 4 the syndrome is registered together with the word, and the
lines and corrections follow in the next cycle.

A block RAM of at most 2,048 words with ``READ_LATENCY`` 3 or 4 holds the word
in the output register of the DP16KD (``REGMODE`` ``OUTREG``, ``OCE`` tied
high) instead of in fabric flip-flops. The wrapper then instantiates the
DP16KD tiles itself, 36 bits wide up to 512 words, 18 bits up to 1,024 and 9
bits up to 2,048, which is the tiling that Yosys chooses for these shapes, so
the EBR count does not change. The output register loads in every cycle, like
the fabric register it replaces, so the ports behave exactly as before. In
the 36-bit mode both halves of the output register take the read clock, which
is the clock of every such user. Simulation keeps the behavioural array and
its two registers. The netlist model in ``sim/netlist/DP16KD.sv`` covers the
output register, and the synthesized tiles of the 512 × 64, 1024 × 52,
1024 × 10 and 512 × 77 shapes have been run against the RTL for 40,000 cycles
each with upsets, resets and scrubs, with no difference at any port.

Note that the DP16KD declaration for synthesis sits at the end of
``ecc_ram.sv``, and every unit that instantiates the primitive uses it. Note also that the flattened name of a tiled RAM is
``<instance>.gen_tiles.gen_tile[<n>].u_ebr``, which the netlist bench uses to
load the bend table.

Crossing FIFO
~~~~~~~~~~~~~

``async_fifo_tmr`` keeps each pointer only as a triplicated Gray count. The
binary value that addresses the array and forms the levels is decoded from the
vote of the three copies. Each copy crosses on its own two-stage synchronizer,
and the far side votes the three copies, decodes them and registers the result
in a triplicated register before the flags.

The storage is an ``ecc_ram`` without ``SCRUB``, so a FIFO with
``READ_LATENCY`` 3 (the trigger-type FIFO) holds the read word in the EBR
output register, which is clocked by the read clock. The pointers, the
synchronizers and the flags take 240 to 270 COMB and 270 to 330 FF per FIFO
beyond the storage, and the design has four such FIFOs. They are unchanged.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

The figures below come from Yosys 0.69 with ``read_slang -D SYNTHESIS
flow/tmr_cells_bb.sv flow/pins/io_cells_bb.sv <common files> --top <top> -G
<parameters>``, then ``synth_ecp5 -top <top>`` and ``stat``, for each shape of
the design alone with the wrapper or the FIFO as the top. COMB is LUT4 + 2 ×
CCU2C + 6 × TRELLIS_DPR16X4, which is what the shape takes of the 83,640 logic
cells. No shape uses a multiplier, and the EBR counts are unchanged. The first
figure of each pair is the wrapper before the output-register tiles, the flag
chains and the slot-address cells, the second the current one. ABC moves a
shape by up to about ten cells from one run to the next when unrelated logic
changes, so smaller differences are noise.

.. list-table:: Area of the protection cells
   :header-rows: 1

   * - Shape
     - Users
     - LUT4
     - CCU2C
     - DPR16X4
     - FF
     - COMB
     - EBR
   * - 16 × 26 distributed, ``READ_LATENCY`` 1
     - lane FIFO (32)
     - 107 / 95
     - 0 / 0
     - 8 / 8
     - 35 / 35
     - 155 / 143
     - 0
   * - 512 × 64 block, ``READ_LATENCY`` 3, ``SCRUB``
     - accumulator, output buffer (16)
     - 371 / 349
     - 0 / 0
     - 0 / 0
     - 256 / 184
     - 371 / 349
     - 2
   * - 1024 × 52 block, ``READ_LATENCY`` 3, ``SCRUB``
     - staging (8)
     - 362 / 315
     - 0 / 0
     - 0 / 0
     - 222 / 163
     - 362 / 315
     - 4
   * - 48 × 52 distributed, ``READ_LATENCY`` 2
     - engine payload (8) before it moved into block RAM
     - 317 / 312
     - 0 / 0
     - 45 / 45
     - 119 / 119
     - 587 / 582
     - 0
   * - 24 × 22 distributed, ``READ_LATENCY`` 1
     - engine result queue (8)
     - 129 / 120
     - 0 / 0
     - 14 / 14
     - 31 / 31
     - 213 / 204
     - 0
   * - 1024 × 10 block, ``READ_LATENCY`` 3, ``SCRUB``
     - bend table (1)
     - 180 / 131
     - 0 / 0
     - 0 / 0
     - 94 / 79
     - 180 / 131
     - 1
   * - 512 × 77 block, ``READ_LATENCY`` 3
     - accept queue (1)
     - 273 / 273
     - 0 / 0
     - 0 / 0
     - 173 / 88
     - 273 / 273
     - 3
   * - FIFO 512 × 16 block, ``READ_LATENCY`` 2
     - L1A FIFO (1)
     - 274 / 274
     - 20 / 20
     - 0 / 0
     - 300 / 300
     - 314 / 314
     - 1
   * - FIFO 1024 × 9 block, ``READ_LATENCY`` 3
     - trigger-type FIFO (1)
     - 270 / 271
     - 24 / 24
     - 0 / 0
     - 334 / 320
     - 318 / 319
     - 1
   * - FIFO 512 × 14 block, ``READ_LATENCY`` 1
     - fragment-length FIFO (1)
     - 273 / 273
     - 20 / 20
     - 0 / 0
     - 279 / 279
     - 313 / 313
     - 1
   * - FIFO 2048 × 64 block, ``READ_LATENCY`` 1
     - output FIFO (1)
     - 414 / 414
     - 24 / 24
     - 0 / 0
     - 327 / 327
     - 462 / 462
     - 8

The engine payload now uses the 48 × 52 shape in block RAM with
``READ_LATENCY`` 3, which measures 191 COMB, 60 FF and 2 EBR alone.

Weighted by the number of users, the wrappers and FIFOs came down from 22,052
to 20,780 COMB and from 9,699 to 7,961 FF. With ``SCRUB_STEP`` set, the 512 ×
64 shape takes 339 LUT4, 5 CCU2C and 157 FF (349 COMB), the 1024 × 52 shape
313 LUT4, 5 CCU2C and 133 FF (323 COMB), and the bend table 132 LUT4, 5 CCU2C
and 49 FF (142 COMB). The decrement of the address costs about what the vote
cells saved, so the COMB stays within ABC's noise of the figures above, and
the 25 scrubbed RAMs would give up another 702 FF.

The triplicated cells are unchanged. A 16-bit ``tmr_reg`` takes 48 FF and 16
LUT4 with ``en`` tied high, 48 LUT4 with a free ``en`` and 32 LUT4 plus 8
CCU2C as a counter. A five-bit three-copy ``sync_level`` takes 30 FF and no
LUT, and ``reset_sync_tmr`` with three stages 12 FF and 2 LUT4. With a free
``en`` the next value of a copy depends on five signals, so it needs two LUT4s
per bit besides the vote, and ABC builds it as a five-input function. Giving
the vote its own instantiated cell brings the register alone to two LUT4s per
bit, but it stops ABC from folding the vote into the consumers, and the
timing unit then grew by 122 LUT4. The vote is therefore left to ABC.

Fmax comes from nextpnr-ecp5 0.11 with ``--85k --package CABGA554 --speed 7
--out-of-context --freq F --seed S`` for seeds 1, 2 and 3, with F = 96 MHz on
the link clock and F = 160 MHz on the lane clock. The block shapes are timed
with the wrapper as the top, which registers nothing outside it. The lane
shape is timed in a top that adds input registers on the write clock and
output registers on the read clock, and both clocks get 160 MHz although the
read side runs on the link clock.

.. list-table:: Fmax of the protection cells, seeds 1, 2 and 3
   :header-rows: 1

   * - Shape
     - Clock
     - Before (MHz)
     - After (MHz)
   * - 512 × 64 block, ``READ_LATENCY`` 3, ``SCRUB``
     - clk
     - 144.8, 137.5, 139.0
     - 116.5, 114.0, 111.3
   * - 1024 × 52 block, ``READ_LATENCY`` 3, ``SCRUB``
     - clk
     - not run
     - 117.2, 123.2, 123.7
   * - 1024 × 10 block, ``READ_LATENCY`` 3, ``SCRUB``
     - clk
     - not run
     - 141.9, 138.5, 157.8
   * - 16 × 26 distributed, ``READ_LATENCY`` 1
     - write, read
     - 244.0 and 174.0, 250.3 and 174.7, 253.4 and 184.3
     - 234.7 and 154.6, 224.3 and 177.1, 256.3 and 168.7

Every shape meets its target on every seed. The block shapes lost about a
fifth, because the critical path now starts at the EBR output register and
crosses the route from the EBR column to the decoder (1.8 ns of 8.6 ns at
seed 1), where it used to start at a fabric flip-flop placed beside the
decoder. The single-error lookup of the 8-bit syndrome is the deepest part of
the rest. The engine and router run these RAMs at 72.144 MHz. The lane's
read side misses 160 MHz on seed 1, which is not its target, because it runs
on the link clock. Note that the package function ``decode_with`` keeps its
column-compare form, because it is the reference for the known answers. A
unit that calls it directly does not get the smaller decoder.

Scrubbing
~~~~~~~~~

The requirement is that every block RAM word is scrubbed within 100 ms and
every SRAM word within 10 s. The largest block RAM that holds data for long is
an event FIFO or the calibration table, with 1,024 words. Covering 1,024 words
in 100 ms needs one word every 97.7 µs, or every 7,046 link-clock cycles. A
scrubber that steps to the next word of every RAM once every 1,024 cycles
covers them in 14.5 ms, seven times faster than required. The scrub ports exist in the wrappers, but the
scrubber that steps through them is not built yet. RAMs that are crossing
FIFOs are not scrubbed, because their two ports run on different clocks and
the write-back needs both. Their words are corrected when they are read.

Datapath words
--------------

Datapath words carry parity from the ECC decode that produces them to the
encode or output that consumes them. The linker engine's slot registers and
result queue carry parity, and its multiplier and adder stages carry mod-3
residue checks, as its chapter describes. A parity or residue error sets the
region's datapath-error bit and status bit 19 of the fragment, and is counted
(0x002B).
