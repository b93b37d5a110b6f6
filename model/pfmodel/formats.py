# Bit-level word formats

from dataclasses import dataclass

from . import secded
from .crc import crc16_words

FRAME_FORMAT = 0x01
MAX_FRAME_OBJECTS = 120
STAGING_DEPTH = 512

CTRL_BOF = 0xB0F00000
CTRL_EOF = 0xE0F00000
HEADER_MARKER = 0xEE1234EE
HEADER_SIZE = 9
FORMAT_VERSION = 0x03000001
STATUS_WORDS = 5

RING_DEPTH = 1024
TAG_DATA = 0b00


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def put(value, high, low):
    width = high - low + 1
    if value < 0 or value >> width:
        raise ValueError("value %d does not fit [%d:%d]" % (value, high, low))
    return value << low


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def from_signed(value, width):
    if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
        raise ValueError("value %d does not fit %d signed bits" % (value, width))
    return value & ((1 << width) - 1)


# Objects

@dataclass(frozen=True)
class Cluster:
    energy: int
    eta: int
    phi: int
    em: int = 0
    quality: int = 0


@dataclass(frozen=True)
class Track:
    pt: int
    eta: int
    phi: int
    negative: int = 0
    quality: int = 0

    @property
    def charge(self):
        return -1 if self.negative else 1


def pack_cluster(cluster):
    return (put(0, 47, 47) | put(cluster.quality, 46, 44) | put(cluster.em, 43, 43)
            | put(cluster.energy, 39, 24) | put(from_signed(cluster.eta, 10), 19, 10)
            | put(cluster.phi, 9, 0))


def pack_track(track):
    return (put(1, 47, 47) | put(track.quality, 46, 44) | put(track.negative, 43, 43)
            | put(track.pt, 39, 24) | put(from_signed(track.eta, 10), 19, 10)
            | put(track.phi, 9, 0))


def unpack_cluster(word):
    return Cluster(field(word, 39, 24), to_signed(field(word, 19, 10), 10), field(word, 9, 0),
                   field(word, 43, 43), field(word, 46, 44))


def unpack_track(word):
    return Track(field(word, 39, 24), to_signed(field(word, 19, 10), 10), field(word, 9, 0),
                 field(word, 43, 43), field(word, 46, 44))


def unpack_object(word):
    """Return a Cluster or Track by the type bit; zero fields are ignored."""
    return unpack_track(word) if field(word, 47, 47) else unpack_cluster(word)


def pack_object(item):
    return pack_track(item) if isinstance(item, Track) else pack_cluster(item)


# Front-end frame

def pack_frame_words(l1id, link, bcid, clusters, tracks):
    """Frame words H0 to T0 as sent by a front end (24 bits each)."""
    words = [l1id & 0xFFFFFF,
             put(link, 23, 20) | put(bcid, 19, 8) | put(FRAME_FORMAT, 7, 0),
             put(len(clusters), 15, 8) | put(len(tracks), 7, 0)]
    for item in list(clusters) + list(tracks):
        value = pack_object(item)
        words += [value >> 24, value & 0xFFFFFF]
    count = (len(words) + 1) & 0xFF
    words.append(put(count, 23, 16) | crc16_words(words))
    return words


@dataclass
class Frame:
    l1id: int
    link: int
    bcid: int
    fmt: int
    clusters: list
    tracks: list
    count: int
    crc: int
    crc_ok: bool
    size_ok: bool


