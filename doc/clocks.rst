Clock and reset plan
====================

The image runs on six kinds of clock. Two 40.08 MHz inputs enter on primary
clock pins of bank 0, the bunch clock from the timing receiver (TTC_CLK on
PCLKT0_0) and the local oscillator (OSC_CLK on PCLKT0_1). Every other clock
is made by one of the four PLLs of the device. The lanes are clocked from the
bunch clock, because the front ends are mesochronous to it. The link and SRAM
clocks come from the oscillator, so protected state and scrubbing keep
running when the bunch clock is lost.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Contents
   * - bunch
     - 40.08 MHz
     - DCSC between TTC_CLK and OSC_CLK (``u_switch`` in ``clock_core``)
     - timing receiver, BUSY pin, trigger FIFO write ports, output link,
       output and length FIFO read ports
   * - osc
     - 40.08 MHz nominal
     - OSC_CLK through a DCCA
     - clock-loss detector and switch, lane start-up sequencers, reference of the link and SRAM PLLs
   * - lane ECLK left and right
     - 240.48 MHz
     - EHXPLLL per side from TTC_CLK, through ECLKSYNCB
     - IDDRX2F only
   * - lane SCLK left and right
     - 120.24 MHz
     - CLKDIVF (DIV "2.0") of that side's ECLK
     - IDDRX2F outputs, lane receivers, ring write ports
   * - link
     - 72.144 MHz
     - EHXPLLL from OSC_CLK, through a DCCA
     - ring read ports, selectors, router, engines, builder, timing unit's
       link half, spy capture, register bank
   * - sram
     - 100.2 MHz
     - EHXPLLL from OSC_CLK, through a DCCA
     - spy FIFO read port, SRAM controller, SRAM_CLK[1:0] through ODDRX1F

PLL settings
------------

The output frequency is f_in × CLKFB_DIV / CLKI_DIV with the feedback taken
from CLKOP, and the VCO runs at the output frequency times CLKOP_DIV. Every
VCO lies inside the 400 to 800 MHz range. CLKOP_CPHASE is CLKOP_DIV − 1,
which places CLKOP at 0°. Each PLL is tied to a site with a ``BEL`` attribute,
so that the lane PLLs sit in the lower corners next to their edge clocks.

.. list-table:: PLL settings
   :header-rows: 1

   * - PLL
     - Site
     - CLKI_DIV
     - CLKFB_DIV
     - CLKOP_DIV
     - PFD
     - VCO
     - CLKOP
   * - lane left (``u_left.u_pll``)
     - EHXPLL_LL
     - 1
     - 6
     - 2
     - 40.08 MHz
     - 480.96 MHz
     - 240.48 MHz
   * - lane right (``u_right.u_pll``)
     - EHXPLL_LR
     - 1
     - 6
     - 2
     - 40.08 MHz
     - 480.96 MHz
     - 240.48 MHz
   * - link (``u_clocks.u_link_pll``)
     - EHXPLL_UL
     - 5
     - 9
     - 10
     - 8.016 MHz
     - 721.44 MHz
     - 72.144 MHz
   * - SRAM (``u_clocks.u_sram_pll``)
     - EHXPLL_UR
     - 2
     - 5
     - 6
     - 20.04 MHz
     - 601.2 MHz
     - 100.2 MHz

``ecppll -i 40.08 -o 72.144 --clkout1 100.2`` (Project Trellis 1.4) puts both
outputs on one 577.152 MHz VCO and gives 115.43 MHz instead of 100.2 MHz, which
confirms that the link and SRAM clocks need a PLL each. ``ecppll`` chooses
CLKI_DIV 9 and CLKFB_DIV 54 for the lane clock. The plan uses 1 and 6, which
give the same frequency with a 40.08 MHz phase detector instead of 4.45 MHz.
The filter attributes (``ICP_CURRENT``, ``LPF_RESISTOR``,
``MFG_ENABLE_FILTEROPAMP``, ``MFG_GMCREF_SEL``) are the values ``ecppll``
writes.

Lane edge clocks
----------------

