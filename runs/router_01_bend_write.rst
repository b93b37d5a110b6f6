Region router: bend writes during placement
===========================================

A BEND_DATA write made while RUN is 0 was applied only if it reached the router
in IDLE. Clearing RUN only stops the router from starting new events, so a
host that cleared RUN and then wrote the table while an event was still
placed lost the write without a trace. The router now holds one write in a
register (address, data and a triplicated pending flag) and applies it in the
first cycle without a track lookup or a scrub write-back, in any state. Host
polls and scrub reads stand aside while the write is held. A simulation check
in the router flags a second write that arrives while one is held, which the
SPI port's spacing of several hundred link cycles rules out.

Run: ``sim/unit/router/run.sh`` with the new ``bend_window`` step, which
repeats the ``saturation`` event (about 1,100 cycles of placement) with one
engine holding its bank for 60 cycles of the handover, clears RUN in the first
SETUP cycle and makes 15 writes to entries that no track of the event uses.

.. list-table:: Router bench
   :header-rows: 1

   * - RTL
     - Result
   * - ``342cac8``
     - 1,166 passed, 14 failed (every write in SETUP, PLACE and HANDOVER lost)
   * - with the held write
     - 1,179 passed, 0 failed (``run.sh`` 1,180 passed with its vector check)

Report lines on ``342cac8``::

   tb_router: FAIL bend entry 1021 reads 000, expected 3ff from the write in SETUP (old value 000)
   tb_router: FAIL bend entry 1020 reads 000, expected 3ff from the write in PLACE (old value 000)
   tb_router: FAIL bend entry 1007 reads 000, expected 3ff from the write in HANDOVER (old value 000)
   tb_router: 14 bend entries read back, 14 without their last write

The write made with RUN at 1 is dropped on both RTL versions. With the held
write planted to wait for IDLE, the bench's second write during placement
stops the run with ``bend write arrived with the previous one still held``. No bend table read
met a write of its word in either run. The top-level runs that load the table
over SPI (``nominal_spi_bend``) and the rest of the long set ran on the new RTL,
as the README records. No top-level run writes the table while an event is
placed.

Alone, the router synthesizes to 3,452 logic cells (LUT4 + 2 × CCU2C, 3,470
in ``synth_09_fixes``) and 2,604 flip-flops, and places out of context at
106.79, 103.16 and 102.13 MHz on seeds 1 to 3 (``nextpnr-ecp5 --out-of-context
--freq 128``), against 108.3, 103.4 and 104.7 MHz before. Every seed meets the
96 MHz link clock, and every seed still misses the third above it, as before.
