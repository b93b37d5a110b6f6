# Test case writer

import argparse
import os
import random
import sys
import time

from . import board, generator, spy, tables, enc8b10b as code, scenario as sc
from .formats import Cluster, Staged, Track
from .generator import Event, Truth

REGISTERS = dict(CONTROL=0x0002, SOURCE_ID=0x0008, RUN_NUMBER=0x0009, DET_EVENT_TYPE=0x000A,
                 EXT_L1ID=0x000B, LANE_MASK=0x0010, EVENT_TIMEOUT=0x0012, TYPE_WINDOW=0x0013,
                 SKEW_TIMEOUT=0x0015,
                 PT_LINK=0x0018, DR2_MAX=0x0019, CAL_A=0x001A, CAL_B=0x001B, CAL_K2=0x001C,
                 BEND_ADDR=0x0100, BEND_DATA=0x0101, CAL_ADDR=0x0102, CAL_DATA=0x0103)
CONTROL_RUN = 0x1
BC_PER_TRIGGER = 400.8
WORST_SCAN = 1000


# Trigger timing helpers

def poisson_bcs(rng, count, start=200, mean=BC_PER_TRIGGER, min_gap=5):
    bcs, bc = [], start
    for _ in range(count):
        bc += max(min_gap, int(rng.expovariate(1.0 / mean)))
        if bc % sc.ORBIT == 0:
            bc += 1
        bcs.append(bc)
    return bcs


def regular_bcs(count, start=200, gap=800):
    return [start + i * gap + (1 if (start + i * gap) % sc.ORBIT == 0 else 0) for i in range(count)]


def make_triggers(rng, events, bcs, delay=50):
    return [sc.Trigger(bc, event, rng.randint(1, 255), bc + delay) for bc, event in zip(bcs, events)]


def nominal_events(seed, count):
    gen = generator.Generator(seed)
    return [generator.nominal_event(gen, mode="jet" if i % 4 == 3 else "uniform")
            for i in range(count)]


def manual_event(clusters, tracks):
    return Event(list(clusters), list(tracks), [Truth() for _ in clusters])


def merge_events(base, extra):
    return Event(list(extra.clusters) + list(base.clusters), list(extra.tracks) + list(base.tracks),
                 list(extra.truth) + list(base.truth))


# Scenario builders

def case_nominal(seed=101, count=20, name="nominal", ci=True, committed=True):
    rng = random.Random(seed)
    events = nominal_events(seed, count)
    return sc.Scenario(name, "nominal occupancy at 100 kHz Poisson spacing", seed,
                       make_triggers(rng, events, poisson_bcs(rng, count)), ci=ci,
                       committed=committed)


def case_max_balanced(seed=202, count=2):
    rng = random.Random(seed)
    gen = generator.Generator(seed)
    events = [generator.maximum_event(gen, balanced=True) for _ in range(count)]
    return sc.Scenario("max_balanced", "maximum occupancy, 57 objects on every link", seed,
                       make_triggers(rng, events, regular_bcs(count)), ci=True)


def worst_uniform(seed=303, scan=WORST_SCAN, progress=None):
    gen = generator.Generator(seed)
    config = board.Config()
    accept = board.AcceptInfo(0, 0, 0, 0, False, 0, False)
    best, counts = None, []
    for index in range(scan):
        event = generator.maximum_event(gen)
        result = board.process_event(accept, event.link_objects(),
                                     board.clean_states(event.link_objects()), config)
        slowest = max(result.cycles)
        counts.append(slowest)
        if best is None or slowest > best[0]:
            best = (slowest, index, event)
        if progress and (index + 1) % 250 == 0:
            progress("scanned %d uniform maximum-occupancy events, slowest so far %d cycles"
                     % (index + 1, best[0]))
    return best, counts


def case_max_worst(seed=303, progress=None):
    (slowest, index, event), _ = worst_uniform(seed, progress=progress)
    rng = random.Random(seed)
    return sc.Scenario("max_worst", "slowest of %d uniform maximum-occupancy events (event %d, %d cycles)"
                       % (WORST_SCAN, index, slowest), seed,
                       make_triggers(rng, [event], regular_bcs(1)))


def case_short_frames(seed=404):
    rng = random.Random(seed)
    empty = manual_event([], [])
    one_cluster = manual_event([Cluster(160 + 8 * k, 20 * k - 150, 64 * k + 30, k & 1, k & 7)
                                for k in range(16)], [])
    one_track = manual_event([], [Track(400 + k, 10 * k - 80, 64 * k + 40, k & 1, 7 - (k & 7))
                                  for k in range(16)])
    mixed_clusters, mixed_tracks = [], []
    for link in range(16):
        if link % 3 == 1:
            mixed_clusters.append(Cluster(320, 5 * link, 64 * link + 10, 0, 1))
        elif link % 3 == 2:
            mixed_tracks.append(Track(48, -5 * link, 64 * link + 50, link & 1, 2))
    mixed = manual_event(mixed_clusters, mixed_tracks)
    # a track that links to a lone cluster
    pair = manual_event([Cluster(900, 0, 300)], [Track(640, 0, 300 + 2, 0, 3)])
    events = [empty, one_cluster, one_track, mixed, pair, empty]
    bcs = regular_bcs(len(events), gap=150)
    return sc.Scenario("short_frames", "empty and one-object frames back to back", seed,
                       make_triggers(rng, events, bcs), ci=True)


def stall_pattern(rng, first_bc, last_bc, duty=0.3):
    stalls, bc = [], first_bc
    while bc < last_bc:
        length = rng.randint(1, 40)
        stalls.append((bc, length))
        bc += length + int(length * (1 - duty) / duty) + rng.randint(0, 20)
    return stalls


def case_output_stall(seed=101, count=10):
    base = case_nominal(seed, count, name="output_stall")
    rng = random.Random(seed + 1)
    base.description = "the first nominal events with LFF_N stalls on the output link"
    base.stalls = stall_pattern(rng, 100, base.triggers[-1].bc + 3000)
    base.ci = True
    return base



def _face_track(phi_face, eta, pt, negative, config, quality=1):
    bend = config.bend[tables.pt_index(pt)]
    charge = -1 if negative else 1
    return Track(pt, eta, (phi_face + charge * bend) % 1024, negative, quality)


