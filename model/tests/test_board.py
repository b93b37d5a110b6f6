# Board tests

import pytest

from pfmodel import board, cases, generator
from pfmodel.formats import Cluster, Track, unpack_fragment

CONFIG = board.Config()
CLEAN = [(board.GOOD, board.GOOD)] * 16
ACCEPT = board.AcceptInfo(3, 0x123456, 0x9AB, 0x42, False, 77, False)


def nominal(seed=5):
    return generator.nominal_event(generator.Generator(seed))


def test_projection_wraps():
    bend = [10] * 1024
    assert board.project(Track(100, 0, 5, 0), bend) == 1019
    assert board.project(Track(100, 0, 1020, 1), bend) == 6


def test_overlap_bands():
    assert board.overlap_regions(128) == [0]
    assert board.overlap_regions(159) == [0]
    assert board.overlap_regions(160) == []
    assert board.overlap_regions(223) == []
    assert board.overlap_regions(224) == [2]
    assert board.overlap_regions(0) == [7]
    assert board.overlap_regions(1023) == [0]


def test_select_link_keeps_first_good_copy():
    clusters = [Cluster(k, 0, 200) for k in range(10)]
    tracks = [Track(1, 0, 200)] * 3
    result = board.select_link(3, clusters, tracks, board.CRC, board.GOOD)
    assert result.kept == 1 and not result.missing and result.damaged is None
    assert (result.outcome_a, result.outcome_b) == (board.CRC, board.GOOD)
    assert result.clusters == clusters and result.tracks == tracks
    result = board.select_link(3, clusters, tracks, board.GOOD, board.GOOD)
    assert result.kept == 0


def test_select_link_keeps_first_damaged_copy():
    written = board.Copy(board.SIZE, (Cluster(7, 1, 200),), ())
    result = board.select_link(3, [Cluster(9, 9, 200)], [], board.LATE, written)
    assert result.kept == 1 and result.damaged == board.SIZE
    assert result.clusters == [Cluster(7, 1, 200)] and result.tracks == []
    result = board.select_link(3, [Cluster(9, 9, 200)], [], board.CUT, board.CRC)
    assert result.kept == 0 and result.damaged == board.CUT


def test_select_link_missing_without_a_frame_of_the_event():
    for pair in ((board.NEWER, board.LATE), (board.DOWN, board.DOWN), (board.LATE, board.NEWER)):
        result = board.select_link(3, [Cluster(1, 0, 200)], [], *pair)
        assert result.missing and result.kept is None and result.clusters == []


def test_truncated_frame_is_cut():
    clusters = [Cluster(1, 0, 200)] * 100
    tracks = [Track(1, 0, 200)] * 30
    result = board.select_link(3, clusters, tracks, board.CUT, board.CUT)
    assert result.truncated and result.damaged == board.CUT and result.kept == 0
    assert len(result.clusters) == 100 and len(result.tracks) == 20
    with pytest.raises(ValueError):
        board.select_link(3, clusters, tracks, board.GOOD, board.CUT)


def test_unknown_outcome_refused():
    with pytest.raises(ValueError):
        board.select_link(2, [], [], "unchecked", board.GOOD)


def test_nominal_fragment_layout():
    event = nominal()
    result = board.process_event(ACCEPT, event.link_objects(), CLEAN, CONFIG)
    controls = [c for c, _ in result.fragment]
    words = [w for _, w in result.fragment]
    assert len(words) == 257
    assert controls[0] == controls[-1] == 1 and sum(controls) == 2
    assert words[0] == 0xB0F00000 and words[-1] == 0xE0F00000
    fragment = unpack_fragment(words[1:-1])
    assert fragment["marker"] == 0xEE1234EE and fragment["header_size"] == 9
    assert fragment["ext_l1id"] == 0x03123456 and fragment["bcid"] == 0x9AB
    assert fragment["trigger_type"] == 0x42
    assert fragment["status"] == [0, 0, 0, 0, 77]
    assert fragment["data_count"] == 8 + 150 + 80
    assert sum(head["core_clusters"] for head, _ in fragment["blocks"]) == 150
    assert sum(head["core_tracks"] for head, _ in fragment["blocks"]) == 40


def test_core_clusters_in_key_order():
    event = generator.maximum_event(generator.Generator(8))
    result = board.process_event(ACCEPT, event.link_objects(), CLEAN, CONFIG)
    for region in result.regions:
        keys = [(w >> 17) & 0x7FF for w in region.words[1:1 + region.stage.core_clusters]]
        assert keys == sorted(keys)
        assert all(k >> 8 == region.region for k in keys)
        tracks = region.words[1 + region.stage.core_clusters::2]
        track_keys = [(w >> 16) & 0x7FF for w in tracks]
        assert track_keys == sorted(track_keys)


def test_single_copy_failure_changes_only_s2():
    event = nominal()
    clean = board.process_event(ACCEPT, event.link_objects(), CLEAN, CONFIG).fragment
    states = list(CLEAN)
    states[4] = (board.CRC, board.GOOD)
    states[9] = (board.GOOD, board.SIZE)
    faulty = board.process_event(ACCEPT, event.link_objects(), states, CONFIG).fragment
    differences = [i for i, (a, b) in enumerate(zip(clean, faulty)) if a != b]
    assert differences == [1 + 9 + 2]
    assert faulty[12][1] == (1 << 4) | (1 << (16 + 9))


