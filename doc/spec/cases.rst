Test cases
==========

Every stimulus and every expected result of the top-level testbench comes
from the reference model. A case is a folder under ``tests/cases/`` with plain
text files that a SystemVerilog bench reads with ``$fscanf``. Each file starts
with one comment line beginning with ``#`` (read it with ``$fgets`` and
discard it). Every other line holds numbers separated by spaces, in decimal
unless the table says hexadecimal, without prefixes.

You write the cases from the repository root with::

   PYTHONPATH=model python3 -m pfmodel.cases --out tests/cases

The command prints one line per case and takes about 25 seconds, most of it
for the scan of 1,000 maximum-occupancy events. ``--long`` also writes the
cases that are generated on demand, and ``--only NAME ...`` writes the named
cases. Every case uses fixed seeds, so the files are the same on every run.
The folders ``ecc/``, ``selector/`` and ``tmr/`` belong to other benches and
are not written by this command.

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
least two idles between frames. Copy B of a link may be shifted against copy A
by a number of slots (the skew), which is already included in the slots of
``lanes.txt``.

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

``regs.txt`` writes the configuration, the bend table (BEND_ADDR = 0, then
1,024 BEND_DATA writes) and the calibration table (CAL_ADDR = 0, then 2,048
CAL_DATA writes) while CONTROL.RUN is 0, and ends with CONTROL = 0x00000001
(RUN set, BUSY_FORCE clear). It contains 3,087 or 3,088 writes. Note that at
the largest SPI clock of 6 MHz these take about 33 ms of simulated time, so a
bench that has to be quick loads the two tables through a backdoor and
compares them with the register file.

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

A frame with a fault is written as sent. A CRC fault has one bit of the first
object flipped (a BCID bit in an empty frame) and the original CRC, a size
fault has a wrong word count in T0, and a Level-1 ID fault has bit 23 of H0
flipped with a matching CRC.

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
   * - ``skew_b_min``, ``skew_b_max``
     - range of the copy B skew over the links, in slots
   * - ``lane_mask``
     - the LANE_MASK value written (decimal)
   * - ``outages``, ``align_margin``
     - number of clock outages, and the crossings between the clock's return
       and the first ECR after it
   * - ``types_missing``, ``strobes_discarded``
     - accepts that get trigger type 0 with status bit 16, and strobes that
       find no open accept
   * - ``stalls``, ``host_writes``
     - number of lines in ``lff.txt`` and ``host.txt``
   * - ``slowest_engine``, ``cycle_budget``
     - largest cycle count in ``cycles.txt``, and 721

Rules the generator keeps
-------------------------

Where the board's own latencies would decide an outcome, the generator places
the stimulus so that any correct design gives the same fragments. It refuses
to write a case that breaks one of these rules.

* An L1A is never on the same crossing as a BCR or an ECR, and never within 10
  crossings of an ECR.
* A trigger-type strobe is never within 3 crossings of the end of an open
  accept's window (TYPE_WINDOW crossings after the accept).
* Every frame of an accepted event ends within 80% of FRAME_TIMEOUT, counted
  in link cycles (1.8 per crossing) from the accept.
* A lane is lost at least 240 slots away from any frame on it. After a lane
  returns, no frame of an accepted event starts on it for 2,400 slots (2,000
  crossings), which covers its realignment.
* No accept is sent for 2,000 crossings before a clock loss, so nothing is in
  flight when the clock stops. Frames of accepts sent during the outage end
  before the clock returns. No accept and no ECR comes between the clock's
  return and ``align_margin`` (4,000) crossings later, a BCR comes in that
  interval, and the first ECR after it is the one at which the board resumes.
  The realignment of the lanes must finish within that margin.
* A copy that fails beside a good copy fails either no later than the good
  copy's end, or at least 12 slots after it. A copy with a foreign Level-1 ID
  is read before the good copy ends and after the previous event of its link
  has resolved.
* A lane changes state (lost, returned, or reset with its side) only when
  every fragment that it could mark has had its status words written. The
  generator takes them as written 250 crossings after the event's last frame
  ends, and no sooner than one crossing per word of the fragment before.

The expected results follow the behaviour described in the model chapter: the
pairing of trigger types with accepts, the Level-1 ID and ECR count, the
ECR-missed bit, and the selection between the two copies of a link.

Scenarios
---------

