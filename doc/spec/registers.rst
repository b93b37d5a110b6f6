Register map
============

The host reaches the registers over SPI (mode 0, MSB first). A transaction is
64 bits with SPI_CS_N low: a command word, then a data word. Command bit 31 is 1
for a read and 0 for a write, bits [30:16] are zero and bits [15:0] are the
register address. On a write the data word comes on SPI_MOSI. On a read
SPI_MISO carries the data word. SPI_SCLK must not exceed 6 MHz, because the port
samples it on the 72.144 MHz link clock.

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
     - 0x00010000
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
       extended Level-1 ID the next accept will get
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
     - FRAME_TIMEOUT
     - RW
     - 2048
     - link cycles from the accept, [15:0]
   * - 0x0013
     - TYPE_WINDOW
     - RW
     - 400
     - bunch cycles from the accept, [11:0]
   * - 0x0014
     - REALIGN_TIMEOUT
     - RW
     - 4096
     - microseconds after clock recovery, [15:0]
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
   * - 0x0020 to 0x002F
     - COUNTERS
     - R
     - 0
     - see the counter table, cleared by SOFT_RESET bit 8
   * - 0x0200 to 0x0207
     - ENGINE_CYCLES
     - R
     - 0
     - cycle count of each engine's last event
   * - 0x0400 to 0x047F
     - LANE_STATUS
     - R
     - 0
     - four words per lane *n* at 0x0400 + 4\ *n*: code errors, CRC errors,
       lock losses (8 bits each, saturating), chosen DELAYF tap
   * - 0x0600 to 0x067F
     - SELECTOR_COUNTERS
     - R
     - 0
     - six 16-bit saturating counters per link *n* at 0x0600 + 8\ *n*, in the
       order of the counter table in the link selector chapter

.. list-table:: Counters
   :header-rows: 1

   * - Address
     - Counts
   * - 0x0020
     - fragments built
   * - 0x0021
     - fragments abandoned by a flush
   * - 0x0022
     - partial fragments dropped at the output
   * - 0x0023
     - region blocks with an error
   * - 0x0024
     - link-clock cycles with BUSY asserted
   * - 0x0025
     - trigger-type strobes discarded (no open accept)
   * - 0x0026
     - accepts whose trigger type was missing
   * - 0x0027
     - accepts discarded while waiting for an ECR
   * - 0x0028
     - resynchronizations (clock loss or reset)
   * - 0x0029
     - cycles with a corrected RAM word
   * - 0x002A
     - cycles with an uncorrectable RAM word
   * - 0x002B
     - cycles with a datapath parity or residue error
   * - 0x002C
     - calibration table writes ignored because RUN was set
   * - 0x002D
     - bunch clock losses
   * - 0x002E
     - clock switches that had to be forced
   * - 0x002F
     - reserved, reads 0

A counter is sampled in the link-clock cycle after the command word of the
read, so the value you read is consistent across its 32 bits. Counts that
arrive after that cycle appear at the next read. Counters of the form
"cycles with" count one per link-clock cycle in which any source reports the
event.

The two RAM counters take the error pulses of the RAMs read on the link clock:
the read side of the lane FIFOs, the selectors' event FIFOs and queues, the
timing unit's FIFOs, the bend table, every memory of every engine (scrub reads
included) and both calibration table copies. The builder's output and length
FIFOs are read on the bunch clock, and their errors are not counted.

Address 0x002F is reserved and reads 0. No unit compares the three copies of
its triplicated registers, because the comparison would cost about one LUT4
per protected bit, so there is no count of copies out of step. The vote masks
and repairs every single upset without it. SOFT_RESET bit 8 clears every
counter one link-clock cycle after the write.

Resources and timing
--------------------

The register bank (``reg_bank`` with ``spi_slave``) was synthesized alone
and placed and routed out of context, from the repository root, with these
commands::

   yosys -p "read_slang -D SYNTHESIS flow/tmr_cells_bb.sv flow/pins/io_cells_bb.sv \
             $FILES --top reg_bank; \
             synth_ecp5 -top reg_bank -json reg_bank.json; stat"
   nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 96 \
                --seed S --json reg_bank.json

