Data formats
============

This chapter fixes every word that crosses a unit boundary or is stored in a
RAM. The model (``model/pfmodel``) and the RTL implement these layouts bit for
bit, and the testbench compares them. Bit 0 is the least significant bit, and
a field written ``[23:20]`` is inclusive.

Units
-----

Every angle is in units of 2π/1024 rad (0.006136 rad). φ is a 10-bit unsigned
value, taken modulo 1024. η uses the same unit, so that Δη and Δφ can be added
in one metric. It is a 10-bit two's complement value, and the generator keeps
|η| ≤ 2.5 (±407 units). Energy and transverse momentum are 16-bit unsigned
values with an LSB of 1/16 GeV (62.5 MeV), so the range is 0 to 4,095.94 GeV.

Front-end link
--------------

Each lane carries 8b/10b characters at 480.96 Mb/s, which is 48.096 M
characters/s. Idle is a continuous stream of K28.5. A frame is:

#. K27.7 (start of frame),
#. the frame words, three data characters each, most significant byte first,
#. K29.7 (end of frame).

At least two K28.5 separate frames. A K-character other than K28.5 between
frames is an error. Any K-character inside a frame is an error, and a K27.7
inside a frame also starts a new frame.

.. list-table:: Frame words
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - H0
     - [23:0]
     - Level-1 ID (24 bits)
   * - H1
     - [23:20], [19:8], [7:0]
     - link number, BCID, format (0x01)
   * - H2
     - [23:16], [15:8], [7:0]
     - zero, cluster count ``nc``, track count ``nt``
   * - objects
     -
     - ``nc`` clusters then ``nt`` tracks, two words each (object bits [47:24]
       first)
   * - T0
     - [23:16], [15:0]
     - word count H0 to T0 inclusive, modulo 256, and CRC

A frame of *n* objects is 4 + 2\ *n* words. The CRC is CRC-16 with polynomial
0x1021, initial value 0xFFFF, no reflection and no final XOR, computed over
every byte from H0 to the last object word, most significant byte and bit
first (TileCal Read-Out Drivers Production and Firmware Developments, section
4.3.2.2, Table 32). The check value of the ASCII string ``123456789`` is
0x29B1. Table 32 lists the output as reflected, but its check value 0x29B1 is
that of the unreflected CRC, so the check value is taken as the rule.

A frame holds at most 120 objects, so the largest valid frame is 244 words or
734 characters with its delimiters. A frame with more objects is kept up to
its 120th object and flagged as truncated (see the link selector chapter).

Objects
~~~~~~~

