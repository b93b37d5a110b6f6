# Board model from link frames to fragments

from dataclasses import dataclass, field as dc_field

from . import engine_constants as ec
from . import tables
from . import formats
from .formats import (
    CTRL_BOF, CTRL_EOF, FORMAT_VERSION, HEADER_MARKER, HEADER_SIZE, MAX_FRAME_OBJECTS,
    STAGING_DEPTH, STATUS_WORDS, Staged, key, pack_cluster_word, pack_region_header,
    pack_track_words, status_s0,
    S0_CRC_KEPT, S0_DAMAGED_KEPT, S0_ECR_MISSED, S0_LINK_MISSING, S0_OVERFLOW,
    S0_SIZE_KEPT, S0_TRUNCATED, S0_TYPE_MISSING,
)

NUM_LINKS = 16
NUM_REGIONS = 8
OVERLAP = 32
DR_WINDOW = 16

# Copy outcomes
GOOD = "good"
CRC = "crc"
SIZE = "size"
CUT = "cut"
NEWER = "newer"
DOWN = "down"
LATE = "late"

OUTCOME_CODES = {GOOD: formats.OUTCOME_GOOD, CRC: formats.OUTCOME_CRC,
                 SIZE: formats.OUTCOME_SIZE, CUT: formats.OUTCOME_CUT,
                 NEWER: formats.OUTCOME_NEWER, DOWN: formats.OUTCOME_DOWN,
                 LATE: formats.OUTCOME_LATE}
DAMAGED = (CRC, SIZE, CUT)
KEPT_BITS = {CRC: S0_CRC_KEPT, SIZE: S0_SIZE_KEPT}

SUM_ENERGY_MAX = (1 << 24) - 1
SUM_VARIANCE_MAX = (1 << 32) - 1
COUNT_MAX = 255
VARIANCE_MAX = (1 << 32) - 1


@dataclass
class Config:
    source_id: int = 0x00510000
    run_number: int = 1
    det_event_type: int = 0
    pt_link: int = 16
    dr2_max: int = 256
    cal_a: int = 64
    cal_b: int = 1024
    cal_k2: int = 144
    lane_mask: int = 0
    type_window: int = 400
    overlap: int = OVERLAP
    bend: list = dc_field(default_factory=tables.default_bend)
    cal: list = dc_field(default_factory=tables.default_cal)


# Link selection

@dataclass(frozen=True)
class Copy:
    """One copy's outcome with the objects of its frame as written."""
    outcome: str
    clusters: tuple = ()
    tracks: tuple = ()
    truncated: bool = False


@dataclass
class LinkResult:
    link: int
    missing: bool
    kept: int              # 0 for copy A, 1 for copy B, None when missing
    truncated: bool
    damaged: str           # outcome of a kept damaged copy, None otherwise
    outcome_a: str
    outcome_b: str
    clusters: list
    tracks: list


def sent_copy(outcome, clusters, tracks):
    """A copy whose frame was written as sent, kept to 120 objects with clusters first."""
    if outcome not in OUTCOME_CODES:
        raise ValueError("unknown copy outcome %r" % (outcome,))
    truncated = len(clusters) + len(tracks) > MAX_FRAME_OBJECTS
    if truncated and outcome == GOOD:
        raise ValueError("a frame of more than %d objects is never good" % MAX_FRAME_OBJECTS)
    kept_clusters = list(clusters)[:MAX_FRAME_OBJECTS]
    kept_tracks = list(tracks)[:MAX_FRAME_OBJECTS - len(kept_clusters)]
    return Copy(outcome, tuple(kept_clusters), tuple(kept_tracks), truncated)


def clean_states(link_objects):
    """Both copies good on every link, or both cut where the lanes truncate the frame."""
    return [(CUT, CUT) if len(c) + len(t) > MAX_FRAME_OBJECTS else (GOOD, GOOD)
            for c, t in link_objects]


