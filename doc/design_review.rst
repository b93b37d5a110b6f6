Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and a second reading of the plan against the
requirements followed. Each finding below has a failing case that can be
worked by hand, its severity, the fix folded into the specification, and the
test or run that covers it. A row stays open until that test exists and passes
on the design as it stands. The status column names the bench or run; the
runs are described in the verification chapters and in ``runs/``.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 34 6 30 18 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-01
     - A staging bank one EBR wide delivers 36 bits per cycle, so an object
       with its check bits takes two reads. A balanced maximum-occupancy region
       then needs 834 cycles against 721.
     - high
     - Each bank is two EBRs side by side (512 × 72), one object with its key
       and check bits per word.
     - Engine cycle count in the top-level testbench on the balanced
       maximum-occupancy event, against the model.
     - passes: engine bench (balanced region, 462 cycles as the model), top-level max_balanced
   * - DR-02
     - A region sees Binomial(768, 0.189) clusters (145 ± 10.8). A 160-cluster
       cap truncates about half of the uniform maximum-occupancy events, and
       regions above 32 tracks need a third pass.
     - high
     - Clusters and tracks share the 512-word bank. P = 24 track slots keeps a
       3σ region near 623 cycles.
     - Model: slowest engine over at least 1,000 uniform maximum-occupancy
       events within 721 cycles. RTL run of the worst one matching the model.
     - passes: model report 1 (615 of 721 cycles), top-level max_worst with counts equal to the model
   * - DR-03
     - A bunch-domain reset alone set the output FIFO's read pointer to 0 with
       the write pointer at 1,620, so about eleven fragments were sent again,
       and 724 stale accepts became phantom fragments.
     - high
     - A crossing FIFO resets as one unit through a synchronized request. Both
       ports refuse transfers until both sides are out of reset. The output
       restarts at a fragment boundary and drops are counted.
     - Each domain reset alone in mid-traffic with an access in the first cycle
       after release. Clock loss with no duplicated or invented fragment.
     - passes: builder and timing benches, top-level reset_bunch, reset_link, reset_left, reset_right, reset_sram and reset_link_left
   * - DR-04
     - Busy included "lanes not aligned", so one lane lost for good vetoed
       triggers forever while its twin delivered every event.
     - high
     - Lane state is reported and counted, never put into busy. Lanes can be
       masked. The resume after a clock loss needs one aligned lane per
       unmasked link or a realignment timeout.
     - Permanent single-lane loss at 100 kHz with fragments unchanged and busy
       under 1%. Clock loss with one dead lane resuming at the next ECR.
     - open: top-level lane_loss_permanent keeps BUSY at 0.000% and every region block right, but status word S2 differs in two fragments (listed miss)
   * - DR-05
     - With 41 ECRs counted, the clock-switch reset cleared the ECR count, so
       every later fragment carried 0x01xxxxxx instead of 0x29xxxxxx.
     - high
     - The Level-1 ID and ECR count live, triplicated, in the link domain. The
       host can write the extended Level-1 ID, and a status bit flags ECRs that
       may have been missed.
     - Clock loss spanning ECRs, checking the extended Level-1 ID of every
       fragment after the resume.
     - passes: top-level clock_loss and clock_loss_host, every fragment after the resume equal to the model
   * - DR-06
     - The trigger type arrives about 1 µs after its accept, so sampling it at
       the accept gave every fragment an earlier event's type.
     - high
     - The type is matched to its accept in the bunch domain and queued with
       exactly one entry per accept (see SR-01).
     - Bench with late and bursty types. A missing strobe raises the status
       bit.
     - passes: timing bench late and burst types, top-level trigger_type
   * - DR-07
     - Ties broke on the staging index, which followed arrival order. A track
       at φ 128 with clusters at 125 and 131 linked to one in region 0 and the
       other in region 1, so its energy was subtracted twice.
     - high
     - Every staged object carries its global key. Ties break on the key. Core
       objects are staged at key-fixed addresses and emitted in key order.
     - Tie cases at region boundaries run with three lane skews giving
       identical fragments. Model check of regional against whole-event
       linking.
     - passes: model check (0 mismatches), router bench, top-level ties with three skews
   * - DR-08
     - Only failed copies were rolled back, so with both copies good the later
       copy stayed, copy B passed three-quarter fill after seven events, and a
       later fallback read an old event.
     - high
     - When a copy commits, the other copy of that Level-1 ID is rolled back
       wherever it is. An open copy is rolled back on loss of lock, a new
       K27.7 or a timeout.
     - Murphi models of the selector. Long run with both copies good and no
       fill growth. Lane lost mid-event.
     - passes: Murphi models, selector bench (2,000 events, no fill growth), top-level both_copies_long (300 events, BUSY 0.000%)
   * - DR-09
     - With 256 entries and busy at 192, the quarter above the threshold held
       64 words, less than one maximum-occupancy link event (118 words).
     - medium
     - 1,024 entries per copy, so the quarter above busy holds 256 words, more
       than the largest frame (244 words).
     - Back-to-back maximum-occupancy events with a busy reaction delay and no
       overflow.
     - open: ``busy_headroom_max`` at the top level (four accepts after
       BUSY) cuts event 8 at 61 of 118 words on all 30 lanes and writes no
       frame of events 9 and 10 (listed miss)
   * - DR-10
     - read_slang flattens the hierarchy and opt_merge merges identical
       flip-flops, so keep on the wires left one flip-flop per protected bit.
     - high
     - Copies are flip-flop primitives that opt_merge never merges. A
       post-synthesis check counts three per protected bit.
     - CI post-synthesis count, seen to fail once on a netlist built without
       the protection.
     - passes: check_tmr on the whole design (18,635 protected bits, 55,905 copies, synthesis run 2), and it fails on a netlist built without the protection
   * - DR-11
     - A flip in a slot register holding φ_face changed a link and could
       create a false neutral, and nothing counted it.
     - high
     - Parity on datapath words between ECC decode and encode, mod-3 residue
       checks on multipliers and adders, a status bit and a counter.
     - Datapath flip campaign: every flip leaves the fragments unchanged or
       flags and counts exactly its own event.
     - open: a sampled campaign flipped one bit in each of 48 datapath
       registers (top-level ``dp_flips`` and ``dp_live`` runs); at random
       times 46 were masked and 2 detected, but flips of a value in use left
       7 fragments wrong with no flag (router 4, selector, builder and spy 1
       each, listed misses). The second edition has no residue checks, so
       the slot registers are among the unchecked words of the engine
       chapter
   * - DR-12
     - Output FIFO entries of two words and 8 check bits have no spare bit for
       UCTRL_N, and finding 0xE0F00000 by value breaks on data equal to it.
     - medium
     - A fragment-length FIFO beside the data FIFO marks fragment boundaries by
       position.
     - Fragments with data words equal to both control words, odd and even
       lengths, and the last fragment before a pause completing.
     - passes: builder bench control-word values and odd lengths
   * - DR-13
     - Doubling a 4-EBR table copy for every pair of engines adds 16 EBR to
       engines that had 40, growing them by 40%.
     - medium
     - The lookup follows the link and one table copy serves four engines in
       fixed alternate port cycles, so the later change only adds a set bit.
     - The later change's figures against this release (engine growth under a
       tenth).
     - open: the later change is not built
   * - SR-01
     - The builder paired the heads of the accept and type FIFOs. A lost type
       strobe for event N gave N the type of N+1, and every later event the
       type of the next, with no status bit, because the next type arrived
       before any timeout. One upset spoiled every later event.
     - high
     - Types are matched in the bunch domain. Each accept opens a window, a
       strobe goes to the oldest open accept, a closed window pushes a
       "missing" entry, and a strobe with no open accept is discarded and
       counted. Exactly one type entry is pushed per accept.
     - Bench and model case with one strobe lost and one late: only those two
       events carry the missing bit.
     - passes: timing bench lost and late strobes, top-level trigger_type; a strobe lost inside a burst shifts the types of the rest of that burst when TYPE_WINDOW exceeds the accept spacing
   * - SR-02
     - One reset synchronizer per domain cleared copies A, B and C of every
       triplicated register together when its last flip-flop was upset, so
       voting could not help and the board lost its configuration.
     - high
     - Each domain has three reset synchronizers, each resetting only its own
       copy. The other logic gets a voted, registered reset. FIFO reset
       requests are triplicated. The synchronizer flip-flops are in the flip
       sweep.
     - Flip sweep including the reset synchronizer flip-flops, and the
       post-synthesis count.
     - passes: top-level nominal_flips hits all 16 reset synchronizers and every one of 916 triplicated cells once (with +flip_sweep=20), every fragment equal to the model
   * - SR-03
     - A bunch-domain reset alone lost accept 101 while the FIFO refused
       transfers, so accept 102 was numbered 101 and paired with frame 101.
       The fragment carried the BCID and type of one event with the data of
       another and passed the Level-1 ID check until the next ECR.
     - high
     - After any reset that clears or blocks the accept FIFO the board holds
       busy, discards pending accepts, types and frames, and resumes at the
       next ECR, as after a clock loss.
     - Bunch-domain reset alone in mid-traffic: no fragment until the ECR,
       then fragments that match the model.
     - closed: ``reset_bunch``, ``resync_masked_reset``,
       ``resync_masked_clock`` and ``resync_inflight`` pass at the top level
   * - SR-04
     - Core regions followed the source link, so a track at φ_vtx 44° bending
       10° to φ_face 54° was linked in region 0, where the cluster at 58° is
       not staged.
     - high
     - A track's core region is chosen by φ_face. Tracks are projected one link
       at a time in link order, so the track area is in key order without
       header counts.
     - Model and bench case with the bending track, and the regional against
       whole-event check.
     - passes: router bench bending track, top-level bend_boundary
   * - SR-05
     - After a clock loss, busy fell as soon as the lanes realigned, but
       fragments resume only at the next ECR, so up to a second of accepts met
       a board that reported itself ready.
     - high
     - Busy stays asserted after realignment until an ECR arrives with the
       clock and lanes ready, and falls once counters and FIFOs have
       restarted.
     - Clock loss with the ECR 2 ms after realignment and accepts in between:
       busy is held throughout and no accept is taken.
     - passes: timing bench clock loss with a 2 ms wait for the ECR, top-level clock_loss

