Reference model
===============

The reference model is a Python package, ``model/pfmodel``, that defines
every output of the board in integer arithmetic. Given the link frames of an
event, the register settings and the timing-receiver signals, it gives every
word of every fragment, the outcome of both copies of every link, and the
cycle count of each linker engine. The testbench compares the RTL against the
files that the model writes into ``tests/cases`` (see the test case chapter).
The physics of the event generator uses floating point, but only the integer
object fields it produces reach the board model, and the default tables are
computed with the decimal module, so the outputs do not depend on the
platform.

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Content
   * - ``crc``
     - frame CRC-16 (0x1021, initial value 0xFFFF, unreflected)
   * - ``secded``
     - Hsiao SECDED encoder and decoder for any data width
   * - ``enc8b10b``
     - 8b/10b encoder and decoder with running disparity
   * - ``formats``
     - packing and unpacking of every word in the data formats chapter, and
       the frame record that a lane writes for a frame
   * - ``tables``
     - pT index, default bend table and default calibration table
   * - ``generator``
     - events with truth at nominal and maximum occupancy
   * - ``engine_constants``
     - the engine's pipeline constants, kept in this one place
   * - ``board``
     - link selection, router, linker engine, cycle count and fragment builder
   * - ``scenario``
     - trigger types, Level-1 ID, ECR, BCR, clock loss, lane schedule, faults,
       the lane rings and the link selectors' decisions
   * - ``cases``
     - the test case writer
   * - ``longcase``
     - the writer of the long link outage, which streams the case to disk
   * - ``report``
     - residual statistics, engine cycle scan, regional linking check and the
       count of copy outcomes

Running the model
-----------------

Run the commands from ``model/``. The package needs only Python 3.11 and
pytest. The times were measured on the project's build machine while other
jobs were running.

.. list-table:: Commands
   :header-rows: 1

   * - Command
     - Action
     - Time
   * - ``python3 -m pytest -q tests``
     - unit tests and the consistency checks of the committed cases (213 tests)
     - 40 s
   * - ``python3 -m pfmodel.cases --out ../tests/cases``
     - writes the committed cases (``make cases`` from the root)
     - 43 s
   * - ``python3 -m pfmodel.cases --out DIR --long --only both_copies_long``
     - writes the 300-event case generated on demand
     - 19 s
   * - ``python3 -m pfmodel.cases --out DIR --long --only link_outage_long``
     - writes the long link outage (``--long-events N`` shortens it)
     - 213 s, 344 MB
   * - ``python3 -m pfmodel.report``
     - writes ``residuals.txt``, ``cycles.txt`` and ``regional.txt`` into
       ``build/model/report`` and exits with 1 when a check fails.
       ``--outcomes`` adds ``outcomes.txt``.
     - 28 s, 69 s with ``--outcomes``

``pfmodel.report`` takes ``--nominal N`` and ``--maximum N`` to change the
number of events and ``--overlap N`` to run the regional check with another
overlap band. The tests include a comparison of freshly written cases with
the committed ones, so a change to the model that alters an output fails until
the cases are written again. The one exception is ``max_worst``, whose
1,000-event scan is left to the case writer and the report.

Board model
-----------

The model follows the data formats chapter step by step.

#. Link selection. Each link receives, for each event, the outcome of copy A
   and copy B and the objects of each copy's frame as the lane wrote it. The
   rules are given below.
#. Router. Tracks are projected with the bend table, objects are placed in
   their core and overlap regions, and a region whose staged objects exceed
   512 overflows.
#. Engine. Each track at or above PT_LINK links to the staged cluster with
   the smallest (ΔR², key). Expected energy and variance of links to core
   clusters are accumulated with saturation, then every core cluster is
   compared and the words are emitted in key order.
#. Cycle count. The schedule recurrence of the data formats chapter is
   evaluated with the constants of ``engine_constants.py``.
#. Fragment builder. Header, five status words, the eight region blocks, the
   trailer and the two control words.

The engine constants are START_LAT 4, LINK_LAT 6, ACC_LAT 8 and CMP_LAT 6 in
this version. They must be set to the values of the RTL's engine, and the
cases written again, before the cycle counts in ``cycles.txt`` are compared.

Link selection
~~~~~~~~~~~~~~

Every copy has exactly one of the seven outcomes of the data formats chapter
(GOOD, CRC, SIZE, CUT, NEWER, DOWN, LATE). The kept copy is the first of A and
B whose outcome is GOOD. With no GOOD copy, the first of A and B whose outcome
is CRC, SIZE or CUT is kept, with the objects that its lane wrote. A bit
flipped on the link therefore reaches the fragment. A frame cut short keeps
the objects written before the cut, and a frame of more than 120 objects
keeps its first 120, clusters first. With neither, the link is missing and
contributes no objects.

