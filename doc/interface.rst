Interface
=========

This page gives everything you can see at the board's ports and registers:
every top-level port with its site, bank, I/O standard, direction and clock,
the register map, and the outcome wherever two requests can meet on one
address or resource. The data formats on the links are in the formats chapter
of the specification, and the pin and bank plan explains how the sites were
chosen.

Ports
-----

Every synchronous input and output goes through its I/O register. The 32 lane
inputs are LVDS pairs in which only the true pin is a port, because the
complement pin belongs to the same input buffer. The complement sites are in
the pin and bank plan.

.. list-table:: Port groups
   :header-rows: 1

   * - Group
     - Ports
     - Bank
     - Standard
   * - Copy A lanes
     - LANE_A_P[15:0]
     - 6
     - LVDS, 100 Ω on-chip termination
   * - Copy B lanes
     - LANE_B_P[15:0]
     - 3
     - LVDS, 100 Ω on-chip termination
   * - Timing receiver
     - TTC_CLK, TTC_L1A, TTC_ECR, TTC_BCR, TTC_TTYPE[7:0], TTC_TTYPE_STB,
       TTC_READY
     - 0
     - LVCMOS33
   * - Local oscillator
     - OSC_CLK
     - 0
     - LVCMOS33
   * - Host
     - SPI_SCLK, SPI_CS_N, SPI_MOSI, SPI_MISO, BUSY, RESET_N
     - 0
     - LVCMOS33
   * - Output link
     - UD[31:0], UCTRL_N, UWEN_N, UCLK, URESET_N, LFF_N, LDOWN_N
     - 1
     - LVCMOS33
   * - Spy SRAM
     - SRAM_DQ[71:0], SRAM_A[20:0], SRAM_CE_N, SRAM_WE_N, SRAM_OE_N,
       SRAM_ADV_N, SRAM_CKE_N, SRAM_ZZ, SRAM_BW_N[1:0], SRAM_CLK[1:0]
     - 6, 3, 7, 2, 4
     - LVCMOS25

.. include:: interface_ports.inc

Output link
~~~~~~~~~~~

UD, UCTRL_N and UWEN_N change on the rising edge of the bunch clock. UCLK is
that clock forwarded through an output DDR cell that holds it low in the first
half of each period, so UCLK rises in the middle of each word. The link source
samples the words on the rising edge of UCLK, with about half a bunch period
of setup and of hold (the Output link timing budget below gives the margins).
UWEN_N is low for every word written.
UCTRL_N is low on the first (0xB0F00000) and the last (0xE0F00000) word of
each fragment only, decided by position from the fragment-length FIFO. When
LFF_N goes low, at most two more words follow, because LFF_N passes through an
input register and the read pipeline. URESET_N is low while the output side is
in reset. LDOWN_N low stops the output in the same way as LFF_N.

Output link timing budget
~~~~~~~~~~~~~~~~~~~~~~~~~

The bunch period is *T* = 24.95 ns and its high time is *H*. Let *F* be a
rising edge of the bunch clock at the I/O cells of bank 1. A word leaves its
output register at *F*, and UCLK rises at *F* + *H*, because the ODDRX1F
passes D1 on the falling edge. Both paths start from the same clock network in
one bank and end in the same kind of LVCMOS33 buffer, so the clock insertion
and the buffer delay cancel, and only the difference of the two I/O cells and
the skew remain.

.. list-table:: Output link figures
   :header-rows: 1

   * - Figure
     - Value
   * - output register to buffer (UD, UCTRL_N, UWEN_N)
     - 1.11 ns (Trellis timing database, speed grade 7)
   * - ODDRX1F to buffer (UCLK)
     - 0.86 to 0.87 ns (Trellis timing database, speed grade 7)
   * - LVCMOS33 output buffer
     - 1.90 to 2.43 ns (Trellis timing database, speed grade 7)
   * - LVCMOS33 input buffer, input register setup and hold (LFF_N, LDOWN_N)
     - 0.96 to 1.06 ns, 0.38 ns, 0.29 ns (Trellis timing database, speed
       grade 7)
   * - bunch clock high time *H*
     - 45% to 55% of *T*, 11.23 to 13.72 ns (assumed, timing receiver and
       oscillator)
   * - skew between UCLK and any output at the mezzanine
     - ±0.7 ns (assumed, clock network, buffer and trace matching)
   * - board flight, each way
     - 1.0 ns (assumed)
   * - mezzanine setup, hold on the rising edge of UCLK
     - 3.0 ns, 1.0 ns (assumed)
   * - mezzanine clock to LFF_N and LDOWN_N after a rising edge of UCLK
     - 1.0 to 3.0 ns (assumed)