Each side has one EHXPLLL, one ECLKSYNCB and one CLKDIVF, and its sixteen
lanes sit in one bank (bank 6 left, bank 3 right), so that one ECLK serves
them. A lane is an LVDS input buffer (IB on the P pin), a DELAYF and an
IDDRX2F. The IDDRX2F samples on both ECLK edges and hands four bits to the
fabric on every SCLK edge. Q0 holds the earliest bit of the four and Q3 the
latest, and ``lane_bits[4*n+3:4*n]`` of ``lane_io_side`` carries lane *n* in
that order. The ALIGNWD inputs stay low, because word alignment is done by the
bit-slip gearbox of the lane receiver.

The divider and the gearing registers must start together. ``lane_io_side``
runs the following sequence on the oscillator clock, and starts again from
the first step whenever the synchronized PLL lock drops:

1. Hold CLKDIVF and IDDRX2F in reset until LOCK has been seen for 64 osc cycles.
2. Assert STOP on the ECLKSYNCB for 8 cycles, so that ECLK stops.
3. Release the CLKDIVF and IDDRX2F resets while ECLK is stopped, and wait 8 cycles.
4. Release STOP, and after 16 more cycles assert ``ready``.

Steps 2 and 3 follow the reset synchronization described in the ECP5 and
ECP5-5G High-Speed I/O Interface technical note (FPGA-TN-02035), section on
the GDDRX2 receive interfaces. The page of that note that gives the exact
wait times could not be read here, so the wait times of 8 cycles (200 ns) are
the plan's own choice. The sequencer steps through the codes 00, 01, 11 and 10
of (released, stopped), so STOP and the gearing reset are each one voted
register bit and never a decoded term that could glitch. ``ready`` asserts
the SCLK-domain reset of the lane receivers through ``reset_sync_tmr``, and
its release is synchronous to SCLK.

Delay range
-----------

DELAYF has 128 settings (0 to 127). The architecture needs the range to cover
one unit interval, 2.08 ns at 480.96 Mb/s. The ECP5 and ECP5-5G Family Data
Sheet figure for the step could not be retrieved through the reference search
available to the team, so it is not confirmed from the data sheet. The
vendor's ECP5 simulation library models the DELAYF step as 25 ps, which gives
127 × 25 ps = 3.175 ns, or 1.53 unit intervals. The project's DELAYF model
(``sim/prim/DELAYF.sv``) uses the same 25 ps step as its ``STEP_PS``
parameter. Until the data sheet value is checked, treat the coverage of one
unit interval as open.

The model follows the documented controls. LOADN low reloads DEL_VALUE. Each
falling edge of MOVE steps the setting by one, up (more delay) with DIRECTION
low and down with DIRECTION high. CFLAG is asserted when the setting sits at
the end it is moving towards, and a MOVE there is ignored.

Bunch clock switch
------------------

The bunch domain is clocked by a DCSC whose CLK0 is TTC_CLK and whose CLK1 is
OSC_CLK, with SEL0 and SEL1 driven one-hot from the switch state. Note that
nextpnr-ecp5 0.11 takes the mode from a ``DCSMODE`` attribute and ignores the
``DCSMODE`` parameter, so the instance carries both. A small
DCSC test design placed and routed with nextpnr-ecp5 0.11 showed
``DCS0.DCSMODE POS`` in the configuration for a parameter of "NEG", and
``NEG`` once the attribute was added. The same tool stopped with an assertion
in its router (``router1.cc:445``) when the DCSC output clocked a single flip-flop,
and routed it when it clocked eight, so a bunch domain with very few loads
cannot be routed.

The DCSC's documented switching behaviour (the ECP5 and ECP5-5G sysCLOCK
PLL/DLL Design and Usage Guide, section on the dynamic clock select) could
not be read through the reference search available to the team. The switch
therefore cannot be shown free of runt pulses, and a glitch-free mode may
wait for an edge of the clock being left, which never comes when the bunch
clock has stopped. The design does not depend on either behaviour:

* The bunch domain is held in reset across every switch, from the moment the
  switch is requested until 16 osc cycles after the switched clock has been
  seen running, so a runt pulse during the switch can upset nothing.
