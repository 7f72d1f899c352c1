"""Karst-ROI reference model."""

from dataclasses import dataclass, field
from typing import Callable, Dict, List, NamedTuple, Optional, Sequence, Tuple

PHI0_TURN = 65536
PHI_TURN = 16384
SLOTS = 4
LAYERS = 4
COUNTER_MASK = 0xFFFF_FFFF
NO_MATCH_RESIDUAL = 0x20

# Revisions, and those that have STATUS[1] hit_drop_seen
REVISIONS = ("base", "eco", "meco")
DROP_FLAG_REVISIONS = ("meco",)


class Transfer(NamedTuple):
    event: int
    word: int
    last: int


class UndeterminedStream(Exception):
    pass


def signed(value: int, bits: int) -> int:
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value: int, bits: int) -> int:
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


# Configuration registers

@dataclass
class Config:
    radius: Tuple[int, ...] = (400, 700, 1000, 1300)
    phi_base: Tuple[int, ...] = (24, 24, 24, 24)
    phi_scale: Tuple[int, ...] = (16, 16, 16, 16)
    z_window: Tuple[int, ...] = (64, 64, 64, 64)
    refit_a: Tuple[int, ...] = (16, 16, 16, 16)
    refit_b: Tuple[int, ...] = (-8, -8, -8, -8)
    min_match: int = 2

    def register_writes(self) -> List[Tuple[int, int]]:
        writes = []
        for layer in range(LAYERS):
            writes.append((0x010 + 4 * layer, self.radius[layer] & 0xFFF))
            writes.append((0x020 + 4 * layer,
                           (self.phi_scale[layer] & 0xFF) << 8 | (self.phi_base[layer] & 0xFF)))
            writes.append((0x030 + 4 * layer, self.z_window[layer] & 0xFF))
            writes.append((0x040 + 4 * layer,
                           (self.refit_b[layer] & 0xFF) << 8 | (self.refit_a[layer] & 0xFF)))
        writes.append((0x050, self.min_match & 0x7))
        return writes


# Word formats

@dataclass
class Track:
    phi0: int
    curv: int
    z0: int
    cot: int
    quality: int

    @classmethod
    def from_word(cls, word: int) -> "Track":
        return cls(phi0=word & 0xFFFF,
                   curv=signed(word >> 16, 14),
                   z0=signed(word >> 30, 12),
                   cot=signed(word >> 42, 14),
                   quality=(word >> 56) & 0xFF)

    def word(self) -> int:
        return ((self.quality & 0xFF) << 56 | (self.cot & 0x3FFF) << 42 | (self.z0 & 0xFFF) << 30
                | (self.curv & 0x3FFF) << 16 | (self.phi0 & 0xFFFF))

    @property
    def is_marker(self) -> bool:
        return self.quality == 0


@dataclass
class Hit:
    phi: int
    z: int
    csize: int
    layer: int
    bin6: Optional[int] = None

    def __post_init__(self):
        if self.bin6 is None:
            self.bin6 = self.phi >> 8

    @classmethod
    def from_word(cls, word: int) -> "Hit":
        return cls(phi=word & 0x3FFF,
                   z=signed(word >> 14, 12),
                   csize=(word >> 26) & 0x3F,
                   layer=(word >> 38) & 0x3,
                   bin6=(word >> 32) & 0x3F)

    def word(self) -> int:
        return ((self.layer & 0x3) << 38 | (self.bin6 & 0x3F) << 32 | (self.csize & 0x3F) << 26
                | (self.z & 0xFFF) << 14 | (self.phi & 0x3FFF))

    @property
    def stored(self) -> int:
        return self.word() & 0xFFFF_FFFF

    @property
    def is_marker(self) -> bool:
        return self.csize == 0


# Projection and windows

def project_phi(phi0: int, curv: int, radius: int) -> int:
    return ((phi0 * 1024 - curv * radius) >> 12) % PHI_TURN


