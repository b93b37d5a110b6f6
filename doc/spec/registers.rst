Register bank
=============

The register bank (``reg_bank``) holds the board's configuration and status,
counts every error kind for the whole board, keeps sticky error bits for each
lane and link, paces the scrub of the block RAMs on the link clock, and passes
the spy buffer's registers through. You reach it over SPI. Everything in the
bank runs on the link clock (72.144 MHz).

SPI transaction
---------------

The port is an SPI slave in mode 0, MSB first. A transaction is 64 bits with
SPI_CS_N low: a command word, then a data word. Command bit 31 is 1 for a read
and 0 for a write, bits [30:16] are zero and bits [15:0] are the register
address. On a write the data word comes on SPI_MOSI. On a read SPI_MISO
carries the data word, and you sample it on the rising edges of SPI_SCLK.

SPI_SCLK must not exceed 5 MHz, and its duty cycle must lie between 45% and
55%, so that it stays low for at least 90 ns in every period. The limit comes
from the port, which samples the pins on the link clock (13.86 ns) and shifts
the read data out from link-clock registers.

The word that a read returns is sampled in the link cycle of the read strobe,
which comes two or three link cycles after the rising edge of SPI_SCLK that
ends the command word. Its first bit leaves the bank at most seven link cycles
after that edge and reaches the pin through the I/O register one cycle later,
111 ns after the edge at most. You sample it at the next rising edge, a whole
period later.

Each later bit is shifted out when the port's synchronizer has seen the
falling edge of SPI_SCLK, and it reaches SPI_MISO at most five link cycles
(69.3 ns) after that edge. You sample it on the next rising edge, so the low
time of SPI_SCLK must cover these cycles and the I/O delays below.

.. list-table:: SPI read timing figures
   :header-rows: 1

   * - Figure
     - Value
   * - SPI_SCLK input buffer, LVCMOS33
     - 1.06 ns (Trellis timing database, speed grade 7)
   * - routing from that buffer to the first synchronizer flip-flop
     - 2.0 ns (assumed, 1.30 ns in the pin test placement)
   * - link clock skew between that flip-flop and the SPI_MISO register
     - 0.5 ns (assumed)
   * - SPI_MISO output register and LVCMOS33 output buffer
     - 1.11 ns + 2.43 ns (Trellis timing database, speed grade 7)
   * - board flight of SPI_SCLK and of SPI_MISO
     - 1.0 ns each (assumed)
   * - host setup time on SPI_MISO
     - 5.0 ns (assumed)

The I/O figures add up to 14.1 ns, so the low time must be at least
69.3 + 14.1 = 83.4 ns. At 5 MHz and 45% it is 90 ns, which leaves 6.6 ns. At
6 MHz and 50% it would be 83.3 ns, which is not enough. The first bit has
75 ns to spare at 5 MHz. SPI_MISO changes no sooner than four link cycles
(55 ns) after a falling edge, so the host's hold time is never at risk. None
of these figures has been measured.

