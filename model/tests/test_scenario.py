# Scenario tests

import pytest

from pfmodel import board, cases, scenario as sc
from pfmodel.formats import Cluster, FrameRecord
from pfmodel.generator import Event

EMPTY = Event([], [], [])


def trigger(bc, type_bc=None, value=0x11):
    return sc.Trigger(bc, EMPTY, value, type_bc)


def run(triggers, **options):
    # Keep the hand-made outages short; the realignment margin is checked on its own
    options.setdefault("align_margin", 4000)
    return sc.run(sc.Scenario("unit", "", 1, triggers, **options))


def infos(outcome):
    return [r.accept for r in outcome.results]


def test_type_paired_in_order():
    outcome = run([trigger(100, 150, 0x21), trigger(105, 400, 0x22)])
    assert [a.trigger_type for a in infos(outcome)] == [0x21, 0x22]
    assert outcome.types_missing == 0 and outcome.strobes_discarded == 0


def test_late_strobe_is_discarded_and_type_missing():
    outcome = run([trigger(100, 100 + 400 + 20, 0x33)])
    accept = infos(outcome)[0]
    assert accept.trigger_type == 0 and accept.type_missing
    assert outcome.strobes_discarded == 1 and outcome.types_missing == 1
    s0 = outcome.results[0].fragment[10][1]
    assert s0 == (1 << 16) | (1 << 3)


def test_lost_strobe_shifts_types_to_oldest_accept():
    triggers = [trigger(100, 200, 1), trigger(105, None, 2), trigger(110, 220, 3),
                trigger(115, 230, 4)]
    outcome = run(triggers)
    assert [(a.trigger_type, a.type_missing) for a in infos(outcome)] == [
        (1, False), (3, False), (4, False), (0, True)]


def test_strobe_on_window_edge_refused():
    with pytest.raises(sc.ScenarioError):
        run([trigger(100, 100 + 400, 1)])


def test_bcid_orbit_and_ecr():
    triggers = [trigger(100, 150), trigger(3600, 3650), trigger(5000, 5050), trigger(7200, 7250)]
    outcome = run(triggers, ecrs=[4000])
    accepts = infos(outcome)
    assert [a.bcid for a in accepts] == [100, 36, 5000 - 3564, 7200 - 7128]
    assert [a.orbit for a in accepts] == [1, 2, 0, 1]
    assert [a.ext_l1id for a in accepts] == [0, 1, 0x01000000, 0x01000001]


def test_bcr_then_ecr_in_one_crossing():
    triggers = [trigger(100, 150), trigger(3700, 3750), trigger(7200, 7250)]
    outcome = run(triggers, ecrs=[3564])
    accepts = infos(outcome)
    assert [a.bcid for a in accepts] == [100, 136, 72]
    assert [a.orbit for a in accepts] == [1, 0, 1]
    assert [a.ext_l1id for a in accepts] == [0, 0x01000000, 0x01000001]


def test_accept_next_to_reset_refused():
    with pytest.raises(sc.ScenarioError):
        run([trigger(3564, 3600)])
    with pytest.raises(sc.ScenarioError):
        run([trigger(1005, 1050)], ecrs=[1000])


def test_initial_ext_l1id():
    outcome = run([trigger(100, 150), trigger(300, 350)], ext_l1id=0x29000010)
    assert [a.ext_l1id for a in infos(outcome)] == [0x29000010, 0x29000011]


def clock_loss_triggers():
    return [trigger(200, 250), trigger(3000, 3050), trigger(3300, 3350),
            trigger(16000, 16050), trigger(20000, 20050), trigger(24000, 24050)]


def test_clock_loss_resume_and_ecr_missed():
    outcome = run(clock_loss_triggers(), outages=[(2800, 10500)], ecrs=[5000, 15000, 22000])
    accepts = infos(outcome)
    assert outcome.accepts_dropped == 2
    assert [a.ext_l1id for a in accepts] == [0, 0x01000000, 0x01000001, 0x02000000]
    assert [a.ecr_missed for a in accepts] == [False, True, True, False]
    assert outcome.results[1].fragment[10][1] == (1 << 20) | (1 << 3)
    ttc_bcs = [bc for bc, _, _ in outcome.ttc]
    assert 3000 not in ttc_bcs and 5000 not in ttc_bcs and 2800 in ttc_bcs


