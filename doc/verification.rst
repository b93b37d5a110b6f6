Top-level testbench
===================

The top-level testbench runs the real top level, ``pf_top``, with the
project's behavioural models of the ECP5 primitives and of the two spy SRAMs,
and compares every output word with the reference model. It plays the part of
everything on the board around the FPGA: the timing receiver, the local
oscillator, the host on SPI, the sixteen front ends with both copies of each
link, the output link mezzanine and the spy SRAMs. Every stimulus and expected
result comes from one case folder under ``tests/cases/`` (see the test case
chapter). The bench is written in SystemVerilog and runs in Verilator with
``--timing``.

Bench structure
---------------

.. list-table:: Bench sources
   :header-rows: 1

   * - File
     - Contents
   * - ``sim/tb/tb_top.sv``
     - the board, the run sequence, the table backdoor, the engine cycle
       check, the counter and sticky-bit check, the BUSY monitor, the domain
       resets with the ring checks, and the closing line
   * - ``sim/tb/tb_pkg.sv``
     - register map, check tally, bunch-crossing count, strict reading of the
       case files
   * - ``sim/tb/tb_clocks.sv``
     - bunch clock (TTC_CLK) with drift, stop and return, local oscillator
   * - ``sim/tb/tb_ttc.sv``
     - timing receiver, played from ``ttc.txt``
   * - ``sim/tb/tb_spi.sv``
     - SPI host, mode 0, 64-bit transactions at 5.95 MHz
   * - ``sim/tb/tb_lanes.sv``, ``sim/tb/tb_lane_pkg.sv``
     - the 32 lane streams from ``lanes.txt``, serial or parallel
   * - ``sim/tb/tb_output.sv``
     - output link receiver, LFF_N and LDOWN_N, fragment comparison
   * - ``sim/tb/tb_flip.sv``
     - the upset sweep of the triplicated cells and the double upset
   * - ``sim/tb/tb_sram.sv``
     - the two spy SRAMs (``sim/sram/sram_model.sv``) with the board delays
       of the spy chapter's interface budget
   * - ``sim/tb/tb_spy_pkg.sv``, ``sim/tb/tb_spy_read.svh``
     - the records of ``spy.txt`` and the read-back of the spy buffer
   * - ``sim/tb/tb_paths.svh``
     - every hierarchical path into ``pf_top`` that the bench uses
   * - ``sim/tb/iddr_hook.svh``
     - the hook that the IDDRX2F model includes for parallel lanes

Run sequence
------------

Every case runs through the same steps.

#. RESET_N is held low for 1 µs. LDOWN_N is held low until 20 µs after the
   reset, and the bench then reads BOARD_ID and FW_VERSION.
#. The writes of ``regs.txt`` are sent over SPI in order, except the last one
   (CONTROL = 0x00000001). In a normal run the BEND_DATA and CAL_DATA writes
   are left out and both tables are written straight into the RAM models, as
   described below. The bench then reads 12 bend and 12 calibration entries
   through BEND_DATA and CAL_DATA, reads back every configuration register it
   wrote, and writes CONTROL, with SPY_ENABLE set as well in a spy run.
#. The lanes send idles from the start of the simulation. LANE_ALIGNED is
   read every 50 µs until every lane outside LANE_MASK is aligned. After
   4,000 µs the check fails and the run goes on.
#. The board leaves its reset hold only at an ECR (timing chapter, resync
   sequence), so the bench sends one ECR, waits for STATUS bit 6 to clear,
   and writes EXT_L1ID with the value of ``regs.txt`` (0 when it has none).
   This write restores the ECR count that the start ECR incremented and clears
   the ECR-missed flag, so the first fragment carries the count the model
   expects.
#. The bench clears the four sticky registers and reads the selector counters
   that it compares at the end. A spy run then waits until the SRAM reports
   itself initialized.
#. BC 0 is the first bunch crossing at least 10 crossings later that is a
   multiple of 5 crossings after the lanes started, so every lane is at RD−
   in slot 0. From BC 0 the bench plays ``ttc.txt``, ``lanes.txt``,
   ``host.txt`` and ``lff.txt``, and compares the output as it arrives.
#. At ``bc_end`` the bench checks that every fragment has arrived, that the
   ENGINE_CYCLES registers read over SPI after the last fragment match its
   line of ``cycles.txt``, that the lane streams had no disparity or
   scheduling fault and were read to the end, the counters and sticky bits
   against ``outcomes.txt``, the spy records in a spy run, and the SRAM bus.
   It prints the BUSY fraction and the closing line.

Before the run starts the bench checks that ``regs.txt`` writes the
``skew_timeout`` and ``event_timeout`` values of ``meta.txt`` to SKEW_TIMEOUT
and EVENT_TIMEOUT at their addresses in the register map, so a case written
for another map fails at once.

Clocks
------

The bunch clock period is 24.948 ns (40.083 MHz, 83 ppm above 40.08 MHz)
instead of 24.950 ns. The lane PLL model copies the measured input period and
rounds its output half period to 1 ps, so any period that is not a multiple of
12 ps makes the edge clock slip against the lane data by about 2 ps per
crossing, and the lanes lose lock every few hundred microseconds. With the
chosen period a lane bit and the edge clock half period are both 2.079 ns.

.. list-table:: Clock options
   :header-rows: 1

   * - Option
     - Effect
   * - ``+osc_ppm=P``
     - frequency error of OSC_CLK in ppm, default +30, so the oscillator
       domains drift against the bunch clock
   * - ``+ttc_drift=N``
     - the bunch period alternates between 24.948 ns and 24.960 ns every N
       crossings, a phase drift of 12 ps per crossing against the oscillator.
       The lane streams follow the same clock, as real front ends would.

Flags 0x10 and 0x20 of ``ttc.txt`` stop TTC_CLK at a crossing and start it
again. The front ends keep the real bunch clock through an outage, so the lane
streams and the crossing count go on.

Lanes
-----

Each lane is built from ``lanes.txt`` as the test case chapter describes:
K28.5 at the running disparity in every free slot, frames at their slots,
a constant low level while the lane is lost, and idles from RD− when it
returns. The bench checks the ``rd`` field of every frame against its own
running disparity and fails the run on a difference or on a record that
finds its lane still busy with an earlier frame.

The bench reads ``lanes.txt`` a window at a time. It keeps the records of the
next 24,000 slots (20,000 crossings) ahead of the lanes, and drops each
frame's symbols once they are sent, so a case of any length runs in the same
memory and the file can be a named pipe. A line that does not parse fails the
run when it is reached, and the closing checks require that the file was read
to its end.

In serial mode each lane pin carries 12 bits per crossing at 480.96 Mb/s,
with a fixed phase offset per lane (``+lane_seed=S``) and an optional jitter
of ±J ps on every edge (``+lane_jitter=J``). The signal goes through the IB,
DELAYF and IDDRX2F models as on the board.