def _expected_energy(track, config):
    return board.expect(Staged(1, 1, 0, 0, 0, 0, track.pt, track.eta, 0), config.cal)[0]


def tie_constructs(config):
    """Tracks equidistant from two or three clusters at every region boundary."""
    clusters, tracks = [], []
    for region in range(8):
        boundary = 128 * region
        eta = -330 + 90 * region
        track = _face_track(boundary, eta, 320, region & 1, config)
        expected = _expected_energy(track, config)
        tracks.append(track)
        clusters += [Cluster(expected + 10, eta, (boundary - 3) % 1024),
                     Cluster(expected + 12, eta, (boundary + 3) % 1024)]

        # diagonal tie one unit inside the core band
        eta2 = eta + 40
        track = _face_track((boundary + 1) % 1024, eta2, 480, 1 - (region & 1), config)
        tracks.append(track)
        expected = _expected_energy(track, config)
        clusters += [Cluster(expected, eta2 + 3, (boundary + 1) % 1024),
                     Cluster(expected + 400, eta2, (boundary - 2) % 1024)]

        # three-way tie on one link and its neighbour
        eta3 = eta - 40
        face = (boundary + 30) % 1024
        track = _face_track(face, eta3, 800, region & 1, config)
        tracks.append(track)
        clusters += [Cluster(900, eta3 + 4, face), Cluster(950, eta3 - 4, face),
                     Cluster(1000, eta3, (face + 4) % 1024)]

        # link 15 units across the boundary, to a cluster of the other region
        eta4 = eta + 20
        track = _face_track((boundary + 12) % 1024, eta4, 640, region & 1, config)
        tracks.append(track)
        clusters += [Cluster(_expected_energy(track, config) + 5, eta4, (boundary - 3) % 1024)]
    return manual_event(clusters, tracks)


def case_ties(name, skew, seed=505):
    rng = random.Random(seed)
    config = board.Config()
    construct = tie_constructs(config)
    background = nominal_events(seed, 4)
    events = [construct] + [merge_events(event, construct) for event in background] + [construct]
    triggers = make_triggers(rng, events, poisson_bcs(rng, len(events)))
    return sc.Scenario(name, "ties at every region boundary, copy B skew %s" % name.split("_")[-1],
                       seed, triggers, config=config, skew_b=skew)


def case_ties_skew_zero():
    return case_ties("ties_skew_zero", [0] * 16)


def case_ties_skew_lead():
    return case_ties("ties_skew_lead", [-45] * 16)


def case_ties_skew_mixed():
    return case_ties("ties_skew_mixed", [(-1) ** link * (15 + 7 * link) for link in range(16)])


def bend_constructs(config):
    clusters, tracks = [], []

    # 44 degrees bending 10 degrees up to a cluster at 58 degrees
    track = Track(39, 60, 125, 1, 2)
    tracks.append(track)
    clusters += [Cluster(_expected_energy(track, config) + 3, 60, 165),
                 Cluster(700, 60, 126)]

    # 50 degrees bending down into region 0
    track = Track(39, -120, 142, 0, 5)
    tracks.append(track)
    clusters += [Cluster(_expected_energy(track, config), -118, 108), Cluster(650, -120, 140)]

    # bend across the wrap at zero
    track = Track(52, 200, 10, 0, 6)
    tracks.append(track)
    face = board.project(track, config.bend)
    clusters += [Cluster(_expected_energy(track, config) + 30, 202, (face - 2) % 1024),
                 Cluster(500, 200, 12)]
    return manual_event(clusters, tracks)


def case_bend_boundary(seed=606):
    rng = random.Random(seed)
    config = board.Config()
    construct = bend_constructs(config)
    events = [construct] + [merge_events(event, construct) for event in nominal_events(seed, 3)]
    return sc.Scenario("bend_boundary", "tracks that bend across a region boundary", seed,
                       make_triggers(rng, events, poisson_bcs(rng, len(events))), config=config)


def case_trigger_type(seed=707):
    rng = random.Random(seed)
    events = nominal_events(seed, 20)
    triggers = []
    bc = 300

    def burst(count, lost=()):
        nonlocal bc
        strobe = 0
        for index in range(count):
            accept = bc + 5 * index
            strobe = max(accept + rng.randint(40, 300), strobe + 2)
            trigger = sc.Trigger(accept, events[len(triggers)], rng.randint(1, 255), strobe)
            if index in lost:
                trigger.type_bc = None
            triggers.append(trigger)
        bc += 5 * count + 1500

    burst(6)
    burst(6, lost=(2,))
    burst(4, lost=(3,))
    late = sc.Trigger(bc, events[len(triggers)], 0x5A, bc + 460)
    triggers.append(late)
    bc += 1500
    burst(3)
    scenario = sc.Scenario("trigger_type", "late types in bursts, a lost strobe, a strobe after its window",
                           seed, triggers)
    return scenario


def case_crc_single(seed=808):
    rng = random.Random(seed)
    events = nominal_events(seed, 10)
    triggers = make_triggers(rng, events, poisson_bcs(rng, len(events)))
    triggers[1].faults = {3: "crc"}
    triggers[2].faults = {16 + 9: "crc"}
    triggers[3].faults = {lane: "crc" for lane in range(16)}
    triggers[5].faults = {5: "crc", 16 + 6: "crc"}
    triggers[6].faults = {16 + 11: "size"}
    # the next frame of copy A follows within the skew timeout, so copy A is NEWER
    triggers[4].faults = {14: "l1id"}
    return sc.Scenario("crc_single", "CRC, size and Level-1 ID failures on one copy", seed, triggers)


def case_crc_dual(seed=909):
    rng = random.Random(seed)
    events = nominal_events(seed, 10)
    triggers = make_triggers(rng, events, poisson_bcs(rng, len(events)))
    triggers[1].faults = {4: "crc", 20: "crc"}
    triggers[3].faults = {10: "crc", 26: "size"}
    triggers[8].faults = {0: "l1id", 16: "crc"}
    triggers[7].faults = {6: "crc", 22: "crc", 7: "crc", 23: "crc"}
    return sc.Scenario("crc_dual", "failures on both copies of a link", seed, triggers)


