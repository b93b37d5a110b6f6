Region router
=============

The region router (``rtl/router/region_router.sv``) takes one event at a time
from the sixteen link selectors and writes every object of it into the staging
banks of the eight linker engines. It reads each link's event FIFO through that
link's read port, projects every track to the calorimeter face with the bend
table, and writes each object to its core region and, inside an overlap band,
to one neighbour. When the event is placed it hands each engine a staging
descriptor, releases the event in every selector, and queues a status record
for the fragment builder. The router runs on the link clock (72.144 MHz).

The bit layouts of the staging word, the descriptor and the bank are fixed in
the data formats chapter. This chapter gives the rules the router adds to them
and the timing you can expect.

Event flow
----------

The router starts an event when every link offers a commit entry, every engine
reports ``bank_free``, ``run`` (CONTROL.RUN) is 1, ``resync`` is 0 and the
status FIFO has room.
It accepts all sixteen entries in the same cycle, holds each link's copy, start
address and counts, and writes the entry fields of the status record into the
FIFO slot of the event. A link whose entry is marked missing is taken as empty,
whatever counts the entry carries. One setup cycle loads the counters, and
placement starts in the cycle after.

Placement runs two activities side by side. Eight cluster walkers read the
clusters of all links, and one track reader walks the links in order and
reads, projects and writes their tracks. When every walker and the track
reader have finished and nothing is left in flight, the router pulses
``sel_release`` on every link, including missing ones, and raises
``fill_valid`` on all eight engines. Each engine takes its descriptor on its
own ``fill_ready``. When the last engine has taken it, the overflow bits and
the datapath error bit are written into the record, the record is pushed, and
the router is idle again.

Placement rules
---------------

Object *i* of a link event starting at address *s* is read from *s* + 3 + 2\ *i*
(word A, object bits [47:24]) and *s* + 4 + 2\ *i* (word B), modulo 1,024, from
the copy named in the commit entry. The object's key is ``{link, i}``.

.. list-table:: Where an object is written
   :header-rows: 1

   * - Object
     - Core region and address
     - Overlap region and address
   * - cluster of link 2\ *r*
     - region *r*, address *i*
     - region *r* − 1 when φ[6:5] is 00, next free cluster address
   * - cluster of link 2\ *r* + 1
     - region *r*, address nc(2\ *r*) + *i*
     - region *r* + 1 when φ[6:5] is 11, next free cluster address
   * - track
     - region φ_face[9:7], next free track address
     - region φ_face[9:7] − 1 when φ_face[6:5] is 00, or + 1 when it is 11,
       only when pT ≥ PT_LINK