.. list-table:: Cluster object (48 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - [47]
     - type, 0 for a cluster
   * - [46:44]
     - quality
   * - [43]
     - EM tag
   * - [42:40]
     - zero
   * - [39:24]
     - energy E (1/16 GeV)
   * - [23:20]
     - zero
   * - [19:10]
     - η at the calorimeter face (signed)
   * - [9:0]
     - φ at the calorimeter face

.. list-table:: Track object (48 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - [47]
     - type, 1 for a track
   * - [46:44]
     - quality
   * - [43]
     - charge, 1 for negative
   * - [42:40]
     - zero
   * - [39:24]
     - pT (1/16 GeV)
   * - [23:20]
     - zero
   * - [19:10]
     - η at the vertex (signed)
   * - [9:0]
     - φ at the vertex

A receiver ignores the zero fields. The type bit must agree with the object's
position in the frame (clusters first). A disagreement is counted and the
position wins.

Global key
~~~~~~~~~~

Every object has an 11-bit global key, ``{link[3:0], position[6:0]}``, where
the position is the object's index in its frame (clusters 0 to nc−1, tracks nc
onward, after truncation). Keys order objects by link, then by position. Ties
in the link metric are broken on the key, and every region block is emitted
in key order.

Lane receiver to link selector
------------------------------

Each lane receiver writes 26-bit words into its crossing FIFO.

.. list-table:: Lane FIFO word
   :header-rows: 1

   * - Tag [25:24]
     - Meaning of data [23:0]
   * - 00
     - frame word H1 to the last object
   * - 01
     - H0, start of frame
   * - 10
     - T0, end of frame, CRC correct and no code, disparity or K error
   * - 11
     - end of a bad frame: T0 with a CRC error, or a frame cut by an error,
       loss of lock or a new K27.7 (data is then 0)

A frame cut short always ends with tag 11 before any other word, so the
selector sees every start matched by exactly one end.

Link selector storage and commit entry
--------------------------------------

Each copy's event FIFO word is the 26-bit lane word with 6 Hsiao check bits
(32 bits in 1,024 × 36). The selector stores H0, H1, H2 and the kept objects,
not the trailer, so object *i* of an event starting at address *s* is at
*s* + 3 + 2\ *i* and *s* + 4 + 2\ *i* (modulo 1,024). The commit entry and the
rules are given in the link selector chapter.

Region router
-------------

Projection
~~~~~~~~~~

The router projects each track to the face with

   φ_face = (φ_vtx − q · bend[pt_index(pT)]) mod 1024,  η_face = η_vtx,

where q is +1 for a positive and −1 for a negative track. ``bend`` is a
host-loaded table of 1,024 entries of 10 bits (unsigned, φ units). The index is
a logarithmic encoding of pT: for pT = 0 it is 0, otherwise with
e = ⌊log2 pT⌋ (0 to 15) and m the six bits that follow the leading one
(``(pT << 6 >> e) & 63``), ``pt_index = 64·e + m``.

Regions and overlap
~~~~~~~~~~~~~~~~~~~

Region *r* (0 to 7) covers φ from 128\ *r* to 128\ *r* + 127. A cluster's core
region is φ >> 7, which is its link number >> 1 because a link covers 64 φ
units. A track's core region is φ_face >> 7, so a track that bends across a
region boundary is linked in the region where it meets the face. An object is
also staged as an overlap object in region *r* − 1 when (φ mod 128) < 32, and in
region *r* + 1 when (φ mod 128) ≥ 96 (modulo 8). A track below PT_LINK is never
staged as an overlap object, because it links to nothing.

The overlap band of 32 units is twice the largest link radius ΔR_max of 16
units. A core track of region *r* lies in the core band. Every cluster within
16 units of it lies within 16 units of the core band, so it is staged. A core
cluster *c* collects the tracks within 16 units of it, which lie within 16
units of the core band and are staged. Each such track links to its nearest
cluster, which lies within 16 units of the track and so within 32 units of the
core band, and is staged. Every decision that affects a core object is
therefore taken over the same candidates as in whole-event linking, and the
key tie-break makes it the same decision.

Staging word
~~~~~~~~~~~~

A staging bank is 512 words of 72 bits (two EBRs), 64 data bits and 8 Hsiao
check bits.

.. list-table:: Staging word data bits
   :header-rows: 1

   * - Bits
     - Cluster
     - Track
   * - [63]
     - 0
     - 1
   * - [62]
     - core flag
     - core flag
   * - [61:51]
     - global key
     - global key
   * - [50:48]
     - quality
     - quality
   * - [47]
     - EM tag
     - charge
   * - [46]
     - zero
     - zero
   * - [45:36]
     - zero
     - φ_vtx
   * - [35:20]
     - E
     - pT
   * - [19:10]
     - η
     - η
   * - [9:0]
     - φ
     - φ_face

Bank layout
~~~~~~~~~~~

Clusters fill a bank upward from address 0 and tracks fill it downward from
511. Core clusters sit at addresses fixed by their key: the clusters of link
2\ *r* at 0 to nc(2\ *r*) − 1 in frame order, then those of link 2\ *r* + 1.
The counts come from the commit entries, so the router starts an event only
when every link has resolved it. Overlap clusters follow the core clusters in
the order they are written, which is free. Tracks are projected one link at a
time, link 0 first, each link's tracks in frame order, so the track area holds
core and overlap tracks in key order.

If a cluster and a track would share an address, the region overflows. The
router stops writing that region, and the engine emits the region block with
its overflow bit set and no object words. This keeps the output independent of
arrival order even when objects are lost.

Staging descriptor
~~~~~~~~~~~~~~~~~~

For each bank the router hands the engine the event's Level-1 ID, the core
cluster count, the staged cluster count N, the staged track count T, the core
track count, the overflow bit, and the bits of links 2\ *r* and 2\ *r* + 1 that
are missing.

Linker engine
-------------

Configuration
~~~~~~~~~~~~~

.. list-table:: Engine configuration registers
   :header-rows: 1

   * - Name
     - Width
     - Meaning
   * - PT_LINK
     - 16
     - a track links when pT ≥ PT_LINK
   * - DR2_MAX
     - 9
     - ΔR² limit in φ units squared; values above 256 act as 256
   * - CAL_A
     - 16
     - stochastic variance term, a·E_c / 16
   * - CAL_B
     - 24
     - constant variance term
   * - CAL_K2
     - 16
     - k² with 4 fraction bits

Link
~~~~

For a track with pT ≥ PT_LINK and a staged cluster, dη = η_c − η_t and dφ is
(φ_c − φ_face) mod 1024 taken as a signed 10-bit value. The pair is a candidate
when |dη| ≤ 16, |dφ| ≤ 16 and dη² + dφ² ≤ min(DR2_MAX, 256). The track links to
the candidate with the smallest (ΔR², key). A track with no candidate is
unlinked.

Calibration table
~~~~~~~~~~~~~~~~~

The table has 2,048 entries of 32 bits, indexed by
``{pt_bin[5:0], eta_bin[4:0]}`` with ``pt_bin = pt_index >> 4`` and
``eta_bin = min(|η_t| >> 4, 31)``. An entry holds the response r in [31:16]
(unsigned, 12 fraction bits, so r includes cosh η up to 16) and the relative
resolution s in [15:0] (unsigned, 16 fraction bits). A 72-bit table word at
row *k* holds entry 2\ *k* in bits [31:0] and entry 2\ *k* + 1 in bits [63:32],
with 8 check bits.

Expected energy and variance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each linked track whose cluster is a core cluster:

* E_exp = (r · pT) >> 12 (20 bits),
* σ_t = (s · pT) >> 16 (16 bits), σ²_t = σ_t · σ_t (32 bits).

The cluster's accumulator word adds E_exp to ΣE (24 bits), σ²_t to Σσ² (32
bits) and 1 to the count (8 bits), each saturating at its largest value. A
link to an overlap cluster is not accumulated, because that cluster is
emitted by its own region.

