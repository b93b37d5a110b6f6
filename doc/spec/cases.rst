Test cases
==========

Every stimulus and every expected result of the top-level testbench comes
from the reference model. A case is a folder under ``tests/cases/`` with plain
text files that a SystemVerilog bench reads with ``$fscanf``. Each file starts
with one comment line beginning with ``#`` (read it with ``$fgets`` and
discard it). Every other line holds numbers separated by spaces, in decimal
unless the table says hexadecimal, without prefixes.

You write the cases from the repository root with::

   make cases

which runs ``python3 -m pfmodel.cases --out ../tests/cases`` in ``model/``.
The command prints one line per case and takes about 45 seconds, 19 of them
for the scan of 1,000 maximum-occupancy events. ``--long`` also writes the
cases that are generated on demand, and ``--only NAME ...`` writes the named
cases. Every case uses fixed seeds, so the files are the same on every run.
The folders ``common/``, ``ecc/``, ``engine/``, ``router/``, ``selector/`` and
``tmr/`` belong to other benches and are not written by this command.

Time base
---------

The bench counts bunch crossings (BC) from the run start, which is BC 0. The
run start is a bunch crossing that the bench chooses after the last register
write of ``regs.txt`` has completed and every lane has been aligned on idle
characters. Each lane carries 1.2 characters per bunch crossing, so character
slot *s* of a lane begins 5\ *s*/6 bunch crossings after the run start and
slot 0 coincides with BC 0.

The running disparity of every lane must be negative at slot 0. Start each
lane with RD− and send idles (K28.5) before the run start. An even number of
characters before slot 0 then leaves RD− at slot 0, which holds when the run
start is a multiple of 5 bunch crossings after the lanes started. From slot 0
on, the bench sends K28.5 encoded with the current running disparity in every
slot that no frame occupies, and updates the running disparity after every
symbol it sends: a symbol with six ones leaves it positive, one with four ones
negative, and one with five ones unchanged. The generator encoded every frame
with the disparity that this rule gives at its first slot.

A front end sends the frame of an accept at BC *a* in the first slot at or
after BC *a* + 100 (``FE_LATENCY``), queued behind its earlier frames with at
least two idles between frames. Either copy of a link may be shifted by a
number of slots (the skew), and a single frame may be held back, which is
already included in the slots of ``lanes.txt``.

Files
-----

.. list-table:: Case files
   :header-rows: 1

   * - File
     - Line format
     - Content
   * - ``meta.txt``
     - ``name value``
     - case parameters and totals (see below)
   * - ``regs.txt``
     - ``address data`` (hexadecimal)
     - SPI writes before the run start, in order
   * - ``host.txt``
     - ``bc address data`` (address and data hexadecimal)
     - SPI writes during the run, started at the given bunch crossing
   * - ``ttc.txt``
     - ``bc flags type`` (flags and type hexadecimal)
     - timing-receiver signals, one line per bunch crossing that has any
   * - ``lanes.txt``
     - ``lane slot kind count rd``, then ``count`` symbols
     - frames and lane faults, sorted by slot and lane
   * - ``lff.txt``
     - ``bc length``
     - LFF_N held low for ``length`` bunch crossings from ``bc``
   * - ``fragments.txt``
     - ``control word`` (word hexadecimal)
     - every output word in order, ``control`` 1 for the two control words
   * - ``cycles.txt``
     - ``ext_l1id c0 ... c7`` (ext_l1id hexadecimal)
     - the expected engine cycle count of each region, one line per fragment
   * - ``outcomes.txt``
     - ``ext_l1id o0 ... o15`` (ext_l1id hexadecimal)
     - per fragment and link, two digits, the copy outcome codes of copy A
       and copy B (``copy_outcome_t``, 0 GOOD to 6 LATE)
   * - ``resets.txt``
     - ``bc domain ecr first count held``
     - domain resets, only in the reset cases

``regs.txt`` writes the configuration, the bend table (BEND_ADDR = 0, then
1,024 BEND_DATA writes) and the calibration table (CAL_ADDR = 0, then 2,048
CAL_DATA writes) while CONTROL.RUN is 0, and ends with CONTROL = 0x00000001
(RUN set, BUSY_FORCE clear). It contains 3,088 or 3,089 writes. Note that at
the largest SPI clock of 5 MHz these take about 40 ms of simulated time, so a
bench that has to be quick loads the two tables through a backdoor and
compares them with the register file. The timeouts are written as
EVENT_TIMEOUT at 0x0012 and SKEW_TIMEOUT at 0x0015, in ticks of 64 link
cycles.