def test_host_write_sets_count_and_clears_ecr_missed():
    outcome = run(clock_loss_triggers(), outages=[(2800, 10500)], ecrs=[5000, 15000, 22000],
                  host_writes=[(18000, 0x000B, 0x05000001)])
    accepts = infos(outcome)
    assert [a.ext_l1id for a in accepts] == [0, 0x01000000, 0x05000001, 0x06000000]
    assert [a.ecr_missed for a in accepts] == [False, True, False, False]


def test_accept_in_flight_at_clock_loss_refused():
    with pytest.raises(sc.ScenarioError):
        run([trigger(200, 250), trigger(2000, 2050)], outages=[(2800, 10500)], ecrs=[15000])


def test_resume_ecr_inside_realignment_refused():
    with pytest.raises(sc.ScenarioError):
        run([trigger(200, 250)], outages=[(2800, 10500)], ecrs=[11000])


def test_lane_states():
    triggers = [trigger(200, 250), trigger(1000, 1050), trigger(1800, 1850)]
    triggers[0].faults = {3: "crc"}
    outcome = run(triggers, lane_faults={16 + 4: [(sc.slot_of_bc(700), None)]},
                  config=board.Config(lane_mask=1 << 9))
    s2 = [r.fragment[12][1] for r in outcome.results]
    assert s2 == [(1 << 3) | (1 << 9), (1 << 9) | (1 << 20), (1 << 9) | (1 << 20)]


INF = sc.INF
GOOD, CRC, NEWER = board.GOOD, board.CRC, board.NEWER


def rules(kinds, arrivals, downs=((INF, INF), (INF, INF)), head=0, skew=300, timeout=4000):
    return sc._rules(kinds, arrivals[0], arrivals[1], *downs[0], *downs[1], head, skew, timeout)


def test_rules_wait_for_both_copies():
    assert rules((GOOD, GOOD), (100, 350)) == ((GOOD, GOOD), 350)
    assert rules((CRC, GOOD), (350, 100)) == ((CRC, GOOD), 350)
    assert rules((GOOD, NEWER), (100, 200)) == ((GOOD, NEWER), 200)
    # a late head finds both frames there
    assert rules((GOOD, GOOD), (100, 900), head=1000) == ((GOOD, GOOD), 1000)


def test_rules_skew_timeout():
    assert rules((GOOD, GOOD), (100, 401)) == ((GOOD, board.LATE), 400)
    assert rules((GOOD, None), (100, INF)) == ((GOOD, board.LATE), 400)
    assert rules((None, CRC), (INF, 100), head=500) == ((board.LATE, CRC), 800)


def test_rules_event_timeout():
    # a NEWER frame starts no skew timeout
    assert rules((NEWER, None), (100, INF)) == ((NEWER, board.LATE), 4000)
    assert rules((None, None), (INF, INF), head=50) == ((board.LATE, board.LATE), 4050)


def test_rules_down_copies():
    down = ((-INF, INF), (INF, INF))
    assert rules((None, GOOD), (INF, 100), downs=down) == ((board.DOWN, GOOD), 100)
    assert rules((None, NEWER), (INF, 100), downs=down) == ((board.DOWN, NEWER), 100)
    both = ((-INF, INF), (-INF, INF))
    assert rules((None, None), (INF, INF), downs=both, head=70) == ((board.DOWN, board.DOWN), 70)
    # a lane that goes down after its frame arrived still answers with the frame
    assert rules((GOOD, GOOD), (100, 200), downs=((150, INF), (INF, INF))) == ((GOOD, GOOD), 200)
    # a lane realigned before the decision is no longer down
    assert rules((None, GOOD), (INF, 100), downs=((-INF, 50), (INF, INF))) == \
        ((board.LATE, GOOD), 400)


