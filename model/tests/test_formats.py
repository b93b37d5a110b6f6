# Format tests

import random

from pfmodel import formats, tables
from pfmodel.formats import Cluster, Staged, Track


def test_object_round_trip():
    rng = random.Random(1)
    for _ in range(200):
        cluster = Cluster(rng.randrange(1 << 16), rng.randint(-512, 511), rng.randrange(1024),
                          rng.randrange(2), rng.randrange(8))
        track = Track(rng.randrange(1 << 16), rng.randint(-512, 511), rng.randrange(1024),
                      rng.randrange(2), rng.randrange(8))
        assert formats.unpack_object(formats.pack_cluster(cluster)) == cluster
        assert formats.unpack_object(formats.pack_track(track)) == track


def test_object_bits():
    assert formats.pack_cluster(Cluster(0xABCD, -1, 0x155, 1, 5)) == 0x5_8_ABCD_0_FFD55
    assert formats.pack_track(Track(0x1234, 1, 3, 1, 7)) == 0xF_8_1234_0_00403


def test_frame_round_trip():
    clusters = [Cluster(100 + k, k - 5, 64 * 3 + k) for k in range(5)]
    tracks = [Track(300 + k, -k, 64 * 3 + 2 * k, k & 1, 2) for k in range(3)]
    words = formats.pack_frame_words(0x123456, 3, 0xABC, clusters, tracks)
    assert len(words) == 4 + 2 * 8
    assert words[1] == 0x3ABC01 and words[2] == 0x000503
    assert words[-1] >> 16 == 20
    frame = formats.unpack_frame_words(words)
    assert frame.crc_ok and frame.size_ok
    assert (frame.l1id, frame.link, frame.bcid, frame.fmt) == (0x123456, 3, 0xABC, 1)
    assert frame.clusters == clusters and frame.tracks == tracks


def test_empty_frame():
    words = formats.pack_frame_words(7, 0, 0, [], [])
    assert len(words) == 4 and words[-1] >> 16 == 4
    assert formats.unpack_frame_words(words).crc_ok


def test_staging_round_trip():
    item = Staged(1, 0, 0x5A5, 6, 1, 0x2AA, 0xBEEF, -300, 0x155)
    word = formats.pack_staging(item)
    assert word >> 63 == 1 and (word >> 51) & 0x7FF == 0x5A5
    assert formats.unpack_staging(word) == item
    assert formats.staging_codeword(item) >> 64 < 256


def test_output_words_round_trip():
    header = formats.pack_region_header(5, 1, 0, 2, 17, 300)
    assert formats.unpack_region_header(header) == dict(
        region=5, overflow=1, datapath_error=0, links_missing=2, core_tracks=17, core_clusters=300)
    word = formats.pack_cluster_word(1, 9, 0x7FF, -70000)
    assert formats.unpack_cluster_word(word) == dict(neutral=1, count=7, key=0x7FF, excess=-65536)
    assert formats.unpack_cluster_word(formats.pack_cluster_word(0, 2, 3, 70000))["excess"] == 65535
    word0, word1 = formats.pack_track_words(1, 1, 5, 0x123, 0xFFFF, 0x456, -2, 1023)
    assert formats.unpack_track_words(word0, word1) == dict(
        linked=1, negative=1, quality=5, key=0x123, pt=0xFFFF, cluster_key=0x456, eta=-2,
        phi_face=1023)
    assert word1 >> 31 == 0


def test_accumulator_and_table_words():
    word = formats.pack_accumulator(255, (1 << 24) - 1, (1 << 32) - 1)
    assert word == (1 << 64) - 1
    assert formats.unpack_accumulator(word) == (255, (1 << 24) - 1, (1 << 32) - 1)
    entries = [formats.pack_cal_entry(k, 2 * k) for k in range(4)]
    row = formats.cal_table_word(entries, 1)
    assert row & ((1 << 64) - 1) == entries[2] | (entries[3] << 32)


def test_output_buffer_packing():
    entries = formats.output_buffer_entries([1, 2, 3], [(4, 5)])
    assert entries == [1 | (2 << 32), 3, 4 | (5 << 32)]