* The switch first tries MODESEL low (the DCSMODE "NEG" handover). If three
  changes of the switched counter's top bit are not seen within 32 osc
  cycles, MODESEL is set
  high, which the plan takes to select the immediate multiplexer mode, and
  ``switch_forced`` is raised for the register bank.

The project's DCSC model (``sim/prim/DCSC.sv``) implements the pessimistic
case, in which the handover waits for an edge of the old clock, so the
fallback is exercised in simulation.

Clock-loss detection
--------------------

TTC_CLK and the switched bunch clock each clock a two-bit counter held in a
``tmr_reg`` (``u_ttc_divider`` and ``u_switched_divider``). The top bit of
every copy has its own two-flop synchronizer in the osc domain (``sync_level``
with three copies), and the vote of the three feeds the detector state in one
``tmr_reg``. Each level of the top bit lasts two bunch periods, so at least one
osc sample falls inside it at any phase between the two clocks. A toggle on
every edge would not do. Each of its levels lasts one period, and where the
edges of the two clocks meet, a few picoseconds of jitter can make every
sample read the same level, so that a running clock looks stopped.

While TTC_CLK runs, a change of the top bit is seen at least every three osc
cycles, or four when a synchronizer flop resolves late. The bunch clock is
lost when no change has been seen for 12 osc cycles (``LOST_CYCLES``). A
stopped TTC_CLK is therefore flagged 13 to 15 osc cycles after its last rising
edge, and at most 16 cycles (0.40 µs) after it when a synchronizer flop
resolves late. The sequence is then:

.. list-table:: Clock-loss sequence
   :header-rows: 1

   * - Phase
     - Entered when
     - DCSC select
     - Bunch domain reset
   * - RUN_TTC
     - reset, or HOLD_TTC done
     - TTC_CLK
     - released
   * - LEAVE
     - bunch clock lost
     - OSC_CLK
     - asserted
   * - HOLD_OSC
     - three changes of the switched counter's top bit seen
     - OSC_CLK
     - asserted for 16 cycles
   * - RUN_OSC
     - HOLD_OSC done
     - OSC_CLK
     - released
   * - RETURN
     - TTC_CLK seen running for 4,000 osc cycles (about 100 µs)
     - TTC_CLK
     - asserted
   * - HOLD_TTC
     - three changes of the switched counter's top bit seen
     - TTC_CLK
     - asserted for 16 cycles

A loss during RETURN goes back to LEAVE. The bunch domain reset is released
on the oscillator at most 76 osc cycles (1.90 µs) after the last rising edge
of TTC_CLK, or 78 cycles (1.95 µs) when both synchronizers resolve late, well
inside the 10 µs of the requirements. The table assumes the worst case, in
which the DCSC handover waits for the stopped clock and the multiplexer
fallback is taken.

.. list-table:: Switch time after the last TTC_CLK edge
   :header-rows: 1

   * - Step
     - Osc cycles
   * - loss flagged
     - 15
   * - LEAVE, 32 cycles of handover, multiplexer mode set
     - 34
   * - three changes of the switched counter's top bit
     - 6
   * - synchronizer, edge count and entry to HOLD_OSC
     - 4
   * - HOLD_OSC and release of the reset
     - 17
   * - total
     - 76

``clock_lost``, ``on_osc`` and ``switch_forced`` are levels in
the osc domain. Busy hold, lane realignment and the resume at the next ECR
are decided by the timing unit from these levels and the lane PLL locks.

Resets
------

Every domain has its own reset, asserted asynchronously and released
synchronously on that domain's clock by ``reset_sync_tmr``, which gives three
copies for the triplicated registers and one voted reset for the rest. A soft
reset is a link-cycle pulse from SOFT_RESET that joins the domain's request.

.. list-table:: Reset domains
   :header-rows: 1

   * - Domain
     - Reset request
     - Made in
   * - osc
     - RESET_N low
     - ``clock_core``
   * - bunch
     - osc reset or the switch's request (both in ``bunch_rst_req`` from
       ``clock_core``), or SOFT_RESET bit 0
     - top level
   * - link
     - RESET_N low, link PLL unlocked, or SOFT_RESET bit 1
     - top level
   * - lane SCLK left and right
     - side not ready (start-up sequence, lane PLL unlocked) in
       ``lane_io_side``, or SOFT_RESET bit 2 (left) or 3 (right)
     - top level
   * - sram
     - RESET_N low, SRAM PLL unlocked, or SOFT_RESET bit 4
     - top level

