Engine run 4: the pass boundary hazard
======================================

Run: the engine bench (``sim/unit/engine/run.sh``) with thirteen new events,
``boundary_80`` to ``boundary_92``, first on the RTL as found and then on the
fixed RTL. The engine was synthesized alone with the command of the linker
engine chapter (section Resources and timing, Yosys 0.69) and once more with
``synth_ecp5 -nowidelut``, the protected bits were counted by
``flow/check_tmr.py``, and the netlists of the chapter's command were placed
alone with ``nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context
--freq 96`` (nextpnr 0.11.1) on seeds 1, 2 and 3. Cells are LUT4 + 2 × CCU2C
+ 6 × TRELLIS_DPR16X4. The RTL as found was synthesized and placed again in
the same run and gave the figures of engine run 3 exactly.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - cells (budget 4,300)
     - 3,712
     - 3,683
   * - cells with ``-nowidelut``
     - 3,632
     - 3,635
   * - LUT4, CCU2C, TRELLIS_DPR16X4
     - 2,412, 650, 0
     - 2,375, 654, 0
   * - TRELLIS_FF
     - 3,890
     - 3,946
   * - TRELLIS_COMB after packing
     - 4,162
     - 4,137
   * - EBR, MULT18X18D
     - 10, 18
     - 10, 18
   * - protected bits
     - 145
     - 145
   * - Fmax at seeds 1, 2, 3 (MHz)
     - 106.36, 104.92, 102.53
     - 102.75, 101.45, 98.10
   * - bench
     - 2270 passed, 2 failed
     - 2272 passed, 0 failed

Cause
-----

Region 5 of the new events holds 30 core tracks, each one unit in η and φ
from its own core cluster, and 50 to 62 further core clusters outside every
track's window. The first pass therefore serves 24 linked tracks and the
second 6. Up to 84 staged clusters, the first entry of the second pass is
issued 5 cycles after the last entry of the first, and every further cluster
adds one cycle, so the events cover gaps of 5 to 13 cycles. On the RTL as
found the bench reports

.. code-block:: text

   tb_engine: FAIL boundary_85 region 5: first wrong word 55 is 7b110000, expected 1b11fefd
   tb_engine: FAIL boundary_89 region 5: first wrong word 56 is 7b130000, expected 1b13fe6e
   2270 passed, 2 failed

and the other eleven events pass, as do the 1,647 earlier checks of the bench.
The service reads the payload of an entry in cycle −2 and its accumulator word
in cycle 8, and each word reaches the shared decoder two cycles after its
read. Inside a pass the two kinds of read fall in different cycles of the
4-cycle period, but the next pass can start at any offset. With a gap of 10
cycles (``boundary_89``) the payload read of entry 0 meets the accumulator
read of the last entry of the previous pass. With a gap of 6 (``boundary_85``)
it meets the read of the entry before the last, and the payload read of entry
1 meets the read of the last. The decoder takes the OR of both words, so the
sum takes payload bits into its count field, which shows as the saturated
count 7 in the cluster words above. In the same cases the track entry of the
new entry is encoded in the cycle in which the older entry's sum is encoded,
and the output buffer would take the sum's codeword in its place.

Fix
---

A payload read is issued one cycle early whenever its own cycle holds an
entry in stage 8, and the normal read is then skipped. The decoded payload
fields are loaded into a register of their own (``sp``), only from a payload
word, so they are kept while the accumulator word passes through the decoder
in the next cycle. An early read finds the payload port and the decoder idle,
because its word reaches the decoder one cycle before the accumulator word
that displaced it, in a cycle that neither pass uses. For entry 1 the rule is
exact. The copy that starts a pass waits for ``blk_release``, which the engine
cannot see two cycles ahead, so the payload of entry 0 is read early in every
cycle in which an entry is in stage 7 and the copy can come two cycles later. An early read
that no copy follows is spare, and it only adds a second ``ecc_single`` pulse
for a corrected payload word. The payload's uncorrectable flag is taken from
``d2_double`` a cycle later, so that the syndrome drives no second flag
register. A track entry whose encode cycle holds a sum (stage 12) is encoded
one cycle later from the output word register, which the next entry loads
only four cycles later, and written one cycle later. The pass schedule and
every cycle count are unchanged.

A second decoder for the payload was not built, because the steering adds no
logic in front of the decoder and moves the cell count by less than ABC's
spread between runs. Two simulation assertions check the steering, and each
was seen to fail on a copy of the RTL with its rule broken (the early read
removed, and the late encode keyed to stage 11):

.. code-block:: text

   %Error: linker_engine.sv:571: Assertion failed in tb_engine.gen_engine[5].u_engine: payload read skipped without an early read
   %Error: linker_engine.sv:913: Assertion failed in tb_engine.gen_engine[2].u_engine: late track entry meets a sum in the encoder

.. list-table:: Attempts
   :header-rows: 1

   * - Attempt
     - Cells
     - Bench
     - Fmax (MHz)
   * - entry 0 read early, late track encode
     - 3,723
     - 2271 passed, 1 failed
     - not placed
   * - entries 0 and 1 read early, payload flag from the syndrome
     - 3,713
     - 2272 passed, 0 failed
     - 101.05, 96.39, 100.72
   * - payload flag from ``d2_double`` (kept)
     - 3,683
     - 2272 passed, 0 failed
     - 102.75, 101.45, 98.10

The first attempt still failed ``boundary_85`` with ``first wrong word 56 is
7b130000, expected 1b13fe6e``, which showed the second meeting at a gap of 6.
In the second, the slowest path on seeds 1 and 3 ended in the new payload
flag register, 9.9 ns from the decoder input. In the kept version the slowest
path on every seed runs from the decoder's input registers through the
syndrome into ``d2_double`` (9.7, 9.9 and 10.2 ns), the same path that was
slowest on seed 1 before (9.4 ns). The Fmax of each seed is 3.6 to 4.4 MHz
below the RTL as found. Engine run 3 showed moves of that size between
versions with the same logic, so the loss is not clearly due to the fix, but
the margin at 96 MHz is now 2.2% on seed 3.

Results
-------

``ENGINE_BUILD=build/h_engine/tb sim/unit/engine/run.sh`` passes with
``2272 passed, 0 failed``: the vector check, the 1,647 earlier bench checks
and 48 checks for each new event, with every cycle count equal to the model's
and to the recurrence of the engine chapter. The committed vectors match a
fresh generation. ``flow/check_tmr.py`` reports ``PASS 3 cells, 145 bits,
three copies each``. The engine lints clean alone with ``verilator
--lint-only -Wall``. The model's engine tests (``model/tests/test_engine.py``)
pass unchanged, 16 passed.

Not checked
-----------

No top-level run, whole-design synthesis, flip sweep or datapath flip
campaign was made with this engine. The new register of decoded payload
fields carries no check, like the decoder's output register before it. The
bench covers gaps of 5 to 13 cycles with a first pass of 24 tracks and a
second of 6. A probe in a copy of the bench,
not kept, counted 37 early reads over all events: 3 replaced a skipped read
(one in ``boundary_89``, two in ``boundary_85``), 33 fell in the cycle of the
copy's own read of the same word, and 1 was spare. No payload word carried an
error in those cycles, so the second ``ecc_single`` pulse of a spare read was
not observed.
