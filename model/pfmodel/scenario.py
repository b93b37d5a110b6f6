# Timing, trigger and error behaviour around the board

import itertools
from collections import deque
from dataclasses import dataclass, field

from . import board
from . import enc8b10b as code
from .formats import RING_DEPTH, lane_record, pack_frame_words, written_objects

FE_LATENCY = 100
ORBIT = 3564
MIN_GAP = 2

# link cycles per crossing, per lane slot and per ring entry of a lane's follower
LINK_PER_BC = 1.8
LINK_PER_SLOT = 1.5
LINK_PER_ENTRY = 0.6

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

LANE_MASK_ADDRESS = 0x0010
EXT_L1ID_ADDRESS = 0x000B

# Margins the generator keeps so that the outcome never depends on the RTL's
# own latencies. Each is checked when a scenario runs.
WINDOW_MARGIN = 3
QUIET_BEFORE_LOSS = 2000
FRAME_MARGIN_SLOTS = 240
# A lane realigns in about 1.4 ms (167,784 SCLK cycles, the lane receiver
# chapter), so 60,000 crossings (1.5 ms) are kept free after a lane or the
# clock returns.
REALIGN_SLOTS = 72000

# Latency ranges (link cycles) that the generator allows the RTL. A race between
# two times is decided only when the ranges keep them TIMER_MARGIN apart.
ACCEPT_DELAY = (0, 48)       # L1A crossing to the selector's accept
FRAME_DELAY = (0, 36)        # follower at the frame's end to the selector classifying it
LOSS_DELAY = (0, 400)        # lane signal lost to the lane marked down
HOST_DELAY = (0, 1800)       # host.txt crossing to the written register taking effect
EVENT_VALID = (2, 8)         # accept at the queue head, or the take, to E valid
TIMER_MARGIN = 16
# A bank is free again once its engine has run and the builder has copied the
# engine's words, one per cycle, into the output FIFO, which drains at one word
# per bunch crossing.
PIPE_MARGIN = 64
OUTPUT_FIFO_WORDS = 4096
OUTPUT_CYCLES_PER_WORD = LINK_PER_BC
# Both timeouts count ticks of 64 link cycles
TICK = 64
SKEW_TIMEOUT = 5
EVENT_TIMEOUT = 64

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
# A side realigns no sooner than this after its reset
LANE_RESET_ALIGN_BC = LANE_RESET_SPAN + 2000

INF = float("inf")
NEVER = (INF, INF)


class ScenarioError(Exception):
    pass


@dataclass
class Trigger:
    bc: int
    event: object                   # generator Event
    type_value: int = 1
    type_bc: int = None             # None when the strobe is lost
    faults: dict = field(default_factory=dict)   # lane -> 'crc', 'size' or 'l1id'
    delays: dict = field(default_factory=dict)   # lane -> slots the frame is held back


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
    skew_a: list = field(default_factory=lambda: [0] * 16)
    skew_b: list = field(default_factory=lambda: [0] * 16)
    stalls: list = field(default_factory=list)            # (bc, length)
    host_writes: list = field(default_factory=list)       # (bc, address, data)
    skew_timeout: int = SKEW_TIMEOUT
    event_timeout: int = EVENT_TIMEOUT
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
    selections: list = field(default_factory=list)      # per event, 16 (outcome A, outcome B)
    records: dict = field(default_factory=dict)         # (trigger, lane) -> FrameRecord or None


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
            if address == EXT_L1ID_ADDRESS:
                ecr_count, l1id, ecr_missed = data >> 24, data & 0xFFFFFF, False
        if flags & BCR:
            last_bcr = bc
            orbit += 1
        if flags & ECR:
            if holding:
                holding, hold_start = False, None
            else:
                ecr_missed = False
            ecr_count = (ecr_count + 1) & 0xFF
            l1id = 0
            orbit = 0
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



# Frames on the lanes

