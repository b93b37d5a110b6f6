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
position in the frame (clusters first). The board takes the type from the
position and does not check the bit.

Global key
~~~~~~~~~~

Every object has an 11-bit global key, ``{link[3:0], position[6:0]}``, where
the position is the object's index in its frame (clusters 0 to nc−1, tracks nc
onward, after truncation). Keys order objects by link, then by position. Ties
in the link metric are broken on the key, and every region block is emitted
in key order.

Lane ring
---------

Each lane writes the words of its frames straight into its own ring, which is
both the clock crossing and the event buffer. The ring is 1,024 entries of 32
bits in two EBRs (two 1,024 × 18 halves), written on the lane's SCLK and read
on the link clock. An entry is a 26-bit ring word under 6 Hsiao check bits,
bits [25:0] data and [31:26] check, encoded once by the lane and decoded by
the link selector's read port.

.. list-table:: Ring word
   :header-rows: 1

   * - Bits
     - Content
   * - [25:24]
     - tag, 00 in every frame word, record flags in the two record entries
   * - [23:0]
     - frame word, or record field

A frame that starts at base *b* (modulo 1,024) takes the entries

.. list-table:: Frame in the ring
   :header-rows: 1

   * - Entry
     - Content
   * - *b*, *b* + 1
     - frame record R0 and R1, written last
   * - *b* + 2 onward
     - H0, H1, H2, the kept object words and T0, as received, *L* words in all

The next frame starts at *b* + 2 + *L*, so a frame of *n* objects takes
6 + 2\ *n* entries and the largest takes 246. Object *i* of a frame whose H0
is at *s* = *b* + 2 is at *s* + 3 + 2\ *i* and *s* + 4 + 2\ *i*, as in the first
edition's event FIFO, so the router's addressing is unchanged.

The lane reserves R0 and R1 at K27.7 and writes them after the last word of
the frame. Only then does the frame count as committed. The lane keeps three
pointers on SCLK: the write pointer, the base of the open frame, and a
follower that steps one entry per SCLK cycle toward the committed end (the
base of the open frame, or the write pointer when no frame is open). The
follower's Gray value crosses to the link clock, three copies on their own
two-stage synchronizers, voted there (``ring_commit``). Every entry between
the selector's release pointer and ``ring_commit`` belongs to a complete frame
with its record. The selector's release pointer jumps by whole frames, so a
follower on the link side steps one entry per link cycle toward it, and its
Gray value crosses back to SCLK the same way. A pointer that crosses a clock
boundary therefore changes by at most one Gray step per cycle of its own
clock. A largest frame needs at most 246 follower steps and takes at least
1,837 SCLK cycles to arrive, so the follower never falls behind by more than
a frame.

The lane counts every entry written, the open frame included, against the
synchronized release follower. The ring is full when one more write would
reach it. The busy level is set at 768 entries or more and crosses to the link
clock on a two-stage synchronizer.

.. list-table:: Lane cases at the ring
   :header-rows: 1

   * - Case
     - Action
   * - fewer than 3 free entries at K27.7
     - the frame is not started, and the lane counts a dropped frame
   * - a frame that ends before the lane opens it
     - the frame is not written, and the lane counts a dropped frame
   * - the ring becomes full inside a frame
     - the remaining words are not written, and the record has *cut* set
   * - more than 120 objects
     - the words after the 120th object are not written, and the record has
       *cut* and *truncated* set
   * - code, disparity or K-character error inside a frame
     - the frame ends there with *code error* set
   * - K27.7 inside a frame, loss of lock, or mask while open
     - the frame ends there with *lost* set, and a K27.7 starts the next frame
   * - K29.7 without T0, or a CRC mismatch
     - *crc error* set

Frame record
------------

.. list-table:: Frame record
   :header-rows: 1

   * - Entry
     - Bits
     - Field
   * - R0
     - [25], [24]
     - *lost*, *cut*
   * - R0
     - [23:0]
     - Level-1 ID from H0. A frame that ended before H0 has 0 here and
       *L* = 0, and its record carries no ID.
   * - R1
     - [25], [24]
     - *crc error*, *code error*
   * - R1
     - [23]
     - *size error*: T0's word count differs from the words H0 to T0 modulo
       256, the object words differ from 2 (nc + nt), or H1's link number
       differs from the lane's link
   * - R1
     - [22]
     - *truncated*, the frame was kept to 120 objects
   * - R1
     - [21:15], [14:8]
     - kept track count and kept cluster count: nc and nt of H2, limited to
       120 objects with clusters first and to the objects written
   * - R1
     - [7:0]
     - *L*, the frame words written from H0 on (at most 244)

