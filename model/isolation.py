import math
from dataclasses import dataclass, field

TILES = 16
MAX_TRACKS = 12
MAX_CANDIDATES = 4
DELTA_LIMIT = 63
SUM_LIMIT = 0xFFFF

KIND_NULL = 0
KIND_TRACK = 1
KIND_CANDIDATE = 2
KIND_RESERVED = 3


def signed10(value):
    value &= 0x3FF
    return value - 1024 if value & 0x200 else value


def strip_bound(k):
    return round((-2.4 + 0.3 * k) * 512 / math.pi)


STRIP_BOUNDS = [strip_bound(k) for k in range(TILES + 1)]


def wrap_dphi(phi_track, phi_candidate):
    return ((phi_track - phi_candidate + 512) % 1024) - 512


# OBJECTS

@dataclass(frozen=True)
class Track:
    pt: int
    eta: int
    phi: int

    def key(self):
        return (self.phi, self.eta, self.pt)


@dataclass(frozen=True)
class Candidate:
    pt: int
    eta: int
    phi: int
    type: int

    def key(self):
        return (self.phi, self.eta, self.pt, self.type)


def decode_object(word):
    kind = (word >> 62) & 3
    obj_type = (word >> 34) & 3
    pt = (word >> 20) & 0x3FFF
    eta = signed10(word >> 10)
    phi = signed10(word)
    if kind == KIND_TRACK:
        return Track(pt, eta, phi)
    if kind == KIND_CANDIDATE:
        return Candidate(pt, eta, phi, obj_type)
    return None


def encode_object(kind, pt=0, eta=0, phi=0, obj_type=0, junk=0):
    return ((kind & 3) << 62 | (junk & ((1 << 26) - 1)) << 36 | (obj_type & 3) << 34
            | (pt & 0x3FFF) << 20 | (eta & 0x3FF) << 10 | (phi & 0x3FF))


# CONE SUM AND DECISION

@dataclass
class CandidateResult:
    candidate: Candidate
    slot: int
    window: list = field(default_factory=list)
    considered: list = field(default_factory=list)
    in_cone: list = field(default_factory=list)
    window_start: int = 0
    sum: int = 0
    truncated: bool = False
    isolated: bool = False
    wraps: bool = False


def window_rank(track, candidate):
    return ((track.phi - candidate.phi + DELTA_LIMIT) % 1024, track.eta, track.pt)


def cone_delta_r2(track, candidate):
    adeta = min(abs(track.eta - candidate.eta), DELTA_LIMIT)
    adphi = min(abs(wrap_dphi(track.phi, candidate.phi)), DELTA_LIMIT)
    return adeta * adeta + adphi * adphi


def window_start(track_list, candidate):
    low = signed10(candidate.phi - DELTA_LIMIT)
    for position, track in enumerate(track_list):
        if track.phi >= low:
            return position
    return len(track_list)


def evaluate_candidate(candidate, slot, track_list, config, depth):
    result = CandidateResult(candidate, slot)
    result.window = sorted((t for t in track_list if abs(wrap_dphi(t.phi, candidate.phi)) <= DELTA_LIMIT),
                           key=lambda t: window_rank(t, candidate))
    result.window_start = window_start(track_list, candidate)
    result.considered = result.window[:2 * depth]
    result.truncated = len(result.window) > 2 * depth
    result.wraps = any(abs(t.phi - candidate.phi) > DELTA_LIMIT for t in result.window)
    total = 0
    for track in result.considered:
        dr2 = cone_delta_r2(track, candidate)
        if config["INNER_R2"] < dr2 <= config["OUTER_R2"]:
            result.in_cone.append(track)
            total += track.pt
    result.sum = min(total, SUM_LIMIT)
    ratio = config["RATIO%d" % candidate.type]
    result.isolated = result.sum * 256 <= candidate.pt * ratio
    return result


def result_word(tile, slot, result, dropped=False):
    word = 1 << 62 | tile << 58 | slot << 56 | int(dropped) << 16
    if result is None:
        return word
    c = result.candidate
    word |= 1 << 55 | int(result.isolated) << 54 | int(result.truncated) << 53 | c.type << 51
    word |= c.pt << 37 | (c.eta & 0x3FF) << 27 | (c.phi & 0x3FF) << 17 | result.sum
    return word


@dataclass
class TileEvent:
    tile: int
    track_list: list
    candidates: list
    results: list
    dropped: bool = False


def isolate(tracks, candidates, configs, depth):
    tiles = []
    for k in range(TILES):
        track_list = []
        for neighbour in (k - 1, k, k + 1):
            if 0 <= neighbour < TILES:
                track_list.extend(tracks[neighbour])
        track_list.sort(key=Track.key)
        ordered = sorted(candidates[k], key=Candidate.key)
        results = [evaluate_candidate(c, slot, track_list, configs[k], depth) for slot, c in enumerate(ordered)]
        tiles.append(TileEvent(k, track_list, ordered, results))
    return tiles


def frame_results(tiles):
    words = []
    for tile in tiles:
        for slot in range(MAX_CANDIDATES):
            result = tile.results[slot] if slot < len(tile.results) else None
            words.append(result_word(tile.tile, slot, result, tile.dropped))
    return words