def _corrupt(words, kind):
    words = list(words)
    if kind == "crc":
        # flip one bit of the first object, or of the BCID in an empty frame
        position = 3 if len(words) > 4 else 1
        words[position] ^= 0x000100
    elif kind == "size":
        words[-1] = (((words[-1] >> 16) + 1) & 0xFF) << 16 | (words[-1] & 0xFFFF)
    elif kind == "l1id":
        # The CRC stays as sent, so the lane sees a CRC error under a wrong ID.
        words[0] ^= 0x100000
    else:
        raise ScenarioError("unknown fault %s" % kind)
    return words


def frame_characters(words):
    values = [code.K27_7]
    for word in words:
        values += [(word >> 16) & 0xFF, (word >> 8) & 0xFF, word & 0xFF]
    return values + [code.K29_7]


@dataclass
class Sent:
    trigger: int
    lane: int
    slot: int
    length: int                     # characters, K27.7 and K29.7 included
    words: list                     # H0 to T0 as sent
    seen: bool                      # the board accepted the trigger
    received: bool = False          # written into the lane's ring
    record: object = None           # FrameRecord, None when dropped at a full ring
    written: list = None
    arrival: tuple = NEVER          # when the selector can see the record
    freed: tuple = NEVER            # when the ring space is given back

    @property
    def end(self):
        return self.slot + self.length


def schedule_lanes(scenario, fe_ids, accepted_ids):
    """Place every frame on both copies of every link."""
    sent = {}
    lanes = [[] for _ in range(32)]
    link_objects = [t.event.link_objects() for t in scenario.triggers]
    order = sorted(range(len(scenario.triggers)), key=lambda i: scenario.triggers[i].bc)
    seen = set(accepted_ids)

    for link in range(16):
        next_free = {link: 0, link + 16: 0}
        for index in order:
            trigger = scenario.triggers[index]
            clusters, tracks = link_objects[index][link]
            bcid = (trigger.bc % ORBIT) & 0xFFF
            words = pack_frame_words(fe_ids[index], link, bcid, clusters, tracks)
            length = 2 + 3 * len(words)
            first = slot_of_bc(trigger.bc + FE_LATENCY)
            for copy, lane in ((0, link), (1, link + 16)):
                skew = scenario.skew_b[link] if copy else scenario.skew_a[link]
                slot = max(first + skew + trigger.delays.get(lane, 0), next_free[lane])
                next_free[lane] = slot + length + MIN_GAP
                kind = trigger.faults.get(lane)
                payload = _corrupt(words, kind) if kind else words
                item = Sent(index, lane, slot, length, payload, index in seen)
                sent[(index, lane)] = item
                if _lane_up(scenario, lane, slot, length, item.seen):
                    lanes[lane].append((slot, FRAME, frame_characters(payload)))

    for lane, faults in scenario.lane_faults.items():
        for down, up in faults:
            lanes[lane].append((down, LANE_DOWN, []))
            if up is not None:
                lanes[lane].append((up, LANE_UP, []))
    for records in lanes:
        records.sort(key=lambda r: (r[0], r[1]))
    return lanes, sent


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


# Time spans in link cycles, (earliest, latest)

def span(value, delay=(0, 0)):
    return (value + delay[0], value + delay[1])


def plus(item, delay):
    return (item[0] + delay[0], item[1] + delay[1])


def latest(*items):
    return (max(i[0] for i in items), max(i[1] for i in items))


def earliest(*items):
    return (min(i[0] for i in items), min(i[1] for i in items))


def precedes(first, second):
    """True when first surely comes TIMER_MARGIN before second, False when surely after, None in a race."""
    if first == NEVER:
        return False
    if second == NEVER or first[1] + TIMER_MARGIN <= second[0]:
        return True
    if second[1] + TIMER_MARGIN <= first[0]:
        return False
    return None


# Lane states as the selector sees them