The two counters of the clock-loss detector are reset from the osc domain and
released asynchronously to their own clocks. A late release can only delay the
first count by one edge, so this is accepted.

Crossings
---------

Every transfer between two clocks goes through one of the crossings below. A
pointer that crosses changes by at most one Gray step per cycle of its own
clock, or crosses as data held under a toggle, and each copy of a triplicated
value has its own two-stage synchronizer and is voted on the far side. Each
crossing FIFO and each ring is reset as one unit, so neither port accepts a
transfer while either side is in reset.

.. list-table:: Clock crossings
   :header-rows: 1

   * - Crossing
     - From, to
     - Method
   * - lane ring entries (32)
     - SCLK, link
     - dual-clock DP16KD, every entry written before the commit follower
       passes it
   * - ring commit follower (32)
     - SCLK, link
     - 10-bit Gray count stepped one entry per SCLK cycle toward the committed
       end, three copies, voted and decoded on the link side
       (``ring_commit``)
   * - ring release follower (32)
     - link, SCLK
     - 10-bit Gray count stepped one entry per link cycle toward the
       selector's ``ring_release``, three copies, voted, decoded and held in a
       triplicated register on SCLK
   * - frame drop toggle (32)
     - SCLK, link
     - toggle, three copies
   * - ring busy level and ``aligned`` (32 each)
     - SCLK, link
     - plain two-stage synchronizer
   * - ``mask`` (32)
     - link, SCLK
     - plain two-stage synchronizer
   * - ``tap`` (32)
     - SCLK, link
     - held data, loaded while ``aligned`` is seen and held for at least
       eighteen SCLK cycles after it falls
   * - lane and link resets, each side
     - both ways
     - one two-stage chain per reset copy in the side block
       (``link_rst_in_sclk``, ``sclk_rst_in_link``)
   * - L1A FIFO
     - bunch, link
     - ``async_fifo_tmr``, 512 entries, 10-bit Gray pointers in three copies
   * - trigger-type FIFO
     - bunch, link
     - ``async_fifo_tmr``, 1,024 entries, 11-bit Gray pointers in three
       copies
   * - output FIFO
     - link, bunch
     - ``async_fifo_tmr``, 2,048 entries, 12-bit Gray pointers in three
       copies
   * - fragment-length FIFO
     - link, bunch
     - ``async_fifo_tmr``, 512 entries, 10-bit Gray pointers in three copies
   * - far-side reset of each crossing FIFO
     - both ways
     - reset synchronizer of the far side's reset, one per copy, and a
       three-copy chain that reports a reset seen by the far side
   * - builder's RAM error toggles, reader busy and fragment-lost toggle
     - bunch, link
     - toggles and levels, three copies
   * - builder's fragment-dropped toggle
     - bunch, link
     - toggle, plain two-stage synchronizer, held at 0 while the read port is
       blocked
   * - spy FIFO
     - link, SRAM
     - 512 entries of two codewords, 10-bit Gray pointers in three copies, the
       read pointer also kept in binary
   * - spy fetch request, acknowledge and clear toggles
     - link and SRAM, both ways
     - toggles, three copies, with the address and the response register held
       under them
   * - top bit of the bunch-clock and switched-clock counters
     - bunch reference and switched clock, osc
     - top bit of each counter copy (``u_ttc_divider``, ``u_switched_divider``),
       one two-stage synchronizer per copy, voted (``u_ttc_sync``,
       ``u_switched_sync``)
   * - lane PLL lock, each side
     - lane PLL, osc
     - level, three copies
   * - clock loss, forced switch, ``on_osc``, link and SRAM PLL locks, lane
       PLL locks, BUSY pin
     - osc, PLLs and bunch, link
     - plain two-stage synchronizer in the top level (``u_clock_state_sync``),
       reset to the state of good clocks and locked PLLs, so that a link reset
       alone shows no clock event
   * - link busy and resync hold
     - link, bunch
     - levels, each registered in a ``tmr_reg`` on the link clock
       (``link_busy_reg``, ``holding_last_reg``), whose three copies have a
       two-stage synchronizer each
   * - TYPE_WINDOW
     - link, bunch
     - plain two-stage synchronizer, taken when two samples agree
   * - SPI pins
     - host, link
     - sampled by the SPI port's own synchronizers