Register map
------------

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - BOARD_ID
     - R
     - 0x50464C42
     - constant
   * - 0x0001
     - FW_VERSION
     - R
     - 0x00020000
     - constant
   * - 0x0002
     - CONTROL
     - RW
     - 0x00000002
     - [0] RUN, [1] BUSY_FORCE, [2] SPY_ENABLE, [3] SPY_FREEZE
   * - 0x0003
     - SOFT_RESET
     - W
     - 0
     - write 1 to pulse: [0] bunch domain, [1] link domain, [2] left lanes,
       [3] right lanes, [4] SRAM domain, [8] clear counters
   * - 0x0004
     - STATUS
     - R
     -
     - [0] clock loss seen (sticky, write 1 to clear), [1] bunch clock from
       the oscillator, [2] left lane PLL lock, [3] right lane PLL lock, [4]
       link PLL lock, [5] SRAM PLL lock, [6] waiting for ECR, [7] BUSY, [8]
       timing receiver ready, [9] ECRs may have been missed
   * - 0x0008
     - SOURCE_ID
     - RW
     - 0
     - fragment word H3
   * - 0x0009
     - RUN_NUMBER
     - RW
     - 0
     - fragment word H4
   * - 0x000A
     - DET_EVENT_TYPE
     - RW
     - 0
     - fragment word H8
   * - 0x000B
     - EXT_L1ID
     - RW
     - 0
     - write: ECR count [31:24] and the next Level-1 ID [23:0]; read: the
       extended Level-1 ID that the next accept will get
   * - 0x0010
     - LANE_MASK
     - RW
     - 0
     - [15:0] copy A lanes, [31:16] copy B lanes, 1 masks
   * - 0x0011
     - LANE_ALIGNED
     - R
     -
     - same layout, 1 when aligned
   * - 0x0012
     - EVENT_TIMEOUT
     - RW
     - 64
     - [7:0], ticks of 64 link cycles from the accept reaching the selectors
   * - 0x0013
     - TYPE_WINDOW
     - RW
     - 400
     - [11:0], bunch crossings from the accept
   * - 0x0014
     - REALIGN_TIMEOUT
     - RW
     - 4096
     - [15:0], microseconds after clock recovery
   * - 0x0015
     - SKEW_TIMEOUT
     - RW
     - 5
     - [2:0], ticks of 64 link cycles from the first candidate
   * - 0x0018
     - PT_LINK
     - RW
     - 16
     - [15:0]
   * - 0x0019
     - DR2_MAX
     - RW
     - 256
     - [8:0]
   * - 0x001A
     - CAL_A
     - RW
     - 64
     - [15:0]
   * - 0x001B
     - CAL_B
     - RW
     - 1024
     - [23:0]
   * - 0x001C
     - CAL_K2
     - RW
     - 144
     - [15:0]
   * - 0x0020
     - BUSY_TIME
     - R
     - 0
     - link cycles with BUSY asserted, 32 bits
   * - 0x0030 to 0x0033
     - STICKY
     - R, W clears
     - 0
     - see Sticky bits
   * - 0x0040 to 0x0067
     - COUNTERS
     - R
     - 0
     - [15:0], one per error kind, see Board counters
   * - 0x0100
     - BEND_ADDR
     - RW
     - 0
     - [9:0], increments after each BEND_DATA access
   * - 0x0101
     - BEND_DATA
     - RW
     -
     - [9:0]
   * - 0x0102
     - CAL_ADDR
     - RW
     - 0
     - [10:0], increments after each CAL_DATA access
   * - 0x0103
     - CAL_DATA
     - RW
     -
     - r [31:16], s [15:0]
   * - 0x0200 to 0x0207
     - ENGINE_CYCLES
     - R
     - 0
     - [11:0], cycle count of each engine's last event
   * - 0x0300 to 0x0307
     - SPY
     - as the spy buffer chapter gives
     -
     - the SPY block, offsets 0 to 7

Every other address reads 0, and a write to it changes nothing. The two
timeouts of the link selectors are counted in ticks of 64 link cycles (0.887
µs), and the selector chapter gives their ranges.

Board counters
--------------

There is one counter for each error kind on the whole board. A counter is 16
bits wide and wraps, so you take the difference of two reads. Each unit reports
an event as a one-cycle pulse on the port named in the table, and a port with
several sources carries one pulse per source. When several sources pulse in the
same cycle, the counter adds their number. BUSY_TIME is the only 32-bit
counter, because it counts every link cycle and 16 bits would wrap after
0.9 ms.