class Timeline:
    """A level that changes inside known spans."""

    def __init__(self, initial):
        self.initial = initial
        self.changes = []           # (span, value, kind)

    def add(self, when, value, kind):
        self.changes.append((when, value, kind))
        self.changes.sort(key=lambda c: c[0])

    def value(self, when):
        """Level over the span, None when it may change inside it."""
        level = self.initial
        for change, value, _ in self.changes:
            if change[1] + TIMER_MARGIN <= when[0]:
                level = value
            elif change[0] < when[1] + TIMER_MARGIN and value != level:
                return None
        return level

    def changes_in(self, when):
        return [c for c in self.changes
                if c[0][0] < when[1] + TIMER_MARGIN and c[0][1] + TIMER_MARGIN > when[0]]

    def change_in(self, when):
        """The one change inside the span, or None."""
        inside = self.changes_in(when)
        return inside[0] if len(inside) == 1 else None

    def level_before(self, when):
        level = self.initial
        for change, value, _ in self.changes:
            if change[1] + TIMER_MARGIN <= when[0]:
                level = value
        return level


def lane_timelines(scenario):
    """Per lane, aligned and unmasked (True) against time."""
    aligned = [Timeline(True) for _ in range(32)]
    unmasked = [Timeline(not scenario.config.lane_mask >> lane & 1) for lane in range(32)]
    for lane, faults in scenario.lane_faults.items():
        for down, up in faults:
            aligned[lane].add(span(down * LINK_PER_SLOT, LOSS_DELAY), False, "loss")
            if up is not None:
                aligned[lane].add((up * LINK_PER_SLOT, (up + REALIGN_SLOTS) * LINK_PER_SLOT),
                                  True, "realign")
    for bc, domain in scenario.resets:
        if domain in ("left", "right"):
            first = 0 if domain == "left" else 16
            for lane in range(first, first + 16):
                aligned[lane].add(span(bc * LINK_PER_BC), False, "reset")
                aligned[lane].add(((bc + LANE_RESET_ALIGN_BC) * LINK_PER_BC,
                                   (bc + bc_of_slot(REALIGN_SLOTS)) * LINK_PER_BC), True, "realign")
    mask = scenario.config.lane_mask
    for bc, address, data in sorted(scenario.host_writes):
        if address != LANE_MASK_ADDRESS:
            continue
        for lane in range(32):
            if (mask ^ data) >> lane & 1:
                unmasked[lane].add(span(bc * LINK_PER_BC, HOST_DELAY), not data >> lane & 1, "mask")
        mask = data
    return aligned, unmasked


def lane_up(aligned, unmasked, lane, when):
    """True when the lane is surely up over the span, False when surely down, None otherwise."""
    levels = [aligned[lane].value(when), unmasked[lane].value(when)]
    if False in levels:
        return False
    if None in levels:
        return None
    return True


def receive_frames(scenario, sent, aligned, unmasked):
    """Mark the frames that the lanes write into their rings."""
    for item in sent.values():
        if not item.seen:
            continue
        when = (item.slot * LINK_PER_SLOT, item.end * LINK_PER_SLOT)
        up = lane_up(aligned, unmasked, item.lane, when)
        if up is None:
            change = aligned[item.lane].change_in(when)
            # A side reset in mid-frame clears the frame with the ring
            if change is not None and change[2] == "reset" and unmasked[item.lane].value(when):
                up = False
            else:
                raise ScenarioError("%s: lane %d changes state during the frame of accept %d"
                                    % (scenario.name, item.lane, item.trigger))
        realigning = _realigning(scenario, item.lane, scenario.triggers[item.trigger].bc, True,
                                 item.end)
        item.received = up and not realigning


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


# Link selection

def record_outcome(record):
    if record.good:
        return board.GOOD
    if record.crc_error or record.code_error:
        return board.CRC
    if record.size_error:
        return board.SIZE
    return board.CUT


def timeout_span(ticks):
    """A timeout of n prescaler ticks expires (n - 1) * 64 + 1 to n * 64 link cycles after it starts."""
    if ticks == 0:
        return (0, 0)
    return ((ticks - 1) * TICK + 1, ticks * TICK)


