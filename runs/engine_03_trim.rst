Engine run 3: trimming the engine's control and result path
============================================================

Run: the engine synthesized alone with the command of the linker engine
chapter (section Resources and timing, Yosys 0.69), the protected bits counted
by ``flow/check_tmr.py`` on the same netlist, and the kept versions placed
alone with ``nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context
--freq 96`` (nextpnr 0.11). The bench is ``sim/unit/engine/run.sh``. Cells are
LUT4 + 2 × CCU2C + 6 × TRELLIS_DPR16X4. The whole design did not fit the
device, and the eight engines are its largest part, so each engine had to give
up at least 400 cells with its outputs, cycle counts, multipliers and EBR
unchanged.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - cells (budget 4,300)
     - 4,161
     - 3,712
   * - LUT4, CCU2C, TRELLIS_DPR16X4
     - 2,807, 653, 8
     - 2,412, 650, 0
   * - TRELLIS_FF
     - 3,523
     - 3,890
   * - TRELLIS_COMB after packing
     - 4,619
     - 4,162
   * - EBR, MULT18X18D
     - 10, 18
     - 10, 18
   * - protected bits
     - 151
     - 145
   * - Fmax at seeds 1, 2, 3 (MHz)
     - 101.03, 97.22, 99.33
     - 106.36, 104.92, 102.53
   * - bench
     - 1648 passed, 0 failed
     - 1648 passed, 0 failed

Cause
-----

The protected bits themselves were cheap. Built with ``-D TMR_UNPROTECTED``,
the engine took 4,135 cells, only 26 fewer. The 857 cells of triplicated
control were almost all next-state logic, and ABC built it badly in two ways. It
folded the vote of each bit into every consumer, so a LUT4 that could have
taken four voted nets took one bit's three copies and one other input. The
sequencer also gave the loop counter a different next value in every state,
so each of its 10 bits became a wide selection (186 cells by the fan-in cone
of each bit, 47 for the 12-bit cycle counter).

The largest single block was the result copy. Its 24-to-1 select of 18 bits,
indexed by the copy counter, took about 455 cells in the fan-in cone of its
register, because the LUT mapper builds each 4-to-1 step from three LUT4
instead of two LUT4 and a PFUMX:

.. code-block:: text

   LUT4 u_ctl.gen_bit[79].tmr_a_Q_LUT4_D_Z_CCU2C_COUT_B1_L6MUX21_Z_1_D1_L6MUX21_Z_D0_PFUMX_Z_ALUT
        INIT 1111111111111111, inputs const0 const0 const0 const0
   ^copy_next      cone 579  share-weighted 454.3

The constant cells above are the select's unused entries 24 to 31. The
distributed-RAM result queue behind the copy added 111 cells for its coder and
array, and the cluster pair took a 64-bit three-way selection in front of the
output word register.

Fix
---

Every protected bit now feeds one instantiated vote cell (``engine_vote``),
and the next state is formed from the voted net and loaded into all three
copies. The loop counter and the cycle counter step through their carry input
and are cleared by one condition. The pass size is formed once from the tracks
not yet loaded, which equal all tracks in the first start cycle, and the first
track-entry address is the core cluster count halved and rounded up.

The result queue is now 24 plain registers loaded from all slots in the copy
cycle. The next pass can reload every slot at once, because the next copy
comes only after the last entry has been read. The service selects its
entry with ``engine_pick``, a tree of LUT4, PFUMX and L6MUX21 cells, and
applies the ΔR² cut as it registers the entry. This removes the copy index
(5 protected bits), the queue's coder, its 8 TRELLIS_DPR16X4 and its read tag.
A cluster word with an even address now loads the low half of the output word
and clears the high half, and the odd word loads the high half. The table
index takes the bits below the top bit of pT with one shift. The queue words
lose their SECDED check and join the unchecked slot candidates in the
chapter's list.

.. list-table:: Attempts
   :header-rows: 1

   * - Attempt
     - Cells
     - Protected bits
     - Bench
     - Fmax (MHz)
   * - as found
     - 4,161
     - 151
     - passed
     - 101.03, 97.22, 99.33
   * - vote cells on the control register
     - 4,087
     - 151
     - not run
     - not placed
   * - copy select split into groups of eight in the RTL
     - 4,094
     - 151
     - not run, dropped
     - not placed
   * - copy select as a tree of two-way selects in the RTL
     - 4,149
     - 151
     - not run, dropped
     - not placed
   * - copy select from slice cells
     - 4,010
     - 151
     - not run
     - not placed
   * - counters through the carry, pass size and track base once, pair in
       the output word, vote cells on both write registers
     - 3,876
     - 151
     - passed
     - not placed, 109.59, not placed
   * - table index from the top bit of pT
     - 3,864
     - 151
     - not run
     - not placed
   * - results held in registers, read through slice cells
     - 3,695
     - 145
     - passed
     - 104.94, 105.32, not placed
   * - the same with the unused slot entries removed
     - 3,694
     - 145
     - passed
     - 104.24, 93.49, 102.23, and 102.72 at seed 4
   * - the same with an unused signal removed (kept)
     - 3,712
     - 145
     - passed
     - 106.36, 104.92, 102.53