.. list-table:: Accumulator word (64 data bits, 8 check bits)
   :header-rows: 1

   * - Bits
     - Field
   * - [63:56]
     - linked-track count
   * - [55:32]
     - ΣE_exp
   * - [31:0]
     - Σσ²

Compare
~~~~~~~

For each core cluster with energy E_c:

* excess = E_c − ΣE_exp (signed),
* variance = min(((CAL_A · E_c) >> 4) + CAL_B + Σσ², 2³² − 1),
* neutral = excess > 0 and 16 · excess² > CAL_K2 · variance.

The products are exact. 16 · excess² is below 2³⁶ and CAL_K2 · variance is
below 2⁴⁸.

Engine schedule
~~~~~~~~~~~~~~~

An engine reads one object per cycle. It loads up to P = 24 staged tracks
into its slots, in track-area order, and streams every staged cluster past
them. Each slot keeps its best candidate. At the end of a pass the slot results
are copied into a result queue, which is served in slot order at one entry
every ACC_II = 4 cycles while the next pass runs. Serving an entry looks the
track up in the calibration table, accumulates it if it is linked to a core
cluster, and writes its track entry to the output buffer if it is a core
track. When the last pass has been served, the engine compares the core
clusters in address order, one per cycle, and writes their cluster words.

The engine's cycle count is defined by this recurrence, with T staged tracks,
N staged clusters, C core clusters and m_p tracks in pass *p*
(⌈T/24⌉ passes):

.. code-block:: text

   t = START_LAT
   queue_free = t
   for each pass p:
       t = t + m_p + N + LINK_LAT
       t = max(t, queue_free) + 1
       queue_free = t + ACC_II * m_p
   t = max(t, queue_free) + ACC_LAT
   t = t + C + CMP_LAT
   cycles = t

START_LAT, LINK_LAT, ACC_LAT and CMP_LAT are the RTL's pipeline constants,
given in the linker engine chapter. Cycles spent waiting for the output buffer
to be released by the fragment builder are not counted. A region with overflow
or with no staged object takes START_LAT + CMP_LAT cycles.

Output words
~~~~~~~~~~~~

A region block is one region header word, the cluster words of the core
clusters in key order, and two track words per core track in key order.

.. list-table:: Region header word
   :header-rows: 1

   * - Bits
     - Field
   * - [31:29]
     - region number
   * - [28]
     - staging overflow (no object words follow)
   * - [27]
     - datapath error in this region's event (uncorrectable RAM word, parity
       or residue error)
   * - [26:25]
     - links 2\ *r* + 1 and 2\ *r* missing
   * - [24:20]
     - zero
   * - [19:10]
     - core track count
   * - [9:0]
     - core cluster count

.. list-table:: Cluster word
   :header-rows: 1

   * - Bits
     - Field
   * - [31]
     - neutral candidate
   * - [30:28]
     - linked-track count, saturating at 7
   * - [27:17]
     - cluster key
   * - [16:0]
     - excess, signed, saturated to −65,536 … 65,535

.. list-table:: Track words
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [31]
     - linked
   * - 0
     - [30]
     - charge
   * - 0
     - [29:27]
     - quality
   * - 0
     - [26:16]
     - track key
   * - 0
     - [15:0]
     - pT
   * - 1
     - [31]
     - zero
   * - 1
     - [30:20]
     - key of the linked cluster (0 when unlinked)
   * - 1
     - [19:10]
     - η
   * - 1
     - [9:0]
     - φ_face