def window_bins(centre: int, half_width: int) -> Tuple[int, int]:
    low = ((centre - half_width) % PHI_TURN) >> 8
    high = ((centre + half_width) % PHI_TURN) >> 8
    return low, high


@dataclass
class LayerWindow:
    phi: int
    z: int
    width: int
    z_width: int
    low: int
    high: int

    @property
    def read_set(self) -> List[Tuple[int, int]]:
        if self.low == self.high:
            return [(0, self.low)]
        return [(0, self.low), (1, self.high)]


def project(track: Track, config: Config, layer: int) -> LayerWindow:
    radius = config.radius[layer]
    phi = project_phi(track.phi0, track.curv, radius)
    z = saturate(track.z0 + ((track.cot * radius) >> 11), 12)
    curvature = min(abs(track.curv), 8191)
    width = min(127, config.phi_base[layer] + ((curvature * config.phi_scale[layer]) >> 10))
    low, high = window_bins(phi, width)
    return LayerWindow(phi, z, width, config.z_window[layer], low, high)


# Window match

class Match(NamedTuple):
    matched: bool
    residual: int


def window_match(candidates: Sequence[Tuple[int, int, int]], centre: int, half_width: int,
                 zc: int, z_width: int) -> Match:
    best = None
    for position, slot, word in candidates:
        dphi = signed((word & 0x3FFF) - centre, 14)
        dz = signed(word >> 14, 12) - zc
        if abs(dphi) > half_width or abs(dz) > z_width:
            continue
        key = (abs(dphi), position, slot)
        if best is None or key < best[0]:
            best = (key, dphi)
    if best is None:
        return Match(False, 0)
    return Match(True, best[1])


def candidates_of(filing: Dict[Tuple[int, int], List[int]], layer: int,
                  bins: Sequence[Tuple[int, int]]) -> List[Tuple[int, int, int]]:
    found = []
    for position, bin6 in bins:
        for slot, word in enumerate(filing.get((layer, bin6), [])):
            found.append((position, slot, word))
    return found


# Refit

def refit(track: Track, m1: int, r1: Sequence[int], config: Config) -> Tuple[int, int]:
    if bin(m1).count("1") < config.min_match:
        return track.phi0, track.curv
    sum_a = sum(config.refit_a[layer] * r1[layer] for layer in range(LAYERS) if m1 >> layer & 1)
    sum_b = sum(config.refit_b[layer] * r1[layer] for layer in range(LAYERS) if m1 >> layer & 1)
    phi0 = (track.phi0 + (sum_a >> 4)) % PHI0_TURN
    curv = saturate(track.curv + (sum_b >> 6), 14)
    return phi0, curv


# One track through both passes

@dataclass
class TrackResult:
    event: int
    track: Track
    windows: List[LayerWindow]
    m1: int
    r1: List[int]
    phi0_new: int
    curv_new: int
    phi2: List[int]
    w2: List[int]
    m2: int
    r2: List[int]
    roi: List[int]
    refined: int


def roi_record(event: int, layer: int, phi2: int, w2: int, zc: int, z_width: int) -> int:
    return ((event & 0xF) << 44 | layer << 42 | phi2 << 28 | (w2 & 0xFF) << 20
            | (zc & 0xFFF) << 8 | (z_width & 0xFF))


def refined_track(event: int, m1: int, track: Track, phi0: int, curv: int,
                  m2: int, r2: Sequence[int]) -> int:
    word = ((event & 0xF) << 92 | m1 << 88 | (track.quality & 0xFF) << 80
            | (track.cot & 0x3FFF) << 66 | (track.z0 & 0xFFF) << 54
            | (curv & 0x3FFF) << 40 | (phi0 & 0xFFFF) << 24)
    for layer in range(LAYERS):
        residual = (r2[layer] & 0x3F) if m2 >> layer & 1 else NO_MATCH_RESIDUAL
        word |= residual << (6 * layer)
    return word