def select_link(link, clusters, tracks, copy_a=GOOD, copy_b=GOOD):
    """Kept copy of one link for one event.

    A copy is a Copy, or an outcome whose frame is the one sent (clusters, tracks).
    """
    copies = [c if isinstance(c, Copy) else sent_copy(c, clusters, tracks)
              for c in (copy_a, copy_b)]
    outcomes = [c.outcome for c in copies]
    if GOOD in outcomes:
        kept = outcomes.index(GOOD)
    elif any(o in DAMAGED for o in outcomes):
        kept = next(i for i, o in enumerate(outcomes) if o in DAMAGED)
    else:
        return LinkResult(link, True, None, False, None, outcomes[0], outcomes[1], [], [])
    copy = copies[kept]
    damaged = copy.outcome if copy.outcome in DAMAGED else None
    return LinkResult(link, False, kept, copy.truncated, damaged, outcomes[0], outcomes[1],
                      list(copy.clusters), list(copy.tracks))


# Region router

def project(track, bend):
    shift = bend[tables.pt_index(track.pt)]
    return (track.phi - track.charge * shift) % 1024


def overlap_regions(phi, overlap=OVERLAP):
    region = phi >> 7
    offset = phi & 127
    result = []
    if offset < overlap:
        result.append((region - 1) % NUM_REGIONS)
    if offset >= 128 - overlap:
        result.append((region + 1) % NUM_REGIONS)
    return result


@dataclass
class RegionStage:
    region: int
    clusters: list         # core clusters in key order, then overlap clusters
    tracks: list           # track area order, which is key order
    core_clusters: int
    core_tracks: int
    overflow: bool
    links_missing: int


def route(results, config):
    """Stage every committed object into its core region and overlap regions."""
    clusters = [[] for _ in range(NUM_REGIONS)]
    overlap_clusters = [[] for _ in range(NUM_REGIONS)]
    tracks = [[] for _ in range(NUM_REGIONS)]

    # stage clusters
    for result in results:
        for position, cluster in enumerate(result.clusters):
            object_key = key(result.link, position)
            core = cluster.phi >> 7
            clusters[core].append(Staged(0, 1, object_key, cluster.quality, cluster.em, 0,
                                         cluster.energy, cluster.eta, cluster.phi))
            for region in overlap_regions(cluster.phi, config.overlap):
                overlap_clusters[region].append(
                    Staged(0, 0, object_key, cluster.quality, cluster.em, 0,
                           cluster.energy, cluster.eta, cluster.phi))

    # project and stage tracks link by link
    for result in results:
        base = len(result.clusters)
        for index, track in enumerate(result.tracks):
            object_key = key(result.link, base + index)
            face = project(track, config.bend)
            core = face >> 7
            tracks[core].append(Staged(1, 1, object_key, track.quality, track.negative,
                                       track.phi, track.pt, track.eta, face))
            if track.pt >= config.pt_link:
                for region in overlap_regions(face, config.overlap):
                    tracks[region].append(Staged(1, 0, object_key, track.quality, track.negative,
                                                 track.phi, track.pt, track.eta, face))

    stages = []
    for region in range(NUM_REGIONS):
        region_tracks = sorted(tracks[region], key=lambda item: item.key)
        staged = clusters[region] + sorted(overlap_clusters[region], key=lambda item: item.key)
        missing = int(results[2 * region].missing) | (int(results[2 * region + 1].missing) << 1)
        overflow = len(staged) + len(region_tracks) > STAGING_DEPTH
        stages.append(RegionStage(region, staged, region_tracks, len(clusters[region]),
                                  sum(item.core for item in region_tracks), overflow, missing))
    return stages


# Linker engine

def delta_phi(a, b):
    value = (a - b) & 1023
    return value - 1024 if value >= 512 else value


def link_tracks(tracks, clusters, config):
    """Map each linkable track's key to its cluster's key (or None)."""
    limit = min(config.dr2_max, 256)
    buckets = {}
    for cluster in clusters:
        buckets.setdefault(cluster.phi, []).append(cluster)
    links = {}
    for track in tracks:
        if track.energy < config.pt_link:
            continue
        best = None
        for offset in range(-DR_WINDOW, DR_WINDOW + 1):
            for cluster in buckets.get((track.phi + offset) & 1023, ()):
                d_eta = cluster.eta - track.eta
                if abs(d_eta) > DR_WINDOW:
                    continue
                distance = d_eta * d_eta + offset * offset
                if distance > limit:
                    continue
                candidate = (distance, cluster.key)
                if best is None or candidate < best:
                    best = candidate
        links[track.key] = None if best is None else best[1]
    return links