The L1A FIFO carries accepts, ECRs and BCRs into the link domain, where each
accept's descriptor is written into the accept queue. The queue has two read
heads. The selectors' head is popped once per event when the router takes the
commit entries, and the builder's head is popped with the trigger-type entry
of the same accept. The builder's head is always the older, so the queue's
fill and its BUSY level are counted from it. The trigger-type FIFO is read by
the builder beside that head, one entry per accept.

The ring crossings need their skew bounded. The ring crossing bench delayed
each Gray bit of both followers at random up to a bound. With a bound of
8.300 ns, just under one SCLK period, every case passed (run
``skew_sclk``, 20,509 passed, 0 failed). With a bound of one link period
(13.861 ns) on the commit crossing, two follower steps 8.317 ns apart reached
the synchronizer out of order, and ``ring_commit`` stepped back by one entry
or ran one entry past the committed end (run ``skew_destination``, 2
failed). The routed skew among the Gray bits of one copy must therefore stay
below one SCLK period, 8.317 ns, on both the commit and the release crossing.
Under skew ``ring_commit`` can also move by three entries in one link cycle,
so a reader must not assume at most two. The Ring crossing bench chapter
(Results) gives the runs.

``tap`` is held data, so its routed delay must stay below one link period.
The spy buffer's crossings were reported at 2.09 to 2.42 ns (link to SRAM)
and 5.53 to 5.99 ns (SRAM to link, the response register read by the register
bank) in its out-of-context runs. No routed delay of any crossing in the full
design exists, because no full place and route of the design has completed.

Reset of one domain alone
-------------------------

.. list-table:: Effect on the crossings of a reset of one domain
   :header-rows: 1

   * - Domain
     - Effect
   * - lane SCLK, one side
     - Each of the sixteen rings restarts at entry 0. ``ring_reset`` rises at
       once, ``ring_commit`` reads 0, and ``aligned`` falls two link cycles
       later without a ``lock_lost`` pulse. The selector holds that copy's
       head and release pointers at 0 and counts the copy as down, and the
       other copy serves the link. A frame open or waiting to start is
       dropped and counted, and the receiver starts a new phase scan.
   * - link
     - Every ring restarts at entry 0, a frame in progress is not written,
       and frames start again at the next K27.7 with alignment kept. The L1A
       and trigger-type FIFOs are cleared as pairs, and the bunch side empties
       its open-accept queue. The output and length FIFOs are cleared, a
       fragment being sent is cut and counted once the read port reopens, and
       URESET_N is driven low. The spy FIFO is cleared, and the SRAM side
       rolls back an open record, counts it and keeps every committed record.
       The board holds BUSY and resumes at the next ECR.
   * - bunch
     - The L1A and trigger-type FIFOs are cleared as pairs, so the link domain
       sees them blocked, enters its hold and resumes at the next ECR with the
       counters it kept. The output and length FIFOs are cleared, the
       fragment being built is abandoned and counted, and the reader restarts
       idle with URESET_N low. The rings are not touched.
   * - sram
     - The spy FIFO is cleared. The link side drops and counts an open
       capture, refuses captures while the FIFO is blocked and loses a fetch
       in flight. The SRAM pins return to their reset state, and the SRAM is
       initialized again, so the buffer restarts empty.

Complete fragments waiting in the output FIFO and complete spy records in the
spy FIFO are lost on a reset of either of their domains. An access in the
first cycle after any reset ends is safe, because every port waits until both
sides of its crossing are out of reset.

SRAM interface
--------------