def process_track(event: int, word: int, filing: Dict[Tuple[int, int], List[int]],
                  config: Config) -> TrackResult:
    track = Track.from_word(word)
    windows = [project(track, config, layer) for layer in range(LAYERS)]

    # Pass one
    m1 = 0
    r1 = [0] * LAYERS
    for layer, window in enumerate(windows):
        found = window_match(candidates_of(filing, layer, window.read_set),
                             window.phi, window.width, window.z, window.z_width)
        if found.matched:
            m1 |= 1 << layer
            r1[layer] = found.residual

    phi0_new, curv_new = refit(track, m1, r1, config)

    # Pass two
    m2 = 0
    r2 = [0] * LAYERS
    phi2 = []
    w2 = []
    roi = []
    for layer, window in enumerate(windows):
        centre = project_phi(phi0_new, curv_new, config.radius[layer])
        width = window.width >> 2
        low, high = window_bins(centre, width)
        bins = [(position, bin6) for position, bin6 in window.read_set if bin6 in (low, high)]
        found = window_match(candidates_of(filing, layer, bins),
                             centre, width, window.z, window.z_width)
        if found.matched:
            m2 |= 1 << layer
            r2[layer] = found.residual
        phi2.append(centre)
        w2.append(width)
        roi.append(roi_record(event, layer, centre, width, window.z, window.z_width))

    refined = refined_track(event, m1, track, phi0_new, curv_new, m2, r2)
    return TrackResult(event, track, windows, m1, r1, phi0_new, curv_new,
                       phi2, w2, m2, r2, roi, refined)


# Event numbers
# The ports carry 4-bit event numbers, which the engine extends to 7 bits as it numbers each
# stream's transfers. The model numbers events with unbounded integers, which order them exactly
# where the engine's 7-bit compares do, that is for events less than 64 apart.
TRACK_LEAD_LIMIT = 6
HIT_LEAD_LIMIT = 11
HIT_SKIP_LIMIT = 5
COMPARE_REACH = 64

# Edges from a transfer to the first transfer that its position can stop
# trk_ready counts the track of its own cycle. A hit is numbered at the edge after its
# transfer, and hit_ready is registered from that number, so a hit counts from the third edge.
TRACK_LIMIT_LAG = 1
HIT_LIMIT_LAG = 3


@dataclass
class Positions:
    """Number of the last accepted transfer of each stream, kept through a core reset.

    A stream that has had no transfer yet holds the number of the other stream's first one.
    """
    track: Optional[int] = None
    hit: Optional[int] = None
    track_known: bool = False
    hit_known: bool = False


def step_number(position: int, event: int) -> int:
    return position + ((event - position) & 0xF)


def first_number(reference: int, event: int, stream: str) -> int:
    offset = signed(event - reference, 4)
    if offset == -8:
        raise UndeterminedStream(f"first {stream} of event {event} is eight events from the other "
                                 f"stream's first, event {reference & 0xF}, so its order is not known")
    return reference + offset


def unwrap(tracks: Sequence[Transfer], hits: Sequence[Transfer],
           start: Optional[Positions] = None) -> Tuple[List[int], List[int], Positions]:
    """Number the transfers of both streams from the positions at the start.

    The first transfer of a stream is numbered from the other stream's first by the signed
    4-bit difference. Which of the two comes first changes no difference between numbers.
    """
    positions = Positions(**vars(start)) if start else Positions()
    track_numbers: List[int] = []
    for transfer in tracks:
        if positions.track_known:
            number = step_number(positions.track, transfer.event)
        elif positions.track is not None:
            number = first_number(positions.track, transfer.event, "track")
        else:
            number = transfer.event
        positions.track = number
        positions.track_known = True
        if positions.hit is None:
            positions.hit = number
        track_numbers.append(number)

    hit_numbers: List[int] = []
    for transfer in hits:
        if positions.hit_known:
            number = step_number(positions.hit, transfer.event)
            if number - positions.hit > HIT_SKIP_LIMIT:
                raise UndeterminedStream(f"hit {len(hit_numbers)} of event {transfer.event} skips "
                                         f"{number - positions.hit - 1} events, beyond the skip limit")
        elif positions.hit is not None:
            number = first_number(positions.hit, transfer.event, "hit")
        else:
            number = transfer.event
        positions.hit = number
        positions.hit_known = True
        if positions.track is None:
            positions.track = number
        hit_numbers.append(number)
    return track_numbers, hit_numbers, positions


