# Scenario tests

import pytest

from pfmodel import board, scenario as sc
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


def test_failure_after_commit_is_unchecked():
    triggers = [trigger(200, 250), trigger(1000, 1050)]
    triggers[0].faults = {16 + 3: "crc"}
    triggers[1].faults = {16 + 3: "crc"}
    skew = [0] * 16
    skew[3] = sc.FAIL_MARGIN_SLOTS
    outcome = run(triggers, skew_b=skew)
    assert [r.fragment[12][1] for r in outcome.results] == [0, 0]
    skew[3] = sc.FAIL_MARGIN_SLOTS - 1
    with pytest.raises(sc.ScenarioError):
        run(triggers, skew_b=skew)
    skew[3] = -4
    outcome = run(triggers, skew_b=skew)
    assert [r.fragment[12][1] for r in outcome.results] == [1 << 19, 1 << 19]


def test_foreign_header_after_commit_refused():
    triggers = [trigger(200, 250)]
    triggers[0].faults = {16 + 3: "l1id"}
    skew = [0] * 16
    skew[3] = 200
    with pytest.raises(sc.ScenarioError):
        run(triggers, skew_b=skew)


def test_lane_loss_before_fragment_written_refused():
    triggers = [trigger(200, 250), trigger(3000, 3050)]
    with pytest.raises(sc.ScenarioError):
        run(triggers, lane_faults={16 + 4: [(sc.slot_of_bc(530), None)]})
    outcome = run(triggers, lane_faults={16 + 4: [(sc.slot_of_bc(1500), None)]})
    assert [r.fragment[12][1] for r in outcome.results] == [0, 1 << 20]


def test_frame_next_to_lane_loss_refused():
    with pytest.raises(sc.ScenarioError):
        run([trigger(200, 250)], lane_faults={5: [(sc.slot_of_bc(300), None)]})


def test_slot_mapping():
    assert sc.slot_of_bc(0) == 0
    assert sc.slot_of_bc(5) == 6
    assert sc.slot_of_bc(101) == 122