.. list-table:: Cases
   :header-rows: 1

   * - Case
     - CI
     - Content and what it checks
   * - ``nominal``
     - yes
     - 20 events of 150 clusters and 40 tracks at 100 kHz Poisson spacing,
       every fourth one jet-like. Every fragment is 257 words.
   * - ``max_balanced``
     - yes
     - two maximum-occupancy events (768 clusters, 144 tracks) with exactly 57
       objects on every link, 800 crossings apart. Measures the engine cycle
       count of a balanced event (DR-01).
   * - ``short_frames``
     - yes
     - six events 150 crossings apart: all frames empty, one cluster per link,
       one track per link, a mix of empty and one-object frames, one linked
       pair, and empty again.
   * - ``output_stall``
     - yes
     - the first 10 events of ``nominal`` with LFF_N low about 30% of the
       time in bursts of 1 to 40 crossings. The fragments must equal those of
       ``nominal``.
   * - ``max_worst``
     - no
     - the event with the slowest engine among 1,000 uniform maximum-occupancy
       events (seed 303). The RTL's count must match ``cycles.txt`` (DR-02).
   * - ``ties_skew_zero``, ``ties_skew_lead``, ``ties_skew_mixed``
     - no
     - the same six events with tracks equidistant from two or three clusters
       across every region boundary, including the wrap at φ = 0, alone and on
       nominal events. Copy B is aligned with copy A, 45 slots ahead of it,
       and skewed per link between −120 and +113 slots. The three
       ``fragments.txt`` files are identical (DR-07).
   * - ``bend_boundary``
     - no
     - a negative track at φ_vtx 125 (44°) and pT 39 (2.4 GeV) that bends 28
       units into region 1 and links to a cluster at φ 165 (58°), not to a
       decoy at its vertex φ, plus a track bending down into region 0 and one
       bending across φ = 0.
   * - ``trigger_type``
     - no
     - bursts of accepts 5 crossings apart with types 40 to 300 crossings
       later, in order. In the second burst the third strobe is lost, so the
       later accepts of the burst take the next strobe and the last one gets
       the missing type. In the third burst the last strobe is lost. One
       isolated accept's strobe comes 460 crossings after it, after its
       window, and is discarded (DR-06).
   * - ``crc_single``
     - no
     - CRC, size and Level-1 ID faults on one copy of a link, including every
       copy A of one event. Only S2 differs from a clean fragment.
   * - ``crc_dual``
     - no
     - faults on both copies of a link (CRC on both, CRC and size, Level-1 ID
       and CRC, and both links of region 3). The link is missing: S1, S0 bits
       2 and 3, the failed check's bit, and the region header's missing bits.
   * - ``lane_loss_permanent``
     - no
     - copy B of link 7 is lost for good late in the first gap that follows
       the fifth event and leaves every earlier fragment written. Later
       fragments differ only in S2 (DR-04).
   * - ``lane_loss_transient``
     - no
     - copy A of link 2 is lost after the first event and returns during a
       quiet period of 6,000 crossings.
   * - ``masked_lanes``
     - no
     - copy B of link 5 and copy A of link 12 are masked. Copy B of link 5
       carries CRC faults that must be ignored. One event has a CRC fault on
       copy B of link 12, so that link is missing.
   * - ``clock_loss``
     - no
     - EXT_L1ID is written to 0x29000000 before the run. After one ECR the
       bunch clock stops for about two orbits, during which two accepts and
       two ECRs are sent. Copy B of link 1 is dead from slot 0. The board
       resumes at the first ECR after the clock returns, with ECR count
       0x2B, and sets status bit 20 until the next ECR (DR-04, DR-05).
   * - ``clock_loss_host``
     - no
     - as ``clock_loss``, with the host writing EXT_L1ID = 0x2D000005 in a
       quiet gap after the resume. Later fragments carry the written count
       and status bit 20 is clear.
   * - ``ecr_in_flight``
     - no
     - ECRs 40, 130 and 25 crossings after an accept, before its frames are
       sent or while they are on the links. The event in flight keeps its
       Level-1 ID and ECR count, and the next accept gets Level-1 ID 0.
   * - ``limits``
     - no
     - a link frame of 130 objects that is truncated at 120, and an event
       whose region 2 stages 480 clusters and 80 tracks and overflows. Uses
       FRAME_TIMEOUT 4096.
   * - ``both_copies_long``
     - no
     - 300 nominal events at 100 kHz with both copies good, for the fill of
       the selector FIFOs (DR-08). Generated on demand with ``--long``
       (4.2 MB), not committed.

Every case except ``both_copies_long`` is committed, about 4 MB in all.