The spy SRAMs are clocked from the FPGA: SRAM_CLK[1:0] leave through ODDRX1F
inverted, so the devices sample half an SRAM period (4.99 ns) after the FPGA
launches, and the read data return to the input registers of the SRAM_DQ
pins on the SRAM clock. The timing budget of this interface is worked out in
the Spy buffer chapter, section Interface timing budget, on assumed device,
board and I/O figures that are marked there. On those figures the writes and
addresses have 2.89 ns of setup and 3.89 ns of hold at the devices, and the
reads 5.47 ns of setup and 1.31 ns of hold at the FPGA. The read hold falls
with the forwarded clock's delay and is the figure to confirm on the board.
No figure of the budget has been measured.

Output link interface
---------------------

UD, UCTRL_N and UWEN_N leave from output registers on the bunch clock, and
UCLK leaves through ODDRX1F with D0 low and D1 high, so it rises at the
falling edge of the bunch clock, in the middle of each word. LFF_N and LDOWN_N
come back into input registers on the bunch clock. The budget is worked out
in the Interface chapter, section Output link timing budget, on I/O
figures from the Trellis timing database and on marked assumptions for the
clock's duty cycle, the skew and the mezzanine. On those figures the words
have 7.28 ns of setup and 9.77 ns of hold at the mezzanine, and LFF_N and
LDOWN_N have 1.5 ns of setup at the FPGA if the mezzanine launches them from
UCLK within 3.0 ns. The bunch clock's high time and the mezzanine's clock to
output are the figures to confirm on the board.

Timing receiver interface
-------------------------

The thirteen TTC inputs are sampled by the input registers of their I/O cells
on the bunch clock, which reaches them from TTC_CLK through the DCSC and the
primary clock network without PLL compensation. The budget is worked out in
the Timing, trigger and busy chapter, section Interface timing budget. On its
figures the setup slack is 19.51 ns and the hold slack is −3.33 ns, so hold
is met only if the receiver keeps its outputs for at least 4.33 ns after its
clock edge or the clock insertion delay is below the estimate of 2.5 to
4.5 ns. No figure of either budget has been measured.

Constraints
-----------

``flow/lpf/clocks.lpf`` gives the two input ports and the internal clock nets
their frequencies, arranged by clock. nextpnr-ecp5 also derives a constraint
for every PLL output, ECLKSYNCB, CLKDIVF and DCCA from the input ports, and it
warns when a given constraint overrides a derived one. Note that nextpnr
ignores a ``FREQUENCY NET`` line without a message when it holds the net under
another name. In the pin test only four of the lines were applied (TTC_CLK,
OSC_CLK, ``u_clocks.bunch_clk`` and ``u_clocks.link_clk``), and the others were
covered by derived constraints. ``flow/pins/packtest.sh`` therefore checks
the final report and fails unless every fabric clock carries its target
frequency.

nextpnr-ecp5 0.11 does not time a path between two clocks. It lists each
crossing as a cross-domain critical path with its delay (``Max delay posedge
osc_clk -> posedge bunch_clk`` and so on) and never fails the run on one.
Every crossing must therefore be one of those listed above, and its routed
delay is read from these lines.

Figures
-------

The figures below come from ``sh flow/pins/packtest.sh`` on the pin test
design (``flow/pins/packtest.sv``), which places every port and cell of this
plan. They show that the plan packs, places, routes and meets its clocks, not
the timing of the full design.

.. list-table:: Pin test, post-route
   :header-rows: 1

   * - Clock
     - Constraint
     - Reached
   * - bunch_clk
     - 40.08 MHz
     - 105.7 MHz
   * - osc_clk
     - 40.08 MHz
     - 207.3 MHz
   * - link_clk
     - 72.14 MHz
     - 706.2 MHz
   * - sram_clk
     - 100.2 MHz
     - 124.9 MHz
   * - lane SCLK left
     - 120.25 MHz
     - 252.0 MHz
   * - lane SCLK right
     - 120.25 MHz
     - 284.8 MHz

The lane testbench (``sh sim/unit/io/run.sh``) sends a 10-bit symbol stream
at 480.96 Mb/s over two lanes with 0.3 ns and 1.1 ns traces, steps DELAYF
through all 128 settings and checks at each one that the IDDRX2F words hold
the sent bits in order with no bit lost or repeated. It reported
``260 passed, 0 failed`` in both Icarus Verilog 13 and Verilator 5.046.