def limit_taken(numbers: Sequence[int], gaps: Sequence[int], taken: int, offered: int, position: int,
                reference: int, limit: int, lag: int) -> int:
    """Transfers that a port takes of those offered before its advance limit stops it.

    The source offers transfer i gaps[i] edges after it has offered transfer i - 1, and the port
    takes each at once until the limit holds. The transfer at edge t is judged by the number of
    the last transfer taken at an edge up to t - lag, or by position before the first of them,
    against a reference that stays put.
    """
    start = taken
    edges: List[int] = []
    edge = 0
    while taken < offered:
        if taken > start:
            edge += gaps[taken]
        counted = [number for number, at in zip(numbers[start:taken], edges) if at <= edge - lag]
        judged = counted[-1] if counted else position
        if judged - reference >= limit:
            break
        edges.append(edge)
        taken += 1
    return taken


def order_check(track_number: int, hit_number: int):
    if abs(track_number - hit_number) >= COMPARE_REACH:
        raise UndeterminedStream(f"track event {track_number} and hit event {hit_number} are "
                                 f"{COMPARE_REACH} or more apart, beyond the reach of the compare")


# Events on the two streams

@dataclass
class HitEvent:
    number: int
    filing: Dict[Tuple[int, int], List[int]] = field(default_factory=dict)
    hits: int = 0
    drops: int = 0
    closed: bool = False


@dataclass
class TrackEvent:
    number: int
    start: int
    transfers: List[Transfer] = field(default_factory=list)
    closed: bool = False


def file_hits(hits: Sequence[Transfer], numbers: Optional[Sequence[int]] = None) -> List[HitEvent]:
    numbers = numbers if numbers is not None else [transfer.event for transfer in hits]
    events: List[HitEvent] = []
    current: Optional[HitEvent] = None
    for transfer, number in zip(hits, numbers):
        if current is None or current.closed or number != current.number:
            if current is not None:
                current.closed = True
            current = HitEvent(number)
            events.append(current)
        hit = Hit.from_word(transfer.word)
        if not hit.is_marker:
            current.hits += 1
            slots = current.filing.setdefault((hit.layer, hit.bin6), [])
            if len(slots) < SLOTS:
                slots.append(hit.stored)
            else:
                current.drops += 1
        if transfer.last:
            current.closed = True
    return events


def group_tracks(tracks: Sequence[Transfer], numbers: Optional[Sequence[int]] = None) -> List[TrackEvent]:
    numbers = numbers if numbers is not None else [transfer.event for transfer in tracks]
    events: List[TrackEvent] = []
    current: Optional[TrackEvent] = None
    for index, (transfer, number) in enumerate(zip(tracks, numbers)):
        if current is None or current.closed or number != current.number:
            if current is not None:
                current.closed = True
            current = TrackEvent(number, index)
            events.append(current)
        current.transfers.append(transfer)
        if transfer.last:
            current.closed = True
    return events


# Whole streams

@dataclass
class Counters:
    track_count: int = 0
    hit_count: int = 0
    hit_drops: int = 0
    track_drops: int = 0

    def words(self) -> List[int]:
        return [self.track_count & COUNTER_MASK, self.hit_count & COUNTER_MASK,
                self.hit_drops & COUNTER_MASK, self.track_drops & COUNTER_MASK]

    # The count is kept unwrapped, so the flag stays set when HIT_DROPS wraps to 0
    @property
    def hit_drop_seen(self) -> bool:
        return self.hit_drops > 0