def quiet_slot(outcome, lane, after_trigger):
    """A slot in the gap after a trigger's frame on a lane, centred in the gap."""
    index = after_trigger
    start, length = outcome.frame_slots[(index, lane)]
    following = [s for (t, l), (s, _) in outcome.frame_slots.items() if l == lane and s > start]
    end = start + length
    gap_end = min(following) if following else end + 4 * sc.FRAME_MARGIN_SLOTS
    if gap_end - end < 2 * sc.FRAME_MARGIN_SLOTS + 10:
        raise sc.ScenarioError("no gap on lane %d after trigger %d" % (lane, index))
    return (end + gap_end) // 2


def case_lane_loss_permanent(seed=1010):
    rng = random.Random(seed)
    events = nominal_events(seed, 20)
    triggers = make_triggers(rng, events, poisson_bcs(rng, len(events)))
    scenario = sc.Scenario("lane_loss_permanent", "copy B of link 7 lost for good", seed, triggers)
    lane = 16 + 7
    plain = sc.run(scenario)

    # lose the lane late in the first gap that lets every earlier fragment be written
    for after in range(4, len(triggers) - 1):
        start, length = plain.frame_slots[(after, lane)]
        following = [s for (t, l), (s, _) in plain.frame_slots.items() if l == lane and s > start]
        down = min(following) - 2 * sc.FRAME_MARGIN_SLOTS
        if down < start + length + 2 * sc.FRAME_MARGIN_SLOTS:
            continue
        scenario.lane_faults = {lane: [(down, None)]}
        try:
            sc.run(scenario)
            return scenario
        except sc.ScenarioError:
            scenario.lane_faults = {}
    raise sc.ScenarioError("lane_loss_permanent: no gap for the loss")


def case_lane_loss_transient(seed=1111):
    rng = random.Random(seed)
    events = nominal_events(seed, 12)
    bcs = regular_bcs(6, gap=700)
    bcs += regular_bcs(6, start=bcs[-1] + 66000, gap=700)
    triggers = make_triggers(rng, events, bcs)
    scenario = sc.Scenario("lane_loss_transient", "copy A of link 2 lost and realigned", seed, triggers)
    down = None
    for after in range(0, 5):
        try:
            down = quiet_slot(sc.run(scenario), 2, after)
            break
        except sc.ScenarioError:
            continue
    up = sc.slot_of_bc(bcs[5] + 1500)
    scenario.lane_faults = {2: [(down, up)]}
    return scenario


def case_masked_lanes(seed=1212):
    rng = random.Random(seed)
    events = nominal_events(seed, 8)
    triggers = make_triggers(rng, events, poisson_bcs(rng, len(events)))
    config = board.Config(lane_mask=(1 << (16 + 5)) | (1 << 12))
    for trigger in triggers[::2]:
        trigger.faults = {16 + 5: "crc"}
    triggers[3].faults = {16 + 12: "crc"}
    return sc.Scenario("masked_lanes", "copy B of link 5 and copy A of link 12 masked", seed,
                       triggers, config=config)