.. list-table:: Board counters
   :header-rows: 1

   * - Address
     - Counts
     - Port
     - Sources
   * - 0x0040
     - good frames skipped as stale
     - ``selector_pulses`` bit 0
     - 16 selectors
   * - 0x0041
     - damaged frames skipped because their ID is not E or they have no ID
       (*L* = 0)
     - ``selector_pulses`` bit 1
     - 16
   * - 0x0042
     - classified frames with a CRC or code error
     - ``selector_pulses`` bit 2
     - 16
   * - 0x0043
     - classified frames with a size error
     - ``selector_pulses`` bit 3
     - 16
   * - 0x0044
     - classified frames cut or lost
     - ``selector_pulses`` bit 4
     - 16
   * - 0x0045
     - decisions with a copy NEWER
     - ``selector_pulses`` bit 5
     - 16
   * - 0x0046
     - decisions by the skew timeout
     - ``selector_pulses`` bit 6
     - 16
   * - 0x0047
     - decisions by the event timeout
     - ``selector_pulses`` bit 7
     - 16
   * - 0x0048
     - entries offered with the link missing
     - ``selector_pulses`` bit 8
     - 16
   * - 0x0049
     - entries offered with a damaged copy kept
     - ``selector_pulses`` bit 9
     - 16
   * - 0x004A
     - lane lock losses
     - ``lock_lost``
     - 32 lanes
   * - 0x004B
     - lane frames dropped: no room when the frame would be opened, the frame
       ended before the ring opened it, or it was open or waiting at a lane
       reset
     - ``frame_dropped``
     - 32 lanes
   * - 0x004C
     - commit entries whose Level-1 ID bits did not match the router's event
     - ``entry_mismatch``
     - router
   * - 0x004D
     - datapath parity errors
     - ``datapath_error``
     - router (bit 0) and 8 engines
   * - 0x004E
     - fragments lost at a reset
     - ``fragment_lost``
     - builder
   * - 0x004F
     - trigger-type strobes with no open accept
     - ``strobe_discarded``
     - timing unit
   * - 0x0050
     - accepts whose trigger type was missing
     - ``type_missing``
     - timing unit
   * - 0x0051
     - accepts discarded while the board was not running
     - ``accept_discarded``
     - timing unit
   * - 0x0052
     - resynchronizations (entries into the hold)
     - ``resync_entered``
     - timing unit
   * - 0x0053
     - bunch clock losses
     - ``clock_lost``
     - clock core
   * - 0x0054
     - clock switches that had to be forced
     - ``switch_forced``
     - clock core
   * - 0x0055
     - calibration table writes ignored because RUN was set
     - ``cal_write_ignored``
     - table copies
   * - 0x0056, 0x0057
     - corrected and uncorrectable lane ring words
     - ``ring_single``, ``ring_double``
     - 16 selectors
   * - 0x0058, 0x0059
     - staging words, the same
     - ``staging_single``, ``staging_double``
     - 8 engines
   * - 0x005A, 0x005B
     - accumulator words
     - ``accumulator_single``, ``accumulator_double``
     - 8 engines
   * - 0x005C, 0x005D
     - output buffer words
     - ``outbuf_single``, ``outbuf_double``
     - 8 engines (bits 0 to 7) and the builder (bit 8)
   * - 0x005E, 0x005F
     - track payload words
     - ``payload_single``, ``payload_double``
     - 8 engines
   * - 0x0060, 0x0061
     - calibration table words
     - ``table_single``, ``table_double``
     - 2 table copies
   * - 0x0062, 0x0063
     - bend table words
     - ``bend_single``, ``bend_double``
     - router
   * - 0x0064, 0x0065
     - output FIFO and length FIFO words
     - ``output_fifo_single``, ``output_fifo_double``
     - builder (bit 0 output, bit 1 length)
   * - 0x0066, 0x0067
     - accept queue, L1A FIFO and type FIFO words
     - ``trigger_single``, ``trigger_double``
     - timing unit

A RAM counter counts every corrected or uncorrectable word that a reader
decodes, whether the read was the owner's or a scrub read. The spy FIFO and the
SRAM are decoded on the SRAM clock, so the spy buffer counts their words itself
in SRAM-domain status word 1, which you read through the SPY block. Every port
is on the link clock, so a unit that decodes on another clock (the builder's
output FIFO and length FIFO, read on the bunch clock) must bring its pulses
across first.

SOFT_RESET bit 8 clears every counter, BUSY_TIME included, in the link cycle
after the write strobe. A link-domain reset clears them too.

Sticky bits
-----------

A sticky bit is set by the first error of its kind and stays set until you
clear its register. Any write to a sticky register clears the whole register,
whatever the data.