def expect(track, cal):
    entry = cal[tables.cal_index(track.energy, track.eta)]
    r, s = entry >> 16, entry & 0xFFFF
    energy = (r * track.energy) >> 12
    sigma = (s * track.energy) >> 16
    return energy, sigma * sigma


def compare(energy, sum_energy, sum_variance, config):
    excess = energy - sum_energy
    variance = min(((config.cal_a * energy) >> 4) + config.cal_b + sum_variance, VARIANCE_MAX)
    neutral = excess > 0 and 16 * excess * excess > config.cal_k2 * variance
    return excess, variance, neutral


def engine_cycles(tracks, clusters, core_clusters, overflow=False):
    """Cycle count of one engine for one region, by the schedule recurrence."""
    if overflow or tracks + clusters == 0:
        return ec.START_LAT + ec.CMP_LAT
    t = ec.START_LAT
    queue_free = t
    remaining = tracks
    while remaining > 0:
        batch = min(ec.TRACK_SLOTS, remaining)
        remaining -= batch
        t = t + batch + clusters + ec.LINK_LAT
        t = max(t, queue_free) + 1
        queue_free = t + ec.ACC_II * batch
    t = max(t, queue_free) + ec.ACC_LAT
    return t + core_clusters + ec.CMP_LAT


@dataclass
class RegionResult:
    region: int
    words: list
    cycles: int
    links: dict            # core track key -> cluster key or None
    accumulated: dict      # core cluster key -> sorted track keys
    residuals: dict        # core cluster key -> (excess, variance, neutral, count)
    stage: RegionStage = None


def run_engine(stage, config):
    header_core = (0, 0) if stage.overflow else (stage.core_tracks, stage.core_clusters)
    header = pack_region_header(stage.region, int(stage.overflow), 0, stage.links_missing,
                                header_core[0], header_core[1])
    cycles = engine_cycles(len(stage.tracks), len(stage.clusters), stage.core_clusters,
                           stage.overflow)
    if stage.overflow:
        return RegionResult(stage.region, [header], cycles, {}, {}, {}, stage)

    links = link_tracks(stage.tracks, stage.clusters, config)
    core_keys = {c.key: c for c in stage.clusters if c.core}

    # accumulate linked tracks onto core clusters
    sums = {k: [0, 0, 0] for k in core_keys}
    accumulated = {k: [] for k in core_keys}
    for track in stage.tracks:
        cluster_key = links.get(track.key)
        if cluster_key is None or cluster_key not in core_keys:
            continue
        energy, variance = expect(track, config.cal)
        total = sums[cluster_key]
        total[0] = min(total[0] + energy, SUM_ENERGY_MAX)
        total[1] = min(total[1] + variance, SUM_VARIANCE_MAX)
        total[2] = min(total[2] + 1, COUNT_MAX)
        accumulated[cluster_key].append(track.key)

    # compare core clusters and emit
    words = [header]
    residuals = {}
    for cluster in stage.clusters[:stage.core_clusters]:
        sum_energy, sum_variance, count = sums[cluster.key]
        excess, variance, neutral = compare(cluster.energy, sum_energy, sum_variance, config)
        residuals[cluster.key] = (excess, variance, neutral, count)
        words.append(pack_cluster_word(int(neutral), count, cluster.key, excess))
    core_links = {}
    for track in stage.tracks:
        if not track.core:
            continue
        cluster_key = links.get(track.key)
        core_links[track.key] = cluster_key
        words.extend(pack_track_words(int(cluster_key is not None), track.flag, track.quality,
                                      track.key, track.energy, cluster_key or 0, track.eta,
                                      track.phi))
    return RegionResult(stage.region, words, cycles, core_links,
                        {k: sorted(v) for k, v in accumulated.items()}, residuals, stage)


# Fragment builder

@dataclass
class AcceptInfo:
    ecr_count: int
    l1id: int
    bcid: int
    trigger_type: int
    type_missing: bool
    orbit: int
    ecr_missed: bool

    @property
    def ext_l1id(self):
        return ((self.ecr_count & 0xFF) << 24) | (self.l1id & 0xFFFFFF)