def unpack_frame_words(words):
    h0, h1, h2 = words[0], words[1], words[2]
    nc, nt = field(h2, 15, 8), field(h2, 7, 0)
    body = words[3:-1]
    values = [(body[2 * i] << 24) | body[2 * i + 1] for i in range(len(body) // 2)]
    trailer = words[-1]
    return Frame(l1id=h0, link=field(h1, 23, 20), bcid=field(h1, 19, 8), fmt=field(h1, 7, 0),
                 clusters=[unpack_cluster(v) for v in values[:nc]],
                 tracks=[unpack_track(v) for v in values[nc:nc + nt]],
                 count=field(trailer, 23, 16), crc=field(trailer, 15, 0),
                 crc_ok=crc16_words(words[:-1]) == field(trailer, 15, 0),
                 size_ok=field(trailer, 23, 16) == (len(words) & 0xFF)
                 and len(body) == 2 * (nc + nt))


def frame_bytes(words):
    data = []
    for word in words:
        data += [(word >> 16) & 0xFF, (word >> 8) & 0xFF, word & 0xFF]
    return data


# Lane ring

def pack_ring_word(tag, data):
    return put(tag, 25, 24) | put(data, 23, 0)


def unpack_ring_word(word):
    return field(word, 25, 24), field(word, 23, 0)


def ring_codeword(tag, data):
    """26-bit ring word with its 6 Hsiao check bits above it (32 bits)."""
    return secded.codeword(pack_ring_word(tag, data), 26)


@dataclass(frozen=True)
class FrameRecord:
    l1id: int
    lost: bool = False
    cut: bool = False
    crc_error: bool = False
    code_error: bool = False
    size_error: bool = False
    truncated: bool = False
    clusters: int = 0
    tracks: int = 0
    length: int = 0

    @property
    def good(self):
        return not (self.crc_error or self.code_error or self.size_error or self.cut
                    or self.lost)

    @property
    def entries(self):
        return 2 + self.length


def pack_record(record):
    """R0 and R1 as 26-bit ring words."""
    r0 = put(int(record.lost), 25, 25) | put(int(record.cut), 24, 24) | put(record.l1id, 23, 0)
    r1 = (put(int(record.crc_error), 25, 25) | put(int(record.code_error), 24, 24)
          | put(int(record.size_error), 23, 23) | put(int(record.truncated), 22, 22)
          | put(record.tracks, 21, 15) | put(record.clusters, 14, 8) | put(record.length, 7, 0))
    return r0, r1


def unpack_record(r0, r1):
    return FrameRecord(l1id=field(r0, 23, 0), lost=bool(field(r0, 25, 25)),
                       cut=bool(field(r0, 24, 24)), crc_error=bool(field(r1, 25, 25)),
                       code_error=bool(field(r1, 24, 24)), size_error=bool(field(r1, 23, 23)),
                       truncated=bool(field(r1, 22, 22)), tracks=field(r1, 21, 15),
                       clusters=field(r1, 14, 8), length=field(r1, 7, 0))


def lane_record(words, link, room=RING_DEPTH - 1):
    """Record and written words of a frame as the lane stores it, (None, []) when dropped.

    words are H0 to T0 as received, room is the free ring entries at K27.7.
    """
    if room < 3:
        return None, []

    # truncate at 120 objects
    nc, nt = field(words[2], 15, 8), field(words[2], 7, 0)
    object_words = len(words) - 4
    truncated = object_words > 2 * MAX_FRAME_OBJECTS
    written = words[:3 + 2 * MAX_FRAME_OBJECTS] if truncated else list(words)

    # cut at a full ring
    cut = truncated
    if len(written) > room - 2:
        written = written[:room - 2]
        cut = True

    # The checks cover the frame as received, not the part that was written.
    trailer = words[-1]
    crc_error = crc16_words(words[:-1]) != field(trailer, 15, 0)
    size_error = (field(trailer, 23, 16) != len(words) & 0xFF or object_words != 2 * (nc + nt)
                  or field(words[1], 23, 20) != link)

    # keep clusters first
    body = written[3:len(words) - 1]
    kept = min(nc + nt, MAX_FRAME_OBJECTS, len(body) // 2)
    clusters = min(nc, kept)
    record = FrameRecord(l1id=words[0], cut=cut, crc_error=crc_error, size_error=size_error,
                         truncated=truncated, clusters=clusters, tracks=kept - clusters,
                         length=len(written))
    return record, written


def written_objects(record, written):
    """Clusters and tracks that a record keeps, decoded by their position in the frame."""
    body = written[3:]
    values = [(body[2 * i] << 24) | body[2 * i + 1] for i in range(record.clusters + record.tracks)]
    clusters = [unpack_cluster(v) for v in values[:record.clusters]]
    tracks = [unpack_track(v) for v in values[record.clusters:]]
    return clusters, tracks


# Copy outcomes and commit entry

OUTCOME_GOOD = 0
OUTCOME_CRC = 1
OUTCOME_SIZE = 2
OUTCOME_CUT = 3
OUTCOME_NEWER = 4
OUTCOME_DOWN = 5
OUTCOME_LATE = 6


def key(link, position):
    return put(link, 10, 7) | put(position, 6, 0)


def key_link(value):
    return value >> 7


def key_position(value):
    return value & 0x7F


# Staging word

@dataclass(frozen=True)
class Staged:
    is_track: int
    core: int
    key: int
    quality: int
    flag: int          # EM tag of a cluster, charge bit of a track
    phi_vtx: int       # zero for a cluster
    energy: int        # E of a cluster, pT of a track
    eta: int
    phi: int           # φ of a cluster, φ_face of a track


def pack_staging(item):
    return (put(item.is_track, 63, 63) | put(item.core, 62, 62) | put(item.key, 61, 51)
            | put(item.quality, 50, 48) | put(item.flag, 47, 47) | put(item.phi_vtx, 45, 36)
            | put(item.energy, 35, 20) | put(from_signed(item.eta, 10), 19, 10)
            | put(item.phi, 9, 0))


def unpack_staging(word):
    return Staged(field(word, 63, 63), field(word, 62, 62), field(word, 61, 51),
                  field(word, 50, 48), field(word, 47, 47), field(word, 45, 36),
                  field(word, 35, 20), to_signed(field(word, 19, 10), 10), field(word, 9, 0))


def staging_codeword(item):
    return secded.codeword(pack_staging(item), 64)


# Accumulator word

def pack_accumulator(count, sum_energy, sum_variance):
    return put(count, 63, 56) | put(sum_energy, 55, 32) | put(sum_variance, 31, 0)


def unpack_accumulator(word):
    return field(word, 63, 56), field(word, 55, 32), field(word, 31, 0)


# Calibration table

def pack_cal_entry(response, resolution):
    return put(response, 31, 16) | put(resolution, 15, 0)


def unpack_cal_entry(word):
    return field(word, 31, 16), field(word, 15, 0)


def cal_table_word(entries, row):
    """72-bit table word: entries 2k and 2k+1 with 8 check bits above."""
    data = entries[2 * row] | (entries[2 * row + 1] << 32)
    return secded.codeword(data, 64)


# Engine output words

def pack_region_header(region, overflow, datapath_error, links_missing, core_tracks, core_clusters):
    return (put(region, 31, 29) | put(overflow, 28, 28) | put(datapath_error, 27, 27)
            | put(links_missing, 26, 25) | put(core_tracks, 19, 10) | put(core_clusters, 9, 0))


def unpack_region_header(word):
    return dict(region=field(word, 31, 29), overflow=field(word, 28, 28),
                datapath_error=field(word, 27, 27), links_missing=field(word, 26, 25),
                core_tracks=field(word, 19, 10), core_clusters=field(word, 9, 0))


EXCESS_MIN = -(1 << 16)
EXCESS_MAX = (1 << 16) - 1


def pack_cluster_word(neutral, count, cluster_key, excess):
    excess = max(EXCESS_MIN, min(EXCESS_MAX, excess))
    return (put(neutral, 31, 31) | put(min(count, 7), 30, 28) | put(cluster_key, 27, 17)
            | put(from_signed(excess, 17), 16, 0))


def unpack_cluster_word(word):
    return dict(neutral=field(word, 31, 31), count=field(word, 30, 28), key=field(word, 27, 17),
                excess=to_signed(field(word, 16, 0), 17))


def pack_track_words(linked, negative, quality, track_key, pt, cluster_key, eta, phi_face):
    word0 = (put(linked, 31, 31) | put(negative, 30, 30) | put(quality, 29, 27)
             | put(track_key, 26, 16) | put(pt, 15, 0))
    word1 = put(cluster_key, 30, 20) | put(from_signed(eta, 10), 19, 10) | put(phi_face, 9, 0)
    return word0, word1


def unpack_track_words(word0, word1):
    return dict(linked=field(word0, 31, 31), negative=field(word0, 30, 30),
                quality=field(word0, 29, 27), key=field(word0, 26, 16), pt=field(word0, 15, 0),
                cluster_key=field(word1, 30, 20), eta=to_signed(field(word1, 19, 10), 10),
                phi_face=field(word1, 9, 0))


def output_buffer_entries(cluster_words, track_word_pairs):
    """Engine output buffer as 64-bit data entries (check bits not included)."""
    entries = []
    for i in range(0, len(cluster_words), 2):
        low = cluster_words[i]
        high = cluster_words[i + 1] if i + 1 < len(cluster_words) else 0
        entries.append(low | (high << 32))
    for word0, word1 in track_word_pairs:
        entries.append(word0 | (word1 << 32))
    return entries


# Fragment status words

S0_LINK_MISSING = 2
S0_DATA_INCORRECT = 3
S0_TYPE_MISSING = 16
S0_OVERFLOW = 17
S0_TRUNCATED = 18
S0_DATAPATH = 19
S0_ECR_MISSED = 20
S0_DAMAGED_KEPT = 21
S0_SIZE_KEPT = 22
S0_CRC_KEPT = 23


def status_s0(bits):
    word = 0
    for bit in bits:
        word |= 1 << bit
    if word & ~(1 << S0_DATA_INCORRECT):
        word |= 1 << S0_DATA_INCORRECT
    return word


def unpack_fragment(words):
    """Split one fragment's data words (control words removed) into fields."""
    header = words[:HEADER_SIZE]
    status = words[HEADER_SIZE:HEADER_SIZE + STATUS_WORDS]
    trailer = words[-3:]
    data = words[HEADER_SIZE + STATUS_WORDS:-3]
    blocks = []
    position = 0
    while position < len(data):
        head = unpack_region_header(data[position])
        size = 1 + head["core_clusters"] + 2 * head["core_tracks"]
        blocks.append((head, data[position + 1:position + size]))
        position += size
    return dict(marker=header[0], header_size=header[1], version=header[2], source=header[3],
                run=header[4], ext_l1id=header[5], bcid=header[6], trigger_type=header[7],
                det_type=header[8], status=status, blocks=blocks, status_count=trailer[0],
                data_count=trailer[1], status_position=trailer[2])