def test_pt_index():
    assert tables.pt_index(0) == 0
    assert tables.pt_index(1) == 0
    assert tables.pt_index(2) == 64
    assert tables.pt_index(3) == 64 + 32
    assert tables.pt_index(64) == 6 * 64
    assert tables.pt_index(127) == 6 * 64 + 63
    assert tables.pt_index(0xFFFF) == 1023


def test_cal_index():
    assert tables.cal_index(16, 0) == (tables.pt_index(16) >> 4) << 5
    assert tables.cal_index(16, -40) & 31 == 2
    assert tables.cal_index(16, 511) & 31 == 31


def test_default_tables():
    bend = tables.default_bend()
    assert len(bend) == 1024 and max(bend) == 1023
    assert bend[tables.pt_index(16)] == 68
    assert bend[tables.pt_index(39)] == 28
    cal = tables.default_cal()
    assert len(cal) == 2048
    assert all(0 < entry >> 16 < 1 << 16 for entry in cal)


def frame(clusters=5, tracks=3, link=3):
    return formats.pack_frame_words(0x00ABCD, link, 0x123,
                                    [Cluster(100 + k, k, 64 * link + k) for k in range(clusters)],
                                    [Track(300 + k, -k, 64 * link + k, 1, 2) for k in range(tracks)])


def test_record_round_trip():
    record = formats.FrameRecord(0x00ABCD, lost=True, crc_error=True, truncated=True,
                                 clusters=100, tracks=20, length=243)
    r0, r1 = formats.pack_record(record)
    assert r0 == (1 << 25) | 0x00ABCD
    assert r1 == (1 << 25) | (1 << 22) | (20 << 15) | (100 << 8) | 243
    assert formats.unpack_record(r0, r1) == record
    assert formats.ring_codeword(0, 0x123456) & 0x3FFFFFF == 0x123456
    assert formats.unpack_ring_word(formats.pack_ring_word(2, r0 & 0xFFFFFF)) == (2, 0x00ABCD)


def test_lane_record_of_good_frame():
    words = frame()
    record, written = formats.lane_record(words, 3)
    assert record.good and record.l1id == 0x00ABCD and written == words
    assert (record.clusters, record.tracks, record.length, record.entries) == (5, 3, 20, 22)
    clusters, tracks = formats.written_objects(record, written)
    assert [c.energy for c in clusters] == [100, 101, 102, 103, 104]
    assert [t.pt for t in tracks] == [300, 301, 302]


def test_lane_record_errors():
    words = frame()
    assert formats.lane_record(words, 4)[0].size_error
    bad = list(words)
    bad[3] ^= 0x000100
    record, _ = formats.lane_record(bad, 3)
    assert record.crc_error and not record.size_error and not record.good
    bad = list(words)
    bad[-1] += 1 << 16
    record, _ = formats.lane_record(bad, 3)
    assert record.size_error and not record.crc_error


def test_lane_record_truncates_at_120_objects():
    words = frame(110, 20)
    record, written = formats.lane_record(words, 3)
    assert record.truncated and record.cut and not record.crc_error and not record.size_error
    assert (record.clusters, record.tracks, record.length) == (110, 10, 243)
    assert written == words[:243]


def test_lane_record_at_a_full_ring():
    words = frame(100, 20)
    record, written = formats.lane_record(words, 3, room=39)
    assert record.cut and not record.truncated and not record.crc_error
    assert (record.clusters, record.tracks, record.length, record.entries) == (17, 0, 37, 39)
    assert formats.lane_record(words, 3, room=2) == (None, [])
    record, _ = formats.lane_record(words, 3, room=4)
    assert record.length == 2 and record.clusters == 0


def test_objects_decoded_by_position():
    words = frame(1, 1)
    words[3] ^= 0x800000
    record, written = formats.lane_record(words, 3)
    clusters, tracks = formats.written_objects(record, written)
    assert clusters == [Cluster(100, 0, 192)] and len(tracks) == 1