def _clock_loss(name, description, seed, host_write):
    rng = random.Random(seed)
    bcs = poisson_bcs(rng, 3)
    ecr_first = bcs[-1] + 400
    bcs += poisson_bcs(rng, 3, start=ecr_first + 20)
    stop = bcs[-1] + 2500
    outage = [stop + 300, stop + 700]
    ecrs_missed = [stop + 1500, stop + 3000]
    back = (stop // sc.ORBIT + 3) * sc.ORBIT - 200
    resume = back + 60000
    after = poisson_bcs(rng, 5, start=resume + 20)
    gap = after[-1] + 1500
    later = poisson_bcs(rng, 3, start=gap + 1500)
    ecr_last = later[-1] + 1000
    final = poisson_bcs(rng, 2, start=ecr_last + 20)
    all_bcs = bcs + outage + after + later + final
    triggers = make_triggers(rng, nominal_events(seed, len(all_bcs)), all_bcs)
    scenario = sc.Scenario(name, description, seed, triggers, ext_l1id=0x29000000,
                           ecrs=[ecr_first] + ecrs_missed + [resume, ecr_last],
                           outages=[(stop, back)],
                           lane_faults={16 + 1: [(0, None)]})
    if host_write:
        true_count = 0x29 + len(scenario.ecrs[:4])
        scenario.host_writes = [(gap, 0x000B, (true_count << 24) | len(after))]
    return scenario


def case_clock_loss(seed=1313):
    return _clock_loss("clock_loss", "clock loss spanning two ECRs, resume at ECR, one dead lane",
                       seed, False)


def case_clock_loss_host(seed=1313):
    return _clock_loss("clock_loss_host", "clock loss with the host correcting EXT_L1ID", seed, True)


def case_ecr_in_flight(seed=1414):
    rng = random.Random(seed)
    events = nominal_events(seed, 8)
    bcs = [300, 700, 1000, 1020, 1500, 1900, 2300, 2700]
    triggers = make_triggers(rng, events, bcs)
    ecrs = [740, 1150, 1525]
    return sc.Scenario("ecr_in_flight", "ECRs while earlier events are still in flight", seed,
                       triggers, ecrs=ecrs)


def case_limits(seed=1515):
    rng = random.Random(seed)
    gen = generator.Generator(seed)

    # 110 clusters and 20 tracks on link 3
    clusters = [Cluster(100 + k, -300 + 5 * k, 192 + (k % 64)) for k in range(110)]
    tracks = [Track(200 + k, -300 + 5 * k, 192 + (k % 64), k & 1) for k in range(20)]
    truncated = merge_events(generator.nominal_event(gen), manual_event(clusters, tracks))

    # region 2 stages 480 clusters and 80 tracks, more than its 512 words
    crowd = []
    for link, low, high in ((4, 0, 64), (5, 0, 64), (3, 32, 64), (6, 0, 32)):
        for k in range(120):
            phi = 64 * link + low + k % (high - low)
            crowd.append(Cluster(80 + k, -400 + 6 * k + link, phi))
    crowd_tracks = [Track(27, 7 * k - 140, 186 + k % 4, 1) for k in range(40)]
    crowd_tracks += [Track(27, 7 * k - 130, 452 + k % 4, 0) for k in range(40)]
    overflow = manual_event(crowd, crowd_tracks)
    events = [truncated, overflow, generator.nominal_event(gen)]
    return sc.Scenario("limits", "a frame truncated at 120 objects and a staging overflow", seed,
                       make_triggers(rng, events, regular_bcs(len(events), gap=1500)))


def _hold_reset(rng, domain, start, ext_l1id):
    """Accepts around a bunch or link reset, the resuming ECR and the events after it."""
    bcs = poisson_bcs(rng, 6, start=start)
    reset = bcs[-1] + 2200
    # one fragment on the output link and one event on the lanes at the reset
    bcs += [reset - 600, reset - 130]
    held = [reset + 2000, reset + 4000]
    resume = reset + 10000
    after = poisson_bcs(rng, 6, start=resume + 20)
    writes = []
    if domain == "link":
        # the link reset clears the ECR count, so it is written before the resuming ECR
        writes.append((reset + 9000, REGISTERS["EXT_L1ID"], ((ext_l1id >> 24) + 1) << 24))
    return bcs, held, after, reset, resume, writes


def _lane_reset(rng, start, realign, during_count=4):
    """Accepts around a lane or SRAM reset, with the ECR once the side can be aligned."""
    bcs = poisson_bcs(rng, 6, start=start)
    reset = bcs[-1] + 2200
    bcs.append(reset - 130)
    during = poisson_bcs(rng, during_count, start=reset + 600)
    resume = reset + (62000 if realign else 10000)
    after = poisson_bcs(rng, 6, start=resume + 1000)
    return bcs + during, after, reset, resume


def _ecr_count(ext_l1id, ecrs, bc):
    return ((ext_l1id >> 24) + len([e for e in ecrs if e <= bc])) & 0xFF


def case_reset(name, domain, seed):
    rng = random.Random(seed)
    ext_l1id = 0x29000000
    if domain in sc.HOLD_DOMAINS:
        before, held, after, reset, resume, writes = _hold_reset(rng, domain, 200, ext_l1id)
        all_bcs = before + held + after
    else:
        # The SRAM case captures five events while the bench holds the initialization after
        # the reset, more than the spy FIFO takes, so that later captures are dropped.
        during_count = 12 if domain == "sram" else 4
        before, after, reset, resume = _lane_reset(rng, 200, domain in ("left", "right"), during_count)
        # the write clears the ECR-missed flag, whether or not the reset held the board
        writes = [(resume + 200, REGISTERS["EXT_L1ID"], _ecr_count(ext_l1id, [resume], resume) << 24)]
        all_bcs = before + after
    triggers = make_triggers(rng, nominal_events(seed, len(all_bcs)), all_bcs)
    if domain in ("left", "right"):
        # faults on the other side, so that the realigned side must serve these links
        other = 16 if domain == "left" else 0
        for offset, links in ((1, (2, 9)), (3, (5,)), (4, (12, 13))):
            triggers[-offset].faults = {other + link: "crc" for link in links}
    return sc.Scenario(name, "%s domain reset in mid-traffic, resume at the next ECR" % domain, seed,
                       triggers, ext_l1id=ext_l1id, ecrs=[resume], host_writes=writes,
                       resets=[(reset, domain)])


def case_reset_bunch(seed=1717):
    return case_reset("reset_bunch", "bunch", seed)


def case_reset_link(seed=1818):
    return case_reset("reset_link", "link", seed)


def case_reset_left(seed=1919):
    return case_reset("reset_left", "left", seed)


def case_reset_right(seed=2020):
    return case_reset("reset_right", "right", seed)


def case_reset_sram(seed=2121):
    return case_reset("reset_sram", "sram", seed)


def case_reset_link_left(seed=2222):
    """A link reset, then a left lane reset with the run ending while that side realigns."""
    rng = random.Random(seed)
    ext_l1id = 0x29000000
    before, held, after, reset, resume, writes = _hold_reset(rng, "link", 200, ext_l1id)
    lane_reset = after[-1] + 2200
    in_flight = [lane_reset - 130]
    during = poisson_bcs(rng, 3, start=lane_reset + 600)
    lane_resume = lane_reset + 4000
    ecrs = [resume, lane_resume]
    writes.append((lane_resume + 200, REGISTERS["EXT_L1ID"],
                   _ecr_count(0x2A000000, ecrs, lane_resume) << 24))
    last = poisson_bcs(rng, 4, start=lane_resume + 1000)
    all_bcs = before + held + after + in_flight + during + last
    triggers = make_triggers(rng, nominal_events(seed, len(all_bcs)), all_bcs)
    return sc.Scenario("reset_link_left", "link reset, then a left lane reset while events arrive",
                       seed, triggers, ext_l1id=ext_l1id, ecrs=ecrs, host_writes=writes,
                       resets=[(reset, "link"), (lane_reset, "left")], ci=True)


SKEW_INSIDE_SLOTS = 120
SKEW_BEYOND_SLOTS = 300


def case_skew(name, slots, seed=2323):
    """Copy B late on even links and copy A late on odd links by the same number of slots."""
    rng = random.Random(seed)
    events = nominal_events(seed, 8)
    return sc.Scenario(name, "", seed, make_triggers(rng, events, regular_bcs(len(events))),
                       skew_a=[slots * (link % 2) for link in range(16)],
                       skew_b=[slots * (1 - link % 2) for link in range(16)])


def case_skew_inside(seed=2323):
    scenario = case_skew("skew_inside", SKEW_INSIDE_SLOTS, seed)
    scenario.description = "one copy of every link %d slots late, inside the skew timeout" \
        % SKEW_INSIDE_SLOTS
    return scenario


def case_skew_beyond(seed=2323):
    scenario = case_skew("skew_beyond", SKEW_BEYOND_SLOTS, seed)
    scenario.description = "one copy of every link %d slots late, beyond the skew timeout" \
        % SKEW_BEYOND_SLOTS
    scenario.ci = True
    return scenario


def case_header_crc(seed=2424):
    rng = random.Random(seed)
    events = nominal_events(seed, 10)
    bcs = regular_bcs(4, gap=1500)
    # an accept 20 crossings after the fourth brings copy A's next frame inside the skew timeout
    bcs += [bcs[-1] + 20]
    bcs += regular_bcs(5, start=bcs[-1] + 1500, gap=1500)
    triggers = make_triggers(rng, events, bcs)
    triggers[1].faults = {6: "l1id"}
    triggers[2].faults = {16 + 12: "l1id"}
    triggers[3].faults = {9: "l1id"}
    triggers[5].faults = {2: "l1id", 16 + 2: "l1id"}
    triggers[7].faults = {15: "l1id", 16 + 15: "crc"}
    return sc.Scenario("header_crc", "a Level-1 ID bit flipped on one or both copies", seed,
                       triggers, ci=True)


def case_stale_ecr(seed=2525):
    """Copy B's frame of the last accept before an ECR arrives after the ECR."""
    rng = random.Random(seed)
    events = nominal_events(seed, 10)
    before = regular_bcs(5, gap=900)
    ecr = before[-1] + 300
    after = regular_bcs(5, start=ecr + 60, gap=900)
    triggers = make_triggers(rng, events, before + after)
    # hold copy B of link 4 back past the skew timeout and the ECR
    triggers[4].delays = {16 + 4: 360}
    return sc.Scenario("stale_ecr", "a frame of the last accept before an ECR arrives after it",
                       seed, triggers, ecrs=[ecr])


OUTAGE_LINK = 5
LIGHT_CLUSTERS = 16
LIGHT_TRACKS = 4


def outage_plan(seed, count):
    """Accepts, trigger types and the crossings at which both lanes go down and return."""
    rng = random.Random(seed)
    before = poisson_bcs(rng, 5)
    down_bc = before[-1] + 1500
    during = poisson_bcs(rng, count, start=down_bc + 500)
    up_bc = during[-1] + 1000
    after = poisson_bcs(rng, 10, start=up_bc + int(sc.bc_of_slot(sc.REALIGN_SLOTS)) + 500)
    bcs = before + during + after
    types = [rng.randint(1, 255) for _ in bcs]
    return bcs, types, down_bc, up_bc


def outage_events(seed, count, light):
    """Nominal events, or light ones (16 clusters, 4 tracks) while the link is down."""
    gen = generator.Generator(seed)
    for index in range(count + 15):
        if light and 5 <= index < 5 + count:
            yield gen.event(LIGHT_TRACKS, LIGHT_CLUSTERS)
        else:
            yield generator.nominal_event(gen, mode="jet" if index % 4 == 3 else "uniform")


def outage_faults(down_bc, up_bc):
    return {lane: [(sc.slot_of_bc(down_bc), sc.slot_of_bc(up_bc))]
            for lane in (OUTAGE_LINK, 16 + OUTAGE_LINK)}


def case_link_outage(seed=2626, count=100, name="link_outage", light=False):
    """Both lanes of one link lost for count accepts at 100 kHz, then realigned."""
    bcs, types, down_bc, up_bc = outage_plan(seed, count)
    triggers = [sc.Trigger(bc, event, value, bc + 50)
                for bc, event, value in zip(bcs, outage_events(seed, count, light), types)]
    return sc.Scenario(name, "both lanes of link %d lost for %d accepts at 100 kHz"
                       % (OUTAGE_LINK, count), seed, triggers,
                       lane_faults=outage_faults(down_bc, up_bc))


MASKED_LINK = 9


def case_link_masked(seed=2727):
    """Both lanes of a live link masked by the host, then unmasked."""
    rng = random.Random(seed)
    before = poisson_bcs(rng, 4)
    mask_bc = before[-1] + 2000
    during = poisson_bcs(rng, 6, start=mask_bc + 2500)
    unmask_bc = during[-1] + 2000
    after = poisson_bcs(rng, 4, start=unmask_bc + 2500)
    bcs = before + during + after
    both = (1 << MASKED_LINK) | (1 << (16 + MASKED_LINK))
    writes = [(mask_bc, REGISTERS["LANE_MASK"], both), (unmask_bc, REGISTERS["LANE_MASK"], 0)]
    return sc.Scenario("link_masked", "both lanes of link %d masked and unmasked by the host"
                       % MASKED_LINK, seed, make_triggers(rng, nominal_events(seed, len(bcs)), bcs),
                       host_writes=writes)


RING_LINK = 3
HOLD_LINK = 0


def largest_frame_event(gen, link=RING_LINK):
    """A nominal event whose link carries a largest frame of 100 clusters and 20 tracks."""
    base = generator.nominal_event(gen)
    low = 64 * link
    clusters = [c for c in base.clusters if c.phi >> 6 != link]
    tracks = [t for t in base.tracks if t.phi >> 6 != link]
    clusters += [Cluster(120 + 3 * k, -380 + 7 * k, low + k % 64, k & 1, k & 7) for k in range(100)]
    tracks += [Track(90 + 5 * k, -300 + 29 * k, low + 3 * k, k & 1, 3) for k in range(20)]
    return manual_event(clusters, tracks)


def case_ring_fill(seed=2828):
    """Back-to-back largest frames fill both rings of a link while the router waits."""
    rng = random.Random(seed)
    gen = generator.Generator(seed)
    fill = [largest_frame_event(gen) for _ in range(6)]
    later = nominal_events(seed, 3)
    # four frames reach the busy level, two accepts follow within the busy reaction
    bcs = [200, 700, 1200, 1700, 2300, 2400] + regular_bcs(3, start=16000)
    triggers = make_triggers(rng, fill + later, bcs)
    # Hold link 0 back so that the router takes no event until the rings are full.
    triggers[0].delays = {HOLD_LINK: 4600, 16 + HOLD_LINK: 4600}
    return sc.Scenario("ring_fill", "both rings of link %d filled to the cut by largest frames"
                       % RING_LINK, seed, triggers, event_timeout=255)


RESYNC_EXT_L1ID = 0x29000000
ALL_LANES = 0xFFFFFFFF
BUSY_PHASE_ACCEPTS = 220


def busy_phase_bcs(rng, count, start=200):
    """Accepts 20 to 30 crossings apart, clear of the BCR crossings."""
    bcs, bc = [], start
    for _ in range(count):
        bc += rng.randint(20, 30)
        if bc % sc.ORBIT == 0:
            bc += 1
        bcs.append(bc)
    return bcs


def resume_bcs(ecr, count=6, gap=100):
    return [bc + (1 if bc % sc.ORBIT == 0 else 0) for bc in range(ecr + gap, ecr + gap * (count + 1), gap)]


def _resync_masked(name, description, seed, clock):
    """Every lane masked and LFF_N low until BUSY, then a bunch-domain loss and a resume at ECR.

    The bench sends the accepts of the busy phase until BUSY rises and four more.
    """
    rng = random.Random(seed)
    busy = busy_phase_bcs(rng, BUSY_PHASE_ACCEPTS)

    # Keep the model's quiet time ahead of the loss, then resume after the next BCR
    loss = busy[-1] + sc.QUIET_BEFORE_LOSS
    if loss % sc.ORBIT == 0:
        loss += 1
    back = loss + 800 if clock else loss
    release = back + 1000
    ecr = max(back + 6000, (back // sc.ORBIT + 1) * sc.ORBIT + 500)
    bcs = busy + resume_bcs(ecr)
    events = [manual_event([], []) for _ in bcs]
    scenario = sc.Scenario(name, description, seed, make_triggers(rng, events, bcs),
                           config=board.Config(lane_mask=ALL_LANES), ext_l1id=RESYNC_EXT_L1ID,
                           ecrs=[ecr], stalls=[(0, release)])
    if clock:
        scenario.outages = [(loss, back)]
        scenario.align_margin = 4000
    else:
        scenario.resets = [(loss, "bunch")]
    return scenario


def case_resync_masked_reset(seed=2929):
    return _resync_masked("resync_masked_reset",
                          "bunch reset with the output FIFO at BUSY, every lane masked", seed, False)


def case_resync_masked_clock(seed=2929):
    return _resync_masked("resync_masked_clock",
                          "bunch clock lost for 20 us with the output FIFO at BUSY, every lane masked",
                          seed, True)


def case_resync_inflight(seed=3131):
    """A bunch reset while three maximum-occupancy events, 300 crossings apart, are still in flight."""
    rng = random.Random(seed)
    gen = generator.Generator(seed)
    before = poisson_bcs(rng, 4)
    reset = before[-1] + 1900
    large = [reset - 1300, reset - 1000, reset - 700]
    resume = reset + 10000
    after = poisson_bcs(rng, 6, start=resume + 20)
    events = [generator.nominal_event(gen) for _ in before]
    events += [generator.maximum_event(gen, balanced=True) for _ in large]
    events += [generator.nominal_event(gen, mode="jet" if i % 2 else "uniform") for i in range(len(after))]
    return sc.Scenario("resync_inflight", "bunch reset with three maximum-occupancy events in flight",
                       seed, make_triggers(rng, events, before + large + after),
                       ext_l1id=RESYNC_EXT_L1ID, ecrs=[resume], resets=[(reset, "bunch")])


HEADROOM_ACCEPTS = 11
HEADROOM_GAP = 300
HEADROOM_HOLD_SLOTS = 4200


def case_busy_headroom_max(seed=3232):
    """Maximum-occupancy frames back to back until BUSY, and four accepts after it.

    Link 0 is held back, so that no event is released while the frames after BUSY
    arrive. The other rings pass 768 entries in the seventh frame, about 230
    crossings after its accept and 70 before the next one.
    """
    rng = random.Random(seed)
    gen = generator.Generator(seed)
    events = [generator.maximum_event(gen, balanced=True) for _ in range(HEADROOM_ACCEPTS)]
    triggers = make_triggers(rng, events, regular_bcs(HEADROOM_ACCEPTS, gap=HEADROOM_GAP))
    triggers[0].delays = {HOLD_LINK: HEADROOM_HOLD_SLOTS, 16 + HOLD_LINK: HEADROOM_HOLD_SLOTS}
    return sc.Scenario("busy_headroom_max", "maximum-occupancy accepts until BUSY and four more",
                       seed, triggers, event_timeout=128, end_margin=17000)


ID_LESS_ACCEPT = 0


def case_id_less_first(seed=3030):
    """Every lane sends K27.7 twice ahead of its frame of the first accept after the ECR.

    The first K27.7 opens a frame that the second one ends before H0, so the lane
    commits a record without an ID and then the whole frame with a good CRC.
    """
    rng = random.Random(seed)
    events = nominal_events(seed, 3)
    scenario = sc.Scenario("id_less_first", "a frame without an ID ahead of every frame of Level-1 ID 0",
                           seed, make_triggers(rng, events, regular_bcs(len(events), gap=1500)))
    scenario.id_less = [(ID_LESS_ACCEPT, lane) for lane in range(32)]
    scenario.extra_meta = {"copies_skipped": sum(1 << lane for _, lane in scenario.id_less)}
    return scenario


def add_id_less(outcome):
    """Put an extra K27.7 one slot ahead of each frame that scenario.id_less names.

    The model runs on the clean frames, and the selector skips a record without an
    ID, so the expected fragments are those of the clean frames.
    """
    scenario = outcome.scenario
    _, _, accepted, fe_ids, _, _, _, _ = sc.run_timing(scenario)
    lanes, _ = sc.schedule_lanes(scenario, fe_ids, [item.trigger for item in accepted])
    if [sc.encode_lane(records) for records in lanes] != outcome.lanes:
        raise sc.ScenarioError("%s: the lanes cannot be scheduled again" % scenario.name)

    # Start each named frame one slot early with K27.7 in front
    for trigger, lane in scenario.id_less:
        slot = outcome.frame_slots[(trigger, lane)][0]
        records = lanes[lane]
        position = next(i for i, record in enumerate(records) if record[:2] == (slot, sc.FRAME))
        if position > 0 and records[position - 1][0] + len(records[position - 1][2]) >= slot:
            raise sc.ScenarioError("%s: no idle ahead of the frame on lane %d" % (scenario.name, lane))
        records[position] = (slot - 1, sc.FRAME, [code.K27_7] + records[position][2])
    outcome.lanes = [sc.encode_lane(records) for records in lanes]
    return outcome


def case_reset_link_cycles(seed=3434):
    """A link reset after three events and a hold long enough to read every ENGINE_CYCLES."""
    rng = random.Random(seed)
    ext_l1id = 0x29000000
    before = poisson_bcs(rng, 3)
    reset = before[-1] + 2200
    resume = reset + 20000
    after = poisson_bcs(rng, 3, start=resume + 20)
    writes = [(reset + 19000, REGISTERS["EXT_L1ID"], ((ext_l1id >> 24) + 1) << 24)]
    triggers = make_triggers(rng, nominal_events(seed, len(before) + len(after)), before + after)
    scenario = sc.Scenario("reset_link_cycles", "link reset after three events, ENGINE_CYCLES read in the hold",
                           seed, triggers, ext_l1id=ext_l1id, ecrs=[resume], host_writes=writes,
                           resets=[(reset, "link")])
    scenario.extra_meta = {"engine_reads": 1}
    return scenario


HEAVY_REGION = 3


def heavy_region_event(config, region=HEAVY_REGION):
    """120 and 110 core clusters on the region's two links and 250 tracks projected into it.

    The tracks come from the links on either side at pT 16, which bends them 68
    units into the middle of the region, and ten from the region's own second link.
    """
    low = 128 * region
    clusters = [Cluster(300 + 7 * k, -420 + 7 * k, low + k % 64, k & 1, k & 7) for k in range(120)]
    clusters += [Cluster(280 + 9 * k, -400 + 7 * k, low + 64 + k % 64, k & 1, 7 - (k & 7))
                 for k in range(110)]
    tracks = [_face_track(low + 32 + k % 36, -410 + 7 * k, 16, 1, config) for k in range(120)]
    tracks += [_face_track(low + 60 + k % 36, -405 + 7 * k, 16, 0, config) for k in range(120)]
    tracks += [_face_track(low + 70 + k, -300 + 60 * k, 200, 0, config) for k in range(10)]
    event = manual_event(clusters, tracks)
    counts = [len(c) + len(t) for c, t in event.link_objects()]
    faces = {board.project(track, config.bend) >> 7 for track in tracks}
    if max(counts) > 120 or faces != {region}:
        raise sc.ScenarioError("heavy_region: objects per link %s, track regions %s" % (counts, faces))
    return event


def case_heavy_region(seed=3535):
    rng = random.Random(seed)
    config = board.Config()
    scenario = sc.Scenario("heavy_region", "one region with 230 core clusters and 250 tracks, eleven passes",
                           seed, make_triggers(rng, [heavy_region_event(config)], regular_bcs(1)),
                           config=config)
    # The region is far above the 721-cycle bar on purpose, so the bound here is the
    # 12-bit range of ENGINE_CYCLES
    scenario.extra_meta = {"cycle_budget": 4095}
    return scenario


def case_both_copies_long(seed=1616):
    scenario = case_nominal(seed, 300, name="both_copies_long", ci=False, committed=False)
    scenario.description = "300 nominal events with both copies good"
    return scenario


BUILDERS = [
    case_nominal,
    case_max_balanced,
    case_short_frames,
    case_output_stall,
    case_max_worst,
    case_ties_skew_zero,
    case_ties_skew_lead,
    case_ties_skew_mixed,
    case_bend_boundary,
    case_trigger_type,
    case_crc_single,
    case_crc_dual,
    case_lane_loss_permanent,
    case_lane_loss_transient,
    case_masked_lanes,
    case_clock_loss,
    case_clock_loss_host,
    case_ecr_in_flight,
    case_limits,
    case_both_copies_long,
    case_reset_bunch,
    case_reset_link,
    case_reset_left,
    case_reset_right,
    case_reset_sram,
    case_reset_link_left,
    case_skew_inside,
    case_skew_beyond,
    case_header_crc,
    case_stale_ecr,
    case_link_outage,
    case_link_masked,
    case_ring_fill,
    case_id_less_first,
    case_reset_link_cycles,
    case_heavy_region,
    case_resync_masked_reset,
    case_resync_masked_clock,
    case_resync_inflight,
    case_busy_headroom_max,
]


# Writers

def register_writes(scenario):
    config = scenario.config
    writes = [(REGISTERS["CONTROL"], 0x2),
              (REGISTERS["SOURCE_ID"], config.source_id),
              (REGISTERS["RUN_NUMBER"], config.run_number),
              (REGISTERS["DET_EVENT_TYPE"], config.det_event_type),
              (REGISTERS["LANE_MASK"], config.lane_mask),
              (REGISTERS["EVENT_TIMEOUT"], scenario.event_timeout),
              (REGISTERS["SKEW_TIMEOUT"], scenario.skew_timeout),
              (REGISTERS["TYPE_WINDOW"], config.type_window),
              (REGISTERS["PT_LINK"], config.pt_link),
              (REGISTERS["DR2_MAX"], config.dr2_max),
              (REGISTERS["CAL_A"], config.cal_a),
              (REGISTERS["CAL_B"], config.cal_b),
              (REGISTERS["CAL_K2"], config.cal_k2)]
    if scenario.ext_l1id is not None:
        writes.append((REGISTERS["EXT_L1ID"], scenario.ext_l1id))
    writes.append((REGISTERS["BEND_ADDR"], 0))
    writes += [(REGISTERS["BEND_DATA"], value) for value in config.bend]
    writes.append((REGISTERS["CAL_ADDR"], 0))
    writes += [(REGISTERS["CAL_DATA"], value) for value in config.cal]
    writes.append((REGISTERS["CONTROL"], CONTROL_RUN))
    return writes


HEADER = "# Generated by python -m pfmodel.cases (model/pfmodel/cases.py), do not edit.\n"


def _open(folder, name):
    handle = open(os.path.join(folder, name), "w")
    handle.write(HEADER)
    return handle


def lane_lines(lane, slot, kind, symbols, rd):
    lines = ["%d %d %d %d %d\n" % (lane, slot, kind, len(symbols), int(rd > 0))]
    for i in range(0, len(symbols), 16):
        lines.append(" ".join("%03x" % s for s in symbols[i:i + 16]) + "\n")
    return lines


def cycles_line(result):
    return "%08x %s\n" % (result.accept.ext_l1id, " ".join(str(c) for c in result.cycles))


def outcomes_line(result):
    codes = ["%d%d" % (board.OUTCOME_CODES[r.outcome_a], board.OUTCOME_CODES[r.outcome_b])
             for r in result.links]
    return "%08x %s\n" % (result.accept.ext_l1id, " ".join(codes))


def meta_entries(scenario, totals):
    """meta.txt entries; totals holds the figures counted while writing."""
    meta = [("ci", int(scenario.ci)), ("committed", int(scenario.committed)),
            ("seed", scenario.seed), ("accepts", totals["accepts"]),
            ("accepts_unseen", totals["unseen"]), ("fragments", totals["fragments"]),
            ("fragment_words", totals["words"]), ("bc_end", totals["bc_end"]),
            ("fe_latency", sc.FE_LATENCY), ("type_window", scenario.config.type_window),
            ("skew_a_min", min(scenario.skew_a)), ("skew_a_max", max(scenario.skew_a)),
            ("skew_b_min", min(scenario.skew_b)), ("skew_b_max", max(scenario.skew_b)),
            ("lane_mask", scenario.config.lane_mask), ("outages", len(scenario.outages)),
            ("align_margin", scenario.align_margin), ("types_missing", totals["types_missing"]),
            ("strobes_discarded", totals["discarded"]), ("stalls", len(scenario.stalls)),
            ("host_writes", len(scenario.host_writes)), ("slowest_engine", totals["slowest"]),
            ("cycle_budget", 721), ("skew_timeout", scenario.skew_timeout),
            ("event_timeout", scenario.event_timeout)]
    if scenario.resets:
        meta.append(("resets", len(scenario.resets)))
    extra = getattr(scenario, "extra_meta", {})
    meta = [(name, extra.get(name, value)) for name, value in meta]
    meta += [(name, value) for name, value in sorted(extra.items()) if name not in dict(meta)]
    return meta


def write_fixed(scenario, folder):
    """Files that do not depend on the run: registers, host writes and stalls."""
    os.makedirs(folder, exist_ok=True)
    with _open(folder, "regs.txt") as handle:
        for address, data in register_writes(scenario):
            handle.write("%04x %08x\n" % (address, data))
    with _open(folder, "host.txt") as handle:
        for bc, address, data in scenario.host_writes:
            handle.write("%d %04x %08x\n" % (bc, address, data))
    with _open(folder, "lff.txt") as handle:
        for bc, length in scenario.stalls:
            handle.write("%d %d\n" % (bc, length))


def write_case(outcome, folder):
    scenario = outcome.scenario
    write_fixed(scenario, folder)

    with _open(folder, "ttc.txt") as handle:
        for bc, flags, value in outcome.ttc:
            handle.write("%d %02x %02x\n" % (bc, flags, value))

    records = []
    for lane, encoded in enumerate(outcome.lanes):
        for slot, kind, symbols, rd in encoded:
            records.append((slot, lane, kind, symbols, rd))
    records.sort(key=lambda r: (r[0], r[1]))
    with _open(folder, "lanes.txt") as handle:
        for slot, lane, kind, symbols, rd in records:
            handle.writelines(lane_lines(lane, slot, kind, symbols, rd))

    words = 0
    with _open(folder, "fragments.txt") as handle:
        for result in outcome.results:
            for control, word in result.fragment:
                handle.write("%d %08x\n" % (control, word))
                words += 1

    with _open(folder, "cycles.txt") as handle:
        handle.writelines(cycles_line(result) for result in outcome.results)
    with _open(folder, "outcomes.txt") as handle:
        handle.writelines(outcomes_line(result) for result in outcome.results)

    if scenario.resets:
        with _open(folder, "resets.txt") as handle:
            for bc, domain, ecr, first, count, held in outcome.reset_records:
                handle.write("%d %s %d %d %d %d\n" % (bc, domain, ecr, first, count, held))
    spy.write_spy(outcome, folder)

    totals = dict(accepts=len(outcome.accepted), unseen=outcome.accepts_dropped,
                  fragments=len(outcome.results), words=words, bc_end=outcome.end_bc,
                  types_missing=outcome.types_missing, discarded=outcome.strobes_discarded,
                  slowest=max([max(r.cycles) for r in outcome.results] + [0]))
    with _open(folder, "meta.txt") as handle:
        for name, value in meta_entries(scenario, totals):
            handle.write("%s %d\n" % (name, value))
    return words


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python -m pfmodel.cases",
                                     description="Write the board's test cases.")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--long", action="store_true", help="also write the cases generated on demand")
    parser.add_argument("--only", nargs="*", help="scenario names to write")
    parser.add_argument("--long-events", type=int, default=None,
                        help="accepts during the outage of %s" % "link_outage_long")
    args = parser.parse_args(argv)

    def progress(message):
        print("  " + message, flush=True)

    written = 0
    for builder in BUILDERS:
        if args.only and builder.__name__[5:] not in args.only:
            continue
        started = time.time()
        scenario = builder(progress=progress) if "progress" in builder.__code__.co_varnames else builder()
        if not scenario.committed and not args.long:
            print("skip %s (generated on demand, use --long)" % scenario.name, flush=True)
            continue
        outcome = sc.run(scenario)
        if getattr(scenario, "id_less", None):
            outcome = add_id_less(outcome)
        words = write_case(outcome, os.path.join(args.out, scenario.name))
        print("wrote %-24s %4d fragments %7d words, slowest engine %d cycles (%.1f s)"
              % (scenario.name, len(outcome.results), words,
                 max([max(r.cycles) for r in outcome.results] + [0]), time.time() - started),
              flush=True)
        written += 1

    # The long outage is written event by event, because it does not fit in memory.
    from . import longcase
    if args.long and (not args.only or longcase.LONG_NAME in args.only):
        started = time.time()
        count = args.long_events or longcase.LONG_EVENTS
        words = longcase.write_outage(os.path.join(args.out, longcase.LONG_NAME), count=count,
                                      progress=progress)
        print("wrote %-24s %4d accepts in the outage %7d words (%.1f s)"
              % (longcase.LONG_NAME, count, words, time.time() - started), flush=True)
        written += 1
    elif not args.only or longcase.LONG_NAME in args.only:
        print("skip %s (generated on demand, use --long)" % longcase.LONG_NAME, flush=True)
    print("%d cases written to %s" % (written, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