.. list-table:: Status bits of one link
   :header-rows: 1

   * - Result
     - Bits set
   * - a copy whose outcome is not GOOD
     - its S2 bit (bit *n* for copy A of link *n*, bit 16 + *n* for copy B)
   * - link missing
     - S1 bit *n*, S0 bit 2, region header missing bit
   * - kept frame truncated at 120 objects
     - S1 bit 16 + *n*, S0 bit 18
   * - kept copy CRC
     - S0 bits 21 and 23
   * - kept copy SIZE
     - S0 bits 21 and 22
   * - kept copy CUT
     - S0 bit 21

S0 bit 3 is set whenever another bit of S0 is set. A frame of more than 120
objects always has outcome CUT, because the lane cuts it, so when both copies
carry it the link is kept from copy A with S1's truncated bit, S0 bits 18, 21
and 3, and both S2 bits.

``board.select_link`` refuses an unknown outcome and a GOOD copy of more than
120 objects. ``board.clean_states`` gives both copies GOOD, or CUT on a link
whose frame exceeds 120 objects, for the reports and the unit tests.

Lane rings
~~~~~~~~~~

``formats.lane_record`` gives the record and the written words of a frame as
the lane stores it, following the lane cases of the data formats chapter. A
frame finding fewer than three free entries is not written. A frame of more
than 120 objects is written up to its 120th object with *cut* and *truncated*
set. A frame that reaches the full ring (1,023 entries in use) is written up
to the last free entry with *cut* set. The CRC and the size check cover the
frame as received, including the words that were not written, so a clean
frame that is cut or truncated has outcome CUT. Objects are decoded by their
position in the frame, clusters first, whatever their type bit says.

The scenario model keeps the fill of every ring. An entry is given back when
the router releases the event that passed its frame, or when the selector
skips a stale or damaged frame. The model refuses a case in which a ring could
reach its cut at a frame unless every release before that frame is certain,
and it then cuts the frame at the exact entry.

Selector decisions
~~~~~~~~~~~~~~~~~~

The scenario model derives each copy's outcome from the lane streams and their
timing, following the link selector chapter.

#. E is the same for every link. It becomes valid when its accept has
   reached the link domain and the router has taken the previous event.
#. A frame is seen when its record is complete in the ring, which is the end
   of its K29.7 plus one lane clock cycle per ring entry for the follower
   (0.6 link cycles per entry) and the latency range below.
#. Each copy's head frame is classified against E. A good frame with ID E is
   a candidate (GOOD). A damaged frame with ID E is a damaged candidate (CRC,
   SIZE or CUT in that order of precedence). A good frame whose ID lies in the
   window from E to the newest accept is NEWER and stays at the head. Any
   other frame is skipped, so a damaged frame's ID never makes it NEWER. A
   frame with *L* = 0 ended before H0 and has no ID, so it is always skipped.
#. A copy has answered when it holds a candidate or NEWER, or when it holds
   nothing and its lane is down or masked. E is decided at the first time at
   which both copies have answered, at the skew timeout after the first
   candidate was classified, or at the event timeout after E became valid,
   whichever comes first.
#. At the decision a copy takes the outcome of the frame it holds, DOWN when
   it holds nothing and is down or masked, and LATE otherwise. A frame of E
   that arrives later is skipped as stale.

The lane faults of a case give the lane states. A lost lane is down from the
loss until it has realigned, a lane side is down from its domain reset until
it has realigned, and a host write of LANE_MASK masks and unmasks lanes. A
lane that is down or masked writes no frame.

Because the RTL's latencies are not known to the model, every time carries a
range, and each decision is evaluated at every corner of the ranges, each
range widened by half of a 16-cycle margin on both sides. A case whose
outcomes differ between corners is refused. The ranges, in link cycles, are
given here once.

.. list-table:: Latency ranges of the selector model
   :header-rows: 1

   * - Time
     - Range
   * - L1A crossing to the accept in the link domain
     - 0 to 48
   * - E valid after its accept, or after the router's take
     - 2 to 8
   * - follower at the end of a frame to the selector classifying it
     - 0 to 36
   * - skew timeout of *n* ticks after the first candidate
     - (*n* − 1) × 64 + 1 to *n* × 64 (257 to 320 for the default of 5)
   * - event timeout of *n* ticks after E valid
     - (*n* − 1) × 64 + 1 to *n* × 64 (4,033 to 4,096 for the default of 64)
   * - lane signal lost to the lane marked down
     - 0 to 400
   * - lane signal back to the lane aligned
     - 0 to 108,000 (72,000 slots)
   * - reset of a lane side to the side aligned
     - 57,600 to 108,000
   * - host write of LANE_MASK to the mask taking effect
     - 0 to 1,800
   * - router's take to its release
     - 1 to 150 + 6 *c* + 4 *t*
   * - a free engine bank
     - the engine's cycle count and the fragment's words after the bank was
       filled, plus 64 cycles each