``outcomes.txt`` is not needed to check the fragments, because S2 already
shows every copy that was not GOOD. It tells you which rule decided a link
when a fragment differs.

Timing receiver
~~~~~~~~~~~~~~~

.. list-table:: Flags of ``ttc.txt``
   :header-rows: 1

   * - Bit
     - Signal
   * - 0x01
     - L1A
   * - 0x02
     - ECR
   * - 0x04
     - BCR
   * - 0x08
     - trigger-type strobe, with TTYPE = ``type``
   * - 0x10
     - the bunch clock stops at this crossing
   * - 0x20
     - the bunch clock returns at this crossing

A BCR is sent every 3,564 crossings from BC 0. While the bunch clock is
stopped the bench drives no timing signal, and ``ttc.txt`` lists none. The
front ends keep running on the real bunch clock during the outage, so
``lanes.txt`` still holds their frames, and BC numbering continues through
the outage.

Lanes
~~~~~

Lanes 0 to 15 are copy A of links 0 to 15, and lanes 16 to 31 are copy B, as
in LANE_MASK. Symbols are 10-bit values in hexadecimal with bit 9 ('a') sent
first.

.. list-table:: Kinds of ``lanes.txt`` records
   :header-rows: 1

   * - Kind
     - Meaning
   * - 0
     - a frame of ``count`` symbols (K27.7, the frame words, K29.7) starting
       at ``slot``. ``rd`` is the running disparity it was encoded with (0
       negative, 1 positive), which the bench can check against its own.
   * - 1
     - the lane is lost at ``slot``: the bench drives a constant level from
       then on, until a record of kind 2.
   * - 2
     - the lane returns at ``slot`` and sends idles again, starting with RD−.

A frame with a fault is written as sent. A CRC fault has bit 8 of the first
object word flipped (a BCID bit in an empty frame) and the original CRC. A
size fault has a wrong word count in T0. A Level-1 ID fault has bit 20 of H0
flipped and the original CRC, so the lane sees a CRC error in a frame whose
ID is not E, and the selector skips it.

Metadata
~~~~~~~~

.. list-table:: Entries of ``meta.txt``
   :header-rows: 1

   * - Name
     - Meaning
   * - ``ci``
     - 1 when the short CI bench runs the case
   * - ``committed``
     - 1 when the case is committed, 0 when generated on demand
   * - ``seed``
     - seed of the case's generators
   * - ``accepts``
     - accepts the board sees, which all produce fragments
   * - ``accepts_unseen``
     - accepts sent while the board had no bunch clock
   * - ``fragments``, ``fragment_words``
     - totals of ``fragments.txt``
   * - ``bc_end``
     - the bench runs until this bunch crossing and then checks that every
       fragment has arrived
   * - ``fe_latency``, ``type_window``
     - 100 and the TYPE_WINDOW value written
   * - ``skew_a_min``, ``skew_a_max``, ``skew_b_min``, ``skew_b_max``
     - range of each copy's skew over the links, in slots
   * - ``lane_mask``
     - the LANE_MASK value written before the run (decimal)
   * - ``outages``, ``align_margin``
     - number of clock outages, and the crossings between the clock's return
       and the first ECR after it
   * - ``types_missing``, ``strobes_discarded``
     - accepts that get trigger type 0 with status bit 16, and strobes that
       find no open accept
   * - ``stalls``, ``host_writes``
     - number of lines in ``lff.txt`` and ``host.txt``
   * - ``slowest_engine``, ``cycle_budget``
     - largest cycle count in ``cycles.txt``, and 721 (4,095 in
       ``heavy_region``, whose one event is not at the trigger rate)
   * - ``skew_timeout``, ``event_timeout``
     - SKEW_TIMEOUT and EVENT_TIMEOUT as written, in ticks
   * - ``resets``
     - number of lines in ``resets.txt``, only in the reset cases
   * - ``copies_skipped``
     - lanes that skip a damaged frame of their own, whose copy sticky bits
       the bench then expects
   * - ``engine_reads``
     - 1 where the bench reads ENGINE_CYCLES in the hold after a link reset
       and expects 0