class Selector:
    """One link's selector, deciding the accepted events in turn from its two rings."""

    def __init__(self, scenario, link, accepted, accept_spans, frames, timelines):
        self.scenario = scenario
        self.link = link
        self.accepted = accepted
        self.ids = [a.info.l1id for a in accepted]
        self.accept_spans = accept_spans
        self.frames = frames
        self.aligned, self.unmasked = timelines
        self.pointers = [0, 0]

    def fail(self, message, index):
        raise ScenarioError("%s: link %d, accept %d: %s" % (
            self.scenario.name, self.link, self.accepted[index].trigger, message))

    def classify(self, item, index, when):
        """'good', a damaged outcome, 'newer' or 'skip' for a record at the head."""
        record = item.record
        expected = self.ids[index]
        # A frame that ended before H0 has L = 0 and carries no ID
        if record.length == 0:
            return "skip"
        if not record.good:
            if record.l1id != expected:
                return "skip"
            if self.accepted[index].trigger != item.trigger:
                self.fail("a damaged frame of another accept carries the expected ID", index)
            return record_outcome(record)
        if record.l1id == expected:
            if self.accepted[index].trigger != item.trigger:
                self.fail("a stale frame carries the expected ID", index)
            return board.GOOD

        # look for later accepts already held
        sure, maybe = [], []
        for later in range(index + 1, len(self.accepted)):
            known = precedes(self.accept_spans[later], when)
            if known is False:
                break
            maybe.append(later)
            if known:
                sure.append(later)
        kinds = {self._newer(item, index, arrived) for arrived in (sure, maybe)}
        if len(kinds) != 1:
            self.fail("an accept races the frame of accept %d" % item.trigger, index)
        return kinds.pop()

    def _newer(self, item, index, arrived):
        record, expected = item.record, self.ids[index]
        distance = (record.l1id - expected) & 0xFFFFFF
        window = (self.ids[arrived[-1]] - expected) & 0xFFFFFF if arrived else 0
        inside = 1 <= distance <= window

        # The window cannot tell a frame of an earlier ECR period from a newer one.
        match = next((j for j in arrived if self.ids[j] == record.l1id), None)
        if inside and (match is None or self.accepted[match].trigger != item.trigger):
            self.fail("the frame of accept %d lies in the newer window" % item.trigger, index)
        return board.NEWER if inside else "skip"

    def down_span(self, lane, window, index):
        """(start, stop) of the lane being down or masked inside the window."""
        timelines = (self.aligned[lane], self.unmasked[lane])
        moving = [t for t in timelines if t.changes_in(window)]
        if len(moving) > 1:
            self.fail("lane %d is lost and masked while the event is open" % lane, index)
        if not moving:
            level = all(t.value(window) for t in timelines)
            return (NEVER, NEVER) if level else ((-INF, -INF), NEVER)
        timeline = moving[0]
        other = [t for t in timelines if t is not timeline]
        if not all(t.value(window) for t in other):
            return ((-INF, -INF), NEVER)
        changes = timeline.changes_in(window)
        levels = [timeline.level_before(window)] + [value for _, value, _ in changes]
        if levels == [True, False]:
            return (changes[0][0], NEVER)
        if levels == [False, True]:
            return ((-INF, -INF), changes[0][0])
        if levels == [True, False, True]:
            return (changes[0][0], changes[1][0])
        self.fail("lane %d changes state while the event is open" % lane, index)

    def decide(self, index, head, skew, timeout):
        """Outcomes of event index for a head span; returns (when, outcomes, answers, passed)."""
        window = (head[0] - TIMER_MARGIN, head[1] + timeout[1] + TIMER_MARGIN)

        # find each copy's answer and the frames skipped before it
        answers, skipped = [], []
        for copy in (0, 1):
            answer = None
            for position in range(self.pointers[copy], len(self.frames[copy])):
                item = self.frames[copy][position]
                kind = self.classify(item, index, latest(item.arrival, head))
                if kind != "skip":
                    answer = (position, item, kind)
                    break
                skipped.append(item)
            answers.append(answer)
        kinds = [a[2] if a else None for a in answers]
        arrivals = [a[1].arrival if a else NEVER for a in answers]
        downs = [self.down_span(lane, window, index) for lane in (self.link, self.link + 16)]

        # evaluate the rules over every corner of the latency ranges
        spans = arrivals + list(downs[0]) + list(downs[1]) + [head]
        grids = [_grid(item, spans + [item.arrival for item in skipped]) for item in spans]
        results, times, passes = set(), [], set()
        for values in itertools.product(*grids, skew, timeout):
            outcomes, when = _rules(kinds, *values)
            results.add(outcomes)
            times.append(when)
            for item in skipped:
                ends = (item.arrival[0] - TIMER_MARGIN / 2, item.arrival[1] + TIMER_MARGIN / 2)
                passes.add((id(item),) + tuple(max(end, values[6]) <= when for end in ends))
        if len(results) != 1:
            self.fail("the outcome depends on latencies (%s)"
                      % ", ".join("/".join(r) for r in sorted(results)), index)
        outcomes = results.pop()
        early = []
        for item in skipped:
            seen = {p[1:] for p in passes if p[0] == id(item)}
            if seen not in ({(True, True)}, {(False, False)}):
                self.fail("a skipped frame of accept %d races the decision" % item.trigger, index)
            early.append(seen == {(True, True)})
        passed = self.consume(answers, outcomes, skipped, early, head)
        return (min(times), max(times)), outcomes, answers, passed

    def consume(self, answers, outcomes, skipped, early, head):
        """Move each copy past the frames that the decision passed, with the time from which
        their space can be given back (None for the frames of the event)."""
        passed = []
        for copy in (0, 1):
            answer = answers[copy]
            lane = self.link + 16 * copy
            position = self.pointers[copy]
            for item, before in zip(skipped, early):
                if item.lane == lane and before and self.frames[copy][position] is item:
                    passed.append((item, latest(item.arrival, head)[0]))
                    position += 1
            if answer and position == answer[0] and outcomes[copy] in board.DAMAGED + (board.GOOD,):
                passed.append((answer[1], None))
                position += 1
            self.pointers[copy] = position
        return passed


