# Streamed link outage case

import heapq
import time

from . import board, cases, scenario as sc
from .formats import pack_frame_words

LONG_NAME = "link_outage_long"
LONG_SEED = 2929
LONG_EVENTS = 100000
# Accepts keep this far from a lane loss or return, so that none is open across it
QUIET_BC = 400


def write_outage(folder, seed=LONG_SEED, count=LONG_EVENTS, light=True, name=LONG_NAME,
                 committed=False, progress=None):
    """Write a link outage case event by event, with the files of cases.write_case.

    Only the accepts, both copies of every link, the outage of the two lanes of
    one link and the BCRs are modelled, which is all that this case contains.
    """
    bcs, types, down_bc, up_bc = cases.outage_plan(seed, count)
    faults = cases.outage_faults(down_bc, up_bc)
    scenario = sc.Scenario(name, "both lanes of link %d lost for %d accepts at 100 kHz"
                           % (cases.OUTAGE_LINK, count), seed, [], lane_faults=faults,
                           committed=committed)
    cases.write_fixed(scenario, folder)
    down_slot, up_slot = faults[cases.OUTAGE_LINK][0]
    realigned_bc = up_bc + sc.bc_of_slot(sc.REALIGN_SLOTS)
    started = time.time()

    # refuse accepts next to the loss and inside the realignment
    for bc in bcs:
        if down_bc - QUIET_BC <= bc <= down_bc or up_bc - QUIET_BC <= bc <= realigned_bc:
            raise sc.ScenarioError("%s: accept at %d next to the lane change" % (name, bc))

    files = {key: cases._open(folder, key + ".txt")
             for key in ("ttc", "lanes", "fragments", "cycles", "outcomes")}
    encoders = [sc.LaneEncoder() for _ in range(32)]
    next_free = [0] * 32
    pending = {lane: [(down_slot, sc.LANE_DOWN), (up_slot, sc.LANE_UP)] for lane in faults}
    heap = []
    totals = dict(accepts=len(bcs), unseen=0, fragments=0, words=0, types_missing=0,
                  discarded=0, slowest=0)

    def push(lane, record):
        heapq.heappush(heap, (record[0], lane, record[1], record[2], record[3]))

    def flush(before):
        # every frame before this slot is encoded, so the lane changes before it can follow
        for lane in pending:
            faults_until(lane, before - 1)
        while heap and heap[0][0] < before:
            slot, lane, kind, symbols, rd = heapq.heappop(heap)
            files["lanes"].writelines(cases.lane_lines(lane, slot, kind, symbols, rd))

    def faults_until(lane, slot):
        while pending.get(lane) and pending[lane][0][0] <= slot:
            start, kind = pending[lane].pop(0)
            push(lane, encoders[lane].encode(start, kind, []))

    # write the timing receiver lines
    ttc_end = bcs[-1] + 50 + scenario.end_margin
    signals = [(bc, sc.BCR, 0) for bc in range(0, ttc_end, sc.ORBIT)]
    for bc, value in zip(bcs, types):
        signals += [(bc, sc.L1A, 0), (bc + 50, sc.TTYPE, value)]
    merged = {}
    for bc, flag, value in signals:
        flags, old = merged.get(bc, (0, 0))
        merged[bc] = (flags | flag, value if flag == sc.TTYPE else old)
    for bc in sorted(merged):
        files["ttc"].write("%d %02x %02x\n" % (bc, merged[bc][0], merged[bc][1]))

    events = cases.outage_events(seed, count, light)
    last_slot = 0
    for index, (bc, value, event) in enumerate(zip(bcs, types, events)):
        link_objects = event.link_objects()
        first = sc.slot_of_bc(bc + sc.FE_LATENCY)
        down = False
        for link, (clusters, tracks) in enumerate(link_objects):
            words = pack_frame_words(index, link, (bc % sc.ORBIT) & 0xFFF, clusters, tracks)
            length = 2 + 3 * len(words)
            for lane in (link, link + 16):
                slot = max(first, next_free[lane])
                next_free[lane] = slot + length + sc.MIN_GAP
                if lane in faults:
                    if down_slot - sc.FRAME_MARGIN_SLOTS < slot + length and \
                            slot < down_slot + sc.FRAME_MARGIN_SLOTS:
                        raise sc.ScenarioError("%s: frame on lane %d too close to its loss"
                                               % (name, lane))
                    if down_slot <= slot < up_slot:
                        down = True
                        continue
                    if up_slot <= slot < up_slot + sc.REALIGN_SLOTS:
                        raise sc.ScenarioError("%s: frame on lane %d inside realignment"
                                               % (name, lane))
                faults_until(lane, slot)
                push(lane, encoders[lane].encode(slot, sc.FRAME, sc.frame_characters(words)))
                last_slot = max(last_slot, slot + length)

        # model the event with the outage link missing
        info = board.AcceptInfo(0, index, (bc % sc.ORBIT) & 0xFFF, value, False,
                                bc // sc.ORBIT + 1, False)
        states = board.clean_states(link_objects)
        if down:
            states[cases.OUTAGE_LINK] = (board.DOWN, board.DOWN)
        result = board.process_event(info, link_objects, states, scenario.config)
        files["fragments"].writelines("%d %08x\n" % item for item in result.fragment)
        files["cycles"].write(cases.cycles_line(result))
        files["outcomes"].write(cases.outcomes_line(result))
        totals["fragments"] += 1
        totals["words"] += len(result.fragment)
        totals["slowest"] = max(totals["slowest"], max(result.cycles))

        if index + 1 < len(bcs):
            flush(sc.slot_of_bc(bcs[index + 1] + sc.FE_LATENCY))
        if progress and (index + 1) % 10000 == 0:
            progress("%s: %d of %d events (%.0f s)" % (name, index + 1, len(bcs),
                                                       time.time() - started))
    for lane in pending:
        last_slot = max([last_slot] + [slot for slot, _ in pending[lane]])
        faults_until(lane, 1 << 62)
    flush(1 << 62)

    totals["bc_end"] = max(ttc_end, int(sc.bc_of_slot(last_slot)) + scenario.end_margin)
    with cases._open(folder, "meta.txt") as handle:
        for key, value in cases.meta_entries(scenario, totals):
            handle.write("%s %d\n" % (key, value))
    for handle in files.values():
        handle.close()
    return totals["words"]