The engine's output buffer is 512 words of 72 bits, each two output words and
8 check bits. Cluster words are packed two to an entry from entry 0, with the
upper half of the last entry unused when C is odd. Track entries follow from
entry ⌈C/2⌉, one per core track, word 0 in the lower half.

Fragment
--------

The fragment builder sends one fragment per Level-1 accept, in accept order,
as 32-bit words (LUCID ROD User's Manual, section V, Table 16, and TileCal
Read-Out Drivers Production and Firmware Developments, section 3.5.2).

.. list-table:: Fragment layout
   :header-rows: 1

   * - Word
     - Content
   * - control
     - 0xB0F00000, sent with UCTRL_N low
   * - H0
     - 0xEE1234EE
   * - H1
     - header size, 9
   * - H2
     - format version 0x03000001 (event format 3.0, linker data format 1)
   * - H3
     - source identifier, SOURCE_ID register
   * - H4
     - run number, RUN_NUMBER register
   * - H5
     - extended Level-1 ID, ECR count [31:24] and Level-1 ID [23:0]
   * - H6
     - BCID in [11:0]
   * - H7
     - trigger type in [7:0]
   * - H8
     - detector event type, DET_EVENT_TYPE register
   * - S0 to S4
     - status words
   * - data
     - region blocks 0 to 7
   * - T0
     - number of status words, 5
   * - T1
     - number of data words (all region blocks)
   * - T2
     - status block position, 0 (status before data)
   * - control
     - 0xE0F00000, sent with UCTRL_N low

.. list-table:: Status words
   :header-rows: 1

   * - Word
     - Bits
     - Meaning
   * - S0
     - [15:0]
     - generic errors: bit 2 a link was missing or timed out (the fragment is
       incomplete), bit 3 data may be incorrect (any other bit of S0 set)
   * - S0
     - [31:16]
     - specific errors: bit 16 trigger type missing, bit 17 staging overflow,
       bit 18 a frame truncated at 120 objects, bit 19 datapath error, bit 20
       ECRs may have been missed (set from a clock loss until the ECR after
       the one at which the board resumes, or until a host write of EXT_L1ID), bit 21 a link is missing and
       a copy failed its Level-1 ID check, bit 22 the same for the size check,
       bit 23 the same for the CRC
   * - S1
     - [15:0], [31:16]
     - links missing, links truncated
   * - S2
     - [15:0], [31:16]
     - copy A failed or absent, copy B failed or absent, one bit per link (see
       below)
   * - S3
     - [7:0], [15:8]
     - regions with staging overflow, regions with a datapath error
   * - S4
     - [31:0]
     - orbit count, the number of BCRs since the last ECR

S0 is zero for a clean event. A nominal event (150 clusters, 40 tracks) gives
1 + 9 + 5 + (8 + 150 + 80) + 3 + 1 = 257 words.

Copy status
~~~~~~~~~~~

S2 tells you, with each event, which inputs did not serve it, in the way that
the reference drivers report the CRC status of every input block and the
timed-out links with the event (TileCal Read-Out Drivers Production and
Firmware Developments, sections 3.5.3.1 and 4.3.2.3, and LUCID ROD User's
Manual, section V.a). Bit *n* belongs to copy A of link *n* (lane *n*) and
bit 16 + *n* to copy B (lane 16 + *n*). The builder sets a copy's bit when at
least one of these holds:

#. the link is missing from the fragment (its S1 bit is set),
#. the copy's frame of the event ended with tag 11, failed the size or link
   number check, or was masked while open, no later than the link cycle in
   which the selector committed the event or reported it missing (the commit
   entry's ``copy_a_failed`` or ``copy_b_failed``),
#. the copy's LANE_MASK bit is set, or its lane is not aligned, in the link
   cycle in which the builder writes S2.

Note that the selector checks a copy only until the event resolves. A copy that fails after the other
copy has committed is rolled back unchecked and is not marked. A header with a
foreign Level-1 ID is not marked either, because the selector cannot tell a
corrupted header from a stray frame of another event. It is counted as a
mismatch and, on a missing link, sets S0 bit 21.

The lane state is taken when the fragment is written, not when the frame was
sent, so a lane that is lost while earlier fragments still wait for the
builder also marks those fragments. Use the lane status registers and the
lock-loss counters to find when a lane went down.

The output FIFO stores two words per 72-bit entry with 8 check bits. A
fragment-length FIFO beside it holds each fragment's word count, so the output
reader asserts UCTRL_N on the first and last words by position, never by value,
and skips the unused half of an odd fragment's last entry.