def _grid(item, spans):
    """Sample times of one span: its ends widened by half the margin, and every other end inside."""
    if item[0] in (INF, -INF):
        return [item[0]]
    low, high = item[0] - TIMER_MARGIN / 2, item[1] + TIMER_MARGIN / 2
    if high == INF:
        high = max([s[1] for s in spans if s[1] != INF] + [low]) + 1e6
    inside = {end for other in spans for end in other if low < end < high}
    return sorted({low, high} | inside)


def _rules(kinds, arrival_a, arrival_b, down_a, up_a, down_b, up_b, head, skew, timeout):
    """Outcomes and decision time for one set of latencies."""
    arrivals, downs = (arrival_a, arrival_b), ((down_a, up_a), (down_b, up_b))

    # find when both copies have answered
    def answered(copy, moment):
        start, stop = downs[copy]
        return max(arrivals[copy], head) <= moment or start <= moment < stop

    points = sorted({max(value, head) for value in arrivals + (down_a, down_b)})
    both = next((t for t in points if answered(0, t) and answered(1, t)), INF)

    # take the first rule that holds
    candidates = [max(arrivals[c], head) for c in (0, 1)
                  if kinds[c] is not None and kinds[c] != board.NEWER]
    skewed = min(candidates) + skew if candidates else INF
    when = min(both, skewed, head + timeout)

    outcomes = tuple(kinds[c] if max(arrivals[c], head) <= when
                     else board.DOWN if downs[c][0] <= when < downs[c][1] else board.LATE
                     for c in (0, 1))
    return outcomes, when