At the mezzanine the setup slack of a word is 11.23 + 0.86 − 1.11 − 0.7 − 3.0
= 7.28 ns, and its hold slack is 24.95 − 13.72 + 1.11 − 0.87 − 0.7 − 1.0 =
9.77 ns.

LFF_N and LDOWN_N are taken by their input registers at the first rising edge
of the bunch clock after the UCLK edge that launched them, *T* − *H* later.
The latest arrival is *F* + 13.72 + 0.87 + 2.43 + 1.0 + 3.0 + 1.0 + 1.06 ns,
and the register needs it by *F* + *T* − 0.38 ns, which leaves 1.5 ns of
setup. The hold slack is 17.66 ns. The setup slack reaches zero at a mezzanine
clock to output of 4.5 ns. A slower LFF_N, or one not launched from UCLK, can
leave its input register metastable, so you must confirm that figure for the
mezzanine in use. None of these figures has been measured.

Timing receiver
~~~~~~~~~~~~~~~

TTC_L1A, TTC_ECR, TTC_BCR, TTC_TTYPE and TTC_TTYPE_STB are sampled on the
rising edge of the bunch clock and are one bunch crossing long. The trigger
type of an accept may arrive on its strobe at any time within TYPE_WINDOW
crossings after the accept. BUSY is asserted high.

Spy SRAM
~~~~~~~~

Every SRAM pin is driven from its I/O register on the SRAM clock, and
SRAM_CLK[1:0] are that clock forwarded inverted, so the devices sample half a
cycle after the FPGA launches. While the SRAM domain is in reset, SRAM_CE_N,
SRAM_WE_N, SRAM_OE_N, SRAM_CKE_N, SRAM_ZZ and SRAM_BW_N are high (devices
deselected and asleep), SRAM_ADV_N is low, SRAM_A is zero, SRAM_DQ is released
and SRAM_CLK is low. After every reset of the domain, the board reset included,
SRAM_OE_N, SRAM_CKE_N and SRAM_ZZ go low, and the controller waits 1,024 SRAM
cycles and writes the blank word to every address (20.9 ms) before it stores
captures. The access protocol and the timing budget are in the spy buffer
chapter.

Registers
---------

The register map, the SPI transaction, the board counters and the sticky bits
are given in the register bank chapter of the specification. Every
configuration register, counter and sticky bit is triplicated.

Where requests meet
-------------------

