Reference model
===============

The reference model is a Python package, ``model/pfmodel``, that defines
every output of the board in integer arithmetic. Given the link frames of an
event, the register settings and the timing-receiver signals, it gives every
word of every fragment and the cycle count of each linker engine. The
testbench compares the RTL against the files that the model writes into
``tests/cases`` (see the test case chapter). The physics of the event
generator uses floating point, but only the integer object fields it produces
reach the board model, and the default tables are computed with the decimal
module, so the outputs do not depend on the platform.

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
     - packing and unpacking of every word in the data formats chapter
   * - ``tables``
     - pT index, default bend table and default calibration table
   * - ``generator``
     - events with truth at nominal and maximum occupancy
   * - ``engine_constants``
     - the engine's pipeline constants, kept in this one place
   * - ``board``
     - link selection, router, linker engine, cycle count and fragment builder
   * - ``scenario``
     - trigger types, Level-1 ID, ECR, BCR, clock loss, lane schedule and faults
   * - ``cases``
     - the test case writer
   * - ``report``
     - residual statistics, engine cycle scan and regional linking check

Running the model
-----------------

Run every command from the repository root. The package needs only Python 3.11
and pytest.

.. list-table:: Commands
   :header-rows: 1

   * - Command
     - Action
     - Time
   * - ``python3 -m pytest model/tests``
     - unit tests and the consistency checks of the committed cases
     - about 6 s
   * - ``PYTHONPATH=model python3 -m pfmodel.cases --out tests/cases``
     - writes the committed cases
     - about 25 s
   * - ``PYTHONPATH=model python3 -m pfmodel.cases --out tests/cases --long``
     - also writes the cases generated on demand
     - about 30 s
   * - ``PYTHONPATH=model python3 -m pfmodel.report``
     - writes ``residuals.txt``, ``cycles.txt`` and ``regional.txt`` into
       ``build/model/report`` and exits with 1 when a check fails
     - about 30 s

``pfmodel.report`` takes ``--nominal N`` and ``--maximum N`` to change the
number of events and ``--overlap N`` to run the regional check with another
overlap band. The tests include a comparison of freshly written cases with
the committed ones, so a change to the model that alters an output fails until
the cases are written again. The one exception is ``max_worst``, whose
1,000-event scan is left to the case writer and the report.

Board model
-----------

The model follows the data formats chapter step by step.

#. Link selection. For each link and event the model takes the outcome of
   each copy (good, CRC failure, size failure, Level-1 ID failure, absent
   because the lane is masked or down, or unchecked because it fails after the
   other copy has committed). A link with a good copy uses it, and a
   frame above 120 objects keeps its first 120 objects with clusters first. A
   link with no good copy is missing.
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
  no clock, and send a frame for every accept.

Within one crossing the order is ECR, BCR, strobe, then L1A. The generator
never puts an L1A on the crossing of a BCR or within 10 crossings of an ECR,
so the RTL need not follow this order.

Choices where the specification is silent
-----------------------------------------

The data formats chapter leaves a few outcomes open. The model takes the
following choices, and the RTL must make the same ones.

.. list-table:: Choices
   :header-rows: 1

   * - Question
     - Choice
   * - Which S0 bits a failed copy sets
     - A failure of one copy while the other is good shows only in S2. Bits
       21, 22 and 23 are set for the checks that the copies of a missing link
       failed.
   * - What "any other bit of S0" means for bit 3
     - Bit 3 is set when any S0 bit other than bit 3 is set, bit 2 included.
   * - S2 for a masked or lost lane
     - The copy counts as absent, so its S2 bit is set. The model decides it
       from the lane's state when the frame is sent, which equals its state
       when the status words are written because the generator keeps lane
       changes away from fragments in flight.
   * - S2 for a failure after the other copy committed
     - The copy is unchecked and not marked. A copy with a foreign Level-1 ID
       beside a good copy is not marked either, as the data formats chapter
       says.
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

The model does not cover busy, buffer fill, the spy buffer, the SRAM, lane
alignment, frame timeouts, datapath errors (S0 bit 19, region header bit 27
and S3 bits 15 to 8 are always 0), upsets, resets of single domains or any
cycle timing other than the engine's cycle count. The scenario model refuses
stimulus whose outcome would depend on those, as listed in the test case
chapter.

Results
-------

The figures below come from one run of ``PYTHONPATH=model python3 -m
pfmodel.report`` with its defaults (2,000 nominal events with seed 2024, 1,000
uniform maximum-occupancy events with seed 303, overlap 32) and the engine
constants above.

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
low pT and large |η| the calibration resolution s is near 100%, so cutting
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
check detects an overlap band that is too narrow.