The take happens no sooner than the last link's decision and the release of
the previous event, and no later than the later of those and the moment at
which the bank of the event before is free. In the placement bound, *c* is the
largest cluster count of a pair of links that one walker reads and *t* the
event's track count, which allows half as much again as the router chapter's
four cycles per cluster and three per track. The bank bound assumes that the
output FIFO (4,096 words) drains at one word per bunch crossing and is never
full. With output stalls the take has no upper bound, so only decisions that
do not depend on it are accepted.

Timing behaviour
----------------

The scenario model walks the timing-receiver signals in bunch-crossing order
and applies these rules.

* The BCID of a crossing is the number of crossings since the last BCR, so a
  BCR's own crossing has BCID 0. The orbit count (S4) is the number of BCRs
  since the last ECR.
* Each accept takes the Level-1 ID and the ECR count, and the Level-1 ID then
  increments modulo 2²⁴. An ECR increments the 8-bit ECR count and sets the
  next Level-1 ID and the orbit count to 0.
* An accept at crossing *a* is open for a trigger-type strobe at crossing *s*
  with *a* < *s* ≤ *a* + TYPE_WINDOW. A strobe goes to the oldest open
  accept. An accept whose window closes without a strobe gets trigger type 0
  and status bit 16, and a strobe with no open accept is discarded and
  counted. A strobe lost inside a burst therefore shifts the types of the
  later accepts of that burst by one, and the last of them gets the missing
  type.
* When the bunch clock stops, the board drops every accept, strobe, ECR and
  BCR until it resumes, and sets the ECR-missed flag. It resumes at the first
  ECR after the clock has returned and the lanes are aligned. That ECR
  increments the ECR count as usual. The flag sets status bit 20 on every
  fragment until the next ECR after the resume, or until the host writes
  EXT_L1ID.
* A host write of EXT_L1ID sets the ECR count and the next Level-1 ID and
  clears the ECR-missed flag.
* The front ends see every signal, including those sent while the board has
  no clock, and send a frame for every accept. Frames of accepts that the
  board never took are discarded with the resume hold and never reach a
  selector.

Within one crossing the model applies BCR and ECR in the order of the timing
chapter, then the strobe, then the L1A. The generator never puts an L1A on the
crossing of a BCR or within 10 crossings of an ECR.

Choices where the specification is silent
-----------------------------------------

The specification leaves a few outcomes open. The model takes the following
choices, and the RTL must make the same ones.

.. list-table:: Choices
   :header-rows: 1

   * - Question
     - Choice
   * - Whether a damaged candidate starts the skew timeout
     - It does, like a good one. A NEWER frame does not.
   * - CRC and size flags of a frame that the lane cuts or truncates
     - Taken over the whole frame as received, so a clean frame is CUT.
   * - The kept copy among damaged ones
     - The first of A and B, whatever the kinds of damage.
   * - What "any other bit of S0" means for bit 3
     - Bit 3 is set when any S0 bit other than bit 3 is set, bit 2 included.
   * - Region header of an overflowed region
     - The core track and core cluster counts are 0, matching the absence of
       object words.
   * - Order of overlap clusters in a bank
     - Key order. It does not affect any output.
   * - Region with tracks but no staged cluster
     - The recurrence runs its passes with N = 0.
   * - ECR-missed bit after the resume
     - Set until the next ECR after the resume ECR, as above. The status
       word's description ("clock loss since the last ECR") would clear it at
       the resume ECR itself, which would leave it on no fragment at all.

A frame from before an ECR whose ID falls inside the newer window of the new
period, and a stale frame or a damaged frame of another accept that carries
the expected ID, would be taken for the wrong event. The model cannot give a
correct answer for them, so it refuses such cases.

The model does not cover busy, the spy buffer, the SRAM, lane alignment
itself, datapath errors (S0 bit 19, region header bit 27 and S3 bits 15 to 8
are always 0), upsets, the loss of fragments at a domain reset or any cycle
timing other than the engine's cycle count and the latency ranges above. The
scenario model refuses stimulus whose outcome would depend on those, as
listed in the test case chapter.

Results
-------