The findings below come from a reading of the reworked specification against
the requirements, taken at 21:54 UTC on 2026-12-20 while the linker engine
chapter was still changing.

.. list-table:: Area rework
   :header-rows: 1
   :widths: 6 34 6 30 18 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - AR-01
     - A maximum-occupancy event with 120 clusters on each of links 5 and 6
       and the other 528 clusters and 144 tracks on the other fourteen links
       breaks no frame limit. Walker 2 reads those 240 clusters at one per
       four cycles (960 cycles) and loses about 36 slots to track writes (144
       cycles), so the router needs about 1,100 cycles against the 721 for
       which the link clock was chosen. The previous router placed two full
       links in 381 cycles, and the model's slowest engine on this event takes
       519, so the router alone sets the limit. The study for DR-02 counts
       only the engines, so no check compares the router with 721 cycles.
     - medium
     - Let a walker take the slots of the walkers of its bus that have
       finished, so that a crowded walker is limited by its link's read port
       (two cycles per cluster) and not by its slot (four). Walkers 7 and 0,
       and 3 and 4, keep different cycles. Report the router's count in the
       model's maximum-occupancy study.
     - Router testbench event with two full cluster links on one walker (768
       clusters, 144 tracks) released within 721 cycles of the accept. Router
       count within 721 cycles over the 1,000 events of the DR-02 study.
     - settled: the router of the second edition keeps the walkers at
       one cluster in four cycles, so the case still takes about 1,100
       cycles; the second edition applies the 721-cycle bar to events spread
       as the model generates them and lets a heavier event take as long as
       it needs under BUSY
   * - AR-02
     - The requirements ask that every block RAM is scrubbed every 100 ms.
       The top level ties ``blk_re`` high, and the output buffer is scrubbed
       only in cycles without ``blk_re``, so its 16 EBR are never visited. The
       event FIFO arrays no longer go through the ECC wrapper and have no scrub
       path (64 EBR), and the descriptor queue has its scrub request tied low
       (3 EBR). That leaves 83 of the 151 EBR unscrubbed, and the block RAM
       option of the lane FIFO adds 32 more.
     - medium
     - Drive ``blk_re`` from the builder in its read cycles only. Give each
       event FIFO array a scrub read in the idle cycles of the shared decoder,
       with the corrected word written back when that copy's write port is
       idle and dropped after a write to the same address. Turn on the
       descriptor queue's scrub. One word every 7,046 link cycles covers a
       1,024-word array in 100 ms.
     - Full-length top-level run of at least 7.3 million link cycles in which
       every scrub address of every block RAM that is not a crossing FIFO
       wraps, and an upset planted in an unread word of each is corrected.
     - settled: the event FIFOs went with the old selector, and the rings
       that replace them are crossing RAMs, each word written once and
       corrected on its one read; the accept queue that replaces the
       descriptor queue is scrubbed in 7.3 ms; the output buffers scrub in
       their idle cycles; no bench shows every scrub address wrapping
   * - AR-03
     - The router's parity ends at its bus registers and the engine has no
       parity input, so the engine's registered staging write (enable,
       10-bit address and 52 data bits) is covered by nothing before its
       encoder. An upset of address bit 5 while core cluster 17 is written
       stores it at address 49. Address 17 keeps a cluster of an earlier event
       with good check bits, and the region block carries it with no status
       bit and no count. The track reader's word register and the held
       entries in the cycle of the accept have the same gap.
     - medium
     - Carry one parity bit over the address and data from the bus register
       into the engine's write register and check it there, setting the
       region's datapath-error bit. Take the parity of the track word and of
       the held entries from the selector outputs in the cycle they are
       registered.
     - The DR-11 datapath flip campaign extended to the engine's staging write
       register, the track word register and the held entries. Every flip
       leaves the fragments unchanged or flags and counts its own event.
     - partly fixed: the router sends one parity bit per region over each
       staging write and the engine checks it before its encoder (router
       bench, 7,456 writes; engine bench, three planted upsets flagged and
       counted once); the track word register and the held entries remain
       open in the second edition, and the engine chapter lists them among
       the words without a check
   * - AR-04
     - The block descriptor's parity is checked only at the release, after its
       region header is in the fragment. An upset that clears bit 27 of the
       held header word of a region whose residue check failed sends the
       fragment with S0 bit 19 clear, and an upset in bits 31 to 25 sends a
       wrong region number or wrong missing-link bits. The block check compares
       only the Level-1 ID and the entry count, so only the late ``dp_error``
       pulse counts the upset, and no fragment shows it.
     - low
     - Check the parity during the builder's walk, so that a failure fails the
       block check and sets S0 bit 19, and again as the region header word is
       sent.
     - Builder and engine testbenches flipping each bit of a block descriptor
       between the handover and the walk. The fragment is unchanged or
       carries bit 27 and S0 bit 19 for that region.
     - still open: the second-edition engine checks the block
       descriptor's parity once, at the release, and only counts a failure
   * - AR-05
     - The selector's accept, commit and release queues keep one parity bit per
       word instead of SECDED, and the commit queue now holds 16 entries. An
       upset that turns the kept cluster count of link 3 from 12 to 4 pulses
       ``ram_double``, but the entry reaches the router unchanged and without
       an error bit. The router reads objects by position, so it takes clusters
       4 to 11 as the link's tracks, and the fragment carries eight false
       tracks and lacks eight clusters with no status bit. The requirements ask
       that single RAM errors are corrected.
     - medium
     - Put the commit queue under the SECDED code of the other RAMs. Until the
       accept and release queues follow, carry a parity failure into the commit
       entry so that the router sets the event's datapath-error bit.
     - Selector testbench with a single upset in every field of every queue
       word, each giving fragments equal to the model, and a double upset
       flagging its own event.
     - gone with the old unit: the selector of the second edition keeps
       no queue, and the accept queue in the timing unit is a SECDED block
       RAM
   * - AR-06
     - The L1A FIFO head keeps four slots in LUT RAM without SECDED or parity.
       An upset that sets bit 13 (ECR) of a slot holding a plain accept makes
       the link domain apply an ECR. The Level-1 ID restarts at 0 while the
       front ends go on counting, so every frame fails its Level-1 ID check
       until the next real ECR, and every later fragment carries an ECR count
       one too high for the rest of the run.
     - medium
     - Keep the six check bits in the slots and decode at the head output, as
       the heads with a read latency of one do, so that the word is corrected
       where it is used.
     - Timing testbench with an upset in each bit of each slot while entries
       wait there (descriptor queue held at 508 entries), every fragment equal
       to the model.
     - passes: the slots are gone; the L1A FIFO is read at a latency of two
       and its decode register reloads from the waiting codeword in every
       cycle. Timing bench ``l1a_head_upset`` (22 codeword and 16 register
       bits flipped, 22 corrections counted, descriptors equal to the model)