Region numbers wrap modulo 8. A cluster's core region is always its link
number shifted right by one, so its core address is fixed by its key even when
its φ lies outside the link's slice. Such a cluster is a data error of the
front end, and the router does not correct it. Overlap clusters of a region
take the addresses from C upward (C being the region's core cluster count) in
the order they are written, which is free. Tracks take addresses from 511
downward.

The bend table index is ``{e, m}`` with e = ⌊log2 pT⌋ and m the six bits below
the leading one, and 0 for pT = 0. φ_face is φ_vtx minus the bend for a
positive track (charge bit 0) and plus the bend for a negative one, modulo
1,024.

Cluster walkers and buses
-------------------------

Walker *w* (0 to 7) reads links 2\ *w* + 1 and 2\ *w* + 2, modulo 16, all
clusters of the first link and then all of the second. The two links lie on
either side of the boundary between regions *w* and *w* + 1, so every cluster
of walker *w* goes to one or both of those regions. Its core address follows
from the key (placement rules), and its overlap address comes from the count of
the region it is written to.

A free-running two-bit count gives each walker one slot in four cycles (walker
*w* in slot *w* mod 4). In its slot the walker reads word A, and in the next
cycle word B. It steps to the next cluster when word A arrives, and it reads
again no earlier than its next slot, so it needs a read latency of at most
three. Each walker passes on the word of one of its two links, chosen a cycle
ahead: word B keeps the link of its word A, and the track reader's words take
the link it owns. Walkers 0 to 3 share the low bus and walkers 4 to 7 the high bus. In
every cycle a bus takes word A of one walker, which it holds with the key, and
word B of the walker before it, which completes a cluster. The cluster is
loaded into the bus register as word B arrives and written in the next cycle.

The walkers of one bus use different cycles. The two halves meet only at
regions 0 and 4, and the walkers that write there from either side (7 and 0, 3
and 4) have different slots. No two objects ever want one staging port, so the
router needs neither arbitration nor a queue. Regions 1 to 3 are written from the low
bus, regions 5 to 7 from the high bus, and regions 0 and 4 from whichever bus
names them. A walker skips its slot while the track reader owns one of its
links, because the two share the walker's address adder, and in the cycle that
a track's write takes (see below).

Track phase and key order
-------------------------

The track reader takes link 0 first and each link's tracks in frame order, one
track every three cycles: word A, word B and a free cycle. The free cycle lets
one holding stage carry each track past the bend table. The reader never waits
for an engine, so every region receives its tracks, core and overlap alike, in
increasing key order. Because the address steps down from 511, the track area
holds them in key order from the top of the bank. Nothing in this order depends
on arrival timing.

The reader holds the current link, the position of the next track, the number
of tracks still to start and its step. It owns the link's read port and the
address adder of the walker that reads the link from the cycle after it arrives
until it leaves. It leaves a link only when the last word it read there has
arrived, so the link number also selects the arriving words. A link without
tracks costs one cycle.

A projected track is loaded into both bus registers and written from there.
Its write falls five cycles plus the read latency after its word A is read, and
the walkers whose slot comes three cycles after that read skip it, which keeps
the cycle free on both buses.

Overflow
--------

Each region counts its clusters (loaded with C at setup, plus one for every
overlap cluster routed to it) and its tracks. Every object up to an overflow
is written, so the sum of the two counts is the number of words in use. When
an overlap cluster or track arrives while that sum is 512, the region's
overflow bit is set and the router writes nothing more to that region for the
rest of the event. Core clusters need no check of their own because C is known
before the first write. A region overflows exactly when C + overlap clusters +
tracks > 512, whatever the order of arrival, so the overflow bit never depends
on timing.

The counts of an overflowed region are not defined. They include the object
that overflowed, because the counters take every object routed to a region
that has not yet overflowed, which keeps the full check off their carry
chains. The engine emits no count for such a region.

Timing of an event
------------------

A walker places one cluster in four cycles. It also loses the slots in which
the track reader owns one of its links and those that the track writes take
on its bus. The track reader needs three cycles per track and one cycle per
link, and at every link with tracks it waits L − 1 more cycles (L being
SEL_READ_LAT) for its last word. The last object is written L + 2 cycles after
its word A is read, or L + 5 cycles for a track, and the release follows two
cycles later.

In a balanced maximum-occupancy event each walker has 96 clusters, which take
384 cycles of slots. The 144 tracks take about 36 of its slots and the track
reader's visits to its two links about 15 more, so the walkers finish after
about 600 cycles, while the track reader needs about 470.

The figures below were measured with the unit testbench (SEL_READ_LAT 2) on
the previous version and on the version described here. They count the cycles
from the accept of the entries to the release pulse.

.. list-table:: Cycles from accept to release
   :header-rows: 1

   * - Event
     - Clusters
     - Tracks
     - Previous version
     - This version
   * - nominal occupancy (nominal_0)
     - 150
     - 40
     - 93
     - 154
   * - ties at region boundaries (ties)
     - 64
     - 32
     - 75
     - 119
   * - 110 extra clusters in region 1 (failures_truncated)
     - 246
     - 33
     - 373
     - 582
   * - balanced maximum occupancy (max_balanced)
     - 768
     - 144
     - 302
     - 615
   * - uniform maximum occupancy (max_uniform)
     - 768
     - 144
     - 302
     - 613
   * - region 2 overflowing (overflow_missing)
     - 480
     - 80
     - 567
     - 1,051
   * - 357 tracks at the boundary of regions 2 and 3 (saturation)
     - 3
     - 357
     - 730
     - 1,090

A maximum-occupancy event spread evenly over the links is placed within the 721 cycles of the mean trigger spacing, and the balanced one
takes 85% of them. The router is then slower than the engine (about 465 cycles
for a balanced region) but still keeps up with 100 kHz. A walker with two full
links (240 clusters) needs about 960 cycles, which is also beyond what an
engine can process in 721 cycles. An event beyond maximum occupancy takes
longer, and busy from the selector FIFOs then throttles the triggers.

Bend table
----------

The table is one ``ecc_ram`` of 1,024 words of 10 data and 5 check bits (one
EBR) with read latency 3 and scrubbing enabled. The third cycle registers the
EBR output ahead of the decoder, because the EBR's clock-to-output time and the
decoder do not fit in one cycle at the target. The host writes the table
through the BEND_ADDR and BEND_DATA registers. A write made while CONTROL.RUN
is 0 is applied in every router state, and a write made while RUN is 1 is
dropped. Clearing RUN only stops the router from starting new events, so a
write can arrive while an event is still placed, and each track of that event
then sees either the old or the new entry. The router holds the write in one
register until a cycle without a track lookup or a scrub write-back, because a
read must never meet a write of its word in one clock. Lookups take at most one
cycle in three, so the register is free again within a few cycles, long before
the SPI port can make the next write.

Reads have three users. A track lookup always gets the port. It is issued in
the cycle in which word A of the track sits in the word register, with the
index formed from its pT. Of the other cycles, those with the low bit of the
slot count set read the word at BEND_ADDR into ``bend_read_data`` unless a host
write is held, so the host sees the addressed word within a few cycles of an
address change or a write, long before an SPI read can sample it. The remaining
cycles belong to the scrubber.

The router scrubs the table itself. A triplicated address counter steps each
time the RAM takes a scrub read, and the RAM writes a corrected word back
through its write port in the next cycle, which a held host write leaves
free. The scrubber gets a read
about every fourth cycle, and a pass over the table took 4,400 cycles (61 µs)
in the unit testbench. Streaming tracks take at most one cycle in three, so a
pass stays far inside the 100 ms that the requirements allow.

Protection
----------

Every FSM, counter, pointer and pipeline valid bit is held in ``tmr_reg``: the
event state, hand-over mask, error flags and end-of-placement flag, the slot
count, the track
reader's link, position, remaining count and step, the tag pipelines that
follow reads through the selector and the bend table, each walker's link,
position, in-flight bit and word select, each region's cluster, track and core track counts
and overflow bit, the bend scrub address and the status FIFO pointers. The
vote removes an upset on the next clock. The router does not report copies
that disagree.

The track and core track counts of each region are counter cells
(``event_counter`` of the timing unit), which keep the count and the
increment of the previous cycle in ``tmr_reg`` and vote inside the carry
chain. Their output reads zero in the setup cycle. Nothing is accepted in the
cycle before setup, so the clear is kept off the carry input
(``CLEAR_HELD`` is 0), which keeps the setup decode off the chain into the
full check.

Words that describe one event or one object carry parity instead, so an upset
there spoils that event and is counted.

.. list-table:: Parity-protected registers
   :header-rows: 1

   * - Register
     - Parity taken from
     - Checked
   * - held start address, copy and counts, one parity per pair of links
     - the held values, in the setup cycle
     - every cycle of placement and hand-over
   * - word A and key of each bus
     - the word from the selector and the voted walker state
     - with the bus register
   * - bus register (object, core address, target regions, core region)
     - the word A parity, word B as it arrives, and the derived address and
       regions
     - every cycle the router is not idle
   * - held word A, word B and key of the track reader
     - the word register and the voted reader state
     - with the bus register, and word B again when the track is written
   * - status record, entry fields and results apart
     - the entries and the results
     - as the record leaves the FIFO
   * - staging write of each region
     - the check bits of the codeword in ``stage_wr_data``, formed from the
       carried parity
     - by the engine, in its write register

The parity of a staged object is carried from the words read from the selector
and is never recomputed from data that could have been upset since, except for
the projected φ, which is computed from the held word B while that word is
checked. The target regions and the core region sit inside the parity, so an
upset cannot send an object to a wrong region or drop it unseen. The bend index
is formed from the word register in the cycle of the lookup and is never
stored.

An uncorrectable word or a tag other than 00 from a selector read, and an
uncorrectable bend table word, invert the parity of the object built from it,
so the check of the bus register reports it. Each failing check raises
``datapath_error`` for one cycle and sets the event's ``datapath_error`` status
bit: a held entry failing its parity, a bus register failing its parity, and
the held word B of the track reader failing its parity as the track is
written. The sources are registered once before they reach the pulse and the
event's flag.
The status record carries its parity through the FIFO, and a failure there
sets the bit in the record as it leaves.

Each staging write leaves with one even parity bit over ``stage_wr_en``,
``stage_wr_addr`` and the 52 bits of ``stage_wr_data`` that the engine stores
(bits 62 to 47 and 35 to 0). The track bit, the zero bit and φ at the vertex
are left out because the engine drops them. The router takes the bit from the
parity of the bus register, removes the routing fields (track bit, core
address, target regions and core region) and adds the core bit, the address
and the enable as they leave. The object fields are never read again for it,
so an upset in them, in the bus register or in the engine's write register,
fails the engine's check. An upset in the routing fields gives a consistent
parity on the write and is reported by the router's own bus check instead.
The parity is valid in every cycle, with or without a write, because the
engine checks every cycle.

Status record and busy
----------------------

The status FIFO holds two records (``route_status_t`` in
``rtl/router/router_pkg.sv``).

.. list-table:: Status record
   :header-rows: 1

   * - Field
     - Width
     - Content
   * - l1id
     - 24
     - Level-1 ID of the commit entry of link 0
   * - links_missing
     - 16
     - the commit entries' missing bits
   * - links_truncated
     - 16
     - the commit entries' truncated bits
   * - copy_a_failed, copy_b_failed
     - 16 each
     - the commit entries' copy bits
   * - l1id_error, size_error, crc_error
     - 1 each
     - OR over the links of the commit entries' error bits
   * - regions_overflowed
     - 8
     - overflow bit of each region
   * - datapath_error
     - 1
     - a datapath error was seen in this event (see protection)

The router starts no event while the FIFO is full, so it needs no busy
level of its own. The staging banks belong to the engines.

Resync
------

While the timing unit asserts ``resync``, the router takes no commit entry and
drops the event it holds. The selectors, the engines, the fragment builder and
the accept queue drop the same events on the same level, so the router
releases nothing and hands nothing over for them.

.. list-table:: Router around resync
   :header-rows: 1

   * - Cycle
     - Behaviour
   * - first cycle of ``resync``
     - ``entry_ready``, ``sel_release``, ``fill_valid``, ``status_valid`` and
       ``tap_end`` are 0. A staging write, a tap word and a read request of
       the dropped event can still leave, and the engine refuses the write
       because its ``bank_free`` is 0.
   * - second cycle on
     - the event state is idle, the hand-over mask, the track reader and the
       read tags of both buses are clear, and both status FIFO pointers are 0,
       so every record is gone. No read, staging write or tap word leaves.
   * - first cycle after ``resync``
     - an event can start

Every one of these registers is a ``tmr_reg``, and resync forms its next
value, so all three copies are cleared together. The held entries, the region
counts and the overflow bits are left as they are, because the setup cycle
of the next event loads them.

A spy record opened for the dropped event receives no ``tap_end``. The spy
buffer aborts it at the next ``tap_start``, as for any start before an end,
and that event is then not captured.

Ports
-----

Vectors indexed by link or region are packed arrays, index 0 on the right.

.. list-table:: Parameters
   :header-rows: 1

   * - Name
     - Default
     - Meaning
   * - SEL_READ_LAT
     - 2
     - cycles from ``sel_rd_req`` to ``sel_rd_data``, 1 to 3

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - clk, rst_tmr, rst
     - in
     - 1, 3, 1
     - link clock, the three copy resets and the voted reset
   * - resync
     - in
     - 1
     - the timing unit's resync level
   * - run
     - in
     - 1
     - CONTROL.RUN
   * - pt_link_copies
     - in
     - 3 × 16
     - the three copies of PT_LINK, voted inside
   * - entry_valid, entry_ready
     - in, out
     - 16
     - commit entry handshake, all links accepted in one cycle
   * - entry
     - in
     - 16 × commit_entry_t
     - commit entries
   * - sel_rd_req, sel_rd_copy, sel_rd_addr
     - out
     - 16, 16, 16 × 10
     - event FIFO read request, combinational from triplicated state
   * - sel_rd_data, sel_rd_double
     - in
     - 16 × 26, 16
     - corrected word and uncorrectable flag, SEL_READ_LAT cycles after the
       request
   * - sel_release
     - out
     - 16
     - one-cycle pulse on every link when the event has been read
   * - bank_free
     - in
     - 8
     - the engine has a bank to fill
   * - stage_wr_en, stage_wr_addr, stage_wr_data
     - out
     - 8, 8 × 9, 8 × 72
     - staging write port of each engine, one codeword per write, from the
       bus registers and the region counts
   * - fill_valid, fill_desc, fill_ready
     - out, out, in
     - 8, 8 × staging_desc_t, 8
     - descriptor hand-over of each engine
   * - status_valid, status_ready, status
     - out, in, out
     - 1, 1, route_status_t
     - status record to the fragment builder
   * - bend_write, bend_address, bend_write_data
     - in
     - 1, 10, 10
     - host write of the bend table, applied when made while RUN is 0
   * - bend_read_data
     - out
     - 10
     - the bend table word at ``bend_address``
   * - bend_err_single, bend_err_double
     - out
     - 1, 1
     - corrected and uncorrectable bend table reads, for the counters
   * - datapath_error
     - out
     - 1
     - one-cycle pulse per cycle with a datapath error, for a counter

The read request outputs are combinational, so the selector must register them
before they reach its RAM, or the path must be timed with the selector. The
staging write outputs pass one level of region logic after the bus registers,
and the engine registers them before anything else.

Resources and timing
--------------------

The router was synthesized alone with Yosys 0.69 and placed and routed out of
context with nextpnr-ecp5 0.11.1, from the repository root:

.. code-block:: sh

   yosys -p "read_slang -D SYNTHESIS flow/tmr_cells_bb.sv flow/pins/io_cells_bb.sv \
     rtl/pkg/pf_pkg.sv rtl/common/ecc_pkg.sv rtl/common/tmr_pkg.sv rtl/common/tmr_reg.sv \
     rtl/common/ecc_ram.sv rtl/timing/event_counter.sv rtl/router/router_pkg.sv \
     rtl/router/region_router.sv --top region_router; \
     synth_ecp5 -top region_router -json router.json; stat"
   nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 96 \
     --seed 1 --json router.json

The table compares the previous version, whose region counts were all plain
triplicated registers, with the version described here. Both were synthesized
with the same shared cells. Logic cells count a CCU2C as two and a
TRELLIS_DPR16X4 as six. Yosys maps with ABC9 against the unit's own critical
path, and in this unit a small change moves the logic cells by up to 350. The
row at a 20 ns target was made with ``scratchpad -set abc9.D 20000`` ahead
of ``synth_ecp5``, which leaves the mapper free to save area and shows the
change without that noise.

.. list-table:: Out-of-context results at 96 MHz
   :header-rows: 1

   * - Figure
     - Previous version
     - This version
   * - LUT4
     - 4,337
     - 4,325
   * - CCU2C
     - 323
     - 323
   * - TRELLIS_DPR16X4
     - 0
     - 0
   * - logic cells
     - 4,983
     - 4,971
   * - logic cells at a 20 ns target
     - 4,695
     - 4,388
   * - flip-flops
     - 2,392
     - 2,440
   * - EBR (DP16KD)
     - 1 (bend table)
     - 1 (bend table)
   * - MULT18X18D
     - 0
     - 0
   * - Fmax, seeds 1 to 4
     - 102.4 and 105.0 MHz on seeds 1 and 2, when committed
     - 98.9, 99.5, 101.7 and 99.1 MHz

The track and core track counts of the eight regions moved into counter
cells, which saves about 300 logic cells at the 20 ns target and costs three
flip-flops per count for the held increment. A first version cleared the
counts through the carry input, and its slowest path ran from the event state
through the setup decode, down the track count's chain and into the full
check (11.0 ns, 91.2 and 93.2 MHz on seeds 1 and 2). Keeping the clear off the
carry input gave the figures in the table. Counting the overlap clusters the
same way, with the core count added after the counter, saved a further 59
cells at the 20 ns target but put a second adder in front of the full check,
so it was left out.

On seeds 1 and 3 the slowest path (10.1 and 9.8 ns, 70% of it routing) runs
from the event state through the placement decode and the write enable of
region 0 into its overflow bit.

The router as built now, with the two-record status FIFO and the resync
discard, takes 3,470 logic cells (2,814 LUT4 and 328 CCU2C) and 2,592
flip-flops alone with the commands above, and reaches 108.3, 103.4 and
104.7 MHz on seeds 1 to 3. Its slowest path runs from the event state into
region 6's used count (9.67 ns, two thirds of it routing). The table above
records the earlier rework.

Known issues
------------

The router needs 3,470 logic cells and 2,592 flip-flops alone, within its
budget of 3,600 cells but above the 3,200 LUT4 of the requirements' estimate
and the 1,500 flip-flops sought. The breakdown below was taken on the earlier
version of the table above. The largest parts are the two buses with the walkers' word
selects (about 1,050 cells), the walkers' counts and address adders (about
850), the eight regions' counts, write address selects and parity (about
800) and the status FIFO with its read select (about 350). The flip-flops
are mostly the regions' triplicated counts (about 790), the status FIFO's
four records (about 500) and the held start addresses and counts (400). Going
further needs fewer counting regions or a narrower status record, which the
interfaces of the engine and the fragment builder fix, or a status FIFO in
block RAM, which changes the cycle in which a record appears.

It places a balanced maximum-occupancy event in about 615 cycles instead of
302, which is slower than the engine's 465. It still meets the 721 cycles of
the mean trigger spacing. Events whose clusters crowd two links of one walker
take up to about 960 cycles.

The held entries take their parity in the setup cycle, so an upset of a held
entry in the cycle of the accept is not seen. The word register of the track
reader takes no parity, so an upset in it between the selector and the holding
stage is not seen either.

The staging write outputs, the parity included, are combinational after the
bus registers and the region counts, so the path into the engine's input
register must be timed in the whole design.

The router relies on the selector for the type-bit check of every object,
because it reads objects by position and ignores the type bit.