.. list-table:: Sticky registers
   :header-rows: 1

   * - Address
     - Name
     - Bit *n* is set by
   * - 0x0030
     - LANE_LOCK_LOST
     - ``lock_lost`` of lane *n* (copy A lanes in [15:0], copy B lanes in
       [31:16], as in LANE_MASK)
   * - 0x0031
     - LANE_FRAME_DROPPED
     - ``frame_dropped`` of lane *n*
   * - 0x0032
     - COPY_FAILED
     - ``copy_failed[0]`` of selector *n* in bit *n*, ``copy_failed[1]`` of
       selector *n* in bit 16 + *n*: the copy's outcome was not GOOD, or one
       of its frames was skipped (the selector chapter gives the rule)
   * - 0x0033
     - LINK_FAILED
     - ``link_failed`` of selector *n* in bit *n*: an entry was offered with
       the link missing or a damaged copy kept. Bits [31:16] read 0.

Scrub pacing
------------

The bank sends one pulse on ``scrub_tick`` every 1,024 link cycles (14.2 µs)
to every unit that owns a block RAM on the link clock. On each tick the owner
takes one scrub step: in the next cycle in which its read port is idle it reads
the next word, and if the word has a single error it writes the corrected word
back. Crossing RAMs (lane rings, L1A and type FIFOs, output and length FIFOs,
spy FIFO) have their two ports on different clocks and are corrected when they
are read.

The largest block RAM on the link clock holds 1,024 words (a calibration table
copy, 2,048 entries in 1,024 words of 72 bits, or the bend table). At one
word per tick it is covered in 1,024 × 1,024 cycles, 14.5 ms at 72.144 MHz,
against the specification's 100 ms. An owner whose read port stays busy
across ticks takes one step for all the ticks it missed, so the bound holds as
long as it takes a step on at least one tick in six. The tick counter is a
single register, because an upset in it only moves one tick.

Spy block
---------

The SPY block (0x0300 to 0x0307) belongs to the spy buffer, whose chapter
gives its registers. The bank passes every access through: the offset is
address bits [2:0], a write is passed in the cycle of the SPI write strobe
with its data, and a read is passed in the cycle in which the bank samples
``spy_read_data``.

Where host accesses meet updates
--------------------------------

.. list-table:: Outcomes
   :header-rows: 1

   * - Requests
     - Outcome
   * - Read of a counter while it counts
     - The read returns copy A of the counter in the cycle of the read
       strobe, all 16 bits from that cycle. A pulse reaches copy A two link
       cycles after it arrives at the bank's port, so a pulse that arrives
       in the cycle before the strobe or later is seen by the next read.
   * - Counter clear (SOFT_RESET bit 8) while pulses arrive
     - Pulses that arrived at the port up to two cycles before the write
       strobe are cleared. Pulses from the cycle before the strobe on are
       counted after the clear.
   * - Write of a sticky register while its errors arrive
     - The register clears one link cycle after the write strobe. A pulse
       that arrives in the cycle of the write strobe or later stays set.
   * - Read of a sticky register while its errors arrive
     - The read returns the register in the cycle of the read strobe. A
       pulse reaches it two cycles after it arrives.
   * - Write of a configuration register
     - The new value takes effect one link cycle after the write strobe. See
       the interface page for writes while CONTROL.RUN is 1.
   * - Read of BEND_DATA or CAL_DATA
     - The entry at the address is sampled in the cycle of the read strobe,
       and the address steps two cycles later.

Ports
-----