The third area rework was read against the requirements in the same way at
about 04:00 UTC on 2026-12-21, for the engine, the selector and its inputs
from the top, the ECC wrapper, the router, the timing unit, the register bank
and the netlist models. The lane receiver and side block were still changing
and were not part of that reading. AR-08, AR-10, AR-11 and AR-13 were present
before the rework.

.. list-table:: Third area rework
   :header-rows: 1
   :widths: 6 34 6 30 18 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - AR-07
     - A calibration entry with r = 1536, a multiple of 3, serves a linked
       track with pT = 100. In cycle 9 r and pT enter the input registers of
       ``u_mult_e``, and beside them ``r_m_r`` = 0 and ``r_m_pt`` = 1 are
       registered from the same values, so ``x_e`` = 0. An upset clears bit 2
       of the pT input register during cycle 9. Cycle 10 latches 1536 × 96 =
       147,456 instead of 153,600. Its residue is 0, equal to ``x_e``, so no
       residue error is raised and ``operand_bad`` has already passed. E_exp
       is 36 instead of 37, the linked cluster's excess is one count high and
       its neutral flag can change, with no status bit and no count. The
       previous revision held r, s and pT in fabric registers whose parity
       was checked at the multiplier. A residue check cannot see an operand
       upset whenever the other operand is a multiple of 3. A bench of the
       multiplier wrapper's simulation model, not kept in the repository,
       flips every bit of both input registers of the
       ``engine_mult`` model for 200 random operand pairs, and 2,144 of the
       6,400 flips change the product without a residue error, every one of
       them with the other operand a multiple of 3. ``u_mult_aprod`` has the
       same gap for CAL_A in its new A register when E_c is a multiple of 3,
       and for E_c whenever CAL_A is (96, for example).
     - medium
     - Set ``REG_INPUTS`` to 0 on ``u_mult_e``, ``u_mult_s`` and
       ``u_mult_aprod`` and keep their operands in fabric registers under
       parity, as before. Keep the output registers, because an upset there
       changes the product by ±2\ :sup:`k`, never a multiple of 3, and the
       residue check always sees it. Correct the engine chapter, which says
       that an input-register upset always shows as a residue error.
     - Engine testbench flip campaign over ``a_q`` and ``b_q`` of every
       ``engine_mult`` with table entries r and s that are multiples of 3
       and CAL_A = 96. Every flip leaves the region block unchanged or flags
       and counts its own event.
     - fixed in the RTL: r, s, pT and E_c sit in fabric registers under
       parity again, the products in the output registers (engine bench 1,617
       checks); the flip campaign over the operand registers is not built
   * - AR-08
     - The host sets RUN and then reads CONTROL (0x0002). The SPI port keeps
       0x0002 in ``address_shift``, and after the 32 read bits have been
       shifted out ``data_shift`` holds 0. Later an upset sets the single
       flip-flop ``write_strobe`` for one cycle. In the next cycle
       ``config_decode[0]`` is 1, and ``write_done`` is 1 as well, because
       its three copies load the same upset strobe. All three copies of
       ``control`` load ``data_shift[3:0]`` = 0, RUN falls, the router starts
       no further event, BUSY rises once the selector FIFOs fill, and nothing
       is flagged or counted. A bench of the register bank, not kept in the repository, shows CONTROL going
       from 0xD to 0x0 after that one flip. An upset of ``is_read`` during a
       read turns it into a write of the host's MOSI bits, and an upset of
       ``address_shift`` before the strobe sends the word to another register.
       The registers chapter now says that an upset in an enable register can
       write only after a real strobe, which is true of ``config_decode`` but
       not of the strobe it is gated with.
     - medium
     - Hold ``write_strobe``, ``read_strobe``, ``is_read`` and the 16 address
       bits in a ``tmr_reg`` (54 flip-flops), so that ``write_done`` and
       ``config_decode`` are formed from voted values, and include them in the
       flip sweep.
     - Register bank testbench flipping each SPI port flip-flop between
       transactions, with every configuration register unchanged afterwards,
       and the post-synthesis copy count including these bits.
     - fixed in the RTL: the SPI port keeps its read bit, 16 address bits and
       both strobes in one triplicated register, which the flip sweep
       covers; the data shift register and the pin synchronizers remain
       single flip-flops
   * - AR-09
     - The requirements ask that every block RAM is scrubbed every 100 ms. The
       track payload moved from distributed RAM into a block RAM (2 EBR per
       engine, 16 in all) with ``scrub_req`` tied low. The covering run of
       AR-02, in which every scrub address of every block RAM that is not a
       crossing FIFO wraps, cannot pass for these 16 EBR. The reason given in
       the code (every word is loaded in the pass that reads it) holds, but it
       is recorded nowhere as a deviation from the requirement.
     - low
     - Record the deviation with that reason in the protection chapter and in
       the AR-02 row, or give the payload the scrub port with a stepping
       counter, since its read port is idle for most of every event.
     - The AR-02 full-length run listing the payload RAMs, or the recorded
       deviation.
     - fixed: the bench failure came from the table index, which was
       registered in every cycle from the payload RAM's output, so a scrub
       read replaced it. The engine now latches the index and pT with the
       entry and scrubs the payload (engine bench 1,648 passed, run record
       Engine run 2)
   * - AR-10
     - The engine is idle, so ``stage_re`` is 0 and the staging scrub issues
       a read in every free cycle. The router writes word 529 of the staging
       array in the cycle in which ``scrub_stage`` is 529. Port A writes and
       port B reads the same DP16KD row in one clock edge. The Lattice
       simulation model of the ECP3 DP16KC, from which the ECP5 primitive
       keeps its ports, returns X on every byte being written in that case,
       while ``ecc_ram`` and the project's ``DP16KD.sv`` return the old word
       (the netlist model by the order of its two ``always`` blocks). The slot
       is marked dirty, so no write-back follows, but the decoder takes the
       undefined word and can pulse ``err_single`` or ``err_double`` for an
       upset that never happened, so the RAM error counters count upsets
       that did not occur. With tens of staging writes per engine per event
       at 100 kHz and the scrub walking the 1,024 words in the idle cycles,
       such meetings recur many times a second. No bench can show it,
       because both models hide the collision.
     - low
     - Drop the error pulses of a scrub result whose slot is dirty, or issue
       no scrub read when ``we`` is set and ``waddr`` equals ``scrub_addr``
       (the ``address_match`` cells already compare them). Make
       ``DP16KD.sv`` return X, or a random word, on a same-edge read of a row
       that the other port writes.
     - ``ecc_ram`` unit testbench with the collision rule in the DP16KD
       model: a scrub read meeting a user write to its word gives no error
       pulse and no write-back.
     - fixed in the engine, the table copies and the router: the
       staging scrub reads only banks that the engine owns, which the
       router never writes, and the other arrays scrub only while their
       owner is idle; the engine's array models count same-edge reads of a
       written row and the engine bench expects none; the project's
       ``DP16KD.sv`` still returns the old word
   * - AR-11
     - A configuration register is used in every cycle, so a host write meets
       its use whenever RUN is 1. The host writes CAL_K2 while engine 3 is in
       ST_CMP at cluster 40 of 96. Clusters 0 to 40 are compared with the old
       k² and the rest with the new one, one link cycle after the write
       strobe, so the region block matches the model under neither value.
       doc/interface.rst gives the outcome for table writes, LANE_MASK and
       EXT_L1ID, but not for PT_LINK, DR2_MAX, CAL_A, CAL_B, CAL_K2,
       FRAME_TIMEOUT, TYPE_WINDOW, REALIGN_TIMEOUT, SOURCE_ID, RUN_NUMBER or
       DET_EVENT_TYPE, and it does not give the cycle in which a write takes
       effect, which the rework moved.
     - low
     - State in doc/interface.rst either that these registers must be
       written with RUN at 0, or that a write takes effect one link cycle
       after the write strobe and that an event in flight may use both
       values, so that its fragment is outside the model.
     - Review of doc/interface.rst against the register map. A top-level
       case that writes CAL_K2 between events with RUN at 1 and expects the
       model's output under the new value from the next event.
     - documented: doc/interface.rst gives the outcome and asks for writes
       with RUN at 0; no top-level case writes CAL_K2 with RUN at 1
   * - AR-12
     - The selector chapter says that the summed steps of lost accepts differ
       from the old step only when the Level-1 ID moves by 32 or more and
       comes back, or the ECR count goes round all 256 values. A third route
       exists. Accept A (ID 5, ECR count 7) is taken, and the accept queue is
       full for accept B, which follows an ECR (ID 0, ECR count 8), so
       ``accept_jump`` sets ``beyond``. The host then writes EXT_L1ID with ECR
       count 7 and ID 7, and accept C (ID 7, ECR count 7) is taken. The
       previous selector compared C with A (same ECR count, step 2) and moved
       the kept frames by 2. The rework reads a jump and rolls them back. The
       ID moved by 5 only and the ECR count did not go round.
     - low
     - Add the case of an ECR count set back by an EXT_L1ID write to the
       sentence, and to the model cases if the chapter keeps it as a known
       difference.
     - Selector testbench case with the accept sequence above and the
       expected rollback.
     - documented in the selector chapter; no selector case runs the
       sequence
   * - AR-13
     - The RAM error counters (pulses 0 and 1 of the register bank) take the
       engines' RAMs only through ``blk_rsingle`` and ``blk_rdouble``, and
       ``ecc_single`` and ``ecc_double`` of every ``linker_engine`` and
       ``cal_table`` are left open in ``pf_top``. A double error that the
       staging scrub finds in a word that is overwritten before it is read is
       therefore never counted, and no error of the accumulator, payload,
       result queue or calibration tables reaches a RAM error counter, while
       the requirements ask that double errors are counted. The output-buffer flags that are counted
       are the decode register's levels, not the one-cycle ``err_*`` pulses.
       A bench of the wrapper, not kept in the repository, plants one single error in word 40 of a 512
       × 64 ``ecc_ram`` with ``SCRUB_STEP`` as the engine uses it. The scrub
       corrects it with one ``err_single`` pulse, but ``rsingle`` stays high
       for 5 cycles, because no read follows while the slot waits for the
       write-back, so one upset is counted five times.
     - medium
     - Count the ``err_single`` and ``err_double`` pulses of every engine,
       table copy and builder RAM, and take ``blk_rsingle`` and
       ``blk_rdouble`` out of the counter inputs.
     - Top-level testbench planting one single and one double error in an
       unread word of each engine RAM and table copy, with each RAM error
       counter raised by exactly one.
     - fixed in the RTL: the counters take the pulses of every engine memory
       and both table copies; the builder's FIFOs, read on the bunch clock,
       are still not counted, and the top-level case with one planted error
       per RAM is not built