The two RTL forms of the select left the mapper's cost unchanged or worse, so
only the instantiated cells helped. The last two rows are the same logic, and
removing a signal that drove nothing moved ABC's result by 18 cells, so
differences of that size between attempts are noise. An exhaustive comparison of the new table
index with the old one over every pT (65,536 values) gave no difference.

Results
-------

``ENGINE_BUILD=build/h3_engine/final_bench2 sim/unit/engine/run.sh`` passes
with ``1648 passed, 0 failed``, with the vectors unchanged from the model and
the cycle count equal to the model's in every region. The model's engine tests
(``model/tests/test_engine.py``) pass unchanged. ``flow/check_tmr.py`` reports
``PASS 3 cells, 145 bits, three copies each``. The engine lints clean alone
with the flags of ``make lint``, which still fails on warnings in other units.

The version before the kept one missed 96 MHz on seed 2:

.. code-block:: text

   ERROR: Max frequency for clock 'clk': 93.49 MHz (FAIL at 96.00 MHz)
   Source u_ctl.gen_bit[15].tmr_a.Q ... Sink u_stage.gen_tile[0].u_ebr.CEB

That path runs from a copy of the scrub walk through its vote cell, the
scrub-kind decode and the staging read decision into the clock enable of the
staging block RAM, with 7.5 ns of its 10.7 ns in routing. The vote cell adds
one level to every control path, which the mapper used to fold into the first
level of logic. The kept version passes on all three seeds. Its slowest paths end
in the shared decoder's flag register (9.4 ns, seed 1), the accumulator write
register (9.5 ns, seed 2) and the scrub walk (9.8 ns, seed 3), so the margin
at 96 MHz is small and a seed can still miss as seed 2 did above.

Pass boundary hazard
--------------------

A region built outside the committed vectors shows a fault that the RTL as
found already had. Region 5 holds 30 core tracks, each with a core cluster
one unit away in η and φ, and 50 to 62 further core clusters, in 13 events of
80 to 92 staged clusters, written with the functions of
``sim/unit/engine/gen_vectors.py`` and run through the engine bench. With 85
and 89 staged clusters the bench reports

.. code-block:: text

   tb_engine: FAIL gap_91 region 5: first wrong word 50 is 7b0d0000, expected 1b0c00bb
   tb_engine: FAIL gap_95 region 5: first wrong word 52 is 7b0f0000, expected 1b0e00a5

on the RTL as found and on the kept version alike, while the other 11 events
pass. In these two events the service of the second pass starts 6 or 10
cycles after the last entry of the first. By the pipeline tables, the payload
read of a new entry then falls in the same cycle as the accumulator read of an
entry ten cycles older, and the shared decoder takes the OR of both words. The
wrong cluster words carry a saturated track count, which fits a staging word
ORed into an accumulator word. The track entry and the accumulator sum
also meet in the shared encoder in the same case. Encoding the track entry a
cycle later removed the second meeting and not the failure, so that change
was not kept. A fix needs a second decoder path or a schedule that keeps such
gaps away, and the schedule is fixed by the model, so it is left open. The
fix that followed is recorded in Engine run 4: the pass boundary hazard.

Not checked
-----------

No top-level run, flip sweep or place and route of the design was made with
this engine. The whole design was synthesized twice with ``flow/synth.tcl`` on
the same working tree, once with the engine as found and once with the kept
version, and ``flow/unit_cells.py`` counted the cells under ``gen_region[``:

.. list-table:: Eight engines in the whole-design synthesis
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - cells
     - 31,496
     - 28,706
   * - TRELLIS_FF
     - 28,125
     - 31,061

That is 349 cells per engine in the whole design, against 449 with the engine
alone, so the whole-design figure falls 51 cells per engine short of 400. The
tree held other units' unfinished changes, so only the engine rows compare,
and the design was not packed for this run.

The result queue in registers has no check, and no datapath flip campaign was
run on it. Only the last three versions were placed, and the attempts that
were dropped or superseded before them were synthesized only. The pass
boundary hazard above stays open.