.. list-table:: reg_bank ports
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst_tmr[2:0]``, ``rst``
     - in
     - link clock, reset copies and voted reset
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
     - in, in, in, out
     - SPI pins, ``spi_miso`` from a register
   * - ``run``, ``busy_force``, ``spy_enable``, ``spy_freeze``
     - out
     - CONTROL bits
   * - ``source_id``, ``run_number``, ``det_event_type``, ``lane_mask`` (32 bits each)
     - out
     - configuration
   * - ``event_timeout[7:0]``, ``skew_timeout[2:0]``, ``type_window[11:0]``,
       ``realign_timeout[15:0]``
     - out
     - configuration
   * - ``engine_config[3]`` (``engine_config_t``)
     - out
     - the three copies of PT_LINK, DR2_MAX, CAL_A, CAL_B and CAL_K2, voted
       at each engine
   * - ``soft_reset[4:0]``, ``counters_clear``
     - out
     - one-cycle pulses, registered
   * - ``clock_loss_clear``, ``ext_l1id_write``, ``ext_l1id_data[31:0]``
     - out
     - one-cycle pulses and the written word
   * - ``ext_l1id_next[31:0]``
     - in
     - EXT_L1ID read value
   * - ``bend_write``, ``bend_address[9:0]``, ``bend_write_data[9:0]``,
       ``bend_read_data[9:0]``
     - out, out, out, in
     - bend table window
   * - ``cal_write``, ``cal_address[10:0]``, ``cal_write_data[31:0]``,
       ``cal_read_data[31:0]``
     - out, out, out, in
     - calibration table window
   * - ``spy_offset[2:0]``, ``spy_write``, ``spy_write_data[31:0]``,
       ``spy_read``, ``spy_read_data[31:0]``
     - out, out, out, out, in
     - SPY block, to ``reg_offset``, ``reg_write``, ``reg_write_data``,
       ``reg_read`` and ``reg_read_data`` of the spy buffer
   * - ``status[31:0]``, ``lane_aligned[31:0]``
     - in
     - STATUS and LANE_ALIGNED
   * - ``engine_cycles[8][11:0]``
     - in
     - ENGINE_CYCLES
   * - ``busy_cycles[31:0]``
     - in
     - BUSY_TIME, counted in the timing unit
   * - ``selector_pulses[16][9:0]``, ``copy_failed[16][1:0]``,
       ``link_failed[15:0]``
     - in
     - each selector's ``count_pulse``, ``sticky_copy`` and ``sticky_link``
   * - ``lock_lost[31:0]``, ``frame_dropped[31:0]``
     - in
     - lane pulses, bit *n* for lane *n*
   * - ``entry_mismatch``, ``datapath_error[8:0]``, ``fragment_lost``
     - in
     - router, router and engines, builder
   * - ``strobe_discarded``, ``type_missing``, ``accept_discarded``,
       ``resync_entered``
     - in
     - timing unit
   * - ``clock_lost``, ``switch_forced``, ``cal_write_ignored``
     - in
     - clock core and table copies
   * - ``ring_single[15:0]``, ``ring_double[15:0]``, ``staging_single[7:0]``,
       ``staging_double[7:0]``, ``accumulator_single[7:0]``,
       ``accumulator_double[7:0]``, ``outbuf_single[8:0]``,
       ``outbuf_double[8:0]``, ``payload_single[7:0]``,
       ``payload_double[7:0]``, ``table_single[1:0]``, ``table_double[1:0]``,
       ``bend_single``, ``bend_double``, ``output_fifo_single[1:0]``,
       ``output_fifo_double[1:0]``, ``trigger_single``, ``trigger_double``
     - in
     - RAM errors by kind, see Board counters
   * - ``scrub_tick``
     - out
     - one-cycle pulse every ``SCRUB_PERIOD`` (1,024) link cycles

Every input pulse is registered in the bank before it is counted, so a source
may drive it from logic.

Protected state
---------------

.. list-table:: Triplicated bits of the bank
   :header-rows: 1

   * - Class
     - Registers
     - Bits
   * - configuration
     - CONTROL 4, SOURCE_ID 32, RUN_NUMBER 32, DET_EVENT_TYPE 32,
       LANE_MASK 32, EVENT_TIMEOUT 8, SKEW_TIMEOUT 3, TYPE_WINDOW 12,
       REALIGN_TIMEOUT 16, PT_LINK 16, DR2_MAX 9, CAL_A 16, CAL_B 24,
       CAL_K2 16
     - 252
   * - pointers
     - BEND_ADDR 10, CAL_ADDR 11
     - 21
   * - port state
     - SPI bit count 7, command and strobes 21, write strobe stage 1
     - 29
   * - monitoring counters
     - 40 counters of 16 bits
     - 640
   * - sticky bits
     - 3 per lane, 1 per link
     - 112
   * - total
     -
     - 1,054