A frame is *good* when *crc error*, *code error*, *size error*, *cut* and
*lost* are all clear, and *damaged* otherwise. A damaged frame's Level-1 ID
is never used to classify it.

Copy outcomes
-------------

For each Level-1 accept the link selector gives every copy of its link one
outcome, taken when it decides the event.

.. list-table:: Copy outcome (``copy_outcome_t``)
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - GOOD
     - a good frame with the expected Level-1 ID E
   * - 1
     - CRC
     - a damaged frame with ID E whose record has *crc error* or *code error*
   * - 2
     - SIZE
     - a damaged frame with ID E with *size error* and neither of the above
   * - 3
     - CUT
     - a damaged frame with ID E with only *cut*, *truncated* or *lost* set
   * - 4
     - NEWER
     - a good frame whose ID lies after E, up to the newest accept, so the
       copy lost E
   * - 5
     - DOWN
     - the copy's lane was down or masked
   * - 6
     - LATE
     - no frame when the skew or event timeout decided E

The kept copy is the first of A and B whose outcome is GOOD. With no GOOD
copy, the first of A and B that holds a damaged frame with ID E is kept with
its error bits set, and with none the link is missing.

Commit entry
------------

The selector offers the router one entry per Level-1 accept
(``commit_entry_t``). The router takes the entries of all sixteen links in one
cycle and releases all sixteen selectors in one cycle when the event is placed.

.. list-table:: Commit entry
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``event_low``
     - 4
     - low bits of the E that the selector decided, checked by the router
       against its own event
   * - ``missing``
     - 1
     - no copy kept, the link contributes no objects
   * - ``copy``
     - 1
     - kept copy, 0 for A
   * - ``start``
     - 10
     - ring address of H0 of the kept frame
   * - ``clusters``, ``tracks``
     - 7, 7
     - kept counts from R1
   * - ``truncated``
     - 1
     - the kept frame was kept to 120 objects
   * - ``damaged``
     - 1
     - the kept frame is damaged (no copy was GOOD)
   * - ``outcome_a``, ``outcome_b``
     - 3, 3
     - copy outcomes

At the release each copy's release pointer moves past its frame of the event,
whether it was kept or not. A copy whose outcome is NEWER, DOWN or LATE has no
frame of the event and keeps its pointer. Nothing written is ever undone.

Staging and output codewords
----------------------------

The router encodes each staging word once per write bus, and the banks store
the 72-bit codeword, data in [63:0] and 8 Hsiao check bits in [71:64]. The
engine decodes staging words where it reads them and keeps a track's payload
as the codeword it read. The engine encodes its output-buffer entries, and the
fragment builder decodes them after its block multiplexer, with the same
layout.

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
       the one at which the board resumes, or until a host write of EXT_L1ID),
       bit 21 a link was kept from a damaged copy because neither copy was
       GOOD, bit 22 such a kept copy failed its size check, bit 23 such a kept
       copy failed its CRC or code check
   * - S1
     - [15:0], [31:16]
     - links missing, links truncated
   * - S2
     - [15:0], [31:16]
     - copy A not GOOD, copy B not GOOD, one bit per link (see below)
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
bit 16 + *n* to copy B (lane 16 + *n*). A copy's bit is set when its outcome
for the event (see Copy outcomes) is anything but GOOD. The selector decides
an event only when both copies have answered, or when a lane is down or
masked, or when a timeout runs out, so the bits never depend on which copy
arrived first. A copy whose frame arrives after the skew timeout has decided
the event without it is LATE, and its frame is then skipped as stale.

S1 bits [15:0] mark the links with no copy kept (both copies absent or lost
the event, or both damaged without a frame of ID E). S1 bits [31:16] mark the
links whose kept frame was kept to 120 objects.

The output FIFO stores two words per 72-bit entry with 8 check bits. A
fragment-length FIFO beside it holds each fragment's word count, so the output
reader asserts UCTRL_N on the first and last words by position, never by value,
and skips the unused half of an odd fragment's last entry.
