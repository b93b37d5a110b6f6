Spy buffer testbench
====================

The spy buffer bench runs ``spy_buffer`` alone with two behavioural models of
the 2M × 36 SRAM on its pins. It plays the region router's tap, the register
bank's access to the SPY block, the link and SRAM clocks and both domain
resets, and it checks every record that the unit stores against a record
built independently from the record layout of the Spy buffer chapter. The
bench is written in SystemVerilog and runs in Verilator with ``--timing``.
The SRAM model also has a bench of its own, which runs in Verilator and in
Icarus Verilog.

Bench structure
---------------

.. list-table:: Bench sources
   :header-rows: 1

   * - File
     - Contents
   * - ``sim/unit/spy/tb_spy.sv``
     - clocks, resets, tap driver, expected records, register window, record
       and scrub monitors, the cases and the closing line
   * - ``sim/unit/spy/spy_board.sv``
     - the board: trace delays, the two SRAM models, the SRAM_DQ turnaround,
       contention and FPGA input checks
   * - ``sim/unit/spy/spy_pad_probe.sv``
     - a probe bound into every ``BB`` that reports what each SRAM_DQ pad drives
   * - ``sim/unit/spy/gen_cases.py``
     - writes the directed events and their expected codewords to
       ``tests/cases/spy/directed.txt``
   * - ``sim/unit/spy/run.sh``
     - builds and runs everything, and plants faults in ``planted`` mode
   * - ``sim/sram/sram_model.sv``
     - the SRAM model
   * - ``sim/sram/tb_sram_model.sv``
     - the SRAM model's own bench

The unit runs with a shortened buffer, so that initialization and a full scrub
pass fit in a short run. The second copy of ``spy_buffer`` in the bench keeps
the default parameters and is never clocked. It is there only so that the
full-size scrub period is computed from the unit's own defaults.

.. list-table:: Bench parameters of ``dut``
   :header-rows: 1

   * - Parameter
     - Value
     - Effect
   * - ``SRAM_ADDR_WIDTH``
     - 12
     - 4,096-word buffer, initialization in 4,096 cycles
   * - ``SCRUB_INTERVAL``
     - 32
     - one scrub pass in 131,072 SRAM cycles (1.31 ms)
   * - ``WAKE_CYCLES``
     - 1024
     - default

The link clock runs at 72.144 MHz with +30 ppm and a wander of ±60 ppm over
23 µs, and the SRAM clock at 100.2 MHz with −45 ppm and ±80 ppm over 37 µs.
The two start at unrelated phases, so their relation drifts through every
phase during a run. Each domain's reset comes from its own
``reset_sync_tmr``, as in the top level, and the bench asserts the request
asynchronously.

The tap driver plays one cycle per link cycle and sets it up on the falling
edge. An event is a start cycle, word cycles with zero, one or two words,
idle cycles, an end cycle and a gap. The driver gives each event a Level-1 ID
that is never reused, and it counts the events like the unit, so that it knows
which event is captured. For every event whose sequence number is a multiple
of 4 it builds the expected record with its own packer, one link cycle at a
time, bus 0 before bus 1, and encodes every word with its own table of the
64-bit Hsiao code. The unit encodes with ``ecc_pkg``, so every stored record
compares the two, and ``gen_cases.py`` computes the directed codewords a third
way.

A monitor on the SRAM model's write port checks every record when its trailer
is written. It follows the trailer's length back to the header, looks up the
expected record by the header's Level-1 ID, and compares every word,
check bits included, as the SRAM holds it. It also checks that the record
starts at the address after the previous committed trailer, which shows that
aborted records were rolled back. A second monitor follows the SRAM reads and
checks that the scrub reads every word in address order, apart from the
host's fetches.

The register window is driven one access per link cycle. Fetches are timed
from the link edge that takes the strobe to the link edge that sets
SPY_STATUS bit 4.

Upsets in the crossing FIFO are planted through the simulation backdoor of
``spy_fifo`` (``dut.u_fifo``), which is the only place where the bench names
an instance inside the unit. The backdoor applies one write per link clock,
so the bench flips one word at a time.

SRAM model
----------

``sram_model`` is one pipelined no-turnaround SRAM of 2\ :sup:`21` words of
36 bits with the pins of a NoBL device. It holds no vendor data. Its figures
are the assumed ones of the Spy buffer chapter, section SRAM devices and bus,
and are parameters.