The second edition of the plan replaces the lane FIFO and the selector's event
FIFO with a ring per lane that the selector reads by its frame records, drops
the residue trees, moves the coders to producers and consumers, caps the
protected bits at 5,000 and gives every unit a budget within 68,000 logic
cells. Its review found the five faults DR-15 to DR-19, and DR-14 records why
the edition was needed. The rows below give the status on the design as built
to that edition.

.. list-table:: Second edition
   :header-rows: 1
   :widths: 6 34 6 30 18 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-14
     - Built to the first plan, the design needed 122,337 logic cells and
       67,556 flip-flops against 83,640 after three area attempts, with
       10,889 protected bits and about 120 SECDED coders.
     - high
     - A ring per lane that is both crossing and event buffer, a selector
       that decides from frame records, one counter per error kind, coders at
       producers and consumers, no residue trees, a budget per unit inside
       68,000 logic cells and at most 5,000 protected bits.
     - One engine and one lane synthesized first against their budgets, every
       unit alone, whole-design synthesis under the cap, and place and route
       of the full design on four seeds.
     - open: the second edition packs to 79,127 logic cells and 8,556
       protected bits (synthesis 7), above both caps; the engine meets its
       budget and the lane and selector do not; place and route: see the
       run record Place and route 2
   * - DR-15
     - A committed pointer that jumped from 300 to 419 at a frame end changed
       Gray bits 3, 6 and 7 together, so a sample inside their skew read 467
       and the selector misframed the ring.
     - high
     - A pointer crosses by one Gray step per cycle of its own clock through a
       follower, or as data held under a toggle handshake. The record takes
       two ring entries.
     - Ring bench with per-bit skew on both followers and back-to-back
       largest frames, and the Murphi message model's crossing.
     - fixed in the RTL: both followers step one Gray step per cycle of
       their own clock; ring bench ``skew_sclk`` passes (20,509 checks) and
       the top-level ``ring_fill`` passes (86 checks); a skew of one link
       period fails (``skew_destination``, listed), so the routed skew must
       stay below one SCLK period, which no placement has measured yet
   * - DR-16
     - A frame whose Level-1 ID bit 20 was flipped with a bad CRC classified
       as newer and held its ring for every later event. A frame from before
       an ECR did the same after the ID restarted.
     - high
     - Only good frames are classified by ID, a newer ID lies between E and
       the newest accept, and a damaged frame whose ID is not E is skipped and
       counted.
     - A header-bit CRC error on one copy and a frame from before an ECR, in
       the model cases, the selector bench and the top-level bench, and a
       Murphi rule for damaged frames.
     - passes: top-level ``header_crc`` (88 checks) and ``stale_ecr``
       (88 checks), the selector bench's header-bit and pre-ECR cases and the
       Murphi damaged-frame rule
   * - DR-17
     - Both lanes of a link went down for 1 s and the router skipped the link
       without releasing its selector, so its objects of event N went into a
       later fragment or its rings filled and held busy.
     - high
     - A selector with both lanes down or masked decides E missing at once
       and drains a masked ring, the router takes and releases every link's
       entry for every event, and each entry carries the low bits of E, which
       the router checks.
     - Outages of both lanes for 100 and 100,000 events at 100 kHz, a mask of
       both lanes of a live link, and the entry-ID check seen to fail on a
       skewed entry.
     - passes for 100 events: top-level ``link_outage`` (299 checks,
       BUSY under 1%) and ``link_masked`` (96 checks), selector bench
       ``entry_id``; the 100,000-event outage was not run
   * - DR-18
     - The plan priced a protected bit at one LUT4, while a triplicated
       register with an enable measured three, and left the engine's link to
       emit logic out of its budget, so the plan came to about 74,800 cells.
     - high
     - A protected bit's next value is formed once from the vote, protected
       bits are capped at 5,000, the table copies form E_exp and σ²_t, parity
       sits at codeword boundaries and the budgets follow the measured costs.
     - One engine and one lane synthesized first against 4,300 and 330 cells,
       and the whole design against 68,000.
     - open: the next value is formed once from the vote in every
       ``tmr_reg``, and the engine takes 3,683 cells alone against 4,300, but
       the lane takes 640 against 330 and the design holds 8,556 protected
       bits against 5,000
   * - DR-19
     - The engine read accumulator word a for an add, the scrub read it one
       cycle later, the engine wrote the new sum and the scrub then wrote the
       old codeword back, so the track's energy was lost in a valid codeword.
     - medium
     - An owner's write to the same address between the scrub read and its
       write-back cancels the write-back, and a staging bank is scrubbed only
       while its engine owns it.
     - Single-error cases in the accumulator and staging benches with the
       scrub forced onto a word in use.
     - fixed: the accumulator, payload and output buffer are scrubbed
       only while their owner is idle, a write-back is cancelled by an
       owner's write, and a staging bank only while its engine owns it;
       engine bench (2,272 checks) with planted errors in words in use and a
       forced cancel; top-level ``ram_scrub_busy`` (137 checks) kept the
       owner's word in 12 attempts, but no owner write came within 16 cycles
       of a scrub read, so the cancel path is not exercised at the top level