Rules the generator keeps
-------------------------

Where the board's own latencies would decide an outcome, the generator places
the stimulus so that any correct design gives the same fragments. It refuses
to write a case that breaks one of these rules.

* Every link decision gives the same outcomes at every corner of the latency
  ranges of the model chapter. This keeps a copy's frame at least 16 link
  cycles clear of the skew timeout, the event timeout and its lane's changes,
  whatever the router's take time.
* A ring reaches its cut only where every release before the cut frame is
  certain, and the frame is then cut at an exact entry.
* An L1A is never on the same crossing as a BCR or an ECR, and never within 10
  crossings of an ECR.
* A trigger-type strobe is never within 3 crossings of the end of an open
  accept's window (TYPE_WINDOW crossings after the accept).
* A lane is lost at least 240 slots away from any frame on it. After a lane
  returns, no frame of an accepted event starts on it for 72,000 slots (60,000
  crossings, 1.5 ms), which covers its realignment.
* No frame starts or ends on a lane while a host write of LANE_MASK can take
  effect on it (1,000 crossings after the write).
* No accept is sent for 2,000 crossings before a clock loss, so nothing is in
  flight when the clock stops. Frames of accepts sent during the outage end
  before the clock returns. No accept and no ECR comes between the clock's
  return and ``align_margin`` crossings later, a BCR comes in that interval,
  and the first ECR after it is the one at which the board resumes. The
  realignment of the lanes must finish within that margin.
* No frame carries the ID that its link expects unless it belongs to that
  accept, and no frame from before an ECR lies inside the newer window.

The expected results follow the behaviour described in the model chapter: the
pairing of trigger types with accepts, the Level-1 ID and ECR count, the
ECR-missed bit, and the selection between the two copies of a link.

Scenarios
---------

The short set is the CI set of the top-level bench (``ci`` 1 in
``meta.txt``). The column "Finding" names the review finding of
``doc/design_review.rst`` that the case serves.