In parallel mode (``+lanes_parallel``) the IDDRX2F models take their four bits
from the bench instead of sampling the pin. The bench queues 12 bits per
crossing for each lane, and the hook hands out four on every SCLK edge, Q0
first. After a pause of the lane clock (a clock loss) the backlog is dropped,
which the receiver sees as a slip. Every lane starts with its own bit offset,
so the word aligners see different positions. The hook needs this line in
``sim/prim/IDDRX2F.sv``, just before ``endmodule``::

   `ifdef TB_IDDR_HOOK `include "iddr_hook.svh" `endif

If the model lacks the line, ``sim/run_top.sh`` builds with a copy of the model
that has it appended and says so. Serial lanes cost about ten times the wall
time of parallel lanes, so every run uses parallel lanes except
``short_frames_serial``, which keeps the pin path covered.

Tables
------

A normal run loads the bend and calibration tables through backdoors. The bend
table is written with the ``backdoor_write`` task of its ``ecc_ram``, one word
per link clock. The two calibration table copies are written straight into
their storage arrays, two entries per 72-bit word with the Hsiao check bits
of ``ecc_pkg``. The scrubbers can write back a word that they read just before
the backdoor wrote it, so the bench reads every word back through the backdoor
and writes it again until all agree.

With ``+tables_spi=bend``, ``cal`` or ``all`` the bench sends the BEND_DATA or
CAL_DATA writes of ``regs.txt`` over SPI instead, which takes 11 µs per write
(about 12 ms for the bend table and 23 ms for the calibration table). TTC_CLK
is held stopped during the load, so that the lane receivers do not run, and
the board starts as it would after a clock return. Every kind of run reads
back the same sample of entries over SPI.

Output link
-----------

UD, UCTRL_N and UWEN_N are sampled on the rising edge of UCLK. The words
with UWEN_N low are collected from one control word to the next, and each
whole fragment is compared with the next fragment of ``fragments.txt``,
control flags included. The bench prints a line per fragment (index, Level-1
ID, length, pass or fail) and the first differing words in full, up to ten. A
data word outside a fragment, or a fragment beyond the end of
``fragments.txt``, fails the run.

LFF_N is driven just after a rising edge of UCLK, from ``lff.txt`` and, with
``+lff_random=P``, from random bursts of 1 to 40 crossings that keep it low
about P percent of the time. The builder chapter allows two words after LFF_N
goes low, so every word in the third UCLK cycle or later while LFF_N is still
low is counted, the first five are printed, and the run fails when the count
is not zero. The same rule applies to LDOWN_N. The mezzanine ignores its inputs
while URESET_N is low, so a word sent then is not compared. The bench prints
the first one and the number of them at the end.

Engine cycles and BUSY
----------------------

A probe on each engine's ``blk_valid`` records the Level-1 ID and
``engine_cycles`` of every block. After each fragment the eight counts of its
event are compared with its line of ``cycles.txt`` (DR-01, DR-02). After the
last fragment the eight ENGINE_CYCLES registers are also read over SPI and
compared.

BUSY is sampled once per crossing from BC 0 to ``bc_end``. The bench prints
the fraction, and ``+busy_limit=L`` makes it a check (below L percent).

Counters and sticky bits
------------------------

The board counts every kind of event once for the whole board and keeps a
sticky bit per lane and per link. At the end of every run without a bunch or
link reset, which would clear or shift them, the bench derives five selector
counters and two sticky registers from ``outcomes.txt`` and compares them.

.. list-table:: Counts and bits derived from the copy outcomes
   :header-rows: 1

   * - Register
     - Expected value, over every event and link
   * - decisions with a copy NEWER
     - links with A or B NEWER
   * - decisions by the skew timeout
     - links with one copy LATE and the other GOOD, CRC, SIZE or CUT
   * - decisions by the event timeout
     - other links with a copy LATE
   * - entries offered with ``missing``
     - links with neither copy GOOD, CRC, SIZE or CUT
   * - entries offered with ``damaged``
     - links with neither copy GOOD and one of them CRC, SIZE or CUT
   * - copy sticky bits (bit *n* copy A, bit 16 + *n* copy B)
     - copies with any outcome but GOOD, except DOWN of a lane that the case
       masks
   * - link sticky bits
     - links with neither copy GOOD in some event

A frame skipped as stale or damaged also sets its copy's sticky bit. In the
committed cases every such frame belongs to a copy whose outcome is already
LATE or NEWER, so the rule above gives the same bits. The classification
counters (stale, damaged skipped, CRC, size, cut) count frames rather than
decisions and are not compared.

Spy buffer
----------

With ``+spy`` the bench sets CONTROL.SPY_ENABLE with RUN, waits before BC 0
for the SRAM to report itself initialized, and reads the buffer back after the
last fragment as the spy chapter describes under "Reading the buffer". It sets
SPY_FREEZE, waits for SPY_STATUS to show the buffer frozen with no record
open, reads SRAM status word 0 until it shows the stream drained, and walks
the records from the committed pointer backwards. Each record is compared
with the record of the same event sequence number in ``spy.txt``: the header
and the trailer word for word, and the data words as sorted lists, because the
order of the words of different links is free. The walk stops at a blank
word. In a run without an SRAM reset every record of ``spy.txt`` must be
found, SPY_RECORDS must count them all with none dropped, and SPY_EVENTS must
equal the number of events.

Every read of the window is an SPI transaction of 11 µs, so a nominal record
of 192 words takes 4.3 ms of simulated time. The bench reads the trailer and
the header of every record over SPI, and the data words of the newest
``+spy_full=N`` records (1 by default). It reads the data words of the others
straight from the SRAM models, with their check bits verified.

``spy.txt`` is written by ``model/pfmodel/spy.py`` with the other case files.
It holds one line per SRAM word, the event sequence number and the word in
hexadecimal, for every event whose sequence number is a multiple of four. The
writer assumes that the router reads both words of every object of a kept
frame, at frame positions 3 + 2\ *i* and 4 + 2\ *i*, one after the other on
one bus, so that each object fills one data word. A case with a bunch or link
reset has no ``spy.txt``, because such a reset can cost an event that the
router has started or restart the sequence numbers.

``sim/tb/tb_sram.sv`` connects two ``sram_model`` devices to the SRAM pins.
The clock, address, control and write data reach the devices 1 ns after the
FPGA's pads, and the read data comes back 5 ns after the devices drive it,
which stands for the 1 ns of flight and the 4 ns of pad delay that the FPGA
models leave out. At the end of every run the bench requires that the devices
saw no setup, hold, protocol or period fault and that the two ends never
drove SRAM_DQ together.

``pf_top`` instantiates the spy buffer with its full 2\ :sup:`21`-word
address, whose initialization takes 20.9 ms of simulated time. The bench
therefore forces the SRAM controller's scrub address to its last word once the
initialization phase has begun, so that the phase ends with its next write. The
words that are skipped read as zero in the models, which is the blank word.
With ``+spy_init_us=T`` every initialization after the first runs for T µs
before it is cut short. When ``pf_top`` passes a smaller SPY_SRAM_ADDR_WIDTH
to the spy buffer, you define ``TB_SPY_SRAM_BITS`` at the build and the
initialization runs in full.

The spy path must never raise BUSY. In every link cycle in which the spy FIFO
holds 384 entries or more or is blocked by a reset, the bench requires that
any busy level at the timing unit is explained by a ring or by the builder.

Upset sweep
-----------

Every triplicated cell (``tmr_reg``, ``reset_sync_tmr`` and the three-copy
``sync_level``) registers itself in ``tmr_pkg`` at time 0 with its
hierarchical name and width. With ``+flip_sweep=N`` the bench requests an
upset of one copy of one bit from BC 0 on, one every N link clock cycles
(13.861 ns). The registry holds one request at a time, so the bench waits for
the cell to take it at its next clock edge before it waits out the spacing.
The reset synchronizers come first, and the other cells follow in order of
name with a stride chosen so that the flips that fit before ``bc_end`` spread
over the whole list. The copy steps through A, B and C, and the bit changes
from flip to flip. Requests stop 200 crossings before ``bc_end``. The four
single-copy ``sync_level`` cells are not triplicated and are skipped.

The fragment and engine count comparisons are the check, because an upset that
voting does not mask changes the output. The sweep adds two checks of its own:
every request must be taken within 2 µs, and every reset synchronizer must be
hit. It prints a line every 100 flips and, at the end, the cells hit in each
instance group below ``pf_top`` and the totals.

``+flip_double`` shows that the comparison catches an upset that voting cannot
mask. The three synchronizer chains are not voted stage by stage, so the bench
flips stage 0 of chain A of ``u_link_reset`` at BC 2,000 and stage 1 of chain
B at the next link clock edge. Both copies of stage 1 are then upset in the
same cycle, and two of the three reset copies of every triplicated register in
the link domain pulse together. ``+flip_double=NAME`` picks another
synchronizer by its registered name.

.. list-table:: Upset options
   :header-rows: 1

   * - Option
     - Effect
   * - ``+flip_sweep=N``
     - one single-copy upset every N link cycles from BC 0
   * - ``+flip_double``, ``+flip_double=NAME``
     - the double upset of ``u_link_reset`` or of the named synchronizer

The long set runs the sweep as ``nominal_flips`` with N = 200. At that spacing
the nominal case has room for about 106 flips, which is fewer than the 916
triplicated cells. To flip every cell once you run the bench by hand with a
shorter spacing::

   build/tb_top/obj/tb_top +case=tests/cases/nominal +lanes_parallel +flip_sweep=20

.. list-table:: Upset runs on ``pf_top`` (Verilator 5.046, parallel lanes)
   :header-rows: 1

   * - Run
     - Result
     - Flips
     - Wall time
   * - ``nominal_flips`` (``+flip_sweep=200``)
     - 99 passed, 0 failed
     - 107 requested, 107 applied, 107 distinct cells, all 16 reset
       synchronizers
     - 115 s to build, 119 s to run
   * - ``nominal`` with ``+flip_sweep=20``, by hand
     - 99 passed, 0 failed
     - 1,025 requested, 1,025 applied, all 916 triplicated cells of the 920
       registered
     - 127 s
   * - ``nominal`` with ``+flip_double``, by hand
     - 53 passed, 1 failed, exit 1
     - copy A stage 0 taken at 1,524,711 ns, copy B stage 1 at 1,524,725 ns
     - 127 s

In the double upset run fragments 0 and 1 matched, and no fragment arrived
after the upset. The bench polls the registry every nanosecond, so the two
times are seen to within 1 ns and lie one link period apart::

   [1524725000] flip double: tb_top.u_dut.u_link_reset copy 0 stage 0 taken at 1524711.020 ns, copy 1 stage 1 at 1524725.020 ns
   [1774955000] FAIL 2 of 20 fragments arrived by BC 12031

The sweep with ``+flip_sweep=20`` hit every cell of every group: the 416 cells
of the lane receivers, 208 of the link selectors, 96 of the engines, 59 of the
timing block, 50 of the builder, 33 of the router, 23 of the register bank and
the synchronizers of the oscillator, lane, link, bunch and SRAM domains and of
the crossing FIFOs. Each cell took one upset of one copy of one bit, and 109
cells took a second one, so most copies and bits of the wide cells were never
flipped. No sweep was run during a clock loss, a domain reset or a table load
over SPI. The RAM upset hooks serve the RAM error campaign below.


RAM error campaign
------------------

Every RAM registers itself in ``tmr_pkg`` at time 0 with its hierarchical
name, depth and word width, and takes a flip of one stored bit through
``tmr_pkg::request_ram_flip``. The flip is applied at the RAM's next write
clock edge, on top of a write to the same word if there is one. ``ecc_ram``
(and with it every ``async_fifo_tmr``), the engine's and table copies' block
RAMs and the spy FIFO had the hook already. The lane ring's simulation array
(``ring_memory``) registers itself under its own name, inside the
simulation-only branch of ``lane_receiver.sv``, so the netlist is unchanged.
``+ram_errors=list`` prints the registry at BC 0. With the lane rings it
holds 73 RAMs: 32 lane rings, 8 staging RAMs, 8 accumulators, 8 output
buffers, 8 track payloads, 2 calibration table copies, the bend table, the
output FIFO, the length FIFO, the L1A FIFO, the type FIFO, the accept queue
and the spy FIFO. Before the lane hook the lane rings were the only kind
missing.

Flips
~~~~~

With ``+ram_errors=single`` or ``+ram_errors=double`` the bench makes one flip
in each RAM kind during the nominal case, each in an event of its own (events
1 to 14), so that a double error can be traced to its fragment. The length
FIFO's double error runs alone (``+ram_errors=double_length``), and the spy
FIFO takes a single error only. A trigger for
each kind watches the owner's write port mid-cycle and requests the first bit
in the cycle of the write, so it lands on top of the written word. The second
bit of a double error follows one edge later. Each flip is then checked in the
array, where the word must be the word before the flip with the flipped bits
inverted. The flipped word is always live, either
written and not yet read, or a table word that a lookup is about to read.

.. list-table:: Words flipped
   :header-rows: 1

   * - RAM kind
     - Instance
     - Word
     - Bits (single, double)
   * - lane ring, copy A
     - lane 3
     - a data word at least six entries into a frame, as it is written
     - 5; 5 and 17
   * - lane ring, copy B
     - lane 21 (link 5)
     - the record word R0, as it is written at the end of the frame
     - 3; 3 and 11 (Level-1 ID bits)
   * - staging
     - region 1
     - a router write into the bank being filled
     - 7; 7 and 20
   * - accumulator
     - region 2
     - a service write, read again by a later add or the compare
     - 11; 11 and 40
   * - output buffer
     - region 3
     - entry 2 as the engine writes it
     - 9; 9 and 40
   * - track payload
     - region 4
     - a payload write at a pass start
     - 7; 7 and 20
   * - calibration table
     - copies 0 and 1 (regions 0 and 5)
     - the row of an engine request that waits at least one cycle for its port
       phase
     - 4; 4 and 21 in the half that is asked for
   * - bend table
     - router
     - the entry of a track, two cycles before the lookup reads it
     - 2; 2 and 6
   * - output FIFO
     - builder
     - an entry at least 40 words into a fragment, as it is written
     - 12; 12 and 44 (bit 12 of both words)
   * - length FIFO
     - builder
     - the fragment's length entry, as it is written
     - 0; 0 and 1
   * - L1A FIFO
     - timing unit
     - the accept entry, as it is written
     - 1; 1 and 4 (BCID)
   * - trigger-type FIFO
     - timing unit
     - the type entry, as it is written
     - 2; 2 and 5 (type bits 1 and 4)
   * - accept queue
     - timing unit
     - the accept descriptor, as it is written
     - 3; 3 and 6 (orbit count bits 2 and 5)
   * - spy FIFO
     - spy buffer
     - the 200th entry written (single only)
     - 10

The calibration table engines ask one cycle ahead of their port phase, which
leaves no room for two edges. For a double error there the second bit is
written straight into the row in the cycle of the first request. A double
error stays in a table until the host writes the word again, so the bench
writes the row or entry back 200 ns after the lookup.

Checks
~~~~~~

The bench counts the pulses of every decoder at the inputs of the register
bank (each selector, engine and table copy, the router's bend table, the
builder's block decoder and both output FIFOs, and the L1A FIFO, type FIFO
and accept queue inside the timing unit). At the end it reads counters
0x004D and 0x0056 to 0x0067 over SPI and requires each to have grown by
exactly the pulses of its sources. It takes the starting values straight
from the register bank at BC 0, because 19 SPI reads would take about 200 µs
of the 300 µs case.

A single error must leave every fragment as the model has it and give its
decoder at least one corrected pulse and no uncorrectable one. The spy FIFO is
checked through SRAM-domain status word 1 instead, in a run with ``+spy``.
Counter 0x004D must not grow.

A double error must give at least one uncorrectable pulse and no corrected
one, and must change no fragment but its own. The bench takes each fragment as
the builder writes it into the output FIFO, judges the damaged fragment
against the case by the rule of its kind, and then lets the output link
receiver expect the fragment as built, so the link check still covers every
word sent. The rules follow from the protection, router, selector, builder
and timing chapters:

.. list-table:: What a double error may change in its own fragment
   :header-rows: 1

   * - RAM kind
     - Allowed difference
   * - staging, accumulator, output buffer, track payload, calibration table
     - S0 bits 19 and 3 set, S3 bit 8 + *r* set, the header of region *r*
       with bit 27 set and the words of region *r*. Every other word and
       region block is unchanged.
   * - lane ring data word, bend table
     - S0 bits 19 and 3 set, any region block, T1 and the engine cycle counts
       of the event, because the router uses the object with its parity
       inverted
   * - lane ring record
     - S2 bit 16 + *n* of the copy only. The record is classified as read,
       so copy B has no frame with the right ID and the selector decides by
       the skew timeout (outcome LATE). The bench expects that outcome in
       ``outcomes.txt`` for the counter check.
   * - L1A FIFO, type FIFO, accept queue
     - the one header or status word that the field feeds (H6, H7 or S4),
       changed by exactly the flipped bits, because the entry is applied as
       read
   * - output FIFO
     - nothing in the fragment as built. The two words of the entry go out
       on UD with the flipped bits, since the output link decodes after the
       status words have left.

Each engine, router and table item must also raise a datapath error from its
own source, and 0x004D must grow by the datapath pulses. An uncorrectable
output buffer word is counted by the builder in 0x005D and not in 0x004D.
``+ram_errors_misjudge`` changes one word of the case fragment before each
judgement, one bit of each stored word before its check and the expected
count of 0x0057, so that you can see those checks fail.

Scrub onto a word in use
~~~~~~~~~~~~~~~~~~~~~~~~

``+ram_errors=scrub_busy`` covers DR-19 at the top level. The engine's scrub
walk has no bench hook, so the bench moves it by writing all three copies of
the engine's control cell while the scrub is idle, and checks that the voted
walk then points at the word. The bench plants a single error in a word in
use first, and then watches the scrub read, its write-back, the owner's next
write to the word and, 8 cycles after that write, the stored word.

* Accumulator of region 6: word 0, which the compare reads and clears first,
  planted and scrubbed in the stream, drain and copy states in turn.
* Staging bank of region 7: the first word of the work bank, planted late in
  the compare drain (count 4 to 9) so that the release of the bank meets a
  pending write-back, and watched until the router refills the word for a
  later event.

The owner's word must be in the RAM after its write, the corrected pulses of
the engine must at least equal the planted errors, and no uncorrectable word
or datapath error may be counted.

Results
~~~~~~~

The runs below were made with Verilator 5.046 on the tree of commit
``8a0d4fc`` with the files of this section, in parallel lane mode. The last
change to the bench only adds the stored-word and counter faults of
``+ram_errors_misjudge``, and ``ram_double`` passed again after it (202
passed, 0 failed, 156 s).

.. list-table:: RAM error runs on ``pf_top``
   :header-rows: 1

   * - Run
     - Options
     - Result
     - Wall time
   * - ``ram_single``
     - ``+spy +ram_errors=single``
     - 178 passed, 0 failed
     - 511 s
   * - ``ram_double``
     - ``+ram_errors=double``
     - 202 passed, 0 failed
     - 149 s
   * - ``ram_double_length``
     - ``+ram_errors=double_length``
     - 121 passed, 1 failed, listed miss
     - 147 s
   * - ``ram_scrub_busy``
     - ``+ram_errors=scrub_busy``
     - 137 passed, 0 failed
     - 152 s
   * - ``ram_double`` with ``+ram_errors_misjudge``, by hand
     - as ``ram_double``
     - 176 passed, 26 failed: 11 of the 13 judgements, the 12 stored-word
       checks (the bend table has none), the 0x0056 and 0x0057 check, and the
       skew-decision count and copy sticky bit that follow from the lane ring
       record
     - about 150 s

.. list-table:: Single and double errors by RAM kind (``ram_single``, ``ram_double``)
   :header-rows: 1

   * - RAM kind
     - Event
     - Single: pulses (corrected, uncorrectable)
     - Double: pulses
     - Double: own fragment
   * - lane ring, copy A data word
     - 1
     - 1, 0
     - 0, 1
     - S0 0x00080008, engine 2 took 88 cycles (model 87)
   * - lane ring, copy B record R0
     - 2
     - 3, 0 (read at classification and pass)
     - 0, 2
     - S2 bit 21, one skew-timeout decision counted
   * - staging
     - 3
     - 1, 0
     - 0, 1
     - 3 words: S0, S3 0x200, region 1 header bit 27
   * - accumulator
     - 4
     - 1, 0
     - 0, 1
     - 4 words: S0, S3 0x400, region 2 header and one cluster word
   * - output buffer
     - 5
     - 1, 0 (engine scrub, counted in 0x0058)
     - 0, 1 (builder, 0x005D)
     - 5 words: S0, S3 0x800, region 3 header and two words
   * - track payload
     - 6
     - 1, 0
     - 0, 1
     - 5 words: S0, S3 0x1000, region 4 header and two words
   * - calibration table copy 0
     - 7
     - 3, 0
     - 0, 1
     - 4 words: S0, S3 0x100, region 0 header and one word
   * - calibration table copy 1
     - 8
     - 4, 0
     - 0, 1
     - 4 words: S0, S3 0x2000, region 5 header and one word
   * - bend table
     - 9
     - 8, 0 (every lookup until the scrub)
     - 0, 1
     - 4 words, S0 0x00080008, engine 1 took 92 cycles (model 87)
   * - output FIFO
     - 10
     - 1, 0
     - 0, 1
     - built as the model, sent with bit 12 of both words of the entry
       flipped
   * - length FIFO
     - 11
     - 1, 0
     - 0, 1 (``ram_double_length``)
     - sent as 258 words, listed miss
   * - L1A FIFO
     - 12
     - 1, 0
     - 0, 1
     - H6 (BCID) changed by 0x12
   * - trigger-type FIFO
     - 13
     - 1, 0
     - 0, 1
     - H7 changed by 0x12
   * - accept queue
     - 14
     - 2, 0 (both heads)
     - 0, 2
     - S4 changed by 0x24
   * - spy FIFO
     - entry 200
     - 1, 0 (status word 1)
     - not run
     - not run

Counters 0x0056 to 0x0067 grew by 4, 0, 4, 0, 0, 0, 0, 0, 0, 0, 7, 0, 8, 0,
2, 0, 4 and 0 in ``ram_single``, and by 0, 3, 0, 3, 0, 0, 0, 1, 0, 0, 0, 2,
0, 1, 0, 1, 0 and 4 in ``ram_double``, each equal to the pulses of its
sources. 0x004D grew by 0 and 7. As the protection chapter says, the
accumulator and track payload counters (0x005A, 0x005B, 0x005E, 0x005F) stay
at zero, because each engine reports its two decoders on the staging pair.
The single error in the output buffer was found by the engine's scrub before
the builder read the entry, so it was counted in 0x0058, not in 0x005C.

In ``ram_double_length`` the flip turned fragment 11's length entry from 257
into 258. The output link sent 258 words with UCTRL_N on the pad word of the
last entry, so the receiver saw the end control word as data::

   [1712710000] MISMATCH fragment 11: expected 257 words, got 258
   [1712710000] MISMATCH fragment 11 word 256 (case word 3083): expected control 1 e0f00000, got control 0 e0f00000

Fragments 12 to 19 were as the model has them, because 258 words take the
same 129 entries. The output link uses an uncorrectable length entry as read,
so a flip that changes the number of entries would misframe every later
fragment, and nothing in the fragment can flag the error because its status
words are already in the data FIFO. The run is listed in
``tests/known_misses.txt``.

.. list-table:: Scrub onto a word in use (``ram_scrub_busy``)
   :header-rows: 1

   * - RAM
     - Planted and scrubbed
     - Owner writes after the scrub read
     - Cycles from the scrub read to the owner's write
     - Owner's word kept
   * - accumulator, region 6
     - 6
     - 6 (service adds and compare clears)
     - 28 to 569
     - 6
   * - staging, region 7
     - 6
     - 6 (router refills)
     - 447 to 2,350
     - 6

Three of the six staging write-backs were still pending at the release of the
bank and were dropped, as the protection chapter requires, and the three
others were written back before it. No owner write came within 16 cycles of a
scrub read. The accumulator scrub is only issued while the service pipeline is
empty, and the compare waits for a scrub read in flight, so the closest owner
write is the first service add after the scrub read. A staging bank is only
scrubbed while its engine owns it, so the router's write comes after the
release. The run shows that the owner's word survives in both cases, but no
owner write fell between a scrub read and its write-back, so the cancel of a
write-back by the owner was not exercised at the top level.

Not covered
~~~~~~~~~~~

A double error in the spy FIFO was not run, because the spy record check
reads an uncorrectable word as a failure. Double errors in a ring record's
length field, which misframe the ring as the selector chapter says, and in
the ID fields of the accept queue were not run. Each RAM kind took one single
and one double error in one word and one bit pair, so the campaign shows the
handling of each kind but not every bit position.


Datapath flip campaign
----------------------

The datapath registers are single flip-flops with no upset hook, so the
campaign reaches each one by its hierarchical name and inverts one bit between
two clock edges, as an upset would. No RTL file changes. The sample holds 48
registers, eight for each of the lanes, the selectors, the router, the engines
and the builder, two for the timing unit and six for the spy capture, listed
in ``sim/tb/tb_dp_flips.svh``. ``+dp_flips=S`` runs sample set S (0 to 5),
one register after another. Flip *f* lands at a random time in a slot of 600
crossings that starts at BC 600 + 1,350 *f*, on a random bit, with the seed
1000 + S. An event lives for about 700 crossings and the accepts of the
nominal case come unevenly, so each flip owns the fragments built and the
counter growth seen until the next flip, rather than a fixed event. With
``+dp_live`` the flip waits in its slot for the register to load a new value
and lands one link cycle later, so that it hits a value in use. A register
that keeps its value through the slot is flipped at the end of it.

The outcome of a flip is one of three:

* masked, when no fragment that it owns differs from the model and no board
  counter has grown,
* detected, when a board counter has grown, or when a fragment differs and
  carries a status bit that the model's fragment does not (S0 to S3),
* silent, when a fragment differs with neither.

The bench takes the fragments as the builder writes them, as in the RAM error
campaign, and lets the output link receiver expect each changed fragment as
built. It takes the engine cycle counts of changed events as the engines
report them, and it skips the comparison of the selector counters with
``outcomes.txt``, because an upset changes the outcomes. A run fails when a
flip is silent.

Results
~~~~~~~

The runs below were made with Verilator 5.046 on the tree of commit
``8a0d4fc`` with the files of this section, in parallel lane mode. The spy
sets run with ``+spy``, so that the capture is active and its records are
checked. ``dp_flips_3`` and ``dp_live_3`` were run again after the bench
learnt to take the count of a region whose block carried another Level-1 ID.
The other ten runs used the build before that change, which no other flip
reaches.

.. list-table:: Datapath flip runs on ``pf_top``
   :header-rows: 1

   * - Run
     - Result
     - Wall time
   * - ``dp_flips_0`` to ``dp_flips_2``, ``dp_flips_4``
     - 103 passed, 0 failed each
     - 141 to 162 s
   * - ``dp_flips_3``
     - 103 passed, 0 failed
     - 166 s
   * - ``dp_flips_5`` (``+spy``)
     - 115 passed, 0 failed
     - 486 s
   * - ``dp_live_0``
     - 103 passed, 0 failed
     - 155 s
   * - ``dp_live_1``, ``dp_live_2``, ``dp_live_4``
     - 102 passed, 1 failed each, listed misses
     - 142 to 151 s
   * - ``dp_live_3``
     - 103 passed, 0 failed
     - 141 s
   * - ``dp_live_5`` (``+spy``)
     - 109 passed, 2 failed, listed miss
     - 463 s

.. list-table:: Datapath flips by unit (``dp_flips_0`` to ``dp_flips_5`` at random times, ``dp_live_0`` to ``dp_live_5`` on a value in use)
   :header-rows: 1

   * - Unit
     - Registers
     - Random time: masked, detected, silent
     - Live: masked (not loaded), detected, silent
     - Live flips not silent
   * - lanes
     - ``word_shift``, ``crc``, ``history``, ``disparity``, ``record_length``,
       ``clusters_count``, ``write_word``, ``received_words``
     - 7, 1, 0
     - 5 (2), 3, 0
     - 8 of 8
   * - selectors
     - ``rd_data``, ``clusters``, ``tracks``, ``frame_start``, ``id_equal``,
       ``truncated``, ``size_seen``, ``crc_seen``
     - 8, 0, 0
     - 7 (3), 0, 1
     - 7 of 8
   * - router
     - ``hold_a``, ``hold_b``, ``track_a``, ``bend_index``, ``track_key``,
       ``key_hold``, ``track_word``, ``head``
     - 8, 0, 0
     - 4 (3), 0, 4
     - 4 of 8
   * - engines
     - ``stage_data``, ``d2_data``, ``acc_wdata``, ``enc_q``, ``cal_q``,
       ``ev``, a slot's ``track``, a slot's ``slot_best``
     - 7, 1, 0
     - 5 (4), 3, 0
     - 8 of 8
   * - builder
     - ``word``, ``check_count``, ``check_entries``, ``judged_words``,
       ``judged_error``, ``check_match``, ``judged_overflow``, ``check_span``
     - 8, 0, 0
     - 7 (3), 0, 1
     - 7 of 8
   * - timing
     - ``event_desc``, ``queued_desc``
     - 2, 0, 0
     - 2 (2), 0, 0
     - 2 of 2
   * - spy capture
     - ``hold_word`` (two buses), ``hold_position``, ``record_length``,
       ``record_words``, ``link_mask``
     - 6, 0, 0
     - 5 (2), 0, 1
     - 5 of 6
   * - total
     - 48
     - 46, 2, 0
     - 35 (19), 6, 7
     - 41 of 48

Of the 48 live flips, 41 (85%) left every fragment as the model has it or
were detected, and 7 were silent. Of the 13 that changed a fragment or a
count, 6 were detected. At random times 46 of the 48 flips were masked and
none was silent.

Every detected flip was caught by a check that the protection chapter names.
A lane upset spoiled the frame's CRC (0x0042) or its size check (0x0043), the
twin copy served, and the fragment differed in one status word at most. The
engine's
accumulator and output write registers (``acc_wdata``, ``enc_q``) hold
codewords, so an upset there was corrected and counted at the next read
(0x0058, 0x005C) and the fragment was unchanged. An upset of engine 5's event
descriptor ``ev`` made its block fail the builder's Level-1 ID check, so the
block went out as a bare header with S0 bit 19 set and was counted in 0x004D::

   dp flips: engines   u_dut.gen_region[5].u_engine.ev                      bit 53 of 67 at BC 7744              : detected, counted 0x004d+1, fragment 16 engine cycles r5 no block of the event; fragment 16: 228 words (case 257), 0 differ, S0 00080008 (case 00000000);

The seven silent flips make ``dp_live_1``, ``dp_live_2``, ``dp_live_4`` and
``dp_live_5`` listed misses. Link 1's decoded ring word (``rd_data``) and the
spy record sizes belong to classes that the protection chapter lists as not
covered. The router's track reader word A (``hold_a``), its bend index and
its two key registers (``track_key``, ``key_hold``), and the builder's
``judged_words``, carry no check on the bits flipped and are not in that
list, so the list is incomplete for the router and the builder. The spy upset
in ``record_words`` also lost the framing of the buffer, and the host walk
found none of the five records::

   FAIL spy record of event 16, 192 words at 768: trailer c000100c01fcffff, expected c000100c017cffff
   FAIL spy: 0 of 5 records found, SPY_RECORDS 00000005

The bench classifies by fragments and counters only, so it reported that flip
as masked, and the spy record check caught it. The table counts it as silent.
A first version of the campaign, which tied each flip to the accepts of events
1, 3, ..., 15, also found the ``track_key`` and ``key_hold`` flips silent at
random times.

The figure is not yet the fraction of all datapath flip-flops. The sample is
48 registers of a few thousand, chosen by hand from the registers that each
unit loads, and each took one flip of one bit at one time. A flip at a random
time mostly finds its register idle, which is why the random-time runs are
almost all masked, and the live runs give the better measure of what happens
to a value in use. The attribution by time assumes that a flip's effect shows
before the next flip, about 750 crossings later at the least.


Domain resets
-------------

A case folder with a ``resets.txt`` file and a ``resets`` entry in
``meta.txt`` pulses the reset of one clock domain at a time through
SOFT_RESET while events are in flight. Each line of the file holds the
crossing of the reset, the domain (``bunch``, ``link``, ``left``, ``right`` or
``sram``), the crossing of the ECR at which the board resumes, the index of the
first fragment that the reset may cost, the number of such fragments, and the
number of accepts sent while the board waits for that ECR. The other cases
have no ``resets`` entry and no such file.

The bench starts the SOFT_RESET write 434 crossings ahead of the reset
crossing, so that its last bit arrives there, and checks that the counter
reads before it left the write on time. It follows the domain's voted reset
inside ``pf_top`` (``tb_paths.svh``) to find the release. The access in the
first cycle after the release depends on the domain.

.. list-table:: Access after the release
   :header-rows: 1

   * - Domain
     - Access
   * - link
     - SPI_CS_N falls for a write of SOURCE_ID in the first link cycle. The
       SOFT_RESET write keeps SPI_SCLK high after its last bit until the link
       reset is seen, and raises SPI_CS_N while the port is in reset.
   * - bunch
     - TTC_L1A is high at the first bunch clock edge after the release, with
       no trigger type.
   * - left, right
     - The frames of the accept sent 130 crossings before the reset are on
       every lane of the side while the reset is released.
   * - sram
     - The SRAM pins are sampled in every SRAM cycle, and the first host fetch
       after SPY_STATUS bit 3 clears reads SRAM status word 0.

The model writes every fragment as for a run without the reset. An accept up
to 1,500 crossings before a bunch or link reset may still be in flight, so its
fragment is at risk. The fragments at risk of one reset must arrive as a
prefix of their group, each one complete and equal to the model's, and the
rest are lost. A fragment cut on the output link, where URESET_N falls while
it is open, must be the start of the next fragment at risk, and the first word
after URESET_N rises again must be 0xB0F00000. Every fragment outside a group
must arrive and match.

A reset of a lane side, and a link reset for all 32 lanes, is also followed at
the rings. While a lane's ``ring_reset`` is high its ``ring_commit`` must read
0, so no frame of that copy is committed while either side of the crossing is
in reset. After ``ring_reset`` falls, ``ring_commit`` must stay at 0 until the
lane is aligned again. When it first moves, the bench reads the ring's
simulation array from entry 0 and requires a complete first frame: both
record entries and every frame word with correct check bits, tag 00 on the
frame words, no flag set in the record, a length of 4 + 2 (clusters +
tracks), H0 equal to the record's Level-1 ID, H1 naming the lane's link, H2
giving the record's counts, and T0 with the right word count and CRC.

.. list-table:: Checks of each reset
   :header-rows: 1

   * - Domain
     - Checks
   * - bunch
     - BUSY high in every crossing from the reset to the ECR and low at the
       first accept after it, STATUS bits 6 and 7 set during the wait and bit
       6 clear after the ECR, URESET_N low, fragments lost up by at most 1,
       accepts discarded up by the accepts of the wait (one more if the accept
       of the first cycle was stored), resyncs up by 1
   * - link
     - SOURCE_ID read back as written in the first cycle, BUSY high from the
       release to the ECR and low at the first accept after it, STATUS as
       for the bunch reset, URESET_N low, fragments lost equal to the
       fragments cut on the output link, accepts discarded equal to the
       accepts of the wait, and the ring checks on all 32 lanes
   * - left, right
     - ``aligned`` falls on all 16 lanes of the side, the other side stays
       aligned, the lock-loss counter is unchanged and no lock-lost sticky bit
       of the side is set, URESET_N stays high, and the ring checks on the 16
       lanes. When the ECR is at least 60,000 crossings after the reset,
       LANE_ALIGNED must show the side aligned before it and every lane of
       the side must commit its first frame before the run ends.
   * - sram
     - SRAM_CE_N, SRAM_WE_N, SRAM_OE_N, SRAM_CKE_N and SRAM_ZZ high,
       SRAM_ADV_N low, SRAM_BW_N high, SRAM_A zero and SRAM_DQ released in
       every SRAM cycle of the reset, SRAM_CLK[0] running, no device access
       for 1,024 SRAM cycles after the release, SPY_STATUS bit 3 clear again,
       the first fetch after it served with the committed pointer at 0, status
       word 1 cleared, SPY_EVENTS kept, URESET_N high. In a spy run every
       record found at the end must belong to an event after the reset, and
       with ``+spy_init_us`` some captures must have been dropped.

After a link reset the bench writes the configuration of ``regs.txt`` again,
tables and EXT_L1ID excepted, because the register map does not say whether
that reset clears it. The EXT_L1ID write of ``host.txt`` then sets the ECR
count before the resuming ECR, as the timing chapter asks.

The interface chapter says that a soft reset of one clock domain holds BUSY
until the next ECR, while the hold conditions of the timing chapter include
neither the lane nor the SRAM domains. Under either reading the lane and SRAM
cases give the same fragments, because every accept from 1,500 crossings
before the reset to the ECR is at risk and EXT_L1ID is written just after the
ECR. For these domains the bench prints the BUSY crossings and the counters
and checks neither.

Checks and results
------------------

A check is one fragment compared, one engine cycle comparison per fragment,
one register read-back, one spy record, or one of the closing checks. The run
ends with the line ``N passed, M failed`` and a non-zero exit status when M is
not zero. An unreadable or missing case file, a line that does not parse, a
time-out of the watchdog (``+watchdog_us``, by default 8 ms plus the case's
length, more for table loads over SPI and spy read-backs) and a crash all
count as failures.

Running the testbench
---------------------

You run the CI set, the release set and the long outage from the repository
root::

   bash sim/run_top.sh short
   bash sim/run_top.sh long
   bash sim/run_top.sh outage

``make test-top`` runs the first. The script builds the bench once into
``build/tb_top/obj``, runs up to ``TB_JOBS`` cases at a time (4 by default),
writes each log to ``build/tb_top/logs/``, prints one result line per run and
a final ``N passed, M failed`` over runs, and exits non-zero if any run failed.
You can name runs after the set to run only those, for example
``bash sim/run_top.sh long clock_loss``.

.. list-table:: Environment of ``sim/run_top.sh``
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``TB_JOBS``
     - 4
     - runs at a time
   * - ``TB_TIMEOUT``
     - 900 (short), 1,800 (long), 172,800 (outage)
     - wall-clock limit of one run in seconds
   * - ``TB_BUILD``
     - ``build/tb_top``
     - folder for the build, logs and generated cases
   * - ``TB_DUT_FILES``
     - the sources of ``flow/rtl_files.f``
     - design sources
   * - ``TB_PRIM_FILES``
     - ``sim/prim/*.sv``
     - primitive models
   * - ``TB_BUILD_JOBS``
     - 8
     - compile jobs of the Verilator build
   * - ``TB_LANES_PIPE``
     - unset
     - feed ``lanes.txt`` of every run through a named pipe
   * - ``TB_OUTAGE_EVENTS``
     - 100,000
     - accepts in the outage of ``link_outage_long``

The short set must match the cases whose ``meta.txt`` has ``ci 1``, and the
script stops with an error when it does not. A run named in
``tests/known_misses.txt`` (a line ``case NAME reason``) is expected to fail.
It is reported as a miss and does not fail the set, and it fails the set if it
passes. The long set writes ``both_copies_long`` into ``build/tb_top/cases``
with the case writer when it is not there, and the outage set does the same
for ``link_outage_long`` (344 MB) with ``TB_OUTAGE_EVENTS`` accepts in the
outage. Runs in the mode ``parallel-pipe`` get ``lanes.txt`` through a named
pipe in ``build/tb_top/pipe/``, beside links to the other case files.

Test plan
---------

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Set
     - What it checks
     - Covers
   * - ``nominal``
     - short
     - 20 nominal events at 100 kHz, every word and every engine count
     - the model comparison, DR-07 (key order)
   * - ``nominal_spy``
     - short
     - the same events with the spy enabled, then the records of events 0,
       4, 8, 12 and 16 read back, the newest over SPI word by word
     - the spy buffer, SRAM interface, spy never in BUSY
   * - ``max_balanced``
     - short
     - two balanced maximum-occupancy events, engine counts against the model
     - DR-01
   * - ``short_frames``
     - short
     - empty and one-object frames, with bunch clock drift and the oscillator
       at −30 ppm
     - short frames and drifting clocks
   * - ``output_stall``
     - short
     - the nominal events with LFF_N low about 30% of the time, at most two
       words after LFF_N
     - output stalls, the builder's LFF_N rule
   * - ``reset_link_left``
     - short
     - a link reset with a fragment on the output link, resume at the ECR,
       then a left lane reset with copy B serving the events while the left
       side realigns, with the ring checks
     - DR-03, the domain reset requirement
   * - ``skew_beyond``
     - short
     - one copy of every link 300 slots late, beyond the skew timeout, S2 of
       0x5555AAAA in every fragment, the late frames skipped as stale
     - DR-07, DR-08
   * - ``header_crc``
     - short
     - Level-1 ID bits flipped on one or both copies, NEWER and LATE copies,
       a link missing and a damaged copy kept
     - DR-16
   * - ``short_frames_serial``
     - long
     - the lane pins in serial mode with 60 ps of jitter
     - the IB, DELAYF and IDDRX2F path
   * - ``both_copies_long``
     - long
     - 300 nominal events with both copies good, BUSY below 1%
     - DR-08, the 1% busy requirement
   * - ``nominal_spi_bend``, ``nominal_spi_cal``
     - long
     - one table loaded over SPI in each run and sampled back
     - the register windows
   * - ``nominal_spy_full``
     - long
     - as ``nominal_spy``, with every record read over SPI
     - the spy read window
   * - ``output_stall_random``
     - long
     - random LFF_N bursts on top of ``lff.txt``
     - output stalls
   * - ``max_worst``
     - long
     - the slowest of 1,000 maximum-occupancy events, engine counts
     - DR-02
   * - ``ties_skew_zero``, ``ties_skew_lead``, ``ties_skew_mixed``
     - long
     - the same tie events with three copy B skews, identical fragments
     - DR-07
   * - ``skew_inside``
     - long
     - one copy of every link 120 slots late, inside the skew timeout, S2
       zero
     - DR-07
   * - ``bend_boundary``
     - long
     - tracks bending across region boundaries and φ = 0
     - the projection
   * - ``trigger_type``
     - long
     - late, lost and discarded trigger-type strobes
     - DR-06
   * - ``crc_single``, ``crc_dual``
     - long
     - CRC, size and Level-1 ID faults on one or both copies
     - single- and dual-lane CRC errors
   * - ``stale_ecr``
     - long
     - a frame of the last accept before an ECR arriving after it, skipped
       as stale
     - DR-16
   * - ``lane_loss_permanent``
     - long
     - copy B of link 7 lost for good, BUSY below 1%
     - DR-04
   * - ``lane_loss_transient``
     - long
     - copy A of link 2 lost and back, with realignment
     - transient lane loss
   * - ``masked_lanes``
     - long
     - masked lanes carrying faults that must be ignored
     - LANE_MASK
   * - ``link_outage``
     - long
     - both lanes of link 5 lost for 100 accepts at 100 kHz, the link
       missing at once, the later fragments equal to the model, BUSY below
       1%, ``lanes.txt`` through a named pipe
     - DR-17
   * - ``link_masked``
     - long
     - both lanes of a live link masked by the host and unmasked
     - DR-17
   * - ``ring_fill``
     - long
     - largest frames filling both rings of a link to the cut while the
       router waits, a cut frame and a frame not written
     - DR-09, DR-15
   * - ``clock_loss``, ``clock_loss_host``
     - long
     - bunch clock stopped for two orbits with one dead lane, resume at ECR,
       extended Level-1 ID and status bit 20
     - clock loss, DR-03, DR-04, DR-05
   * - ``ecr_in_flight``
     - long
     - ECRs while earlier events are in flight
     - Level-1 ID and ECR count
   * - ``limits``
     - long
     - a truncated 130-object frame and an overflowing region
     - frame truncation, staging overflow
   * - ``nominal_flips``
     - long
     - the nominal events with one single-copy upset every 200 link cycles,
       fragments and engine counts unchanged
     - triplicated registers, SR-02
   * - ``reset_bunch``, ``reset_link``
     - long
     - one bunch or link reset in mid-traffic, two accepts during the wait,
       resume at the ECR
     - DR-03, the domain reset requirement
   * - ``reset_left``, ``reset_right``
     - long
     - one lane side reset in mid-frame, realignment, then CRC faults on the
       other side so that the realigned side must serve those links
     - the domain reset requirement
   * - ``reset_sram``
     - long
     - an SRAM domain reset in mid-traffic with the spy enabled, the
       initialization after it held for 420 µs so that captures meet a full
       FIFO and are dropped
     - the domain reset requirement, spy never in BUSY
   * - ``link_outage_long``
     - outage
     - both lanes of link 5 lost for 100,000 accepts at 100 kHz (1 s of
       board time), ``lanes.txt`` through a named pipe
     - DR-17

The RAM error and datapath flip runs are listed in their own sections above.
The netlist smoke test, the four-state Icarus run and the coverage run are
release checks, described at the end of this chapter.

Results
-------

Before ``pf_top`` of the second edition compiled, the bench was built in
Verilator 5.046 against a stand-in top level with the same ports and the
hierarchical names of ``tb_paths.svh``. It held the real register bank and SPI
port and the real spy buffer, with the spy tap replaying the records of
``spy.txt``, and stand-ins for the lanes, tables and engines. The stand-in is
not part of the repository. It showed the register map, the spy read-back,
the SRAM models and the lane stream reading at work, and each new check
failing once on a bad input.

.. list-table:: Checks seen to fail against the stand-in
   :header-rows: 1

   * - Bad input
     - Result
   * - the register bank of that morning, with SKEW_TIMEOUT at 0x0012 and
       EVENT_TIMEOUT at 0x0015, against cases that write them the other way
     - ``regs.txt writes 64 to SKEW_TIMEOUT (0x0012) and 5 to EVENT_TIMEOUT
       (0x0015), meta.txt gives 5 and 64`` and ``read configuration
       (0x0012): got 00000000, expected 00000040``
   * - bit 5 of one data word of the records of events 0 and 16 flipped in the
       tap
     - ``spy record of event 16, 192 words at 768: data word 60150d602a100029
       where spy.txt sorts 60150d602a100009`` (read over SPI) and the same
       for event 0 (read from the SRAM models), ``spy: 3 of 5 records found``
   * - a symbol ``zz`` on line 20,001 of ``lanes.txt`` of ``link_outage``
     - ``lanes.txt line 20001: bad or surplus symbol`` at 2.1 ms, then
       ``lanes.txt read to its end: 2975 frames, 2 lane faults, 251603
       symbols`` failed
   * - selectors that never pulse, on ``link_outage``
     - ``counter 0x0048 grew by 0 over the run, the outcomes give 100``,
       ``copy sticky bits 00000000, the outcomes give 00200020`` and ``link
       sticky bits 00000000, the outcomes give 00000020``

With the same stand-in, ``nominal`` with ``+spy`` found all five records
(one read whole over SPI), ``link_outage`` read its ``lanes.txt`` of 23,401
lines through a named pipe to the end, and ``reset_sram`` with ``+spy
+spy_init_us=420`` passed every SRAM reset check, with the spy FIFO at its
peak of 511 entries, three captures dropped and no busy level raised.

Results on the first edition of the design
------------------------------------------

The runs below were made on the first edition of the design, with lane read
ports and event FIFOs in the link selectors, and on the bench of that time.
They are kept for the record, and none of them was repeated on the second
edition.


The bench was first proven against a stand-in top level with the same ports,
built from the real clock core, both lane sides, the 32 lane receivers, the
register bank and SPI port, a bend table ``ecc_ram`` and both ``cal_table``
copies at the paths of ``tb_paths.svh``, and an output link that replays
``fragments.txt`` with the builder's LFF_N timing. The stand-in is not part of
the repository.

.. list-table:: Runs against the stand-in (Verilator 5.046)
   :header-rows: 1

   * - Run
     - Result
     - Wall time
   * - ``bash sim/run_top.sh short``
     - 4 passed, 0 failed (``nominal`` 97, ``max_balanced`` 61,
       ``short_frames`` 69 and ``output_stall`` 77 checks, none failed)
     - 42 s to build, 53 s to run
   * - ``nominal``, serial lanes
     - 93 passed, 0 failed, and every lane receiver delivered all 20 of its
       frames with a good CRC
     - 453 s
   * - ``nominal`` with both tables over SPI
     - 95 passed, 0 failed, 36 ms simulated
     - 1,084 s
   * - ``clock_loss``
     - 88 passed, 0 failed, TTC_CLK stopped at BC 6,959 and back at
       BC 14,056
     - 72 s

Each check was seen to fail once on a bad input:

.. list-table:: Checks seen to fail
   :header-rows: 1

   * - Bad input
     - Result
   * - one bit of word 100 of ``short_frames`` flipped in the stand-in's output
     - ``MISMATCH fragment 2 word 30 (case word 100): expected control 0
       60000800, got control 0 60000801``, 67 passed, 1 failed, exit 1
   * - the stand-in sends three words after LFF_N
     - ``word 25 arrived 3 UCLK cycles after LFF_N went low`` and ``2 words
       arrived later than two UCLK cycles after LFF_N or LDOWN_N went low``,
       76 passed, 1 failed, exit 1
   * - region 3 of fragment 1 reports one cycle too many
     - ``engine cycles of fragment 1 (L1ID 00000001), got/expected: r3 21/20``,
       exit 1
   * - a damaged line in ``fragments.txt``
     - ``fragments.txt line 5: expected a control flag and a word``,
       0 passed, 2 failed, exit 1
   * - the ``rd`` flag of one frame flipped in ``lanes.txt``
     - ``lane streams: 1 disparity mismatches``, exit 1
   * - ``cycles.txt`` missing
     - ``case file ... cycles.txt cannot be read``, exit 1
   * - a watchdog of 500 µs
     - ``watchdog: case still running after 500 us``, exit 1
   * - a source of ``flow/rtl_files.f`` that does not compile
     - ``run_top: build failed``, ``0 passed, 4 failed``, exit 1
   * - a run name that is not in the set
     - ``run_top: the short set has no run nosuch``, exit 1

Short set on ``pf_top``
~~~~~~~~~~~~~~~~~~~~~~~

``bash sim/run_top.sh short`` on the real ``pf_top`` with the sources of
``flow/rtl_files.f`` gave ``4 passed, 0 failed``. The IDDRX2F model had no
hook line, so the copy with the line appended was used. The bench built in
119 s and the four runs took 106 to 118 s each, in parallel.

.. list-table:: Short set on ``pf_top``
   :header-rows: 1

   * - Run
     - Result
     - Notes
   * - ``nominal``
     - 97 passed, 0 failed
     - BUSY asserted in 2.36% of the crossings
   * - ``max_balanced``
     - 61 passed, 0 failed
     - engine counts equal to ``cycles.txt`` (DR-01)
   * - ``short_frames``
     - 69 passed, 0 failed
     - with bunch clock drift and the oscillator at −30 ppm
   * - ``output_stall``
     - 77 passed, 0 failed
     - BUSY 0.62%

The state of the RTL just before this run sent words 3 and 4 UCLK cycles
after LFF_N went low, and the ``output_stall`` run failed on it. Earlier
states failed every fragment (first at fragment 0 word 18 of ``nominal``,
expected 800400ac, got 00000001, the lower word of the previous output buffer
entry), with every engine 5 cycles above ``cycles.txt``, until the cases were
written again with the RTL's engine constants. On those states UWEN_N was low
at the first UCLK edge, while URESET_N was low, and the 2 words were ignored.

Long set on ``pf_top``
~~~~~~~~~~~~~~~~~~~~~~

The long set was run on the earliest of those states, with
``rtl/select/select_pkg.sv`` added to the sources because
``flow/rtl_files.f`` did not list it then. No run passed. The fragment and
engine cycle failures of the short set repeat in every run, and these runs
showed further faults:

.. list-table:: Long set on the earlier RTL
   :header-rows: 1

   * - Run
     - Result
     - Notes
   * - ``both_copies_long``
     - 47 passed, 212 failed
     - 105 of 300 fragments by ``bc_end``, BUSY 92.0%
   * - ``lane_loss_permanent``
     - 48 passed, 49 failed
     - BUSY 1.97%, above the 1% limit
   * - ``clock_loss``, ``clock_loss_host``
     - 47 passed, 13 failed each
     - fragment 0 word 12 (S2): expected 00020000, got 00000000. 6 of 16
       fragments arrived, none after the clock returned
   * - ``short_frames_serial``
     - 48 passed, 18 failed
     - the same failures as with parallel lanes, 593 s
   * - ``nominal_spi_tables`` (both tables over SPI)
     - timed out after 1,800 s
     - replaced by the two runs below

Four runs of the long set were made on later states of the RTL, after the
cases had been written again with the RTL's engine constants.

.. list-table:: Long set on later RTL
   :header-rows: 1

   * - Run
     - Result
     - Notes
   * - ``max_worst``
     - 58 passed, 0 failed
     - engine counts equal to ``cycles.txt`` (DR-02)
   * - ``nominal_spi_bend``
     - 96 passed, 0 failed
     - 802 s, 14 ms simulated
   * - ``nominal_spi_cal``
     - timed out after 1,800 s
     - the 2,062 writes had finished at 22.7 ms on the loaded machine, so the
       calibration window over SPI is still unproven
   * - ``both_copies_long``
     - 382 passed, 265 failed
     - fragments 0 to 36 equal to ``fragments.txt``. Fragment 37 differs from
       word 10 (S0): expected 00000000, got 0080000c, with S1 7fff and
       nearly empty regions, the pattern of DR-08. 299 of 300 fragments by
       ``bc_end``, BUSY 3.59%, above the 1% limit

The rest of the long set has not been run on those states.

Note that ``clock_loss``, ``clock_loss_host`` and ``lane_loss_transient`` allow
4,000 and 2,000 crossings (100 µs and 50 µs) for a lane to realign, while the
lane receiver chapter gives 1.39 to 1.40 ms for a whole alignment. These runs
cannot pass until the two chapters agree.

Runs on the full design at the release commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These runs used ``bash sim/run_top.sh`` on the RTL of commit ``bf00e79``,
with the cases regenerated for the lane receiver's 1.4 ms realignment, except
where a row names an earlier RTL. Each is one run of the case, with parallel
lanes unless stated.

.. list-table:: Long and short runs on the full design
   :header-rows: 1

   * - Run
     - Result
     - Note
   * - ``nominal``
     - 97 passed, 0 failed
     - short set
   * - ``max_balanced``
     - 61 passed, 0 failed
     - short set, engine counts equal to the model
   * - ``short_frames``
     - 69 passed, 0 failed
     - short set, clock drift
   * - ``output_stall``
     - 77 passed, 0 failed
     - short set
   * - ``nominal_spi_bend``
     - 97 passed, 0 failed
     - the bend table loaded and read back over SPI
   * - ``max_worst``
     - 59 passed, 0 failed
     - engine counts equal to the model (DR-02)
   * - ``ties_skew_zero``, ``_lead``, ``_mixed``
     - 69 passed, 0 failed each
     - identical fragments under three skews (DR-07)
   * - ``bend_boundary``
     - 65 passed, 0 failed
     - SR-04
   * - ``trigger_type``
     - 97 passed, 0 failed
     - DR-06, SR-01
   * - ``output_stall_random``
     - 77 passed, 0 failed
     -
   * - ``short_frames_serial``
     - 66 passed, 0 failed
     - serial lanes with 60 ps jitter (earlier RTL of the same day)
   * - ``ecr_in_flight``, ``limits``
     - 72 and 62 passed, 0 failed
     - earlier RTL of the same day
   * - ``both_copies_long``
     - 658 passed, 0 failed
     - 300 events at 100 kHz, BUSY asserted in 0 of 121,905 crossings
   * - ``clock_loss``, ``clock_loss_host``
     - 89 passed, 0 failed each
     - resume at the ECR, extended Level-1 ID, status bit 20
   * - ``lane_loss_transient``
     - 81 passed, 0 failed
     -
   * - ``masked_lanes``
     - 73 passed, 0 failed
     -
   * - ``crc_single``
     - 76 passed, 1 failed
     - listed miss: status word S2 of fragment 8
   * - ``crc_dual``
     - 76 passed, 1 failed
     - listed miss: status word S2 of fragment 5
   * - ``lane_loss_permanent``
     - 96 passed, 2 failed
     - listed miss: status word S2 of fragments 5 and 6, BUSY 0.000%

``tests/known_misses.txt`` gives the cause of each listed miss.

Runs on the reworked design
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the second area rework these sets ran on the RTL of commit ``2a971b8``
with ``bash sim/run_top.sh short`` and ``bash sim/run_top.sh long`` (six runs
at a time on a machine shared with other work, so the times are wall times
under load). Every run passed, and ``tests/known_misses.txt`` lists no
top-level run. With the bunch reset fix of commit ``b9c61cd`` the short set
passed again, 5 of 5, and so did ``clock_loss``, ``clock_loss_host``,
``reset_bunch``, ``reset_link`` and ``nominal_flips``.

.. list-table:: Top-level runs on the RTL of 2a971b8
   :header-rows: 1

   * - Run
     - Set
     - Result
     - Wall time (s)
   * - ``short_frames``
     - short
     - 69 passed, 0 failed
     - 97
   * - ``max_balanced``
     - short
     - 61 passed, 0 failed
     - 104
   * - ``output_stall``
     - short
     - 77 passed, 0 failed
     - 106
   * - ``nominal``
     - short
     - 97 passed, 0 failed
     - 111
   * - ``reset_link_left``
     - short
     - 131 passed, 0 failed
     - 156
   * - ``bend_boundary``
     - long
     - 65 passed, 0 failed
     - 106
   * - ``both_copies_long``
     - long
     - 658 passed, 0 failed
     - 297
   * - ``clock_loss``
     - long
     - 90 passed, 0 failed
     - 220
   * - ``clock_loss_host``
     - long
     - 90 passed, 0 failed
     - 221
   * - ``crc_dual``
     - long
     - 77 passed, 0 failed
     - 101
   * - ``crc_single``
     - long
     - 77 passed, 0 failed
     - 102
   * - ``ecr_in_flight``
     - long
     - 73 passed, 0 failed
     - 99
   * - ``lane_loss_permanent``
     - long
     - 98 passed, 0 failed
     - 108
   * - ``lane_loss_transient``
     - long
     - 81 passed, 0 failed
     - 205
   * - ``limits``
     - long
     - 63 passed, 0 failed
     - 104
   * - ``masked_lanes``
     - long
     - 73 passed, 0 failed
     - 103
   * - ``max_worst``
     - long
     - 59 passed, 0 failed
     - 115
   * - ``nominal_flips``
     - long
     - 99 passed, 0 failed
     - 107
   * - ``nominal_spi_bend``
     - long
     - 97 passed, 0 failed
     - 736
   * - ``nominal_spi_cal``
     - long
     - 97 passed, 0 failed
     - 1315
   * - ``output_stall_random``
     - long
     - 77 passed, 0 failed
     - 121
   * - ``reset_bunch``
     - long
     - 93 passed, 0 failed
     - 122
   * - ``reset_left``
     - long
     - 114 passed, 0 failed
     - 226
   * - ``reset_link``
     - long
     - 94 passed, 0 failed
     - 117
   * - ``reset_right``
     - long
     - 114 passed, 0 failed
     - 230
   * - ``reset_sram``
     - long
     - 97 passed, 0 failed
     - 131
   * - ``short_frames_serial``
     - long
     - 67 passed, 0 failed
     - 329
   * - ``ties_skew_lead``
     - long
     - 69 passed, 0 failed
     - 105
   * - ``ties_skew_mixed``
     - long
     - 69 passed, 0 failed
     - 104
   * - ``ties_skew_zero``
     - long
     - 69 passed, 0 failed
     - 107
   * - ``trigger_type``
     - long
     - 97 passed, 0 failed
     - 107

Domain reset runs
~~~~~~~~~~~~~~~~~

These runs used the RTL of commit ``519ff05`` with the sources of
``flow/rtl_files.f`` passed in ``TB_DUT_FILES``, for example::

   TB_DUT_FILES="..." TB_BUILD=build/tb_resets bash sim/run_top.sh long reset_bunch reset_link reset_left reset_right reset_sram
   TB_DUT_FILES="..." TB_BUILD=build/tb_resets bash sim/run_top.sh short reset_link_left

Verilator 5.046 built the bench in 289 s. The machine was shared with other
jobs, so the wall times are long. The ``nominal`` run took 107 s on it at the
same time.

.. list-table:: Domain reset runs on ``pf_top`` (parallel lanes)
   :header-rows: 1

   * - Run
     - Result
     - Wall time
     - Seen at the reset
   * - ``reset_link_left``
     - 131 passed, 0 failed
     - 231 s
     - link reset for 55 ns, fragment 6 cut after 83 words and 0x0022 = 1,
       fragment 7 lost, 0x0027 = 2, fragments from the ECR on equal to the
       model. Left reset for 45 ns, 16 lanes closed their frames, copy B
       served the four events at risk, BUSY never asserted
   * - ``reset_bunch``
     - 93 passed, 0 failed
     - 315 s
     - reset for 107 ns, fragment 6 cut after 107 words and not counted,
       fragment 7 lost, the accept of the first cycle stored and discarded
       (0x0027 up by 3), 0x0028 up by 1
   * - ``reset_link``
     - 94 passed, 0 failed
     - 322 s
     - reset for 55 ns, fragment 6 cut after 83 words and 0x0022 = 1,
       fragment 7 lost, 0x0027 = 2, 0x0028 = 0
   * - ``reset_left``
     - 114 passed, 0 failed
     - 446 s
     - 11 data words handed over in the link cycle after the reset, none
       later, side aligned again within 58,000 crossings, no fragment lost,
       BUSY never asserted
   * - ``reset_right``
     - 114 passed, 0 failed
     - 440 s
     - 5 data words handed over in the link cycle after the reset, none later,
       no fragment lost, BUSY never asserted
   * - ``reset_sram``
     - 97 passed, 0 failed
     - 321 s
     - SRAM pins idle throughout, no fragment lost, BUSY never asserted

The whole short set on the same build (``bash sim/run_top.sh short``, which
also checks the ``ci`` entries of ``meta.txt``) gave ``5 passed, 0 failed``,
with ``reset_link_left`` at 131 passed in 190 s and the other four runs at 270
to 279 s each, four at a time.

On this RTL a lane or SRAM reset does not hold the board, which is the timing
chapter's reading. The link reset does not count the start of its hold in
0x0028.

Two faults of the bench itself were found on the way. The BUSY monitor first
declared its crossing count with an initializer, which a static block runs
only once, so the BUSY checks passed without looking at BUSY until the late
ECR below showed it. The first ``reset_sram`` run failed fragments 12 to 16,
because the counter reads after the ECR held the SPI port and delayed the
EXT_L1ID write of ``host.txt`` past the accept at BC 17,717. The bench now
lets the host writes go first.

Every reset check was seen to fail once. A copy of the bench taken before
these two fixes, with each expectation of the reset checks reversed, gave 11
failures in ``reset_bunch``, 12 in ``reset_link``, 23 in ``reset_left`` and 5
of its own in ``reset_sram``, one for each reversed check and lane. Three case
files were also damaged on purpose:

.. list-table:: Reset checks seen to fail
   :header-rows: 1

   * - Bad input
     - Result
   * - ``resets.txt`` of ``reset_link`` with 3 accepts held instead of 2
     - ``link reset: 0x0027 counts 2 accepts discarded, 3 sent in the hold``
       and ``16 accepts sent, 3 of them held by a reset``, exit 1
   * - ``resets.txt`` of ``reset_bunch`` with no fragment at risk
     - ``fragment cut after 107 words is not the start of fragment 6 at
       risk``, then fragment 6 compared with the fragment of the next
       accept, exit 1
   * - ``resets.txt`` of ``reset_link_left`` with the ECR 1,000 crossings late
     - ``link reset: BUSY asserted from BC 4487 to the ECR at BC 15489 (990
       crossings low)``, 130 passed, 1 failed, exit 1
   * - the restart word expected to be 0xE0F00000
     - ``output restarts at a fragment boundary after its reset (first word:
       control 1 b0f00000)``
   * - the left side's closing words treated as faults
     - ``lane read ports: 16 faults around the lane resets``

Bunch reset during a fragment build
"""""""""""""""""""""""""""""""""""

``reset_bunch`` passes (104 passed, 0 failed). Its reset arrives while the
builder is still emitting fragment 6. The builder abandons the fragment and
sends no further block release, and on ``resync`` the router drops its status
records and the engines drop their blocks, so the six fragments after the
resuming ECR match the model. Before the router and the engines took
``resync``, engine 7 kept its block of event 6 and every fragment after the
ECR carried the previous event's region 7 block as a bare header (81 passed,
8 failed).

The three ``resync_*`` runs cover the same discard with a full output FIFO,
with a clock stop and with maximum-occupancy events in flight. On the RTL
before that change each gave no fragment after the ECR (71 passed and 1
failed, 61 and 1, 77 and 1). They now pass with 100, 87 and 106 checks.

Forwarded clocks and status
"""""""""""""""""""""""""""

Every run checks that no change of UD, UCTRL_N or UWEN_N comes within a
quarter bunch period (6.237 ns) of a UCLK rising edge while URESET_N is high,
and reports the edges, the changes and the closest distance. Runs with
``+spy`` check both SRAM_CLK lines in the same way against the address,
control and driven DQ pins. With UCLK forwarded in phase the check failed in
every run (changes 0.000 ns after the edge). The closest change is now
12.474 ns. An SRAM clock forwarded without inversion, planted once by hand,
gave 2,218 changes within 2.495 ns.

20 µs after the power-on reset, and in the hold after every bunch or link
reset, STATUS bit 0 must be clear and counter 0x0053 must read 0. With the
synchronizer that reset the clock state to lost, every run failed with STATUS
0x000003BD and 0x0053 = 1. ``reset_link_cycles`` reads ENGINE_CYCLES in the
hold after a link reset (73 to 134 before ``last_cycles`` had a reset, 0 now),
and ``heavy_region`` reads 3,150 cycles from region 3 (1,102, cut to 11 bits,
before).

Planted bugs
------------

``make mutants`` (``flow/mutants/run.sh``) copies the tree once for every live
row of ``flow/mutants/table.txt``, plants that row's fault in its copy, and
runs the row's check there. A row is caught when its check fails, or when it
does not finish within ``MUTANT_LIMIT`` (900 s), because a check that hangs
has not passed. Each check also runs on an unchanged copy, and the target
fails if that copy does not pass. The target fails on any missed row.
``MUTANT_JOBS`` (4 at most) sets how many checks run at a time, and
``MUTANT_BUILD`` moves the copies and logs out of ``build/mutants``.

``flow/mutants/draw.py`` draws the rows with a fixed seed from the RTL files
whose unit benches finish in a few minutes (lane receiver, side block, ECC
wrapper, link selector) and from the two LPF files, whose check
(``flow/mutants/check_constraints.py``) compares every site, I/O type and
frequency with the pin and clock plans. Each fault comes from a fixed list of
operators. The table is committed before a run. A live row whose line has
changed is marked ``line gone`` by the planting step and stays listed, and
``draw.py --fill`` adds rows until three RTL rows and one constraint row are
live. A row shown to be equivalent stays as ``equivalent``.

.. list-table:: Planted bugs on the RTL of ``f48779d``
   :header-rows: 1

   * - Row
     - Fault
     - Check and result
   * - m05
     - ``clocks.lpf`` line 16, right ECLK at 240.49 MHz
     - constraint check, 1 fault
   * - m06
     - ``clocks.lpf`` line 6, bunch clock constraint dropped
     - constraint check, 1 fault
   * - m15
     - ``lane_side.sv`` line 135, ``pick_first`` set on every tap but the
       first
     - lane bench, ``tb_lane`` 7 passed, 8 failed (the lane never aligned),
       then no end of ``tb_lanes`` within 900 s (86 s unchanged)
   * - m16
     - ``link_selector.sv`` line 186, ``id_newer`` set only for an equal ID
     - selector bench, 30 passed, 6 failed
   * - m17
     - ``link_selector.sv`` line 393, ``load_kept`` on every state but
       ``CANDIDATE``
     - selector bench, 5 passed, 31 failed

The run took 1,180 s with three checks at a time. The unchanged copies passed
the constraint check in 2 s, the lane bench in 86 s (12,308 checks) and the
selector bench in 283 s (36 tests). The hang of m15 sets the length of the
step. With four checks at a time m15 starts with the three selector runs, so
the step should end about 905 s after it starts. That figure is derived from
the times above and was not measured.

On the RTL of ``ac07027`` the same check caught m05, m06, m09, m10 and m14
(906 s), and on the RTL of ``4b47e7d`` it caught m05, m06, m08, m09 and m10
(907 s). Rows m01, m02, m04 and m07 lost their lines in the third area
rework, and m08 lost its line in the Icarus fix of the lane receiver. Rows m09
and m14 lost their lines when the lanes began to write their frames straight
into the rings, and m10 when the router took the new commit entries. The router is no longer in
the pool.

Row m03, the reset value of the lane FIFO's full flag, was found equivalent
when the table was drawn. The lane bench passed with m11, which keeps the side
block's scan step one cycle longer: that cycle carries no move pulse and the
delay line already holds its loaded tap, so neither consumer of the step
changes, and the row is kept as equivalent. Rows m12 (``slot_pending`` in the
wrapper's branch without a scrub port, where it is unused) and m13
(``SCRUB_STEP`` cleared on the bend table, whose counter steps by one on every
acknowledge) are equivalent by reading and were not run. The lines of m03, m11
and m13 have changed since, and the rows keep their status.

Release checks
--------------

Three checks run outside CI as part of ``make release``, because each takes
longer than the CI budget allows. Each one prints its progress and ends with a
single line that starts with ``fourstate:``, ``netlist-smoke:`` or
``coverage:`` followed by ``PASS`` or ``FAIL``. A check that cannot run (a
missing tool or input, a crash or a time-out) fails in the same way.

Four-state run
~~~~~~~~~~~~~~

``make fourstate`` compiles ``pf_top`` with the primitive models of
``sim/prim`` and the bench ``sim/fourstate/tb_fourstate.sv`` in Icarus Verilog
13 (``iverilog -g2012``) and runs 80 µs. The bench holds RESET_N low for 1 µs,
sends K28.5 on every lane, reads BOARD_ID, masks every lane so that the events
are empty, sets RUN, and sends an ECR and four accepts with their trigger
types before it reads STATUS.

``sim/fourstate/control_signals.txt`` lists the checked signals by their path
below ``pf_top``. They are the pins BUSY, UCTRL_N, UWEN_N, URESET_N and UCLK,
the SRAM control pins and SRAM_CLK, SPI_MISO while SPI_CS_N is low, the valid,
ready, pop and release signals between the units, the lanes' ring levels
(``ring_busy``, ``ring_reset``, ``lane_aligned``), the timing unit's levels
(``resync``, ``waiting_for_ecr``, ``busy_pin``) and the register bank's
strobes. The read side of the builder's FIFOs is sampled on the bunch clock,
and ``length_drop`` only while ``length_valid`` is high, because it is a bit of
the FIFO's output word. Each line also names the clock on whose rising edge the signal is
sampled and the reset that must be released first. The run stops at the first
sample that holds X or Z and names the signal. It also fails if one of the
listed resets is never asserted while RESET_N is low, or never released. Note
that a reset that goes from X straight to 0 counts as released although it
never reset its domain, so the assertion is checked on its own.

If Icarus rejects the RTL, the target prints every file and line that stopped
the compile, with the source line and the construct, and fails. Icarus ignores
``unique`` on a case and warns that an ``always_comb`` with constant selects
is sensitive to the whole vector. Neither warning is a fault.

The engines' assertions print ``ERROR`` lines at the first rising edge of the
link clock, 47 ns into the run, because the reset synchronizers set only at
that edge in simulation. They come before RESET_N is released and are not a
fault.

To see the check fire you set ``FOURSTATE_FORCE`` to a path below ``pf_top``,
which is forced to X 10 µs into the run. Icarus rejects a force on a variable
that a port drives, so you force the register behind a pin, for example
``u_link_outputs.gen_bit[1].gen_preset.u_reg.Q`` for UWEN_N.

Netlist smoke test
~~~~~~~~~~~~~~~~~~

``make netlist-smoke`` writes ``build/synth/pf_top.json`` as Verilog with
Yosys, with the ECP5 cells kept, and runs the ``nominal`` case of the
top-level testbench on it in Verilator. It passes only when ``run_top.sh``
reports the case as passed, so every fragment must equal ``fragments.txt``
exactly as in an RTL run. The bench is built with ``TB_NETLIST`` defined.

The target depends on ``make synth``, which synthesizes the whole design again
when any RTL file has changed since the netlist was written. To test the
netlist that is already there, you call the script directly::

   NETLIST_JSON=build/synth/pf_top.json NETLIST_BUILD=build/netlist bash sim/netlist/run_netlist.sh

.. list-table:: Cell models of the netlist run
   :header-rows: 1

   * - Cells
     - Model
   * - LUT4, PFUMX, L6MUX21, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4
     - installed with Yosys (``share/yosys/ecp5``), read where they are
   * - DP16KD, MULT18X18D
     - ``sim/netlist``, because Yosys installs only their declarations
   * - TRELLIS_IO
     - ``sim/netlist``
   * - DCCA, DCSC, EHXPLLL, ECLKSYNCB, CLKDIVF, DELAYF, IDDRX2F, ODDRX1F
     - ``sim/prim``

The block RAM model covers the modes that the design uses (9, 18 and 36 bits,
with or without the output register, chip select 0b000) and stops the run on
any other setting. In the 36-bit mode both output registers take port B's
clock, and the model requires the same REGMODE on both ports. The multiplier
model covers the input and output registers on CLK0 with a synchronous reset,
and stops the run on the pipeline register, the C input and the cascades.
Verilator rejects an input port wired to the inout pad of the installed I/O
buffer model, so input pads are written as ``TRELLIS_IO_INPUT`` cells.

A netlist keeps few of the RTL's names, so ``TB_NETLIST`` changes four things
in the bench:

* The table backdoor writes the block RAM cells
  ``u_router.u_bend.gen_tiles.gen_tile[0].u_ebr`` and
  ``gen_table[n].u_cal_table.gen_tile[0].u_ebr`` to ``gen_tile[3].u_ebr``
  (18 bits of the word each, low bits first), which the RTL places itself. The sample read through the register windows checks
  this mapping.
* The engine probe is left out, so the engine cycle counts are compared only
  through ENGINE_CYCLES after the last fragment.
* The upset options ``+flip_sweep`` and ``+flip_double`` fail at once, because
  the cell registry exists only in the RTL.
* A case with domain resets (``resets.txt``) fails at once, because the reset
  checks watch the domain resets, the lane read ports and the SRAM clock by
  their RTL names. The SPI host's ``port_reset`` input is tied low.

To see the comparison fail you set ``NETLIST_MUTATE`` to a regular expression.
The truth table of the first LUT4 whose instance name matches is inverted
before the build. In the netlist of commit ``519ff05``,
``NETLIST_MUTATE='^u_output\.ud_LUT4_Z_5$'`` inverts a LUT that drives one
bit of UD (INIT 00ac becomes ff53).

Line coverage
~~~~~~~~~~~~~

``make coverage`` builds the bench with ``--coverage-line``, counting the
files under ``rtl/`` only (``sim/coverage/coverage.vlt``). It runs the short
set and thirteen runs of the long set (``both_copies_long``, ``clock_loss``,
``lane_loss_transient``, ``masked_lanes``, ``trigger_type``, ``limits``,
``ecr_in_flight``, ``nominal_flips`` and the five domain reset runs), eight at
a time (``COVERAGE_JOBS``), merges their data with ``verilator_coverage`` and
writes the table per file and per unit to ``build/coverage/coverage_rtl.txt``.
It fails when the total is below 90% (``COVERAGE_TARGET``) or when a run
leaves no data. A run listed in ``tests/known_misses.txt`` ends in ``$fatal``,
which writes no data, so a listed miss is left out of the default runs. Toggle
coverage is not collected, because the line coverage build alone takes seven
to twelve minutes.

``sim/coverage/exclusions.txt`` lists the RTL lines that are left out of the
count, in groups, each under its reason. An entry names a function, from its
header to ``endfunction`` with the blank and comment lines after it, or a
range of lines. The table script prints the figure before the exclusions,
every group with its reason, and every entry with the lines it stands for. It
fails if an excluded line ran or if a named function is gone. Only lines that
cannot run in a simulation belong in the file. The constant functions of
``lane_receiver.sv``, ``ecc_pkg.sv`` and ``ecc_ram.sv`` are listed, because
they are called only with parameter arguments and Verilator evaluates them
while it elaborates. The simulation-only code of ``tmr_pkg.sv`` and
``ecc_ram.sv`` (the RAM registry, its upset requests and the backdoor) can
run, so it is not listed, and it counts as missed until a bench uses it.

Verilator 5.046 splits a large generated function in a way that leaves a
trigger variable of the bench's ``wait`` on a function call undeclared, so the
coverage build uses ``--output-split-cfuncs 0``.

Release checks on the second edition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the RTL of ``56c424c`` the four-state run did not compile. Icarus
Verilog 13 rejected a part select of a function result in the engine package,
an assignment of a whole unpacked array of structures in the engine, a
variable index into a packed structure member in the table copy, an
enumeration assigned from a conditional expression in the table copy, the
lane receiver and the link selector, a member select on an element of an
unpacked array of structures in the router, and procedural and continuous
assignments to members of one structure in the router. Each was rewritten in
a form that Icarus compiles. The list of control signals, which still named
``lane_rd_en`` and ``lane_rd_valid`` and sampled the builder's read side on
the link clock, now follows the second edition. After the rewrites the
engine, router, lane, selector and ring benches give the same output as
before.

``make coverage`` on the RTL of ``f88b8a6`` (short set and the 13 long runs
that the script names, six runs at a time) counted 89.9% of the RTL lines
before exclusions (2,268 of 2,523). It then stopped on the exclusion list,
which still named ``gear_steps``, a constant function that the lane receiver
no longer has. With that entry removed, the table of the same data gives
``coverage: PASS, RTL line coverage 90.7% (2268 of 2501 lines), target 90%``.

The netlist smoke test on synthesis 9 (RTL of ``4be1ab3``, 56,804 LUT4 cells)
first failed to build, because the table copies' block RAMs now sit below
``u_ram`` and the bench's table backdoor named the old paths. With the paths
mended it passes: ``netlist-smoke: PASS, nominal: 91 passed, 0 failed
(1353 s)``, after a 720 s build, with every lane aligned at 1.411 ms against
1.426 ms in the RTL run. It makes 91 checks against the RTL run's 112,
because the checks that read the design's hierarchy are left out under
``TB_NETLIST``. On synthesis 11 (RTL of ``7db465f``, 56,786 LUT4 cells) it
passes again: ``netlist-smoke: PASS, nominal: 91 passed, 0 failed (1167 s)``,
after a 552 s build.

.. list-table:: Four-state run on the second edition
   :header-rows: 1

   * - RTL
     - Closing line
   * - ``56c424c``
     - ``fourstate: FAIL, Icarus cannot compile rtl/engine/engine_pkg.sv:86``
   * - with the rewrites
     - ``fourstate: PASS, no unknown control output after reset in 80 us``
       (328,975 samples, 108 words)
   * - with the rewrites and ``FOURSTATE_FORCE`` on the UWEN_N register
     - ``fourstate: FAIL, UWEN_N unknown at 10017000 ps``
   * - with the rewrites and the reset removed from the output link's
       ``active_reg``
     - ``fourstate: FAIL, UCTRL_N unknown at 47089000 ps``

Release checks on the first edition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four-state run below was made on commit ``2a971b8`` with the bunch reset
fix of ``clock_core.sv`` and the files of this section. The coverage run
started from the same working folder while commits ``b651380`` to ``2a971b8``
were landing, and its short set and its long set were built at different
times. The two builds differ in ``ttc_timing.sv`` (commit ``e4e70bb``), so the
figure mixes two versions of that file and must be repeated on a fixed tree.
The machine was shared with other jobs, so the wall times are long.

.. list-table:: Release checks
   :header-rows: 1

   * - Command
     - Closing line
     - Wall time
   * - ``make fourstate``
     - ``fourstate: PASS, no unknown control output after reset in 80 us``
     - 323 s
   * - ``NETLIST_JSON=build/synth/pf_top.json bash sim/netlist/run_netlist.sh``
     - no closing line, because the C++ compile of the model had not finished
     - more than 75 min
   * - ``make coverage``
     - ``coverage: FAIL, RTL line coverage 89.2% (1818 of 2038 lines) is below 90%``
     - 3,011 s with ``COVERAGE_JOBS=12`` (two builds of 758 and 813 s)

Four-state result
"""""""""""""""""

The first run, on the tree of commit ``dbfdd26``, stopped with ``fourstate: FAIL, type_valid unknown
at 39165000 ps``, 121 ns after the bench's ECR. A dump of the timing unit
showed that the bunch domain had never been reset. ``bunch_rst_tmr`` went from
X straight to 0 at 87 ns, so every triplicated register of the bunch domain
(``now``, ``bcid``, the open-accept pointers) stayed X. The open-accept count
was therefore X, which made the type FIFO's write enable X in the first bunch
cycle after reset, and both pointers of ``type_fifo`` followed. The head of
the type FIFO was hidden behind ``flush_queue`` until the ECR moved the timing
unit to RUN.

The bunch reset request came only from the clock switch in ``clock_core``, a
state bit that resets to 0 with the osc domain, so RESET_N never reached the
bunch domain. The clock and reset plan asks for the osc reset as well.
``clock_core`` now drives ``bunch_rst_req`` as the switch's request or
``osc_rst``, and the state bit alone feeds the switch logic back. The
two-state Verilator runs did not show the fault, because their random initial
values are valid numbers, and the link reset empties the open-accept queue
through the FIFO's pair reset.

.. list-table:: Four-state run before and after the fix
   :header-rows: 1

   * - RTL
     - Closing line
     - Words with UWEN_N low
     - Wall time
   * - commit ``dbfdd26``
     - ``fourstate: FAIL, type_valid unknown at 39165000 ps``
     - 0
     - 232 s
   * - commit ``2a971b8`` with the fix
     - ``fourstate: PASS, no unknown control output after reset in 80 us``
       (207,826 samples)
     - 108 (four empty fragments)
     - 323 s
   * - third area rework, commit ``e386321``
     - ``fourstate: FAIL, Icarus cannot compile
       rtl/lane/lane_receiver.sv:63``
     - none
     - none
   * - commit ``ac07027``, Icarus-friendly lane forms
     - ``fourstate: PASS, no unknown control output after reset in 80 us``
       (207,826 samples)
     - 108
     - 185 s

After the third area rework Icarus 13 could not bind a string localparam
taken from the untyped ``FIFO_STYLE`` parameter, and then crashed on a member
select of an element of an unpacked array of packed structs in the side
block. Both were rewritten in forms that Icarus compiles.

With the fix, the unit benches of the clock core (``bash
sim/unit/clocks/run.sh``, ``12 passed, 0 failed``) and of the lane I/O
(``bash sim/unit/io/run.sh``, ``260 passed, 0 failed``) and ``make lint``
pass, and so does the short top-level set (``bash sim/run_top.sh short``,
``5 passed, 0 failed`` in 660 s, on commit ``dbfdd26``).

Netlist result
""""""""""""""

The first attempt built the model with the C++ compiler's default
optimization. Verilator wrote it as 610 C++ files in 30 minutes, and the last
three compile units were still compiling after 45 minutes, so that run has no
result. ``run_netlist.sh`` now compiles the model without optimization
(``OPT_FAST``, ``OPT_SLOW`` and ``OPT_GLOBAL`` set to ``-O0``), which trades
simulation speed for compile time.

.. list-table:: Netlist runs on the synthesis of commit ``8b3dcc8`` (91,180 LUT4)
   :header-rows: 1

   * - Netlist
     - Build
     - Run
     - Result
   * - as synthesized, six compile jobs
     - 1,204 s
     - 1,475 s (1.2 µs of simulated time per second)
     - PASS, ``nominal: 77 passed, 0 failed``
   * - with ``NETLIST_MUTATE='u_output\.active_reg\.d_PFUMX_Z_ALUT'``
       (INIT 5100 becomes aeff), five jobs
     - 1,381 s
     - 1,491 s
     - FAIL, ``nominal: 49 passed, 2 failed``, as intended

On the synthesis of commit ``4b47e7d`` (88,999 LUT4, block RAM output
registers and multiplier registers in use, the table backdoor on the tiles
that the RTL places), ``make netlist-smoke`` with six compile jobs built the
model in 1,153 s and passed, ``nominal: 77 passed, 0 failed`` in 1,462 s, for
2,615 s in all.

The bench came from the tree of this chapter, the netlist from the RTL of
commit ``8b3dcc8``. The netlist run makes 77 checks against 97 in an RTL run,
because the engine probe is left out under ``TB_NETLIST``. The whole test,
including writing the netlist, took 2,679 s.

Coverage result
"""""""""""""""

The first coverage run, on the tree of commit ``b9c61cd``, merged 18 passing
runs and gave 89.2% (1,818 of 2,038 lines after the exclusions), 17 lines
short of the target. Most missed lines held a ``return`` inside a branch,
which Verilator 5.046 never counts although it runs: all 41 case arms of the
8b/10b decoders ``decode_6b`` and ``decode_4b`` were reported as missed. The
decoders now keep the result in a variable and return once.

The second run passes. Its short set was built from the RTL of commit
``4b47e7d`` and its 13 long runs from that of ``e386321``, which differs only
in ``spi_slave.sv``, because the tree changed while the run was in progress.
All 18 runs passed. The merged data gives 89.1% (1,882 of 2,112 lines) before
the exclusions and 90.4% after them, which take out the lines of constant
functions that Verilator evaluates while it elaborates.

.. list-table:: Line coverage of the RTL (``make coverage``, second run)
   :header-rows: 1

   * - Unit
     - Lines hit
     - Lines
     - Coverage
   * - ``rtl/builder/``
     - 192
     - 207
     - 92.8%
   * - ``rtl/common/``
     - 229
     - 334
     - 68.6%
   * - ``rtl/engine/``
     - 455
     - 475
     - 95.8%
   * - ``rtl/io/``
     - 66
     - 73
     - 90.4%
   * - ``rtl/lane/``
     - 359
     - 389
     - 92.3%
   * - ``rtl/regbank/``
     - 102
     - 102
     - 100.0%
   * - ``rtl/router/``
     - 143
     - 143
     - 100.0%
   * - ``rtl/select/``
     - 261
     - 285
     - 91.6%
   * - ``rtl/timing/``
     - 62
     - 62
     - 100.0%
   * - ``rtl/top/``
     - 13
     - 13
     - 100.0%
   * - total
     - 1,882
     - 2,083
     - 90.4%

The common cells stay lowest, because the simulation-only upset and RAM
registry of ``tmr_pkg.sv`` and ``ecc_pkg::decode``, which only the unit
benches call, are counted. ``ecc_ram.sv`` calls ``part_width``,
``part_shift`` and ``line_of`` in continuous assignments with parameter
arguments, and Verilator evaluates these calls at run time, so those
functions are counted and are not excluded.

Checks seen to fail
"""""""""""""""""""

.. list-table:: Checks seen to fail
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - four-state run
     - ``FOURSTATE_FORCE=u_link_outputs.gen_bit[1].gen_preset.u_reg.Q``
     - ``fourstate: FAIL, UWEN_N unknown at 10017000 ps``, exit 2 from make
   * - four-state run
     - ``clock_core.sv`` of commit ``8b3dcc8``
     - ``fourstate: FAIL, type_valid unknown at 39165000 ps``
   * - four-state run, with every unknown reported and the run carried on
     - ``clock_core.sv`` of commit ``8b3dcc8``
     - type_valid, BUSY and SPI_MISO unknown, then ``FAIL bunch_rst was never
       asserted``, ``fourstate: FAIL, 4 failures``
   * - netlist smoke test
     - ``NETLIST_MUTATE='u_output\.active_reg\.d_PFUMX_Z_ALUT'`` on the
       netlist of commit ``8b3dcc8``
     - ``netlist-smoke: FAIL, FAIL nominal: 49 passed, 2 failed``
   * - line coverage
     - ``sim/coverage/exclusions.txt`` with ``ecc_ram.sv`` ``part_width`` added
     - ``coverage: FAIL, rtl/common/ecc_ram.sv line 212 is excluded but ran``, exit 1