def select(scenario, accepted, sent, timelines, work):
    """Every link's decisions, with the ring space each frame is written into."""
    rooms = {}
    for _ in range(5):
        # write each frame with the room it found
        for item in sent.values():
            item.record, item.written, item.arrival = None, None, NEVER
            if not item.received:
                continue
            room = rooms.get((item.trigger, item.lane), RING_DEPTH - 1)
            item.record, item.written = lane_record(item.words, item.lane % 16, room)
            if item.record is not None:
                end = item.end * LINK_PER_SLOT + item.record.entries * LINK_PER_ENTRY
                item.arrival = span(end, FRAME_DELAY)

        decisions, takes = decide_all(scenario, accepted, sent, timelines, work)
        found = ring_rooms(scenario, sent, decisions, takes, work)
        if found == rooms:
            return decisions
        rooms = found
    raise ScenarioError("%s: ring fill does not settle" % scenario.name)


def decide_all(scenario, accepted, sent, timelines, work):
    """Decide the events in accept order, every link on the same E.

    work gives each event's placement bound, slowest engine and fragment length,
    which bound how long the router waits for a free bank.
    """
    accept_spans = [span(scenario.triggers[a.trigger].bc * LINK_PER_BC, ACCEPT_DELAY)
                    for a in accepted]
    selectors = []
    for link in range(16):
        frames = [sorted((f for f in sent.values() if f.lane == lane and f.record is not None),
                         key=lambda f: f.slot) for lane in (link, link + 16)]
        selectors.append(Selector(scenario, link, accepted, accept_spans, frames, timelines))
    skew = timeout_span(scenario.skew_timeout)
    timeout = timeout_span(scenario.event_timeout)

    decisions = [[] for _ in range(16)]
    takes, releases, engines, copies, outputs = [], [], [], [], []
    take = None
    for index in range(len(accepted)):
        head = plus(accept_spans[index], EVENT_VALID)
        if take is not None:
            head = latest(head, plus(take, EVENT_VALID))
        for link, selector in enumerate(selectors):
            decisions[link].append((head,) + selector.decide(index, head, skew, timeout))

        # bound the take by the last decision, the previous release and a free bank
        low = max(d[-1][1][0] for d in decisions)
        high = max(d[-1][1][1] for d in decisions)
        if releases:
            low = max(low, releases[-1][0])
            high = max(high, releases[-1][1])
        if len(engines) > 1:
            high = max(high, engines[-2])
        if scenario.stalls:
            high = INF
        take = (low, high)
        takes.append(take)
        place, cycles, words = work[index]
        releases.append(plus(take, (1, place)))

        # bound the engines, the copy into the output FIFO and the output
        previous = copies[-1] if copies else -INF
        engines.append(max(releases[-1][1], previous) + cycles + PIPE_MARGIN)
        room, total = -INF, words
        for earlier in range(index - 1, -1, -1):
            total += work[earlier][2]
            if total > OUTPUT_FIFO_WORDS:
                room = outputs[earlier]
                break
        copies.append(max(engines[-1], previous, room) + words + PIPE_MARGIN)
        outputs.append(max(copies[-1], outputs[-1] if outputs else -INF)
                       + words * OUTPUT_CYCLES_PER_WORD)
    return decisions, takes


def placement(link_objects):
    """Link cycles from the router's take to its release, at most.

    The router chapter measures 154 cycles at nominal and 615 at maximum occupancy.
    Each region's walker takes four cycles per cluster and the track reader three per
    track, and the bound allows half as much again.
    """
    clusters = [len(c) for c, _ in link_objects]
    walker = max(clusters[2 * r] + clusters[2 * r + 1] for r in range(8))
    return 150 + 6 * walker + 4 * sum(len(t) for _, t in link_objects)