def skewed(slots, copy=1):
    skew = [0] * 16
    skew[3] = slots
    return {"skew_b" if copy else "skew_a": skew}


def test_skew_inside_the_timeout_is_not_reported():
    triggers = [trigger(200, 250), trigger(1000, 1050)]
    triggers[1].faults = {16 + 3: "crc"}
    for copy in (0, 1):
        outcome = run(triggers, **skewed(120, copy))
        assert [r.fragment[12][1] for r in outcome.results] == [0, 1 << 19]


def test_skew_beyond_the_timeout_makes_the_copy_late():
    triggers = [trigger(200, 250), trigger(1000, 1050)]
    outcome = run(triggers, **skewed(300))
    assert [r.fragment[12][1] for r in outcome.results] == [1 << 19, 1 << 19]
    assert outcome.selections[0][3] == (board.GOOD, board.LATE)
    outcome = run(triggers, **skewed(300, copy=0))
    assert [r.fragment[12][1] for r in outcome.results] == [1 << 3, 1 << 3]


def test_skew_at_the_timeout_refused():
    with pytest.raises(sc.ScenarioError):
        run([trigger(200, 250)], **skewed(180))


def test_header_fault_is_skipped():
    # the next frame of the copy comes after the skew timeout
    triggers = [trigger(200, 250), trigger(1000, 1050)]
    triggers[0].faults = {3: "l1id"}
    outcome = run(triggers)
    assert outcome.selections[0][3] == (board.LATE, board.GOOD)
    assert [r.fragment[10][1] for r in outcome.results] == [0, 0]
    assert [r.fragment[12][1] for r in outcome.results] == [1 << 3, 0]

    # it comes within the skew timeout
    triggers = [trigger(200, 250), trigger(230, 280)]
    triggers[0].faults = {3: "l1id"}
    outcome = run(triggers)
    assert outcome.selections[0][3] == (board.NEWER, board.GOOD)
    assert [r.fragment[12][1] for r in outcome.results] == [1 << 3, 0]


def test_header_fault_racing_the_skew_timeout_refused():
    # copy A's next frame comes inside the latency ranges of the skew timeout
    triggers = [trigger(200, 250), trigger(210, 260), trigger(404, 454)]
    triggers[1].faults = {3: "l1id"}
    with pytest.raises(sc.ScenarioError):
        run(triggers)
    triggers[2] = trigger(440, 490)
    assert run(triggers).selections[1][3] == (board.LATE, board.GOOD)


def test_damaged_id_inside_the_window_is_skipped(monkeypatch):
    def corrupt(words, kind):
        words = list(words)
        words[0] ^= 0x000001
        return words

    # ID 0 becomes 1, the ID of the next accept, which is already held
    monkeypatch.setattr(sc, "_corrupt", corrupt)
    triggers = [trigger(200, 250), trigger(260, 310), trigger(2000, 2050)]
    triggers[0].faults = {3: "l1id"}
    outcome = run(triggers)
    assert [sel[3] for sel in outcome.selections] == [
        (board.NEWER, board.GOOD), (board.GOOD, board.GOOD), (board.GOOD, board.GOOD)]


def test_header_fault_on_both_copies_times_out():
    triggers = [trigger(200, 250), trigger(5000, 5050)]
    triggers[0].faults = {3: "l1id", 19: "l1id"}
    outcome = run(triggers)
    assert outcome.selections[0][3] == (board.LATE, board.LATE)
    words = [w for _, w in outcome.results[0].fragment]
    assert words[10:13] == [(1 << 2) | (1 << 3), 1 << 3, (1 << 3) | (1 << 19)]


def test_frame_without_an_id_is_skipped(monkeypatch):
    lane_record = sc.lane_record

    # both copies of link 3 end the frame of accept 0 before H0, so R0 carries ID 0 = E
    def record(words, link, room=sc.RING_DEPTH - 1):
        if link == 3 and words[0] == 0:
            return FrameRecord(l1id=0, lost=True), []
        return lane_record(words, link, room)

    monkeypatch.setattr(sc, "lane_record", record)
    outcome = run([trigger(200, 250), trigger(5000, 5050)])
    assert [sel[3] for sel in outcome.selections] == [(board.LATE, board.LATE),
                                                      (board.GOOD, board.GOOD)]
    words = [w for _, w in outcome.results[0].fragment]
    assert words[10:13] == [(1 << 2) | (1 << 3), 1 << 3, (1 << 3) | (1 << 19)]


