# Timing, trigger and error behaviour around the board

from collections import deque
from dataclasses import dataclass, field

from . import board
from . import enc8b10b as code
from .crc import crc16_words
from .formats import pack_frame_words

FE_LATENCY = 100
ORBIT = 3564
MIN_GAP = 2
LINK_CYCLES_PER_BC = 1.8

# timing receiver flags, one line per bunch crossing
L1A = 0x01
ECR = 0x02
BCR = 0x04
TTYPE = 0x08
CLOCK_STOP = 0x10
CLOCK_RETURN = 0x20

# lane records
FRAME = 0
LANE_DOWN = 1
LANE_UP = 2

# Margins the generator keeps so that the outcome never depends on the RTL's
# own latencies. Each is checked when a scenario runs.
WINDOW_MARGIN = 3
QUIET_BEFORE_LOSS = 2000
FRAME_MARGIN_SLOTS = 240
# A lane realigns in about 1.4 ms (167,784 SCLK cycles, the lane receiver
# chapter), so 60,000 crossings (1.5 ms) are kept free after a lane or the
# clock returns.
REALIGN_SLOTS = 72000

# Domain resets through SOFT_RESET. Only the bunch and link resets enter the
# timing unit's hold. An accept up to PENDING_BC before a reset may still be in
# flight, so its fragment may be lost.
RESET_BITS = {"bunch": 0, "link": 1, "left": 2, "right": 3, "sram": 4}
HOLD_DOMAINS = ("bunch", "link")
PENDING_BC = 1500
RESET_QUIET_BC = 600
# Accepts from LANE_RESET_LEAD before a lane reset to LANE_RESET_SPAN after it are
# built while that side realigns. None may fall between the span and the realignment.
LANE_RESET_LEAD = 150
LANE_RESET_SPAN = 30000
# A failed copy is reported only when the selector reads its failure while the
# event is expected. A failure that comes after the other copy's good end is
# unchecked, and one closer than this to either edge is refused.
FAIL_MARGIN_SLOTS = 12
# The builder takes the lane state when it writes a fragment's status words. They
# are taken as written within STATUS_BC crossings of the event's last frame end, and
# no sooner than one crossing per word of the fragment before.
STATUS_BC = 250


class ScenarioError(Exception):
    pass


@dataclass
class Trigger:
    bc: int
    event: object                   # generator Event
    type_value: int = 1
    type_bc: int = None             # None when the strobe is lost
    faults: dict = field(default_factory=dict)   # lane -> 'crc', 'size' or 'l1id'


@dataclass
class Scenario:
    name: str
    description: str
    seed: int
    triggers: list
    config: board.Config = field(default_factory=board.Config)
    ci: bool = False
    committed: bool = True
    ext_l1id: int = None
    ecrs: list = field(default_factory=list)
    stray_strobes: list = field(default_factory=list)     # (bc, value)
    outages: list = field(default_factory=list)           # (stop bc, return bc)
    align_margin: int = 60000
    lane_faults: dict = field(default_factory=dict)       # lane -> [(down slot, up slot)]
    skew_b: list = field(default_factory=lambda: [0] * 16)
    stalls: list = field(default_factory=list)            # (bc, length)
    host_writes: list = field(default_factory=list)       # (bc, address, data)
    frame_timeout: int = 2048
    end_margin: int = 4000
    resets: list = field(default_factory=list)            # (bc, domain)


@dataclass
class Accepted:
    trigger: int                    # index into the scenario's triggers
    info: board.AcceptInfo


@dataclass
class Outcome:
    scenario: Scenario
    ttc: list                       # (bc, flags, type)
    lanes: list                     # per lane, sorted (slot, kind, symbols)
    accepted: list
    results: list                   # EventResult per accepted event
    strobes_discarded: int
    accepts_dropped: int
    types_missing: int
    end_bc: int
    frame_slots: dict               # (trigger, lane) -> (start, length)
    reset_records: list = field(default_factory=list)   # (bc, domain, ecr, first, count, held)