.. list-table:: SRAM model behaviour
   :header-rows: 1

   * - Feature
     - Model
   * - read
     - address at edge *n*, output register loaded at edge *n* + 1, data from
       t\ :sub:`CO` = 3.0 ns to the next edge + t\ :sub:`OH` = 1.3 ns
   * - write
     - address, WE and byte writes at edge *n*, data sampled at edge *n* + 2
   * - output enable
     - driver on from t\ :sub:`CLZ` = 1.3 ns, off at t\ :sub:`CHZ` = 3.0 ns
       after the edge that ends the last read, and only while OE is low
   * - invalid output
     - inverted data between t\ :sub:`OH` and t\ :sub:`CO`, so that a sample
       at the wrong time reads wrong data in a two-state simulator
   * - chip enables, clock enable
     - three chip enables, CEN high freezes the pipeline for that edge
   * - byte writes
     - four byte-write pins, 9 bits each
   * - burst
     - ADV high continues a linear or interleaved burst, counted
   * - sleep
     - ZZ high ignores the pins and releases DQ, contents are kept, and an
       access in the 2 edges after ZZ falls is a fault
   * - timing checks
     - setup 1.4 ns and hold 0.4 ns of every input that the edge uses,
       clock period at least 5.0 ns, unknown inputs in four-state runs
   * - statistics
     - reads, writes, deselects, bursts, held edges, reads within two edges
       of a write
   * - backdoor
     - ``peek``, ``poke``, ``flip`` of any bit, ``fill``, ``fill_random``,
       random contents at start with ``RANDOM_INIT``

Board model
~~~~~~~~~~~

The FPGA's I/O cell models change their pads at the clock edge. The board
therefore treats the simulated edge as the moment the pads change, which is
the chapter's *F* + 4.0 ns, and adds only the flight and skew on the way out.
On the way back it adds the flight and the same 4.0 ns, which places the FPGA
input register's sampling edge at the pad, where its setup and hold are
given. Contention is judged by the drivers' own on times, the FPGA pad driver
against the SRAM output driver, not by the waves on the trace.

.. list-table:: Board figures
   :header-rows: 1

   * - Figure
     - Value
     - Plusarg
   * - flight, every line
     - 1.0 ns
     -
   * - address skew against SRAM_CLK
     - +0.7 ns
     - ``+address_skew``
   * - control skew
     - −0.7 ns
     - ``+control_skew``
   * - write data skew
     - +0.7 ns
     - ``+data_skew``
   * - FPGA input setup, hold at the pad
     - 0.5 ns, 1.0 ns
     -
   * - change of the read return delay
     - 0 ns
     - ``+return_extra``
   * - t\ :sub:`CHZ` of the models
     - 3.0 ns
     - ``+sram_chz``

The bench finds each pad's bit number without naming the unit's hierarchy. It
drives SRAM_DQ with seven code steps and a marker in the first 8 ns, while
every pad is still released, and the probe in each ``BB`` reads its own
number.

Cases
-----