The figures below come from one run of ``python3 -m pfmodel.report
--outcomes`` from ``model/`` with its defaults (2,000 nominal events with seed
2024, 1,000 uniform maximum-occupancy events with seed 303, overlap 32) and the
engine constants above. The residual and cycle figures did not change with
the second edition's selection rules, because every clean event keeps both
copies GOOD.

.. list-table:: Residuals at nominal occupancy
   :header-rows: 1

   * - Quantity
     - Result
   * - linked clusters, mean and RMS of (E_c − ΣE_exp)/√variance
     - 39,150 clusters, 0.106 and 0.857
   * - the same for linked clusters without neutral energy
     - 38,613 clusters, 0.092 and 0.830
   * - neutral-only clusters flagged
     - 16,719 of 118,954 (14.1%)
   * - neutral-only clusters above 5σ of noise flagged
     - 1,539 of 1,544 (99.7%)
   * - clusters without neutral energy flagged (fake rate)
     - 328 of 180,506 (0.18%)
   * - tracks above PT_LINK linked to the cluster holding their energy
     - 39,156 of 39,309 (99.6%)

The RMS is below 1 because the generator never deposits negative energy. At
low pT and large \|η\| the calibration resolution s is near 100%, so cutting
the deposit at zero both narrows the spread and raises its mean. Most
neutral-only clusters are small (0.5 GeV plus an exponential of mean 3 GeV)
against a 3σ threshold of about 6.6 GeV, which explains the low overall
neutral efficiency.

.. list-table:: Slowest engine per maximum-occupancy event
   :header-rows: 1

   * - Quantity
     - Result
   * - events
     - 1,000
   * - largest slowest-engine count
     - 615 cycles (event 354 of the scan, written as case ``max_worst``)
   * - mean slowest-engine count
     - 490.5 cycles
   * - events above 721 cycles
     - 0

The regional check compared 912,096 core objects (the core tracks' links and
the tracks accumulated on each core cluster) of the same 1,000 events and of
the tie constructs of the ``ties`` cases with linking over the whole event,
and found no difference. With ``--overlap 8``, 100 events and the tie
constructs gave 13 differences, and the command reported a failure, so the
check detects an overlap band that is too narrow. The overlap run was not
repeated for this edition.

The same run counted the copy outcomes of the committed cases (two copies per
link and event). The table lists the cases with any copy other than GOOD.

.. list-table:: Copy outcomes of the committed cases
   :header-rows: 1

   * - Case
     - Events
     - CRC
     - SIZE
     - CUT
     - NEWER
     - DOWN
     - LATE
     - Missing links
     - Damaged kept
   * - ``crc_single``
     - 10
     - 20
     - 1
     - 0
     - 1
     - 0
     - 0
     - 0
     - 0
   * - ``crc_dual``
     - 10
     - 8
     - 1
     - 0
     - 1
     - 0
     - 0
     - 0
     - 5
   * - ``lane_loss_permanent``
     - 20
     - 0
     - 0
     - 0
     - 0
     - 8
     - 0
     - 0
     - 0
   * - ``lane_loss_transient``
     - 12
     - 0
     - 0
     - 0
     - 0
     - 5
     - 0
     - 0
     - 0
   * - ``masked_lanes``
     - 8
     - 1
     - 0
     - 0
     - 0
     - 16
     - 0
     - 0
     - 1
   * - ``clock_loss``, ``clock_loss_host``
     - 16
     - 0
     - 0
     - 0
     - 0
     - 16
     - 0
     - 0
     - 0
   * - ``limits``
     - 3
     - 0
     - 0
     - 2
     - 0
     - 0
     - 0
     - 0
     - 1
   * - ``reset_left``, ``reset_right``
     - 17
     - 5
     - 0
     - 0
     - 0
     - 80
     - 0
     - 0
     - 0
   * - ``reset_link_left``
     - 22
     - 0
     - 0
     - 0
     - 0
     - 128
     - 0
     - 0
     - 0
   * - ``skew_beyond``
     - 8
     - 0
     - 0
     - 0
     - 0
     - 0
     - 128
     - 0
     - 0
   * - ``header_crc``
     - 10
     - 1
     - 0
     - 0
     - 3
     - 0
     - 3
     - 1
     - 1
   * - ``stale_ecr``
     - 10
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1
     - 0
     - 0
   * - ``link_outage``
     - 115
     - 0
     - 0
     - 0
     - 0
     - 200
     - 0
     - 100
     - 0
   * - ``link_masked``
     - 14
     - 0
     - 0
     - 0
     - 0
     - 12
     - 0
     - 6
     - 0
   * - ``ring_fill``
     - 9
     - 0
     - 0
     - 2
     - 0
     - 0
     - 2
     - 1
     - 1