def status(states, event=None):
    event = event or nominal()
    words = [w for _, w in board.process_event(ACCEPT, event.link_objects(), states,
                                               CONFIG).fragment]
    return words[10:13]


def test_copy_without_the_event_changes_only_s2():
    event = nominal()
    clean = board.process_event(ACCEPT, event.link_objects(), CLEAN, CONFIG).fragment
    states = list(CLEAN)
    states[9] = (board.GOOD, board.NEWER)
    states[11] = (board.LATE, board.GOOD)
    states[12] = (board.DOWN, board.GOOD)
    faulty = board.process_event(ACCEPT, event.link_objects(), states, CONFIG).fragment
    assert [i for i, (a, b) in enumerate(zip(clean, faulty)) if a != b] == [12]
    assert faulty[12][1] == (1 << 11) | (1 << 12) | (1 << (16 + 9))


def test_missing_link_without_a_frame_of_the_event():
    event = nominal()
    states = list(CLEAN)
    states[6] = (board.NEWER, board.LATE)
    result = board.process_event(ACCEPT, event.link_objects(), states, CONFIG)
    words = [w for _, w in result.fragment]
    assert words[10:13] == [(1 << 2) | (1 << 3), 1 << 6, (1 << 6) | (1 << 22)]
    assert (result.regions[3].words[0] >> 25) & 3 == 1
    assert all(k >> 7 != 6 for r in result.regions for k in r.residuals)


def test_damaged_copies_are_kept_with_their_bits():
    states = list(CLEAN)
    states[6] = (board.CRC, board.CRC)
    assert status(states) == [(1 << 3) | (1 << 21) | (1 << 23), 0, (1 << 6) | (1 << 22)]
    states[6] = (board.LATE, board.SIZE)
    assert status(states) == [(1 << 3) | (1 << 21) | (1 << 22), 0, (1 << 6) | (1 << 22)]
    states[6] = (board.CUT, board.DOWN)
    assert status(states) == [(1 << 3) | (1 << 21), 0, (1 << 6) | (1 << 22)]


def test_damaged_copy_keeps_its_objects_as_written():
    event = nominal()
    clean = board.process_event(ACCEPT, event.link_objects(), CLEAN, CONFIG)
    clusters, tracks = event.link_objects()[6]
    changed = Cluster(clusters[0].energy ^ 0x100, clusters[0].eta, clusters[0].phi,
                      clusters[0].em, clusters[0].quality)
    states = list(CLEAN)
    states[6] = (board.Copy(board.CRC, (changed,) + tuple(clusters[1:]), tuple(tracks)),
                 board.CRC)
    result = board.process_event(ACCEPT, event.link_objects(), states, CONFIG)
    assert result.links[6].clusters[0] == changed
    region = 6 >> 1
    assert result.regions[region].words != clean.regions[region].words
    assert [r.words for r in result.regions if r.region != region] == \
        [r.words for r in clean.regions if r.region != region]


def test_both_copies_truncated():
    event = cases.case_limits().triggers[0].event
    states = list(CLEAN)
    states[3] = (board.CUT, board.CUT)
    assert status(states, event) == [(1 << 3) | (1 << 18) | (1 << 21), 1 << (16 + 3),
                                     (1 << 3) | (1 << 19)]


def test_overflow_region_is_empty():
    event = cases.case_limits().triggers[1].event
    result = board.process_event(ACCEPT, event.link_objects(), CLEAN, CONFIG)
    region = result.regions[2]
    assert region.stage.overflow and region.words == [(2 << 29) | (1 << 28)]
    assert region.cycles == 10 or region.cycles == board.engine_cycles(0, 0, 0, True)
    s0 = [w for _, w in result.fragment][10]
    assert s0 & (1 << 17) and s0 & (1 << 3)


@pytest.mark.parametrize("seed", [11, 12, 13])
def test_regional_equals_whole_event(seed):
    event = generator.maximum_event(generator.Generator(seed), mode="jet")
    result = board.process_event(ACCEPT, event.link_objects(),
                                 board.clean_states(event.link_objects()), CONFIG)
    assert board.regional_mismatches(result, CONFIG) == []


def test_ties_found_by_whole_event_check():
    event = cases.tie_constructs(CONFIG)
    result = board.process_event(ACCEPT, event.link_objects(), CLEAN, CONFIG)
    assert board.regional_mismatches(result, CONFIG) == []
    broken = board.Config(overlap=8)
    result = board.process_event(ACCEPT, event.link_objects(), CLEAN, broken)
    assert board.regional_mismatches(result, broken)


def test_tie_links_to_lower_key_across_boundary():
    event = cases.tie_constructs(CONFIG)
    result = board.process_event(ACCEPT, event.link_objects(), CLEAN, CONFIG)
    links, _ = board.whole_event_links(result.links, CONFIG)
    cluster_keys, track_keys = event.frame_index()

    # track at φ_face 0 between clusters at φ 1021 (link 15) and 3 (link 0)
    track = next(i for i, t in enumerate(event.tracks) if t.eta == -330 and t.pt == 320)
    linked = links[(track_keys[track][0] << 7) | track_keys[track][1]]
    winner = next(i for i, c in enumerate(event.clusters) if c.eta == -330 and c.phi == 3)
    assert linked == (cluster_keys[winner][0] << 7) | cluster_keys[winner][1]
    assert linked >> 7 == 0