.. list-table:: Cases of ``tb_spy``, in run order
   :header-rows: 1

   * - Case
     - What it checks
   * - ``start``
     - pins in their reset state during reset, the first access no earlier
       than ``WAKE_CYCLES``, ZZ, CKE_N and OE_N low after it, every word blank
       after initialization (the models start with random contents), one
       write per word, committed pointer 0
   * - ``directed``
     - the 22 events of ``tests/cases/spy/directed.txt``: frames in order,
       pairs across idle cycles, breaks by position and by link, the wrap from
       255 to 0, largest field values, an event with no words, back-to-back
       events with both buses emitting in one cycle. The bench's records must
       equal the generated ones, and the six stored records both
   * - ``records``
     - 64 random events with random links, gaps, skipped positions and link
       switches, every fourth stored word for word, counters
   * - ``full_rate``
     - 40 maximum-occupancy events (16 × 118 words) in frame order, back to
       back at two words per link cycle, no record dropped
   * - ``singles``
     - 8 maximum-occupancy events read as singles on both buses (144.3 M
       words/s into the FIFO), no record dropped
   * - ``scrub``
     - one scrub pass under random traffic reads all 4,096 words in order,
       mean spacing equal to ``SCRUB_INTERVAL``, the full-size pass computed
       from the defaults as 901,775,360 cycles and under 10 s, the scrub
       address in status word 0 moving
   * - ``freeze``
     - CONTROL.SPY_FREEZE in mid-event, the record in progress finished,
       drain seen in status word 0, committed pointer equal to the monitor's,
       a walk back over 8 records through the window with every data word
       compared, no capture and no count while frozen, capture after the
       thaw, freeze causes 0 to 2 with W1C, fetch time
   * - ``ecc_host``
     - a data-bit and a check-bit error corrected on a host read and flagged,
       the word left as it is, a double error flagged uncorrectable, the
       counters in status word 1
   * - ``ecc_scrub``
     - the scrub rewrites a data-bit and a check-bit error once with the
       original codeword, seen on the model's write port, and leaves a double
       error and counts it
   * - ``fifo_full``
     - sixteen largest frames read as singles overflow the FIFO, the record
       is dropped and counted, the next captured event is stored in its place,
       no abort word is stored, freeze cause 3
   * - ``limits``
     - records of length 4,095 and 4,096 SRAM words and of 4,095 and 4,096
       link words, the first of each kept and the second dropped
   * - ``link_reset``
     - link domain reset alone while the SRAM side has a record open: the
       record rolled back and counted, committed pointer and last record
       kept, no new initialization, link counters and SPY_FREEZE_SELECT
       cleared, a start and a fetch in the first link cycle after the reset
   * - ``sram_reset``
     - SRAM domain reset alone in mid-record with a fetch in flight: pins in
       reset state, SPY_STATUS bit 3, the fetch lost, the cut record dropped
       and counted, link counters, configuration and sequence kept, the
       buffer blank again, SRAM counters cleared. A second reset with a
       start and a fetch in the first link cycle after it, two FIFO upsets
       corrected on their way to the SRAM, an event that overfills the FIFO
       during the initialization and one that starts while it is full
   * - ``counters``
     - nothing captured or counted with CONTROL.SPY_ENABLE clear, both
       halves' counters cleared by SOFT_RESET bit 8, the event sequence kept
   * - ``timing``
     - no setup, hold, sleep or clock fault at the SRAMs, no contention on
       SRAM_DQ, FPGA input setup and hold on every read capture, every data
       cycle driven, no read within two cycles of a write, no burst, no write
       above the buffer

Where an access in the first cycle after a reset may be taken or refused,
the bench accepts either outcome but checks that it is consistent. A start
must end in a stored record or in one more dropped record, and a fetch must
either return the right word or leave bit 4 clear.

The busy rule is checked by ``run.sh`` on the source. The outputs of
``spy_buffer`` must be exactly those of the chapter's port table, none of
them a busy, level or ready signal. The tap has no ready input, and the bench
never waits for the unit.

The asynchronous assertion of the SRAM-domain reset changes the pins at any
phase of SRAM_CLK, so the devices' next edge can see a setup or hold fault.
The bench counts the faults within two SRAM cycles of each assertion apart
and reports them. They are harmless, because the initialization that follows
rewrites every word.

Running
-------

Run the whole suite from the repository root with::

    bash sim/unit/spy/run.sh

It regenerates the directed cases and compares them with the committed file,
runs the SRAM model bench in Verilator and in Icarus, checks the unit's
outputs, builds ``tb_spy`` and runs it. It prints ``N passed, M failed`` and
fails on any failure, on a missing tool or source and on a build error.
``SPY_SIM_DIR`` sets the build folder (``build/tb_spy``), ``SEED`` the seed
and ``RUN_LIMIT`` the time limit of a run in seconds.

To run some cases only, pass ``+tests=`` with a comma-separated list to the
binary, for example
``build/tb_spy/bench/tb_spy +tests=ecc_host,ecc_scrub``. The ``start`` and
``timing`` cases always run.

``bash sim/unit/spy/run.sh planted`` plants one fault at a time and passes
only if the bench fails on each.