def test_damaged_copy_kept_with_its_objects():
    event = Event([Cluster(320, 5, 200)], [], [])
    triggers = [sc.Trigger(200, event, 1, 250)]
    triggers[0].faults = {3: "crc", 19: "size"}
    outcome = run(triggers)
    assert outcome.selections[0][3] == (board.CRC, board.SIZE)
    result = outcome.results[0]
    assert result.links[3].clusters == [Cluster(320 ^ 0x100, 5, 200)]
    assert result.fragment[10][1] == (1 << 3) | (1 << 21) | (1 << 23)


def test_frame_from_before_an_ecr_is_stale():
    triggers = [trigger(200, 250), trigger(1100, 1150), trigger(1600, 1650), trigger(2500, 2550)]
    triggers[1].delays = {16 + 3: 360}
    outcome = run(triggers, ecrs=[1400])
    assert [a.ext_l1id for a in infos(outcome)] == [0, 1, 0x01000000, 0x01000001]
    assert outcome.selections[1][3] == (board.GOOD, board.LATE)
    assert [sel[3] for sel in outcome.selections[2:]] == [(board.GOOD, board.GOOD)] * 2


def test_frame_from_before_an_ecr_inside_the_window_refused():
    triggers = [trigger(200, 250), trigger(1100, 1150), trigger(1460, 1510),
                trigger(1470, 1520), trigger(1480, 1530)]
    triggers[1].delays = {16 + 3: 360}
    with pytest.raises(sc.ScenarioError):
        run(triggers, ecrs=[1400])


def test_both_lanes_masked_by_the_host():
    triggers = [trigger(200, 250), trigger(5000, 5050), trigger(9000, 9050)]
    both = (1 << 3) | (1 << 19)
    writes = [(2500, 0x0010, both), (7000, 0x0010, 0)]
    outcome = run(triggers, host_writes=writes)
    assert [sel[3] for sel in outcome.selections] == [
        (board.GOOD, board.GOOD), (board.DOWN, board.DOWN), (board.GOOD, board.GOOD)]
    assert outcome.results[1].fragment[11][1] == 1 << 3
    with pytest.raises(sc.ScenarioError):
        run(triggers, host_writes=[(4800, 0x0010, both)])


def test_frame_next_to_lane_loss_refused():
    with pytest.raises(sc.ScenarioError):
        run([trigger(200, 250)], lane_faults={5: [(sc.slot_of_bc(300), None)]})


def test_ring_filled_to_its_cut():
    outcome = sc.run(cases.case_ring_fill())
    link = cases.RING_LINK
    assert [sel[link] for sel in outcome.selections[:6]] == [(board.GOOD, board.GOOD)] * 4 + [
        (board.CUT, board.CUT), (board.LATE, board.LATE)]
    kept = outcome.results[4].links[link]
    assert kept.kept == 0 and kept.damaged == board.CUT and len(kept.clusters) == 17
    assert outcome.results[4].fragment[10][1] == (1 << 3) | (1 << 21)
    assert outcome.results[5].fragment[11][1] == 1 << link
    for lane in (link, link + 16):
        assert [outcome.records[(index, lane)].entries for index in range(5)] == [246] * 4 + [39]
        assert outcome.records[(5, lane)] is None


def test_timeout_spans():
    assert sc.timeout_span(5) == (257, 320)
    assert sc.timeout_span(64) == (4033, 4096)
    assert sc.timeout_span(0) == (0, 0)


def test_slot_mapping():
    assert sc.slot_of_bc(0) == 0
    assert sc.slot_of_bc(5) == 6
    assert sc.slot_of_bc(101) == 122