def slot_of_bc(bc):
    return -(-6 * bc // 5)


def bc_of_slot(slot):
    return slot * 5 / 6


def in_outage(bc, outages):
    return any(stop <= bc < back for stop, back in outages)


def timing_sequence(scenario):
    """Every timing-receiver signal as sent, keyed by bunch crossing."""
    signals = {}

    def add(bc, flag, value=0):
        flags, old = signals.get(bc, (0, 0))
        if flags & flag:
            raise ScenarioError("%s: two signals of one kind at bc %d" % (scenario.name, bc))
        signals[bc] = (flags | flag, value if flag == TTYPE else old)

    last = max([t.bc for t in scenario.triggers] + [t.type_bc or 0 for t in scenario.triggers]
               + scenario.ecrs + [b for b, _ in scenario.stray_strobes]
               + [back for _, back in scenario.outages] + [0])
    end_bc = last + scenario.end_margin
    for bc in range(0, end_bc, ORBIT):
        add(bc, BCR)
    for trigger in scenario.triggers:
        add(trigger.bc, L1A)
        if trigger.type_bc is not None:
            add(trigger.type_bc, TTYPE, trigger.type_value)
    for bc, value in scenario.stray_strobes:
        add(bc, TTYPE, value)
    for bc in scenario.ecrs:
        add(bc, ECR)
    for stop, back in scenario.outages:
        add(stop, CLOCK_STOP)
        add(back, CLOCK_RETURN)
    return signals, end_bc


def _check_margins(scenario, signals):
    for bc, (flags, _) in signals.items():
        if flags & L1A and flags & (ECR | BCR):
            raise ScenarioError("%s: accept coincides with a reset at bc %d" % (scenario.name, bc))
        if flags & ECR:
            near = [b for b in range(bc - 10, bc + 11) if signals.get(b, (0, 0))[0] & L1A]
            if near:
                raise ScenarioError("%s: accept within 10 bc of ECR at %d" % (scenario.name, bc))
    for stop, back in scenario.outages:
        if signals[stop][0] != CLOCK_STOP or signals[back][0] != CLOCK_RETURN:
            raise ScenarioError("%s: other signals at a clock edge" % scenario.name)
        resume = min([bc for bc in scenario.ecrs if bc >= back] + [1 << 40])
        for trigger in scenario.triggers:
            if back <= trigger.bc < resume:
                raise ScenarioError("%s: accept while waiting for ECR" % scenario.name)
        for bc in scenario.ecrs:
            if back <= bc < back + scenario.align_margin:
                raise ScenarioError("%s: ECR at %d inside the realignment margin" % (scenario.name, bc))
        if not any(back <= bc < back + scenario.align_margin + ORBIT
                   for bc, (flags, _) in signals.items() if flags & BCR):
            raise ScenarioError("%s: no BCR after the clock returns" % scenario.name)


def run_timing(scenario):
    """Walk the bunch crossings and decide each accept's identity and type."""
    signals, end_bc = timing_sequence(scenario)
    _check_margins(scenario, signals)
    by_bc = {t.bc: i for i, t in enumerate(scenario.triggers)}
    writes = {bc: (address, data) for bc, address, data in scenario.host_writes}
    window = scenario.config.type_window

    ecr_count, l1id = 0, 0
    if scenario.ext_l1id is not None:
        ecr_count, l1id = scenario.ext_l1id >> 24, scenario.ext_l1id & 0xFFFFFF
    orbit, last_bcr = 0, 0
    clock, holding, ecr_missed = True, False, False
    open_windows = deque()
    accepted, types = [], {}
    discarded = dropped = missing = 0
    fe_l1id = l1id
    fe_ids = {}

    resets = {}
    for bc, domain in scenario.resets:
        if domain not in RESET_BITS or bc in resets:
            raise ScenarioError("%s: bad reset %s at bc %d" % (scenario.name, domain, bc))
        resets[bc] = domain
    held = {bc: 0 for bc in resets}
    hold_start = None

    interesting = sorted(set(signals) | set(writes) | set(resets))
    for bc in interesting:
        # close windows that ended before this crossing
        while open_windows and open_windows[0][0] + window < bc:
            _, index = open_windows.popleft()
            if index is not None:
                types[index] = None
                missing += 1

        # a bunch or link reset empties the open-accept queue and enters the hold
        if resets.get(bc) in HOLD_DOMAINS:
            if open_windows:
                raise ScenarioError("%s: type window open at the reset at bc %d" % (scenario.name, bc))
            holding, ecr_missed, hold_start = True, True, bc
            if resets[bc] == "link":
                ecr_count, l1id, orbit = 0, 0, 0

        flags, value = signals.get(bc, (0, 0))
        if flags & CLOCK_STOP:
            clock, holding, ecr_missed = False, True, True
            pending = [a for a in accepted if a.trigger in fe_ids and
                       scenario.triggers[a.trigger].bc > bc - QUIET_BEFORE_LOSS]
            if pending or open_windows:
                raise ScenarioError("%s: accepts pending at the clock loss" % scenario.name)
        if flags & CLOCK_RETURN:
            clock = True

        # front ends see every signal, the board only while its clock runs
        if flags & ECR:
            fe_l1id = 0
        if flags & L1A:
            fe_ids[by_bc[bc]] = fe_l1id
            fe_l1id = (fe_l1id + 1) & 0xFFFFFF
        if not clock or in_outage(bc, scenario.outages):
            if flags & L1A:
                dropped += 1
            continue

        if bc in writes:
            address, data = writes[bc]
            if address == 0x000B:
                ecr_count, l1id, ecr_missed = data >> 24, data & 0xFFFFFF, False
        if flags & ECR:
            if holding:
                holding, hold_start = False, None
            else:
                ecr_missed = False
            ecr_count = (ecr_count + 1) & 0xFF
            l1id = 0
            orbit = 0
        if flags & BCR:
            last_bcr = bc
            orbit += 1
        if flags & TTYPE:
            for opened, _ in open_windows:
                if abs(bc - (opened + window)) < WINDOW_MARGIN:
                    raise ScenarioError("%s: type strobe at %d on a window edge" % (scenario.name, bc))
            if open_windows and open_windows[0][0] < bc:
                _, index = open_windows.popleft()
                if index is not None:
                    types[index] = value
            else:
                discarded += 1
        if flags & L1A:
            if holding:
                dropped += 1
                # the bunch side still takes the accept, and the link side discards it
                if hold_start is not None:
                    if bc < hold_start + RESET_QUIET_BC:
                        raise ScenarioError("%s: accept at %d too close to the reset" % (scenario.name, bc))
                    held[hold_start] += 1
                    open_windows.append((bc, None))
                continue
            index = by_bc[bc]
            info = board.AcceptInfo(ecr_count, l1id, (bc - last_bcr) & 0xFFF, 0, False, orbit,
                                    ecr_missed)
            accepted.append(Accepted(index, info))
            open_windows.append((bc, index))
            l1id = (l1id + 1) & 0xFFFFFF

    while open_windows:
        _, index = open_windows.popleft()
        if index is not None:
            types[index] = None
            missing += 1

    for item in accepted:
        value = types.get(item.trigger)
        item.info.trigger_type = 0 if value is None else value
        item.info.type_missing = value is None
        if fe_ids[item.trigger] != item.info.l1id:
            raise ScenarioError("%s: front end and board disagree on the Level-1 ID" % scenario.name)
    return signals, end_bc, accepted, fe_ids, discarded, dropped, missing, held


def _corrupt(words, kind):
    words = list(words)
    if kind == "crc":
        # flip one bit of the first object, or of the BCID in an empty frame
        position = 3 if len(words) > 4 else 1
        words[position] ^= 0x000100
    elif kind == "size":
        words[-1] = (((words[-1] >> 16) + 1) & 0xFF) << 16 | (words[-1] & 0xFFFF)
    elif kind == "l1id":
        words[0] ^= 0x800000
        words[-1] = (words[-1] & 0xFF0000) | crc16_words(words[:-1])
    else:
        raise ScenarioError("unknown fault %s" % kind)
    return words


def frame_characters(words):
    values = [code.K27_7]
    for word in words:
        values += [(word >> 16) & 0xFF, (word >> 8) & 0xFF, word & 0xFF]
    return values + [code.K29_7]


def schedule_lanes(scenario, fe_ids, signals, accepted_ids):
    """Place every frame on both copies of every link and find each copy's outcome."""
    frames = {}
    states = {}
    lanes = [[] for _ in range(32)]
    link_objects = [t.event.link_objects() for t in scenario.triggers]
    order = sorted(range(len(scenario.triggers)), key=lambda i: scenario.triggers[i].bc)
    seen = set(accepted_ids)

    for link in range(16):
        next_free = 0
        for index in order:
            trigger = scenario.triggers[index]
            clusters, tracks = link_objects[index][link]
            bcid = (trigger.bc % ORBIT) & 0xFFF
            words = pack_frame_words(fe_ids[index], link, bcid, clusters, tracks)
            length = 2 + 3 * len(words)
            start = max(slot_of_bc(trigger.bc + FE_LATENCY), next_free)
            next_free = start + length + MIN_GAP
            if index in seen:
                delay = (bc_of_slot(start + length + scenario.skew_b[link]) - trigger.bc)
                if delay * LINK_CYCLES_PER_BC > 0.8 * scenario.frame_timeout:
                    raise ScenarioError("%s: frame of accept %d on link %d too late for the timeout"
                                        % (scenario.name, index, link))
            for copy, lane in ((0, link), (1, link + 16)):
                slot = start + (scenario.skew_b[link] if copy else 0)
                kind = trigger.faults.get(lane)
                sent = _lane_up(scenario, lane, slot, length, index in seen)
                frames[(index, lane)] = (slot, length)
                if sent:
                    payload = _corrupt(words, kind) if kind else words
                    lanes[lane].append((slot, FRAME, frame_characters(payload)))
                if scenario.config.lane_mask >> lane & 1 or not sent:
                    states[(index, lane)] = board.ABSENT
                elif _realigning(scenario, lane, trigger.bc, index in seen, slot + length):
                    states[(index, lane)] = board.ABSENT
                else:
                    states[(index, lane)] = kind or board.GOOD

    for lane, faults in scenario.lane_faults.items():
        for down, up in faults:
            lanes[lane].append((down, LANE_DOWN, []))
            if up is not None:
                lanes[lane].append((up, LANE_UP, []))
    for records in lanes:
        records.sort(key=lambda r: (r[0], r[1]))
    return lanes, states, frames


def _realigning(scenario, lane, bc, seen, end_slot):
    """True when a reset of the lane's side leaves it unaligned while this accept is built."""
    side = "left" if lane < 16 else "right"
    for reset_bc, domain in scenario.resets:
        if domain != side:
            continue
        realigned = reset_bc + int(bc_of_slot(REALIGN_SLOTS))
        if seen and (reset_bc - PENDING_BC < bc < reset_bc - LANE_RESET_LEAD
                     or reset_bc + LANE_RESET_SPAN < bc < realigned):
            raise ScenarioError("%s: accept at %d too close to the %s lane reset"
                                % (scenario.name, bc, side))
        if reset_bc - LANE_RESET_LEAD <= bc <= reset_bc + LANE_RESET_SPAN:
            # keep the frame running into the reset, so that its fragment is written after it
            if seen and end_slot <= slot_of_bc(reset_bc):
                raise ScenarioError("%s: frame on lane %d ends before the %s lane reset"
                                    % (scenario.name, lane, side))
            return True
    return False


def _failure_slot(state, slot, length):
    """Slot of the word on which a copy fails, None for a good or absent copy."""
    if state == board.L1ID:
        return slot
    if state in (board.CRC, board.SIZE):
        return slot + length
    return None


def check_failures(scenario, states, frames, accepted_ids):
    """Mark failures that the selector reads after the event resolved, refuse close calls."""
    checked = dict(states)
    timeout_slots = slot_of_bc(int(scenario.frame_timeout / LINK_CYCLES_PER_BC))
    for link in range(16):
        resolved = None
        for index in accepted_ids:
            accept_slot = slot_of_bc(scenario.triggers[index].bc)
            head = accept_slot if resolved is None else max(resolved, accept_slot)
            copies = [(lane, states[(index, lane)]) + frames[(index, lane)]
                      for lane in (link, link + 16)]
            good_ends = [slot + length for _, state, slot, length in copies
                         if state == board.GOOD]

            # find when the event resolves
            failures = [(lane, state, _failure_slot(state, slot, length))
                        for lane, state, slot, length in copies
                        if _failure_slot(state, slot, length) is not None]
            if good_ends:
                resolution = min(good_ends)
            elif any(state == board.L1ID for _, state, _ in failures):
                resolution = head + timeout_slots
            else:
                resolution = max([failed for _, _, failed in failures] + [head])

            # keep failures read while the event is expected
            for lane, state, failed in failures:
                if failed < head:
                    raise ScenarioError("%s: lane %d fails accept %d before it is expected"
                                        % (scenario.name, lane, index))
                if failed <= resolution:
                    continue
                if failed < resolution + FAIL_MARGIN_SLOTS or state == board.L1ID:
                    raise ScenarioError("%s: lane %d fails accept %d %d slots after it resolved"
                                        % (scenario.name, lane, index, failed - resolution))
                checked[(index, lane)] = board.UNCHECKED
            resolved = resolution
    return checked


def _lane_up(scenario, lane, slot, length, seen):
    """True when a frame goes out on the lane; refuse frames whose fate is unclear."""
    for down, up in scenario.lane_faults.get(lane, []):
        end = slot + length
        if up is None:
            up = 1 << 40
        if down - FRAME_MARGIN_SLOTS < end and slot < down + FRAME_MARGIN_SLOTS:
            raise ScenarioError("%s: frame on lane %d too close to its loss" % (scenario.name, lane))
        if down <= slot < up:
            return False
        if seen and up <= slot < up + REALIGN_SLOTS:
            raise ScenarioError("%s: frame on lane %d inside realignment" % (scenario.name, lane))
    for stop, back in scenario.outages:
        start_bc, end_bc = bc_of_slot(slot), bc_of_slot(slot + length)
        if seen and end_bc > stop - QUIET_BEFORE_LOSS // 2 and start_bc < back:
            raise ScenarioError("%s: accepted frame meets the clock loss" % scenario.name)
        if not seen and stop <= start_bc < back and end_bc > back - 200:
            raise ScenarioError("%s: outage frame runs into the clock return" % scenario.name)
    return True


def encode_lane(records):
    """Symbols of each frame record with the running disparity the bench will have."""
    encoded = []
    rd, slot = -1, 0
    for start, kind, values in records:
        if start < slot:
            raise ScenarioError("lane records overlap at slot %d" % start)
        if (start - slot) % 2:
            rd = -rd
        if kind == FRAME:
            symbols, end_rd = code.encode_stream(values, rd)
            encoded.append((start, kind, symbols, rd))
            rd, slot = end_rd, start + len(symbols)
        elif kind == LANE_DOWN:
            encoded.append((start, kind, [], rd))
            slot = start
        else:
            rd, slot = -1, start
            encoded.append((start, kind, [], rd))
    return encoded


def reset_records(scenario, accepted, held, frames):
    """Per reset: its resuming ECR, the fragments it may cost and the accepts held."""
    records = []
    for bc, domain in sorted(scenario.resets):
        later = [e for e in scenario.ecrs if e > bc]
        if not later:
            raise ScenarioError("%s: no ECR after the reset at bc %d" % (scenario.name, bc))
        ecr = min(later)
        end = bc if domain in HOLD_DOMAINS else ecr
        positions = [i for i, item in enumerate(accepted)
                     if bc - PENDING_BC < scenario.triggers[item.trigger].bc < end]
        first = positions[0] if positions else \
            len([a for a in accepted if scenario.triggers[a.trigger].bc < bc])
        if positions != list(range(first, first + len(positions))):
            raise ScenarioError("%s: fragments at risk are not contiguous" % scenario.name)
        if domain in HOLD_DOMAINS:
            # frames of held accepts must be over before the resuming ECR
            for (index, lane), (slot, length) in frames.items():
                trigger_bc = scenario.triggers[index].bc
                if bc < trigger_bc < ecr and bc_of_slot(slot + length) > ecr - 200:
                    raise ScenarioError("%s: frame of a held accept meets the ECR" % scenario.name)
        records.append((bc, domain, ecr, first, len(positions), held.get(bc, 0)))
    return records


def written_by(scenario, accepted, results, frames):
    """Latest crossing at which each fragment's status words can still be written."""
    bounds, free = [], 0
    for item, result in zip(accepted, results):
        ends = [bc_of_slot(slot + length) for (index, _), (slot, length) in frames.items()
                if index == item.trigger]
        written = max(ends + [scenario.triggers[item.trigger].bc]) + STATUS_BC
        written = max(written, free)
        free = written + len(result.fragment)
        bounds.append(written)
    return bounds


def check_lane_changes(scenario, accepted, results, frames, states):
    """Refuse a lane that changes state while a fragment that reports it is in flight."""
    changes = []
    for lane, faults in scenario.lane_faults.items():
        for down, up in faults:
            changes.append((lane, bc_of_slot(down), True))
            if up is not None:
                changes.append((lane, bc_of_slot(up), False))
    for reset_bc, domain in scenario.resets:
        if domain in ("left", "right"):
            first = 0 if domain == "left" else 16
            changes += [(lane, reset_bc, True) for lane in range(first, first + 16)]
    if changes and scenario.stalls:
        raise ScenarioError("%s: lane changes with output stalls" % scenario.name)
    bounds = written_by(scenario, accepted, results, frames)
    for lane, bc, falling in changes:
        for item, bound in zip(accepted, bounds):
            absent = states[(item.trigger, lane)] == board.ABSENT
            # refuse a change between the event's accept and the writing of its status words
            if falling != absent and scenario.triggers[item.trigger].bc < bc <= bound:
                raise ScenarioError("%s: lane %d changes at bc %d before the fragment of "
                                    "accept %d is written" % (scenario.name, lane, bc,
                                                              item.trigger))


def run(scenario):
    signals, end_bc, accepted, fe_ids, discarded, dropped, missing, held = run_timing(scenario)
    lanes, states, frames = schedule_lanes(scenario, fe_ids, signals,
                                           [a.trigger for a in accepted])
    states = check_failures(scenario, states, frames, [a.trigger for a in accepted])
    records = reset_records(scenario, accepted, held, frames)
    results = []
    for item in accepted:
        trigger = scenario.triggers[item.trigger]
        copy_states = [(states[(item.trigger, link)], states[(item.trigger, link + 16)])
                       for link in range(16)]
        results.append(board.process_event(item.info, trigger.event.link_objects(), copy_states,
                                           scenario.config))
    check_lane_changes(scenario, accepted, results, frames, states)
    encoded = [encode_lane(records) for records in lanes]
    last_slot = max([r[0] + len(r[2]) for lane in encoded for r in lane] + [0])
    end_bc = max(end_bc, int(bc_of_slot(last_slot)) + scenario.end_margin)
    ttc = []
    for bc, (flags, value) in sorted(signals.items()):
        if in_outage(bc, scenario.outages):
            if flags & CLOCK_STOP:
                ttc.append((bc, CLOCK_STOP, 0))
            continue
        ttc.append((bc, flags, value if flags & TTYPE else 0))
    return Outcome(scenario, ttc, encoded, accepted, results, discarded, dropped, missing,
                   end_bc, frames, records)
