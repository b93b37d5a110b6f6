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
syndrome. Check bits are never corrected on the read side. The single-error
flag is looked up from the syndrome, and the double-error flag is a nonzero
syndrome without it. The lines and the corrections are instantiated cells,
because ABC otherwise folds the line decode back into every bit.

A scrub write-back holds only the corrected data and sends it through the
encoder of the write port, which also takes the user data. A word that the
decoder flags as a single error has a zero syndrome once it is corrected, and
such a word is fixed by its data bits, so the word written back is exactly the
corrected codeword. Without ``SCRUB`` the write and read ports go straight to
the array, with no multiplexer in front of them.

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
     - engine payload, L1A FIFO
   * - 3
     - array output register, decode register
     - event FIFOs, engine RAMs, bend table, descriptor queue and trigger-type
       FIFO
   * - 4
     - array output register, syndrome register, decode register
     - no user yet

The triplicated pipeline tracks scrub reads only when ``SCRUB`` is set. With
``READ_LATENCY`` 4 the syndrome is registered together with the word, and the
lines and corrections follow in the next cycle.

Crossing FIFO
~~~~~~~~~~~~~

``async_fifo_tmr`` keeps each pointer only as a triplicated Gray count. The
binary value that addresses the array and forms the levels is decoded from the
vote of the three copies. Each copy crosses on its own two-stage synchronizer,
and the far side votes the three copies, decodes them and registers the result
in a triplicated register before the flags.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

The figures below come from Yosys 0.69 with ``read_slang -D SYNTHESIS
flow/tmr_cells_bb.sv flow/pins/io_cells_bb.sv <common files> <top> --top
<top>``, then ``synth_ecp5 -top <top>`` and ``stat``, for each shape alone in a
top that ties its ports to pins. COMB is LUT4 + 2 × CCU2C + 6 ×
TRELLIS_DPR16X4, which is what the shape takes of the 83,640 logic cells. No
shape uses a multiplier, and the EBR counts are unchanged. The first figure of
each pair is the wrapper before the trees, the three-part decode and the
single-copy Gray pointers, the second is the current one.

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
     - 148 / 107
     - 0 / 0
     - 8 / 8
     - 35 / 35
     - 196 / 155
     - 0
   * - 1024 × 26 block, ``READ_LATENCY`` 3
     - event FIFO (32)
     - 161 / 101
     - 0 / 0
     - 0 / 0
     - 69 / 69
     - 161 / 101
     - 2
   * - 1024 × 26 block, ``READ_LATENCY`` 1, 2, 4
     -
     - 161, 179, 169 / 107, 100, 103
     - 0 / 0
     - 0 / 0
     - 3, 34, 105 / 3, 34, 105
     - 161, 179, 169 / 107, 100, 103
     - 2
   * - 512 × 64 block, ``READ_LATENCY`` 3, ``SCRUB``
     - accumulator, output buffer (16)
     - 452 / 388
     - 0 / 0
     - 0 / 0
     - 264 / 256
     - 452 / 388
     - 2
   * - 512 × 64 block, ``READ_LATENCY`` 1, 2, 4, ``SCRUB``
     -
     - 431, 442, 452 / 399, 362, 391
     - 0 / 0
     - 0 / 0
     - 114, 186, 351 / 106, 178, 335
     - 431, 442, 452 / 399, 362, 391
     - 2
   * - 1024 × 64 block, ``READ_LATENCY`` 3, ``SCRUB``
     - staging (8)
     - 446 / 410
     - 0 / 0
     - 0 / 0
     - 267 / 259
     - 446 / 410
     - 4
   * - 1024 × 10 block, ``READ_LATENCY`` 3, ``SCRUB``
     - bend table (1)
     - 170 / 174
     - 0 / 0
     - 0 / 0
     - 99 / 94
     - 170 / 174
     - 1
   * - 48 × 52 distributed, ``READ_LATENCY`` 2
     - engine payload (8)
     - 465 / 317
     - 0 / 0
     - 45 / 45
     - 119 / 119
     - 735 / 587
     - 0
   * - 24 × 22 distributed, ``READ_LATENCY`` 1
     - engine result queue (8)
     - 215 / 129
     - 0 / 0
     - 14 / 14
     - 31 / 31
     - 299 / 213
     - 0
   * - 512 × 77 block, ``READ_LATENCY`` 3
     - accept queue (1)
     - 432 / 269
     - 0 / 0
     - 0 / 0
     - 173 / 173
     - 432 / 269
     - 3
   * - FIFO 16 × 26 distributed, ``READ_LATENCY`` 1
     -
     - 269 / 200
     - 12 / 12
     - 8 / 8
     - 221 / 191
     - 341 / 272
     - 0
   * - FIFO 512 × 16 block, ``READ_LATENCY`` 3
     - L1A FIFO (1)
     - 359 / 276
     - 20 / 20
     - 0 / 0
     - 385 / 325
     - 399 / 316
     - 1
   * - FIFO 512 × 14 block, ``READ_LATENCY`` 1
     - fragment-length FIFO (1)
     - 340 / 273
     - 20 / 20
     - 0 / 0
     - 339 / 279
     - 380 / 313
     - 1
   * - FIFO 2048 × 64 block, ``READ_LATENCY`` 1
     - output FIFO (1)
     - 566 / 414
     - 24 / 24
     - 0 / 0
     - 399 / 327
     - 614 / 462
     - 8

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
the link clock and F = 160 MHz on the lane clock. The 512 × 64 and 1024 × 26
tops register nothing outside the wrapper, while the lane top adds input
registers on the write clock and output registers on the read clock.

.. list-table:: Fmax of the protection cells, seeds 1, 2 and 3
   :header-rows: 1

   * - Shape
     - Clock
     - Before (MHz)
     - After (MHz)
   * - 512 × 64 block, ``READ_LATENCY`` 3, ``SCRUB``
     - clk
     - 131.4, 137.8, 136.7
     - 128.1, 122.4, 126.8
   * - 1024 × 26 block, ``READ_LATENCY`` 3
     - clk
     - 158.1, 154.7, 158.1
     - 154.7, 148.2, 145.1
   * - 16 × 26 distributed, ``READ_LATENCY`` 1
     - write, read
     - 248.8 and 193.3, 237.0 and 202.8, 243.6 and 202.6
     - 245.2 and 187.4, 265.6 and 187.6, 243.4 and 183.3
   * - FIFO 512 × 16 block, ``READ_LATENCY`` 3
     - write, read
     - 116.9 and 115.2, 131.3 and 120.1, 126.3 and 119.8
     - 105.0 and 97.8, 102.3 and 101.8, 99.8 and 98.5

Every shape meets its target on every seed. The FIFO lost most because its
critical path now runs from the Gray copies through the vote and the Gray
decode into the level subtraction. It still meets 96 MHz, and its users run at
72.144 and 40.08 MHz. Note that the package function ``decode_with`` keeps its
column-compare form, because it is the reference for the known answers. A unit
that calls it directly (the calibration table) does not get the smaller
decoder.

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
