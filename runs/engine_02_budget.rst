Engine run 2: the engine and table copy against their budgets
=============================================================

Run: each unit synthesized alone with the command of the linker engine chapter
(section Resources and timing, Yosys 0.69) and placed alone with
``nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 96``
on seeds 1, 2 and 3 (nextpnr 0.11), on the RTL as it stood before this work
and on the reworked ``rtl/engine``. The engine bench is
``sim/unit/engine/run.sh``. Cells are LUT4 + 2 × CCU2C + 6 × TRELLIS_DPR16X4.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Engine before
     - Engine after
     - Table copy before
     - Table copy after
   * - cells (budget 4,300 and 800)
     - 6,473
     - 4,161
     - 971
     - 582
   * - TRELLIS_FF
     - 3,875
     - 3,523
     - 489
     - 348
   * - EBR
     - 10
     - 10
     - 4
     - 4
   * - MULT18X18D
     - 19
     - 18
     - 0
     - 3
   * - protected bits
     - 221
     - 151
     - 85
     - 34
   * - Fmax at seeds 1, 2, 3 (MHz)
     - 102.55, 96.75, 101.52
     - 101.03, 97.22, 99.33
     - not placed
     - 112.33, 115.82, 109.89

Cause
-----

By the names of the nets that they drive, the engine as found spent 2,292
cells in the slots and the 24-to-1 copy of their 31-bit best candidates, 1,377
in five ECC wrappers that each carried their own encoder, decoder and scrub
write-back multiplexer, 890 in the triplicated control and 1,914 in the
service, accumulate and compare logic, of which the residue checks and the
three service multipliers' operand and result logic were the largest part.

Fix
---

The engine now takes staging codewords from the router and decodes them once,
keeps the track payload as the staging codeword it read, and decodes the
accumulator, the payload and the output-buffer scrub in one shared decoder,
whose three input registers are cleared when their array was not read so that
their OR replaces a multiplexer. One encoder writes every word. The residue
trees are gone. The table copy reads one port in a four-phase rotation, decodes
one half-word with one decoder and forms E_exp and σ²\ :sub:`t` in three
multipliers. A slot carries a rank and position instead of the cluster key,
address and core flag. The accumulator bypass feeds the last written codeword
into the shared decoder. The configuration arrives voted from the top.

The first placement missed 96 MHz on every seed (88.11, 90.73 and 90.30 MHz):

.. code-block:: text

   Info: Max frequency for clock 'clk': 88.11 MHz (FAIL at 96.00 MHz)
   ... Source u_queue.word_q_TRELLIS_FF_Q_7.Q
   ... Net carry_in[5] ... Sink carry_first_TRELLIS_FF_Q_2.DI

The path ran from the result queue's decoder through the accumulator address
adder into the range check and parity of the carry register. Both moved one
register later, and the 48-bit neutral comparison took the compare pipeline's
spare cycle. The table copy first missed as well (90.20, 86.75 and 90.55 MHz),
with its decoder's flags feeding the maintenance sequencer, and now uses the
registered flags.

The first bench run of the new engine found 14 accumulator reads that met a
write of the same row at the same edge, all at pass boundaries of the
``saturation`` event, where two entries five cycles apart name the same
cluster. The results were right, because the bypass discarded the read, but
the device returns an undefined word there. The engine now skips that read.

AR-09 and AR-10
---------------

The payload scrub that broke the earlier bench was put back into the RTL as
found, with its counter wrapping at 47, and the bench failed with 1,457 passed
and 159 failed. The table index was registered in every cycle from the payload
RAM's output, which the engine expected to hold its value for the four cycles
until the table issued the lookup. A scrub read in an idle cycle replaced that
output, so the lookup took another track's index. Registering the index only
with the entry made the same bench pass with 1,616 checks and none failed. The
new engine latches the index and pT with the entry and scrubs the payload.

A scrub read no longer meets a write. The staging scrub touches only banks
that the engine owns, which the router never writes, and the other arrays are
scrubbed only while the service, the compare and the accumulate wait are
idle, with the write-back cancelled by a payload load or a builder read. The
simulation model of each array counts same-edge reads of a written row, and
the bench expects none.

Results
-------

``ENGINE_BUILD=build/h2_engine/bench sim/unit/engine/run.sh`` passes with
``1648 passed, 0 failed`` (vectors unchanged from the model, 33 events, cycle
counts equal to the model's in every region, 73 s of simulation). The bench
now encodes each staging word as the router does, decodes each output-buffer
entry as the builder does, takes its table results from the two table copies,
and checks that a write-register upset or a codeword upset on the staging bus
leaves the block unchanged, that planted single errors in words in use and in
idle words of every engine RAM are rewritten by the scrub (all seven within
9,729 cycles), that a write-back is cancelled while the builder reads and
completes 7 cycles after it stops, and that no read meets a write in an
engine or a table copy. With the scrub cut down to the staging banks, the
same bench failed the six scrub checks (1,639 passed, 6 failed).

Not checked
-----------

The top level still instantiates the old ports, so no whole-design synthesis,
top-level run or flip sweep was made with this engine. The payload's
cancelled write-back on a load and the staging write-back dropped at a
release were not forced, and the bench counted no cancel in regions 0 and 5
on the regular events. No netlist simulation of the engine was run, and no
datapath flip campaign. The bench ran on Verilator only.