The single flip-flops are the SPI pin synchronizers and shift register, the
registered write decodes (each gated by the triplicated write strobe), the
pulse and pulse-count registers in front of the counters, the registered read
word and the scrub tick counter. Each is reloaded in every cycle or holds
transfer data, so an upset there changes one transfer, one cycle's count or
one tick. The bank and the timing unit hold 1,528 protected bits together,
above the plan's 1,300, because the 40 error kinds of the specification take
640 bits on their own.

Resources and timing
--------------------

The bank (``reg_bank``, ``spi_slave`` and ``pulse_counter``) was synthesized
alone and placed and routed out of context, from the repository root, with
these commands::

   yosys -p "read_slang -D SYNTHESIS flow/tmr_cells_bb.sv flow/pins/io_cells_bb.sv \
             $FILES --top reg_bank; synth_ecp5 -top reg_bank -json reg_bank.json; stat"
   nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 96 \
                --seed S --json reg_bank.json

``$FILES`` is ``rtl/pkg/pf_pkg.sv``, the shared cells in ``rtl/common``
(``ecc_pkg``, ``tmr_pkg``, ``tmr_reg``, ``sync_level``, ``reset_sync_tmr``,
``ecc_ram``, which declares the LUT4 cell, ``async_fifo_tmr``),
``rtl/timing/event_counter.sv`` (which declares the carry cell) and the three
files of ``rtl/regbank``. COMB is LUT4 + 2 × CCU2C + 6 × TRELLIS_DPR16X4. The
previous version is the bank of the first plan, with its per-lane and
per-selector counters, run with the same commands on the same shared cells.
The column at a 20 ns target was made with ``scratchpad -set abc9.D 20000``
ahead of ``synth_ecp5``, which removes the noise of the delay-driven mapping.
Neither version uses an EBR or a multiplier.

.. list-table:: reg_bank results (budget 3,400 logic cells)
   :header-rows: 1

   * - Version
     - LUT4
     - CCU2C
     - FF
     - COMB
     - COMB at a 20 ns target
     - Fmax, seeds 1, 2 and 3
   * - previous
     - 2,955
     - 111
     - 1,570
     - 3,177
     - 3,158
     - 104.5, 99.3, 99.1 MHz
   * - this
     - 2,290
     - 476
     - 3,944
     - 3,242
     - 3,239
     - 111.9, 122.8, 113.3 MHz

The counters take about 1,300 logic cells and 2,300 flip-flops. Each one is a chain of eight carry
cells that votes its upper bits inside the cells, with the clear on input A as
in ``event_counter``, and adds the pulse count to its low bits after a vote
cell of their own, because those carry cells have no input left for the clear.
The pulse count is built as cells too: one LUT4 per output bit of each group of
four pulses, then a tree of carry-chain adders. Left to ABC, a count of 32
pulses took 112 logic cells and a count of 8 took 27, against 58 and 10 now.
``sim/unit/regbank/run.sh`` proves the cell views of ``pulse_sum`` and
``vote_add`` equal to their simulation views with a Yosys SAT run at every
size the bank uses.

The read selection takes about one LUT4 for every two readable bits, as in the
previous version. It is now registered in two stages: each page's word is
registered in the cycle after the read strobe, and the pages are combined into
the port's read register in the next cycle. The counters are read from copy A,
so the read path of a counter starts at a flip-flop instead of at the end of
its carry chain. Before these two changes the slowest path ran from the
counter clear through a carry chain and the whole selection into the port, and
the bank reached 82 to 88 MHz on the same three seeds.

All 40 counters share one triplicated cell, and so do the 112 sticky bits,
because every cell keeps one LUT4 for the post-synthesis copy count. That saved
about 120 logic cells. The lane status page of the first plan (three 8-bit
counters and the DELAYF tap of each lane) and the selector page (six 16-bit
counters per link) are gone, which removed about 2,500 readable bits.