def status_words(accept, results, regions):
    bits = []
    missing = sum(1 << r.link for r in results if r.missing)
    truncated = sum(1 << r.link for r in results if r.truncated)
    copy_a = sum(1 << r.link for r in results if r.outcome_a != GOOD)
    copy_b = sum(1 << r.link for r in results if r.outcome_b != GOOD)
    overflow = sum(1 << r.region for r in regions if r.stage.overflow)
    if missing:
        bits.append(S0_LINK_MISSING)
    if accept.type_missing:
        bits.append(S0_TYPE_MISSING)
    if overflow:
        bits.append(S0_OVERFLOW)
    if truncated:
        bits.append(S0_TRUNCATED)
    if accept.ecr_missed:
        bits.append(S0_ECR_MISSED)
    for result in results:
        if result.damaged:
            bits.append(S0_DAMAGED_KEPT)
            if result.damaged in KEPT_BITS:
                bits.append(KEPT_BITS[result.damaged])
    return [status_s0(bits), missing | (truncated << 16), copy_a | (copy_b << 16), overflow,
            accept.orbit & 0xFFFFFFFF]


@dataclass
class EventResult:
    accept: AcceptInfo
    fragment: list         # (control, word) pairs
    cycles: list           # per region
    regions: list
    links: list


def build_fragment(accept, results, regions, config):
    data = []
    for region in regions:
        data.extend(region.words)
    status = status_words(accept, results, regions)
    header = [HEADER_MARKER, HEADER_SIZE, FORMAT_VERSION, config.source_id, config.run_number,
              accept.ext_l1id, accept.bcid & 0xFFF, accept.trigger_type & 0xFF,
              config.det_event_type]
    trailer = [STATUS_WORDS, len(data), 0]
    words = [(1, CTRL_BOF)] + [(0, w) for w in header + status + data + trailer] + [(1, CTRL_EOF)]
    return words


def process_event(accept, link_objects, copy_states, config):
    """Run one event through selector, router, engines and builder.

    link_objects is 16 (clusters, tracks) pairs as sent; copy_states is 16
    (copy A, copy B) pairs of outcomes or Copy values.
    """
    results = [select_link(link, clusters, tracks, *copy_states[link])
               for link, (clusters, tracks) in enumerate(link_objects)]
    stages = route(results, config)
    regions = [run_engine(stage, config) for stage in stages]
    fragment = build_fragment(accept, results, regions, config)
    return EventResult(accept, fragment, [r.cycles for r in regions], regions, results)


# Whole-event reference for the regional linking check

def whole_event_links(results, config):
    clusters = []
    tracks = []
    for result in results:
        for position, cluster in enumerate(result.clusters):
            clusters.append(Staged(0, 1, key(result.link, position), cluster.quality, cluster.em,
                                   0, cluster.energy, cluster.eta, cluster.phi))
        base = len(result.clusters)
        for index, track in enumerate(result.tracks):
            tracks.append(Staged(1, 1, key(result.link, base + index), track.quality,
                                 track.negative, track.phi, track.pt, track.eta,
                                 project(track, config.bend)))
    links = link_tracks(tracks, clusters, config)
    for track in tracks:
        links.setdefault(track.key, None)
    collected = {c.key: [] for c in clusters}
    for track_key, cluster_key in links.items():
        if cluster_key is not None:
            collected[cluster_key].append(track_key)
    return links, {k: sorted(v) for k, v in collected.items()}


def regional_mismatches(event, config):
    """Core objects whose regional result differs from whole-event linking."""
    whole_links, collected = whole_event_links(event.links, config)
    problems = []
    for region in event.regions:
        if region.stage.overflow:
            continue
        for track_key, cluster_key in region.links.items():
            if whole_links.get(track_key) != cluster_key:
                problems.append(("track", region.region, track_key, cluster_key,
                                 whole_links.get(track_key)))
        for cluster_key, track_keys in region.accumulated.items():
            if collected.get(cluster_key, []) != track_keys:
                problems.append(("cluster", region.region, cluster_key, track_keys,
                                 collected.get(cluster_key)))
    return problems
