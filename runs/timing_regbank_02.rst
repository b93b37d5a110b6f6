Timing unit and register bank, second edition
=============================================

Runs: each unit synthesized alone with ``read_slang`` and ``synth_ecp5``
(Yosys 0.69), then placed and routed out of context with ``nextpnr-ecp5
--85k --package CABGA554 --speed 7 --out-of-context --freq 96`` on seeds 1, 2
and 3 side by side, the timing unit with its bunch clock at 53.4 MHz. The
commands and ``$FILES`` are those of the resources sections of the timing and
register bank chapters. "Previous" is the RTL of commit ``bdb068c``, and
"this" is the RTL of this change on top of it, both with the shared cells of
that commit. The unit benches ran with ``sim/unit/timing/run.sh`` and
``sim/unit/regbank/run.sh`` in Verilator 5 and Icarus Verilog 13.

Timing unit
-----------

The link clock missed 96 MHz on all three seeds of the previous version
(91.4, 93.3 and 88.9 MHz), and the first build of the two-head queue was
worse. Its read requests came straight from the pointer compares and ran
through the queue RAM's scrub slot::

   Info:   clk-to-q  0.46  0.46 Source queue_reg.gen_bit[16].tmr_c.Q
   Info:      logic  0.21  6.11 Source queue_ram.re_LUT4_Z.F
   Info:      logic  0.21  7.27 Source queue_ram.issue_scrub_LUT4_Z.F
   Info:      logic  0.21 13.02 Source queue_ram.gen_scrub.pending_next_LUT4_Z.F

The reads of both crossing FIFOs and of the accept queue are now issued from
registers, the L1A FIFO is read with a latency of three so that its decode
starts at the EBR's output register, the flush of the two heads is
registered, and the queue RAM keeps its own scrub address. The remaining
slowest paths on seeds 1 and 2 lie inside ``async_fifo_tmr``, from the Gray
read pointer copies through the Gray decode and the empty flag::

   Info:   clk-to-q  0.46  0.46 Source type_fifo.u_r_gray.gen_bit[10].tmr_a.Q
   Info:      logic  0.35  6.41 Source type_fifo.u_w_bin_in_r.tmr_marker_CCU2C_A0...
   Info:      logic  0.21  9.24 Source type_fifo.u_r_gray.en_LUT4_Z.F
   Info:      setup  0.30 11.23 Source type_fifo.u_ram.gen_tiles.gen_tile[0].u_ebr.CEB

.. list-table:: Timing unit, link clock Fmax on seeds 1, 2 and 3
   :header-rows: 1

   * - Build
     - COMB
     - Link clock
   * - previous
     - 1,693
     - 91.4, 93.3, 88.9 MHz
   * - two heads, reads from the pointer compares
     - 1,866
     - 73.2, 75.5, 76.6 MHz
   * - reads from registers
     - 1,871
     - 91.8, 97.5, 92.4 MHz
   * - registered flush, pops after the sums
     - 1,887
     - 96.0, 91.7, 93.2 MHz
   * - own scrub address, newest ID without a decrement (this)
     - 1,862
     - 93.7, 89.1, 100.8 MHz

Every figure is nextpnr's routed Fmax. The bunch clock met 53.4 MHz on every
build (79.6 to 85.4 MHz in this one).

Register bank
-------------

The first build of the new bank took 3,576 logic cells against a budget of
3,400. Two things made it large: the pulse counts, which ABC built at about
one LUT4 per input (112 cells for 32 pulses), and a triplicated cell per
counter with its own LUT4 for the copy count. The counts are now built as
cells (58 cells for 32 pulses), all counters share one triplicated cell and so
do the sticky bits, and the DELAYF tap page of the first plan was dropped.
Its routed Fmax then was 82 to 88 MHz, with the slowest path from the counter
clear through a carry chain and the whole read selection into the SPI port.
The selection is now registered per page, and the counters are read from
copy A.

.. list-table:: Register bank
   :header-rows: 1

   * - Build
     - COMB
     - Fmax, seeds 1, 2 and 3
   * - previous
     - 3,177
     - 104.5, 99.3, 99.1 MHz
   * - first build with per-kind counters
     - 3,576
     - not run
   * - counts as cells, taps dropped
     - 3,298
     - 85.9, 88.4, 81.7 MHz
   * - registered selection, reads from copy A
     - 3,377
     - 124.4, 112.2, 115.1 MHz
   * - shared triplicated cells
     - 3,241
     - 127.7, 130.9, 129.3 MHz
   * - the same after tidying the address decode (this)
     - 3,242
     - 111.9, 122.8, 113.3 MHz

Benches and checks
------------------

Both benches pass in both simulators: the timing bench 24 of 24 tests in each
(48 in all), the register-bank bench 10 of 10 in each and 11 proofs, 31 in
all. The proofs compare the cell views of ``pulse_sum`` at 1, 2, 8, 9, 16 and
32 pulses and of ``vote_add`` at 1, 2, 4, 5 and 6 added bits with their
simulation views by a Yosys SAT run. Each new check was seen to fail once on a
broken unit:

.. list-table:: Checks seen to fail
   :header-rows: 1

   * - Break
     - Failed
   * - builder's head issues a read in every cycle (``+break=order``)
     - two_heads, the builder's head offering accepts that the router holds,
       and newest_l1id after it on the queue left out of step
   * - ECR restart flag held clear (``+break=newest``)
     - newest_l1id, and the broadcasts after the ECR
   * - selectors' head not reloaded (``+break=reload``)
     - head_reload, bit 0 not restored
   * - first-load report held (``+break=once``)
     - head_reload, one error reported for one word read by two heads
   * - queue scrub request held low (``+break=scrub``)
     - queue_scrub, the three scrub checks
   * - two copies of SOURCE_ID held wrong (``+break=flip``, bank)
     - flip_sweep
   * - data-bit cell of ``vote_add`` or of a ``pulse_sum`` group changed in a
       copy of the file
     - the proof of that module, the other proof still passes

The breaks are ``force`` statements, so they run in Verilator only.

Not run
-------

The top level still instantiates the first plan's ports of both units, so
neither unit was run in the top-level testbench, the whole-design synthesis or
the flip sweep of the whole board, and no figure here comes from placement
with the rest of the design. The timing unit misses 96 MHz on seeds 1 and 2
with paths in the shared crossing FIFO cell, which this change does not touch.
The two units hold 1,528 protected bits together (474 and 1,054), above the
1,300 that the plan aimed at.