.. list-table:: Planted faults
   :header-rows: 1

   * - Fault
     - Run
     - Caught by
   * - BCID of the expected header off by one
     - ``+plant=layout +tests=directed``
     - the record compare and the generated records
   * - the full-rate events read as singles of largest frames
     - ``+plant=heavy +tests=full_rate``
     - no record dropped
   * - the overflowing event sent in frame order
     - ``+plant=no_overflow +tests=fifo_full``
     - dropped and counted
   * - reads of word 1234 hidden from the scrub monitor
     - ``+plant=scrub_hidden +tests=scrub``
     - every word scrubbed, in order
   * - a second bit flipped with every single error
     - ``+plant=ecc_double +tests=ecc_host``
     - corrected flag and counters
   * - address 4.6 ns late at the devices
     - ``+address_skew=4.6 +tests=directed``
     - SRAM setup check
   * - read data returned 1.5 ns early, as with a forwarded clock delay of
       3.5 ns
     - ``+return_extra=-1.5 +tests=directed``
     - FPGA input hold check
   * - t\ :sub:`CHZ` of 15 ns
     - ``+sram_chz=15.0 +tests=full_rate``
     - contention check
   * - a ``spy_busy`` output added to a copy of ``spy_buffer.sv``
     - the port check on the copy
     - the port check

The SRAM model bench shows each of the model's own checks failing on a bad
input: an address 1.0 ns before and 0.2 ns after an edge, an access on the
second edge after sleep, and a 4 ns clock.

Results
-------

The results below come from ``bash sim/unit/spy/run.sh`` and
``bash sim/unit/spy/run.sh planted`` on the RTL of commit ``a139e5f``.

.. list-table:: Results
   :header-rows: 1

   * - Run
     - Result
   * - directed cases against the generator
     - match
   * - SRAM model bench, Verilator 5.046
     - 15 passed, 0 failed
   * - SRAM model bench, Icarus Verilog 13
     - 15 passed, 0 failed
   * - port check
     - pass
   * - ``tb_spy``, seed 1 (2.29 ms simulated, about 14 s)
     - 481 passed, 6 failed
   * - ``tb_spy``, seeds 2 and 3
     - 477 and 478 passed, the same 6 failed
   * - planted faults
     - 9 of 9 caught

The six failures are the ``limits`` case, which is listed in
``tests/known_misses.txt``. The unit aborts a record two words before the
chapter's limits, so a 4,093-word event of singles (a record of 4,095 SRAM
words) and an event of 4,095 link words in pairs are dropped and counted,
while the chapter keeps both. Valid input never comes near either limit.

.. list-table:: Figures from seed 1
   :header-rows: 1

   * - Figure
     - Value
   * - tap rate in ``full_rate``
     - 144.0 M words/s, 3.46 Gb/s of 24-bit words
   * - spy rate during a captured event, with 8 check bits per 64
     - 3.89 Gb/s
   * - spy rate averaged over all events
     - 0.97 Gb/s
   * - scrub spacing, mean and longest
     - 32.00 and 34 SRAM cycles
   * - first scrub pass
     - 1,307.7 µs
   * - full-size pass from the defaults
     - 901,775,360 cycles, 9.000 s
   * - longest fetch over 743 timed fetches
     - 235.7 ns (limit 354.8 ns)
   * - fetch written once SPY_STATUS bit 3 clears after an SRAM reset
     - 7.4 µs
   * - SRAM read captures, contentions, timing faults
     - 7,439, 0, 0
   * - device faults at an SRAM reset assertion
     - 0 to 2, depending on the phase

Note that the tap cannot offer the specification's 1.73 Gb/s in the long run.
It carries at most two words per link cycle, so one event in four gives the
spy at most 36.1 M words/s, or 0.97 Gb/s in the same measure. The full-rate
case offers 3.89 Gb/s during each captured event, above 1.73 Gb/s, and that
is the load the bench shows to be stored without loss.

Note also that a fetch written as soon as SPY_STATUS bit 3 clears after an
SRAM-domain reset waits for the end of the wake, up to 10.2 µs, because no
access is made before it. The fetch time in the chapter holds once the wake
is over.

Not covered
-----------

The following are not checked by this bench:

* a capture write to the scrubbed address between the scrub read and its
  write-back, because the bench cannot force the scrub onto a word in use,
* data words and trailers arriving with no record open,
* the wrap of the 16-bit event sequence number,
* a host read meeting a capture write or a scrub write-back of the same word,
* the full-size buffer, whose initialization alone takes 2\ :sup:`21` cycles,
* upsets in the triplicated cells of the unit,
* ``tb_spy`` in Icarus, which lacks ``bind``, so the model's four-state
  checks of unknown inputs run only in its own bench.