.. list-table:: Outcomes
   :header-rows: 1

   * - Requests
     - Outcome
   * - Host write of the calibration or bend table against an engine or
       router lookup
     - Table writes are accepted only while CONTROL.RUN is 0. Clearing RUN
       only stops the router from starting new events, and the events
       already placed run on through the engines. A calibration write while
       they run gives each of their lookups either the old or the new entry.
       A calibration write while RUN is 1 is ignored and counted (0x0055).
       Every bend write made while RUN is 0 is applied, in order, and
       each track of an event still being placed sees either the old or
       the new entry. A bend write while RUN is 1 is dropped.
   * - Host write of a table word against the scrubber's read and write-back
       of the same word
     - The host write wins. A scrub write-back of a word that the host has
       written since the scrub read it is dropped, because the host's data is
       newer.
   * - Host read of a table entry
     - The entry at BEND_ADDR or CAL_ADDR is read. Reads while RUN is 1
       return the current contents, and the order against engine lookups is
       free because reads change nothing.
   * - SPI read of a counter that is counting
     - The whole value is sampled in the link cycle of the read strobe, two or
       three link cycles after the SPI_SCLK edge that ends the command word,
       so it is consistent. An event reaches a board counter two link cycles
       after its pulse reaches the register bank, and a later event appears
       at the next read.
   * - SOFT_RESET bit 8 while events are counted
     - Every counter clears one link cycle after the write strobe. Events
       whose pulses reach the register bank from the cycle before the strobe
       on are counted after the clear.
   * - Write of a sticky register while its errors occur
     - The register clears one link cycle after the write strobe. An error
       whose pulse reaches the register bank in the cycle of the strobe or
       later stays set, so no error is lost between your read and your
       clear if you clear after reading.
   * - Spy host read against spy write and scrub
     - The outcomes are given in the spy buffer chapter. Set
       CONTROL.SPY_FREEZE and wait for the stream to drain before you read a
       consistent snapshot.
   * - ECR during an event in flight
     - ECR is queued with the accepts in order. Events accepted before the ECR
       keep their Level-1 ID and ECR count, and the first accept after it gets
       Level-1 ID 0 and the incremented count.
   * - Soft reset of one clock domain during traffic
     - Given per domain in the table below. In every case the crossing FIFOs
       of that domain reset as one unit and refuse transfers until both sides
       are out of reset.
   * - Lane mask set mid-frame
     - The open frame ends with *lost* set. The copy's outcome is CUT if the
       selector reads that frame before it sees the mask, and DOWN if it
       sees the mask first. The other copy serves the event.
   * - Lane mask cleared mid-frame
     - The lane starts delivering at its next K27.7.
   * - Both copies of a Level-1 ID complete in the same cycle
     - The order is given in the link selector chapter.
   * - Host write of EXT_L1ID while accepts arrive
     - The write sets the ECR count and the Level-1 ID of the next accept
       counted after it in the link domain, and clears the ECR-missed flag.
   * - Host write of any other configuration register (PT_LINK, DR2_MAX,
       CAL_A, CAL_B, CAL_K2, EVENT_TIMEOUT, SKEW_TIMEOUT, TYPE_WINDOW,
       REALIGN_TIMEOUT, SOURCE_ID, RUN_NUMBER, DET_EVENT_TYPE) while
       CONTROL.RUN is 1
     - The new value takes effect one link-clock cycle after the SPI write
       strobe. An event in flight at that cycle may be processed partly with
       the old and partly with the new value, so its fragment is outside the
       model. Write these registers with RUN at 0, or discard the events in
       flight at the write.

A soft reset is written through SOFT_RESET. The reset request is asserted in
the link cycle after the write and released by the domain's own three-stage
synchronizer, so the domain is held for about four cycles of its clock. A reset of one domain alone has these outcomes:

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Domain
     - Outcome
   * - link (SOFT_RESET bit 1, or the link PLL unlocked)
     - Every register of the register bank returns to its reset value,
       configuration and counters included, so you must write the
       configuration, the lane masks and EXT_L1ID again. Pending accepts, trigger types and link
       frames are discarded, BUSY is held from the release until the first
       ECR that arrives once the link domain is ready, and the board resumes
       at that ECR. A fragment being sent is cut and counted in 0x004E, and
       the fragment being built is lost. The SPI port accepts a command in the
       first link cycle after the release.
   * - bunch (SOFT_RESET bit 0, or the clock switch)
     - Pending accepts and trigger types are discarded, BUSY is held until the
       next ECR once the domain is ready, and the board resumes there. An
       accept in the first bunch cycle after the release is stored and then
       discarded with the others, and counted in 0x0051. A fragment being
       built is abandoned and counted in 0x004E. A fragment cut on the output
       side by this reset is not counted.
   * - left or right lanes (SOFT_RESET bit 2 or 3)
     - The sixteen lanes of that side realign. Their aligned level falls
       without a lock loss, so none is counted. The rings of that side are
       cleared, and the selectors count those copies as down, so the other
       copy of each link serves its events and BUSY is not raised. An event
       whose kept copy is cleared while the router reads it is sent with its
       datapath error bit set (S0 bit 19). The lanes of the other side stay
       aligned.
   * - SRAM (SOFT_RESET bit 4, or the SRAM PLL unlocked)
     - The SRAM pins take their reset state, and after the release the
       devices are woken and initialized again, so the spy buffer restarts
       empty. An open capture, and every capture that finds the spy FIFO
       full during the initialization, is dropped and counted, and a host
       fetch in flight is lost. Data taking is not affected and BUSY is not raised.

