Overview
========

Data flow
---------

Each front end sends its event twice, once on a lane of the left side (copy A,
bank 6) and once on a lane of the right side (copy B, bank 3). A lane receiver
aligns its lane, decodes the 8b/10b characters, checks the frame CRC and passes
24-bit words across to the link clock. A link selector per link writes both
copies into their own event FIFOs and commits the first copy of each Level-1 ID
that passes its checks. The region router reads the committed events of all
sixteen links, projects the tracks to the calorimeter face and stages every
object in the region engines that need it. Eight linker engines, one per 45° of
φ, link, accumulate, compare and emit their region. The fragment builder
assembles the header, status words, the eight region blocks and the trailer,
and the output link sends the fragment at 40.08 MHz.

.. list-table:: Units and clocks
   :header-rows: 1

   * - Unit
     - Count
     - Clock
     - Work per event
   * - Lane receiver
     - 32
     - lane SCLK, 120.24 MHz
     - four bits per cycle, one 10-bit symbol every 2.5 cycles
   * - Link selector and event FIFO
     - 16
     - link, 72.144 MHz
     - two copies in, one committed event out
   * - Region router
     - 1
     - link
     - projection and placement of every object
   * - Linker engine
     - 8
     - link
     - link, accumulate, compare, emit one region
   * - Fragment builder and output link
     - 1
     - link in, bunch out
     - one fragment per accept
   * - Timing, trigger and busy
     - 1
     - bunch and link
     - accepts, trigger types, ECR, BCR, busy
   * - Register bank and SPI port
     - 1
     - link
     - host access

Rates
-----

A lane carries 480.96 Mb/s, which is 12 bits per bunch crossing, or 48.096 M
characters/s. With 8b/10b, a link carries 384.77 Mb/s of payload, and the
sixteen links carry 6.156 Gb/s, the 6.16 Gb/s of the requirements. A link word
is three characters, so a lane delivers at most 16.03 M words/s.

A frame of *n* objects is 4 + 2\ *n* words and 14 + 6\ *n* characters with its
delimiters.

.. list-table:: Link load per event
   :header-rows: 1

   * - Occupancy
     - Objects per link
     - Words
     - Time on the link
     - Load at 100 kHz
   * - Nominal (150 clusters, 40 tracks)
     - 11.9
     - 27.8
     - 1.78 µs
     - 17%
   * - Maximum (768 clusters, 144 tracks)
     - 57
     - 118
     - 7.40 µs
     - 74%
   * - Largest frame
     - 120
     - 244
     - 15.3 µs
     -

The link clock of 72.144 MHz gives 721 cycles in the 10 µs mean spacing of
100 kHz accepts. An engine must finish a region in 721 cycles on average.

Sizes and margins
-----------------

Event FIFO
   Each copy has 1,024 entries and raises busy at 768. The quarter above the
   threshold holds 256 words, more than the largest stored frame (243 words,
   the frame without its trailer) and more than two maximum-occupancy link
   events (2 × 117 stored words), which covers the data still arriving after
   busy is raised.

Staging bank
   A bank holds 512 objects. A uniformly spread maximum-occupancy event puts
   Binomial(768, 0.189) clusters in each region (mean 145, σ 10.8, core and
   overlap) and about 27 ± 5 tracks, so 172 objects on average and 219 in a
   region three standard deviations heavy. The bank is never full for such
   events.

Engine cycles
   The engine's cycle count follows the recurrence in the formats chapter. The
   linker engine chapter gives its constants and the counts of a balanced and a
   3σ region. The model's study of 1,000 uniform maximum-occupancy events is
   in the model chapter.

Output link
   A nominal event gives 1 + 9 + 5 + 8 + 150 + 80 + 3 + 1 = 257 words. At 100 kHz
   that is 25.7 M words/s of the link's 40.08 M words/s, or 64.1%. The
   requirements quote a mean of 250 words and 62%, which this format exceeds by
   7 words (2.8%), because of the eight region header words and the
   trailer-side counts. The 64.1% figure is the one used for budgets.

SRAM spy buffer
   The spy buffer is specified in the requirements (one event in four, 1.73 Gb/s
   of the 5.05 Gb/s that the SRAM gives at 70%) and is not yet built. Its pins
   are present and constrained, and the SRAM controller holds the devices
   deselected.

Resources
---------

The figures come from whole-design synthesis 4 and its packing (the run in
``runs/synth_04_area.rst``, RTL of commit ``8b3dcc8``), and the unit figures
from each unit's resource section.

.. list-table:: Resources against the requirements' estimates
   :header-rows: 1

   * - Resource
     - Estimate
     - Design
     - Device
   * - LUT4 (logic cells after packing)
     - 48,760
     - 127,004
     - 83,640
   * - Block RAM (DP16KD)
     - 128
     - 151
     - 208
   * - Multipliers (MULT18X18D)
     - 96
     - 152
     - 156

The block RAM figure exceeds the estimate because each link keeps two event
FIFOs of 1,024 words (four EBRs per link, 64 in all, set by DR-09) and the
staging banks are two EBRs wide (32 in all, set by DR-01). The engines use
19 multipliers each, as the linker engine chapter lists: seven for the
expected energy and the compare, and one per slot for dR2 in twelve of the 24
slots, which saves logic cells. That is more than the estimate and leaves
four of the device's multipliers free.

The logic exceeds both the estimate and the device. Per unit the excess comes
from triplication (three flip-flops and a voter per protected bit, 11,542
protected bits), a SECDED encoder and decoder on every RAM port, the mod-3
residue checks, and the engines' 24 parallel slots. Two rounds of area work
took the design from 163,415 to 127,004 logic cells, 1.52 times the device.
The design does not fit the LFE5U-85F, and this is the first open item of the
project.
