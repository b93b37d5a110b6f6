# Spy record tests

import os

import pytest

from conftest import REPOSITORY
from pfmodel import board, cases, spy
from pfmodel.formats import Cluster, Track, field, pack_cluster, pack_track

CASES = os.environ.get("PFMODEL_CASES", os.path.join(REPOSITORY, "tests", "cases"))
SPY_CASES = ["nominal", "short_frames", "skew_beyond", "header_crc", "ring_fill", "reset_sram"]


def accept(l1id=0x123456, ecr=0x29, bcid=0xABC):
    return board.AcceptInfo(ecr, l1id, bcid, 7, False, 3, False)


def link_result(link, clusters=(), tracks=(), missing=False):
    return board.LinkResult(link, missing, None if missing else 0, False, None, board.GOOD,
                            board.GOOD, list(clusters), list(tracks))


def test_header_layout():
    word = spy.header_word(0x1234, accept())
    assert field(word, 63, 62) == 0b10 and field(word, 61, 60) == 0
    assert field(word, 59, 44) == 0x1234 and field(word, 43, 32) == 0xABC
    assert field(word, 31, 24) == 0x29 and field(word, 23, 0) == 0x123456
    assert word == 0x8123_4ABC_2912_3456


def test_data_layout():
    pair = spy.data_word(9, 5, 0xAAAAAA, 0x555555)
    assert pair == 0x6905_5555_55AA_AAAA
    single = spy.data_word(15, 255, 0x000001)
    assert field(single, 63, 62) == 0b01 and field(single, 61, 61) == 0
    assert field(single, 59, 56) == 15 and field(single, 55, 48) == 255
    assert field(single, 47, 24) == 0 and field(single, 23, 0) == 1


def test_trailer_layout():
    word = spy.trailer_word(0xBEEF, 0x8001, 12, 8)
    assert field(word, 63, 62) == 0b11 and field(word, 61, 56) == 0
    assert field(word, 55, 40) == 0xBEEF and field(word, 39, 28) == 8
    assert field(word, 27, 16) == 12 and field(word, 15, 0) == 0x8001


def test_record_of_one_event():
    cluster = Cluster(0x0123, -5, 0x0C5, 1, 2)
    track = Track(0x0456, 7, 0x0C9, 1, 3)
    links = [link_result(link) for link in range(16)]
    links[3] = link_result(3, [cluster, cluster], [track])
    links[4] = link_result(4, missing=True)
    links[12] = link_result(12, [], [track])
    result = board.EventResult(accept(), [], [0] * 8, [], links)
    words = spy.record(8, result)
    assert len(words) == 2 + 4
    assert words[0] == spy.header_word(8, result.accept)

    # object i of a link sits at positions 3 + 2i and 4 + 2i, its bits [47:24] first
    value = pack_cluster(cluster)
    assert words[1] == spy.data_word(3, 3, value >> 24, value & 0xFFFFFF)
    assert field(words[2], 55, 48) == 5
    value = pack_track(track)
    assert words[3] == spy.data_word(3, 7, value >> 24, value & 0xFFFFFF)
    assert words[4] == spy.data_word(12, 3, value >> 24, value & 0xFFFFFF)
    assert words[5] == spy.trailer_word(8, (1 << 3) | (1 << 12), 8, 6)


def test_empty_event_is_header_and_trailer():
    result = board.EventResult(accept(), [], [0] * 8, [], [link_result(l) for l in range(16)])
    words = spy.record(0, result)
    assert words == [spy.header_word(0, result.accept), spy.trailer_word(0, 0, 0, 2)]


def test_capture_rule_takes_every_fourth_event():
    results = [board.EventResult(accept(l1id=index), [], [0] * 8, [],
                                 [link_result(l) for l in range(16)]) for index in range(10)]
    records = spy.captured(results)
    assert [sequence for sequence, _ in records] == [0, 4, 8]
    assert field(records[1][1][0], 23, 0) == 4


def test_resets_that_renumber_events_get_no_file():
    assert not spy.numbered(cases.case_reset_link())
    assert not spy.numbered(cases.case_reset_link_left())
    assert spy.numbered(cases.case_reset_sram())
    assert spy.numbered(cases.case_nominal())


def read_fragments(folder):
    fragments, current = [], []
    with open(os.path.join(folder, "fragments.txt")) as handle:
        for line in handle.read().splitlines()[1:]:
            control, word = line.split()
            current.append(int(word, 16))
            if int(control) and len(current) > 1:
                fragments.append(current)
                current = []
    return fragments


@pytest.mark.parametrize("name", SPY_CASES)
def test_committed_records_agree_with_fragments(name):
    """Header fields and object counts of every record against the case's own fragments."""
    folder = os.path.join(CASES, name)
    records = spy.read_spy(os.path.join(folder, spy.NAME))
    fragments = read_fragments(folder)
    assert sorted(records) == list(range(0, len(fragments), spy.CAPTURE_EVERY))
    for sequence, words in records.items():
        fragment = fragments[sequence]
        header, data, trailer = words[0], words[1:-1], words[-1]
        assert spy.word_kind(header) == spy.KIND_HEADER and spy.word_kind(trailer) == spy.KIND_TRAILER
        assert all(spy.word_kind(word) == spy.KIND_DATA for word in data)
        assert field(header, 31, 0) == fragment[6] and field(header, 43, 32) == fragment[7]
        assert field(header, 59, 44) == field(trailer, 55, 40) == sequence
        assert field(trailer, 39, 28) == len(words)
        assert field(trailer, 27, 16) == 2 * len(data)

        # every object of a kept frame is a core object of exactly one region
        position, objects, overflow = 1 + 9 + 5, 0, False
        for _ in range(8):
            region_header = fragment[position]
            clusters, tracks = field(region_header, 9, 0), field(region_header, 19, 10)
            overflow |= bool(field(region_header, 28, 28))
            objects += clusters + tracks
            position += 1 + clusters + 2 * tracks
        if not overflow:
            assert objects == len(data)


@pytest.mark.parametrize("name", SPY_CASES)
def test_committed_file_equals_fresh_one(name, tmp_path):
    builder = getattr(cases, "case_" + name)
    outcome = cases.sc.run(builder())
    assert spy.write_spy(outcome, str(tmp_path)) is not None
    with open(os.path.join(CASES, name, spy.NAME)) as committed:
        with open(os.path.join(str(tmp_path), spy.NAME)) as fresh:
            assert committed.read() == fresh.read()