def ring_rooms(scenario, sent, decisions, takes, work):
    """Free ring entries at each frame that a ring could cut, refusing a fill that races."""
    for item in sent.values():
        item.freed = NEVER
    for link in range(16):
        for index, (_, _, _, _, passed) in enumerate(decisions[link]):
            release = plus(takes[index], (1, work[index][0]))
            for item, skipped in passed:
                start = release[0] if skipped is None else min(skipped, release[0])
                item.freed = (start, release[1] + item.record.entries + TIMER_MARGIN)

    rooms = {}
    for lane in range(32):
        frames = sorted((f for f in sent.values() if f.lane == lane and f.received),
                        key=lambda f: f.slot)
        for position, item in enumerate(frames):
            begin, finish = item.slot * LINK_PER_SLOT, item.end * LINK_PER_SLOT
            held = unsure = 0
            for earlier in frames[:position]:
                if earlier.record is None:
                    continue
                if earlier.freed[0] > finish:
                    held += earlier.record.entries
                elif earlier.freed[1] >= begin:
                    unsure += earlier.record.entries
            full, _ = lane_record(item.words, lane % 16)
            if held + unsure + full.entries <= RING_DEPTH - 1:
                continue
            if unsure:
                raise ScenarioError("%s: the ring of lane %d may fill at the frame of accept %d"
                                    % (scenario.name, lane, item.trigger))
            rooms[(item.trigger, lane)] = RING_DEPTH - 1 - held
    return rooms


# Case output

class LaneEncoder:
    """Running disparity of one lane as the bench keeps it, record by record."""

    def __init__(self):
        self.rd, self.slot = -1, 0

    def encode(self, start, kind, values):
        if start < self.slot:
            raise ScenarioError("lane records overlap at slot %d" % start)
        if (start - self.slot) % 2:
            self.rd = -self.rd
        if kind == FRAME:
            symbols, end_rd = code.encode_stream(values, self.rd)
            record = (start, kind, symbols, self.rd)
            self.rd, self.slot = end_rd, start + len(symbols)
            return record
        if kind == LANE_DOWN:
            self.slot = start
            return (start, kind, [], self.rd)
        self.rd, self.slot = -1, start
        return (start, kind, [], self.rd)


def encode_lane(records):
    """Symbols of each frame record with the running disparity the bench will have."""
    encoder = LaneEncoder()
    return [encoder.encode(start, kind, values) for start, kind, values in records]


def reset_records(scenario, accepted, held, sent):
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
            for item in sent.values():
                trigger_bc = scenario.triggers[item.trigger].bc
                if bc < trigger_bc < ecr and bc_of_slot(item.end) > ecr - 200:
                    raise ScenarioError("%s: frame of a held accept meets the ECR" % scenario.name)
        records.append((bc, domain, ecr, first, len(positions), held.get(bc, 0)))
    return records


def link_copies(decision):
    """The two board.Copy values of one link's decision."""
    _, _, outcomes, answers, _ = decision
    copies = []
    for outcome, answer in zip(outcomes, answers):
        if outcome in (board.NEWER, board.DOWN, board.LATE):
            copies.append(board.Copy(outcome))
            continue
        item = answer[1]
        clusters, tracks = written_objects(item.record, item.written)
        copies.append(board.Copy(outcome, tuple(clusters), tuple(tracks), item.record.truncated))
    return tuple(copies)


def run(scenario):
    signals, end_bc, accepted, fe_ids, discarded, dropped, missing, held = run_timing(scenario)
    lanes, sent = schedule_lanes(scenario, fe_ids, [a.trigger for a in accepted])
    timelines = lane_timelines(scenario)
    receive_frames(scenario, sent, *timelines)
    work = []
    for item in accepted:
        objects = scenario.triggers[item.trigger].event.link_objects()
        clean = board.process_event(item.info, objects, board.clean_states(objects),
                                    scenario.config)
        work.append((placement(objects), max(clean.cycles), len(clean.fragment)))
    decisions = select(scenario, accepted, sent, timelines, work)
    records = reset_records(scenario, accepted, held, sent)

    results, selections = [], []
    for position, item in enumerate(accepted):
        trigger = scenario.triggers[item.trigger]
        copies = [link_copies(decisions[link][position]) for link in range(16)]
        selections.append([decisions[link][position][2] for link in range(16)])
        results.append(board.process_event(item.info, trigger.event.link_objects(), copies,
                                           scenario.config))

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
    frame_slots = {key: (item.slot, item.length) for key, item in sent.items()}
    written = {key: item.record for key, item in sent.items() if item.received}
    return Outcome(scenario, ttc, encoded, accepted, results, discarded, dropped, missing,
                   end_bc, frame_slots, records, selections, written)