def status_value(counters: Counters, revision: str = "base", idle: bool = True) -> int:
    """STATUS as read after the counted transfers, in the given revision."""
    if revision not in REVISIONS:
        raise ValueError(f"unknown revision {revision!r}, expected one of {', '.join(REVISIONS)}")
    flag = counters.hit_drop_seen and revision in DROP_FLAG_REVISIONS
    return int(flag) << 1 | int(idle)


@dataclass
class ModelResult:
    roi: List[int] = field(default_factory=list)
    refined: List[int] = field(default_factory=list)
    counters: Counters = field(default_factory=Counters)
    tracks: List[TrackResult] = field(default_factory=list)
    dropped_events: List[int] = field(default_factory=list)
    skipped_hit_events: List[int] = field(default_factory=list)
    waiting_tracks: int = 0


ConfigSchedule = Callable[[int], Config]


def run(tracks: Sequence[Transfer], hits: Sequence[Transfer],
        config: Optional[Config] = None,
        schedule: Optional[ConfigSchedule] = None,
        numbers: Optional[Tuple[Sequence[int], Sequence[int]]] = None) -> ModelResult:
    """Give the outputs and counters for complete track and hit streams.

    schedule maps a track's index in the track stream to the configuration
    it sees; by default every track sees config. numbers gives the event
    number of every track and hit (from unwrap), by default those of streams
    that start after a full reset.
    """
    if schedule is None:
        fixed = config or Config()
        schedule = lambda index: fixed
    if numbers is None:
        numbers = unwrap(tracks, hits)[:2]
    result = ModelResult()
    hit_events = file_hits(hits, numbers[1])
    result.counters.hit_count = sum(event.hits for event in hit_events)
    result.counters.hit_drops = sum(event.drops for event in hit_events)
    result.counters.track_count = sum(1 for transfer in tracks
                                      if not Track.from_word(transfer.word).is_marker)

    pointer = 0
    waiting = False
    for track_event in group_tracks(tracks, numbers[0]):
        real = [(track_event.start + offset, transfer)
                for offset, transfer in enumerate(track_event.transfers)
                if not Track.from_word(transfer.word).is_marker]
        if waiting:
            result.waiting_tracks += len(real)
            continue

        # Close hit events that the track stream has passed
        while pointer < len(hit_events) and track_event.number > hit_events[pointer].number:
            order_check(track_event.number, hit_events[pointer].number)
            result.skipped_hit_events.append(pointer)
            pointer += 1

        if pointer == len(hit_events):
            waiting = True
            result.waiting_tracks += len(real)
            continue

        current = hit_events[pointer]
        order_check(track_event.number, current.number)
        if current.number == track_event.number:
            if not current.closed:
                waiting = True
                result.waiting_tracks += len(real)
                continue
            for index, transfer in real:
                outcome = process_track(transfer.event, transfer.word, current.filing, schedule(index))
                result.tracks.append(outcome)
                result.roi.extend(outcome.roi)
                result.refined.append(outcome.refined)
            pointer += 1
        else:
            result.dropped_events.append(track_event.start)
            result.counters.track_drops += len(real)
    return result


def format_roi(word: int) -> str:
    return (f"event {word >> 44 & 0xF} layer {word >> 42 & 3} phi2 {word >> 28 & 0x3FFF} "
            f"w2 {word >> 20 & 0xFF} zc {signed(word >> 8, 12)} wz {word & 0xFF}")


def format_refined(word: int) -> str:
    residuals = [word >> (6 * layer) & 0x3F for layer in range(LAYERS)]
    text = " ".join("-" if value == NO_MATCH_RESIDUAL else str(signed(value, 6)) for value in residuals)
    return (f"event {word >> 92 & 0xF} m1 {word >> 88 & 0xF:04b} quality {word >> 80 & 0xFF} "
            f"cot {signed(word >> 66, 14)} z0 {signed(word >> 54, 12)} curv {signed(word >> 40, 14)} "
            f"phi0 {word >> 24 & 0xFFFF} residuals {text}")