``$FILES`` is ``rtl/pkg/pf_pkg.sv``, the shared cells in ``rtl/common``
(``ecc_pkg``, ``tmr_pkg``, ``tmr_reg``, ``ecc_ram``, which declares the LUT4
cell), ``rtl/timing/event_counter.sv``, ``rtl/regbank/spi_slave.sv`` and
``rtl/regbank/reg_bank.sv``. COMB is LUT4 + 2 × CCU2C + 6 × TRELLIS_DPR16X4,
the share of the device's 83,640 logic cells. Both versions were synthesized
with the same shared cells, and neither uses an EBR or a multiplier.

.. list-table:: reg_bank results
   :header-rows: 1

   * - Version
     - LUT4
     - CCU2C
     - FF
     - COMB
     - COMB at a 20 ns target
     - Fmax, seeds 1 to 4
   * - previous
     - 3,759
     - 111
     - 1,548
     - 3,981
     - 3,449
     - 98.8, 111.2, 105.8 and 101.3 MHz
   * - this
     - 3,020
     - 111
     - 1,532
     - 3,242
     - 3,121
     - 99.7, 96.3, 102.5 and 95.7 MHz

Yosys maps the logic with ABC9 against the unit's own critical path, so the
COMB figure can move by a few hundred cells after a small change elsewhere in
the unit. The column at a 20 ns target was made with
``scratchpad -set abc9.D 20000`` ahead of ``synth_ecp5``, which leaves the
mapper free to save area, and it shows the change with that noise removed. The
Fmax of the previous version was measured when it was committed and was not
run again.

Most of the bank is the read multiplexer, because about 3,500 register bits
can be read. The selection is built as follows:

* The lane page and the counter page are selected by ``page_mux`` cells (four
  LUT4, two PFUMX and one L6MUX21 per eight inputs).
* The selector page is split into words 0 to 3 of every link (a 64-way
  ``page_mux``) and words 4 and 5 (a 32-way one), so neither tree has the
  empty inputs of words 6 and 7.
* The sixteen small-page registers that can change are packed into a wide
  group of eight 32-bit words and a narrow group of eight 16-bit words, each
  selected by one eight-way ``page_mux``. BOARD_ID and FW_VERSION are added as
  constants.
* The pages are combined on address bits [10:8], and one decode of the upper
  address bits zeroes every address outside the map.

The SPI port loads the selected word into its shift register in the read
strobe cycle, which is the cycle in which the previous version sampled it
into a separate 32-bit register. The sampling cycle is therefore unchanged,
but the read selection now ends at the shift register. On seed 4, which
misses 96 MHz, the slowest path (10.45 ns, 7.1 ns of it routing) runs from the
registered counter clear down a pulse counter's carry chain and through the
counter page into the shift register.

The write enables of the thirteen configuration registers are registered, so
a written value takes effect one link-clock cycle after the write strobe. The
written word stays in the port's shift register until the next transaction.
With the address decode off the reload path, every configuration bit takes
two LUT4 (the vote and the reload), where the delay-driven mapping had used
three. The enable registers are single flip-flops, so each is gated by a
triplicated copy of the write strobe taken in the same cycle. An upset in an
enable register can therefore write only in the cycle that follows a real
write strobe. The SPI port keeps its command (the read bit and the 16 address
bits) and both strobes in one triplicated register, so an upset in the port
cannot start a write or send one to another address. The shift register of
the data word and the pin synchronizers are single flip-flops: an upset in
the data word during a write changes the value written, and an upset in the
clock synchronizer can add or drop a bit of the transaction in progress.

The bank stays above the requirements' estimate of 3,000 LUT4, which also
covers the RAM scrubber. The read selection needs at least one LUT4 per two
readable bits with these cells (about 1,700), the 278 configuration bits
take two LUT4 each (556) and the six pulse counters take 204, before the SPI
port and the decode. Its flip-flops cannot drop below about 1,430, the three
copies of the 278 configuration bits and of the six pulse counters (32 bits
and a held event each).