.. list-table:: Cases
   :header-rows: 1
   :widths: 18 8 10 64

   * - Case
     - Short
     - Finding
     - Content and what it checks
   * - ``nominal``
     - yes
     -
     - 20 events of 150 clusters and 40 tracks at 100 kHz Poisson spacing,
       every fourth one jet-like. Every fragment is 257 words.
   * - ``max_balanced``
     - yes
     - DR-01
     - two maximum-occupancy events (768 clusters, 144 tracks) with exactly 57
       objects on every link, 800 crossings apart. Measures the engine cycle
       count of a balanced event.
   * - ``short_frames``
     - yes
     -
     - six events 150 crossings apart: all frames empty, one cluster per link,
       one track per link, a mix of empty and one-object frames, one linked
       pair, and empty again.
   * - ``output_stall``
     - yes
     -
     - the first 10 events of ``nominal`` with LFF_N low about 30% of the
       time in bursts of 1 to 40 crossings. The fragments must equal those of
       ``nominal``.
   * - ``reset_link_left``
     - yes
     - DR-03
     - a link-domain reset, then a left lane reset while events arrive, with
       the resuming ECRs and host writes of EXT_L1ID.
   * - ``max_worst``
     - no
     - DR-02
     - the event with the slowest engine among 1,000 uniform maximum-occupancy
       events (seed 303). The RTL's count must match ``cycles.txt``.
   * - ``ties_skew_zero``, ``ties_skew_lead``, ``ties_skew_mixed``
     - no
     - DR-07
     - the same six events with tracks equidistant from two or three clusters
       across every region boundary, including the wrap at φ = 0, alone and on
       nominal events. Copy B is aligned with copy A, 45 slots ahead of it,
       and skewed per link between −120 and +113 slots, inside the skew
       timeout. The three ``fragments.txt`` files are identical.
   * - ``bend_boundary``
     - no
     - SR-04
     - a negative track at φ_vtx 125 (44°) and pT 39 (2.4 GeV) that bends 28
       units into region 1 and links to a cluster at φ 165 (58°), not to a
       decoy at its vertex φ, plus a track bending down into region 0 and one
       bending across φ = 0.
   * - ``trigger_type``
     - no
     - DR-06, SR-01
     - bursts of accepts 5 crossings apart with types 40 to 300 crossings
       later, in order. In the second burst the third strobe is lost, so the
       later accepts of the burst take the next strobe and the last one gets
       the missing type. In the third burst the last strobe is lost. One
       isolated accept's strobe comes 460 crossings after it, after its
       window, and is discarded.
   * - ``crc_single``
     - no
     - DR-16
     - CRC and size faults on one copy of a link, including every copy A of
       one event, and a Level-1 ID fault on copy A of link 14 whose next frame
       follows within the skew timeout, so that copy is NEWER. The other copy
       is kept, and only S2 differs from a clean fragment.
   * - ``crc_dual``
     - no
     - DR-16
     - faults on both copies of a link: CRC on both, CRC and size, both links
       of region 3, and a Level-1 ID fault on copy A with a CRC fault on copy
       B. Copy A is kept where both carry the event, copy B where copy A lost
       it, with the flipped bit in its objects and S0 bits 21, 23 and 3.
   * - ``lane_loss_permanent``
     - no
     - DR-04
     - copy B of link 7 is lost for good in a quiet gap after the fifth event.
       Later fragments differ only in S2 (DOWN).
   * - ``lane_loss_transient``
     - no
     -
     - copy A of link 2 is lost after the first event and returns during a
       quiet period of 66,000 crossings.
   * - ``masked_lanes``
     - no
     -
     - copy B of link 5 and copy A of link 12 are masked. Copy B of link 5
       carries CRC faults that must be ignored. One event has a CRC fault on
       copy B of link 12, which is then kept as a damaged copy.
   * - ``clock_loss``
     - no
     - DR-04, DR-05, SR-05
     - EXT_L1ID is written to 0x29000000 before the run. After one ECR the
       bunch clock stops for about two orbits, during which two accepts and
       two ECRs are sent. Copy B of link 1 is dead from slot 0. The board
       resumes at the first ECR after the clock returns, with ECR count
       0x2B, and sets status bit 20 until the next ECR.
   * - ``clock_loss_host``
     - no
     - DR-05
     - as ``clock_loss``, with the host writing EXT_L1ID = 0x2D000005 in a
       quiet gap after the resume. Later fragments carry the written count
       and status bit 20 is clear.
   * - ``ecr_in_flight``
     - no
     -
     - ECRs 40, 130 and 25 crossings after an accept, before its frames are
       sent or while they are on the links. The event in flight keeps its
       Level-1 ID and ECR count, and the next accept gets Level-1 ID 0.
   * - ``limits``
     - no
     -
     - a link frame of 130 objects, cut by both lanes at 120 (both copies CUT,
       kept from copy A with S1's truncated bit and S0 bits 18, 21 and 3), and
       an event whose region 2 stages 480 clusters and 80 tracks and
       overflows.
   * - ``reset_bunch``, ``reset_link``, ``reset_left``, ``reset_right``,
       ``reset_sram``
     - no
     - DR-03, SR-03
     - each clock domain's reset alone in mid-traffic, with an access in the
       first cycle after it and the resume at the next ECR.
   * - ``skew_inside``
     - no
     - DR-07
     - eight nominal events 800 crossings apart with copy B of the even links
       and copy A of the odd links 120 slots late, inside the skew timeout.
       The fragments equal those of the same events without skew, S2 zero.
   * - ``skew_beyond``
     - yes
     - DR-07, DR-08
     - the same events with the late copies 300 slots late, beyond the skew
       timeout. Every late copy is LATE and its frame is skipped as stale at
       the next event, so the fragments differ from ``skew_inside`` only in S2
       (0x5555AAAA in every fragment).
   * - ``header_crc``
     - yes
     - DR-16
     - bit 20 of H0 flipped on one copy (copy A LATE, copy B LATE, and copy A
       NEWER where the next accept follows 20 crossings later), on both copies
       of link 2 (both NEWER, link missing), and on copy A of link 15 with a
       CRC fault on copy B (copy B kept as damaged). The skipped frames never
       hold their ring.
   * - ``stale_ecr``
     - no
     - DR-16
     - copy B of link 4 sends its frame of the last accept before an ECR 360
       slots late, after the ECR. That copy is LATE for its event, the frame
       is skipped as stale when E has restarted at 0, and every later event
       of the link is GOOD on both copies.
   * - ``link_outage``
     - no
     - DR-17
     - both lanes of link 5 lost for 100 accepts at 100 kHz Poisson spacing.
       The link is missing at once (DOWN, DOWN) in those 100 fragments. After
       the lanes return and realign, the 10 later fragments equal the model
       with both copies GOOD.
   * - ``link_masked``
     - no
     - DR-17
     - the host masks both lanes of link 9 in a quiet gap while the link is
       live, six accepts follow with the link missing at once, and the host
       clears the mask before four more accepts, which are GOOD again.
   * - ``ring_fill``
     - no
     - DR-09, DR-15
     - link 3 sends frames of 120 objects (246 ring entries) back to back on
       both copies while link 0's frames are held back 4,600 slots, so the
       router takes no event and nothing is released. Four frames take 984
       entries and raise the busy level, two accepts follow within the busy
       reaction, the fifth frame is cut at the 1,023rd entry with 17
       clusters (CUT on both copies, kept from copy A with S0 bits 21 and 3),
       and the sixth finds no room and is not written, so that link is
       missing (LATE on both copies) after the event timeout. EVENT_TIMEOUT
       is 255 ticks in this case.
   * - ``both_copies_long``
     - no
     - DR-08
     - 300 nominal events at 100 kHz with both copies good, for the fill of
       the rings. Generated on demand with ``--long`` (4.2 MB), not
       committed.
   * - ``link_outage_long``
     - no
     - DR-17
     - both lanes of link 5 lost for 100,000 accepts at 100 kHz, as
       ``link_outage``. Generated on demand, not committed.

   * - ``resync_masked_reset``, ``resync_masked_clock``
     - no
     - SR-03
     - every lane masked (27-word fragments), LFF_N held low and accepts 20 to
       30 crossings apart until BUSY rises and four more, then a bunch-domain
       reset (SOFT_RESET bit 0) or a 20 µs stop of TTC_CLK. After LFF_N is
       released and STATUS bit 6 is set, an ECR and six accepts 100
       crossings apart must give exactly six fragments, with BUSY held only
       until the ECR.
   * - ``resync_inflight``
     - no
     - SR-03
     - aligned lanes and a bunch-domain reset while three maximum-occupancy
       events are in the selectors, router, engines and builder. Every
       fragment after the resuming ECR matches the model.
   * - ``busy_headroom_max``
     - no
     - DR-09
     - back-to-back maximum-occupancy accepts with link 0 held back 4,200
       slots, so nothing is released, four accepts after BUSY rises and none
       beyond. The bench requires every copy good (``+no_cut``).
   * - ``id_less_first``
     - no
     - the lane and selector chapters
     - every lane of both copies sends K27.7, K27.7 and then the whole frame
       of the first accept after the ECR. The fragment of Level-1 ID 0 is the
       fragment of the clean frames.
   * - ``reset_link_cycles``
     - no
     - the register map
     - a link-domain reset after three events, with ENGINE_CYCLES read in the
       hold and required to be 0.
   * - ``heavy_region``
     - no
     - the engine chapter
     - region 3 holds 120 and 110 core clusters and 250 tracks, 3,150 cycles
       in the model, read back through ENGINE_CYCLES.

Every case except ``both_copies_long`` and ``link_outage_long`` is committed,
about 8 MB in all. The short set needs the top-level bench's list of short
runs to name ``skew_beyond`` and ``header_crc``.

The long outage
~~~~~~~~~~~~~~~

``link_outage_long`` does not fit in the model's memory as one scenario, so
``longcase.write_outage`` writes it event by event. It draws the accepts,
types and the outage with the same code as ``link_outage`` (seed 2929), and
carries light events of 16 clusters and 4 tracks during the outage, so that
the frames are short. It encodes each frame as it is scheduled with the same
running-disparity rule, keeps the lane records in a heap until no earlier
record can follow, and writes each fragment as it is modelled. The test
``test_streamed_outage_equals_general_writer`` writes ``link_outage`` this way
and finds every file equal to the committed one.

You write it with::

   python3 -m pfmodel.cases --out DIR --long --only link_outage_long

in ``model/``. The run on the build machine took 213 s and wrote 344 MB, of
which 100,015 fragments take 4,953,745 words. ``--long-events N`` writes the
same case with N accepts in the outage. The bench drives the lanes of this
case at the IDDRX2F outputs (``+lanes_parallel``). The case runs for 40
million bunch crossings, about 1 s of board time.
