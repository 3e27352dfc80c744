import re
from dataclasses import dataclass, field
from pathlib import Path

from model.isolation import (KIND_RESERVED, KIND_TRACK, MAX_CANDIDATES, MAX_TRACKS, STRIP_BOUNDS,
                             TILES, decode_object, frame_results, isolate, signed10)

SLOTS = 128
RESET_HOLD = 18
HEADER_SPACING = 150
LINK_SKEW = 8
FRAME_WORDS = 65
COUNTER_SETTLE = 200
REPLY_WINDOW = 200
COUNTER_LIMIT = 0xFFFF

# Output after the first low sample e of a reset: words up to edge e leave as usual, nothing from e + 1 on.
RESET_IN_FLIGHT = 1

# Capture of a cancelled event is certain only for slot pairs this many cycles before the cancel.
CANCEL_CAPTURE_MARGIN = 16

# A reply is known to be still waiting when its read and the next read both land in this span after an output header.
# The span is longer for the top and the tiles next to it.
BLOCKED_FIRST = 5
BLOCKED_LAST = 10
BLOCKED_LAST_NEAR = 20
NEAR_TILES = 4

# A read's data word is sampled into the top, its command climbs the lane one tile a cycle, and the reply comes
# down the result chain through two flops a tile to the output flop. No reply can leave sooner than this.
TOP_REPLY_FLOOR = 1


def reply_floor(read):
    return TOP_REPLY_FLOOR if read.top else 3 + 3 * read.tile


PACKAGE_SOURCE = Path(__file__).resolve().parent.parent / "rtl" / "iso_pkg.sv"


def default_window_depth(source=PACKAGE_SOURCE):
    """The window depth of the RTL, from the shared package."""
    text = Path(source).read_text()
    match = re.search(r"localparam\s+int\s+TILE_WINDOW_DEPTH\s*=\s*(\d+)", text)
    if not match:
        raise ValueError(f"no TILE_WINDOW_DEPTH in {source}")
    return int(match.group(1))


def latency(depth):
    return 60 + 4 * depth


# REGISTERS

TILE_CONFIG = {0x00: ("ETA_LO", 10), 0x01: ("ETA_HI", 10), 0x02: ("INNER_R2", 13), 0x03: ("OUTER_R2", 13),
               0x04: ("RATIO0", 8), 0x05: ("RATIO1", 8), 0x06: ("RATIO2", 8), 0x07: ("RATIO3", 8)}
TILE_COUNTERS = {0x10: "TRACK_DROPS", 0x11: "CAND_DROPS", 0x12: "TRUNCATED", 0x13: "READ_DROPS", 0x14: "EVENTS"}
TOP_SCRATCH = 0x00
TOP_COUNTERS = {0x10: "LINK0_BAD_FRAMES", 0x11: "LINK1_BAD_FRAMES", 0x12: "CANCELLED", 0x13: "BAD_PACKETS",
                0x14: "READ_DROPS", 0x15: "EVENTS"}
TILE_ADDRESS = {name: addr for addr, (name, _) in TILE_CONFIG.items()}
TILE_ADDRESS.update({name: addr for addr, name in TILE_COUNTERS.items()})
TOP_ADDRESS = {name: addr for addr, name in TOP_COUNTERS.items()}
TOP_ADDRESS["SCRATCH"] = TOP_SCRATCH

OP_WRITE, OP_READ = 0, 1
TARGET_TILE, TARGET_ALL, TARGET_TOP = 0, 1, 2


def reset_config(k):
    high = STRIP_BOUNDS[k + 1] - 1 if k < TILES - 1 else STRIP_BOUNDS[TILES]
    values = {"ETA_LO": STRIP_BOUNDS[k] & 0x3FF, "ETA_HI": high & 0x3FF, "INNER_R2": 0, "OUTER_R2": 2391}
    values.update({"RATIO%d" % t: 64 for t in range(4)})
    return values


def config_view(raw):
    view = dict(raw)
    view["ETA_LO"] = signed10(raw["ETA_LO"])
    view["ETA_HI"] = signed10(raw["ETA_HI"])
    return view


def reply_word(tile, top, addr, data):
    return 2 << 62 | tile << 58 | int(top) << 57 | addr << 40 | (data & 0xFFFFFFFF)


def header_word(bx0, bx1):
    return (bx1 & 0xFFF) << 12 | (bx0 & 0xFFF)


# PORT VALUES

@dataclass(frozen=True)
class Cycle:
    rst_n: int = 1
    valid0: int = 0
    soe0: int = 0
    data0: int = 0
    valid1: int = 0
    soe1: int = 0
    data1: int = 0

    def link(self, index):
        if index == 0:
            return self.valid0, self.soe0, self.data0
        return self.valid1, self.soe1, self.data1


# RESULTS

class Ambiguous(Exception):
    pass


@dataclass
class Frame:
    event: "Event"
    last_word: int
    header_cycle: int
    words: list


@dataclass
class Read:
    cycle: int
    link: int
    top: bool
    tile: int
    addr: int
    epoch: int
    value: int = None
    counter: tuple = None
    dropped: bool = False
    deadline: int = None
    word: int = None
    ambiguous: bool = False
    vanished: bool = False


@dataclass
class Event:
    epoch: int
    headers: dict = field(default_factory=dict)
    slots: tuple = field(default_factory=lambda: ({}, {}))
    done: set = field(default_factory=set)
    start: int = None
    config: list = None
    last_word: int = None
    closed: int = None
    cancelled: bool = False
    cancel_reason: str = ""
    tiles: list = None
    captured_tracks: list = None
    captured_candidates: list = None
    track_drops: list = None
    candidate_drops: list = None
    discarded: bool = False
    cut: bool = False

    def pairs(self):
        for index in range(1, SLOTS + 1):
            if index in self.slots[0] and index in self.slots[1]:
                yield index, self.slots[0][index], self.slots[1][index]


@dataclass
class Increment:
    first: int
    last: int
    certain: bool = True


@dataclass
class Outcome:
    depth: int
    latency: int
    cycles: int
    frames: list
    replies: list
    reads: list
    events: list
    resets: list
    counters: dict
    problems: list
    cut_frames: list = field(default_factory=list)

    def final_counter(self, key):
        epoch = len(self.resets)
        return min(sum(1 for inc in self.counters.get((epoch,) + key, []) if inc.certain), COUNTER_LIMIT)


# LINK RECEIVER

SYNC, IDLE, PACKET, FRAME = "sync", "idle", "packet", "frame"


@dataclass
class LinkStep:
    header: int = None
    slot: tuple = None
    error: str = None
    done: bool = False
    command: tuple = None
    bad_packet: bool = False


class LinkReceiver:
    def __init__(self, index):
        self.index = index
        self.clear()

    def clear(self):
        self.state = SYNC
        self.frame_start = None
        self.previous_header = None
        self.previous_valid = True
        self.packet_header = None

    def take_header(self, step, cycle, data):
        early = self.previous_header is not None and cycle - self.previous_header < HEADER_SPACING
        self.previous_header = cycle
        if early:
            step.error = "early"
            self.state = SYNC
        else:
            step.header = data & 0xFFF
            self.state = FRAME
            self.frame_start = cycle

    def step(self, cycle, valid, soe, data):
        step = LinkStep()
        kind = (data >> 62) & 3
        if self.state == FRAME:
            index = cycle - self.frame_start
            if index <= SLOTS:
                if not valid or soe:
                    step.error = "short"
                    self.state = SYNC
                else:
                    step.slot = (index, data)
            elif valid:
                step.error = "long"
                self.state = SYNC
            else:
                step.done = True
                self.state = IDLE
        elif self.state == PACKET:
            if valid and soe:
                step.bad_packet = True
                self.take_header(step, cycle, data)
            elif valid:
                step.command = (self.packet_header, data)
                self.state = IDLE
            else:
                step.bad_packet = True
                self.state = IDLE
        elif self.state == IDLE:
            if valid and soe:
                self.take_header(step, cycle, data)
            elif valid and kind == KIND_RESERVED and not self.previous_valid:
                self.packet_header = data
                self.state = PACKET
            elif valid:
                step.bad_packet = True
                self.state = SYNC
        else:
            if valid and soe:
                self.take_header(step, cycle, data)
            elif not valid:
                self.state = IDLE
        self.previous_valid = bool(valid)
        return step


# BLOCK

class IsoModel:
    def __init__(self, depth=None):
        self.depth = default_window_depth() if depth is None else depth
        self.latency = latency(self.depth)

    def run(self, cycles, strict=True):
        if not cycles or cycles[0].rst_n:
            raise ValueError("the stimulus must start with rst_n low")
        self.problems = []
        self.links = [LinkReceiver(0), LinkReceiver(1)]
        self.counters = {}
        self.reads = []
        self.events = []
        self.resets = []
        self.epoch = 0
        self.reset_until = -1
        self.open = None
        self.writes_this_cycle = False

        for cycle, ports in enumerate(cycles):
            if not ports.rst_n:
                self.enter_reset(cycle)
                continue
            if cycle <= self.reset_until:
                continue
            self.clock(cycle, ports)

        frames, cut_frames = self.schedule_frames()
        replies = self.answer_reads(frames, cut_frames)
        outcome = Outcome(self.depth, self.latency, len(cycles), frames, replies, self.reads, self.events,
                          self.resets, self.counters, self.problems, cut_frames)
        if strict and self.problems:
            raise Ambiguous("\n".join(self.problems))
        return outcome

    def problem(self, cycle, text):
        self.problems.append("cycle %d: %s" % (cycle, text))

    # RESET

    def enter_reset(self, cycle):
        if cycle > self.reset_until:
            self.resets.append(cycle)
            self.epoch += 1
        self.reset_until = cycle + RESET_HOLD
        for link in self.links:
            link.clear()
        self.open = None
        self.shadow = [reset_config(k) for k in range(TILES)]
        self.scratch = 0

    # COUNTERS

    def count(self, key, first, last=None, certain=True):
        self.counters.setdefault((self.epoch,) + key, []).append(
            Increment(first, first if last is None else last, certain))

    # ONE CYCLE

    def clock(self, cycle, ports):
        steps = [link.step(cycle, *ports.link(link.index)) for link in self.links]
        self.writes_this_cycle = False

        errors = [index for index, step in enumerate(steps) if step.error]
        for index in errors:
            self.count(("top", "LINK%d_BAD_FRAMES" % index), cycle)
        headers = [(index, step.header) for index, step in enumerate(steps) if step.header is not None]

        event = self.open
        timeout = False
        if event is not None and len(event.headers) == 1:
            first_cycle = next(iter(event.headers.values()))[0]
            if cycle - first_cycle > LINK_SKEW:
                timeout = True

        if headers and event is None:
            event = Event(self.epoch)
            self.events.append(event)
        for index, bx in headers:
            if index in event.headers:
                self.problem(cycle, "link %d header while its event is still open" % index)
            event.headers[index] = (cycle, bx)
        for index, step in enumerate(steps):
            if step.slot is not None and event is not None:
                event.slots[index][step.slot[0]] = (step.slot[1], cycle)
        self.open = event

        if errors or timeout:
            if event is None:
                event = Event(self.epoch)
                self.events.append(event)
            reasons = ["link %d %s" % (index, steps[index].error) for index in errors]
            self.cancel(event, cycle, ", ".join(reasons) or "missing header")
        elif event is not None:
            if len(event.headers) == 2 and event.start is None:
                event.start = max(t for t, _ in event.headers.values())
                event.config = [config_view(values) for values in self.shadow]
            for index, step in enumerate(steps):
                if step.done:
                    event.done.add(index)
            if len(event.done) == 2:
                self.close(event, cycle)

        for index, step in enumerate(steps):
            if step.bad_packet:
                self.count(("top", "BAD_PACKETS"), cycle)
            if step.command is not None:
                self.command(cycle, index, *step.command)

        if self.open is not None and self.open.start == cycle and self.writes_this_cycle:
            self.problem(cycle, "configuration write in the cycle of an event's later header")

    def cancel(self, event, cycle, reason):
        event.cancelled = True
        event.cancel_reason = reason
        event.closed = cycle
        self.count(("top", "CANCELLED"), cycle)
        # Only a link inside a frame (a header of this cycle included) is cut. A link between frames keeps its state,
        # so a packet on it goes on.
        for link in self.links:
            if link.state == FRAME:
                link.state = SYNC
        if event.config is not None:
            self.capture(event, cycle)
        self.open = None

    def close(self, event, cycle):
        event.closed = cycle
        event.last_word = event.start + SLOTS
        self.capture(event, cycle)
        configs = [dict(c) for c in event.config]
        event.tiles = isolate(event.captured_tracks, event.captured_candidates, configs, self.depth)

        # The drop flag comes from this event's capture alone, so a saturated counter does not hide it.
        for tile in event.tiles:
            tile.dropped = event.track_drops[tile.tile] + event.candidate_drops[tile.tile] > 0

        self.count(("top", "EVENTS"), event.last_word, cycle)
        for tile in event.tiles:
            self.count(("tile", tile.tile, "EVENTS"), event.last_word, cycle)
            for result in tile.results:
                if result.truncated:
                    self.count(("tile", tile.tile, "TRUNCATED"), event.last_word, cycle)
        self.open = None

    # CAPTURE

    def capture(self, event, cycle):
        tracks = [[] for _ in range(TILES)]
        candidates = [[] for _ in range(TILES)]
        event.track_drops = [0] * TILES
        event.candidate_drops = [0] * TILES
        for index, slot0, slot1 in event.pairs():
            arrival = max(slot0[1], slot1[1])
            certain = not event.cancelled or arrival <= cycle - CANCEL_CAPTURE_MARGIN
            for word, _ in (slot0, slot1):
                obj = decode_object(word)
                if obj is None:
                    continue
                for k in range(TILES):
                    bounds = event.config[k]
                    if not bounds["ETA_LO"] <= obj.eta <= bounds["ETA_HI"]:
                        continue
                    is_track = (word >> 62) & 3 == KIND_TRACK
                    kept = tracks[k] if is_track else candidates[k]
                    limit = MAX_TRACKS if is_track else MAX_CANDIDATES
                    if len(kept) < limit:
                        kept.append(obj)
                    else:
                        name = "TRACK_DROPS" if is_track else "CAND_DROPS"
                        self.count(("tile", k, name), arrival, cycle, certain)
                        if is_track:
                            event.track_drops[k] += 1
                        else:
                            event.candidate_drops[k] += 1
        event.captured_tracks = tracks
        event.captured_candidates = candidates

    # CONFIGURATION PACKETS

    def command(self, cycle, link, header, data):
        op = (header >> 60) & 3
        target = (header >> 58) & 3
        tile = (header >> 54) & 0xF
        addr = (header >> 40) & 0xFF
        value = data & 0xFFFF
        if op > OP_READ or target == 3 or (op == OP_READ and target == TARGET_ALL):
            self.count(("top", "BAD_PACKETS"), cycle)
            return
        if op == OP_WRITE:
            if target == TARGET_TOP:
                if addr == TOP_SCRATCH:
                    self.scratch = value
                return
            for k in (range(TILES) if target == TARGET_ALL else [tile]):
                if addr in TILE_CONFIG:
                    name, bits = TILE_CONFIG[addr]
                    self.shadow[k][name] = value & ((1 << bits) - 1)
                    self.writes_this_cycle = True
            return
        read = Read(cycle, link, target == TARGET_TOP, 0 if target == TARGET_TOP else tile, addr, self.epoch)
        if read.top:
            if addr == TOP_SCRATCH:
                read.value = self.scratch
            elif addr in TOP_COUNTERS:
                read.counter = ("top", TOP_COUNTERS[addr])
            else:
                read.value = 0
        else:
            if addr in TILE_CONFIG:
                read.value = self.shadow[tile][TILE_CONFIG[addr][0]]
            elif addr in TILE_COUNTERS:
                read.counter = ("tile", tile, TILE_COUNTERS[addr])
            else:
                read.value = 0
        self.reads.append(read)

    # OUTPUT FRAMES

    def schedule_frames(self):
        # A frame that a reset cuts short is kept out of the expected words, because the case files hold whole
        # frames only. The testbench ignores a frame that overlaps a reset.
        frames = []
        cut_frames = []
        for event in self.events:
            if event.cancelled or event.tiles is None:
                continue
            header_cycle = event.last_word + self.latency
            words = [header_word(event.headers[0][1], event.headers[1][1])] + frame_results(event.tiles)
            frame = Frame(event, event.last_word, header_cycle, words)
            later_resets = [e for e in self.resets if e > event.closed]
            if later_resets:
                start = later_resets[0]
                if header_cycle >= start + RESET_IN_FLIGHT:
                    event.discarded = True
                    continue
                if header_cycle + FRAME_WORDS - 1 >= start:
                    event.cut = True
                    cut_frames.append(frame)
                    continue
            frames.append(frame)
        return frames, cut_frames

    # READS AND REPLIES

    def deadline(self, frames, cycle):
        limit = cycle + REPLY_WINDOW
        while True:
            busy = sum(1 for f in frames if f.header_cycle <= limit and f.header_cycle + FRAME_WORDS - 1 >= cycle)
            extended = cycle + REPLY_WINDOW + FRAME_WORDS * busy
            if extended == limit:
                return limit
            limit = extended

    def earliest_reply(self, frames, read):
        # Replies never leave inside a frame, including one that a reset cuts short before its end.
        cycle = read.cycle + reply_floor(read)
        moved = True
        while moved:
            moved = False
            for frame in frames:
                if frame.header_cycle <= cycle <= frame.header_cycle + FRAME_WORDS - 1:
                    cycle = frame.header_cycle + FRAME_WORDS
                    moved = True
        return cycle

    def blocked(self, frames, earlier, later, read):
        last = BLOCKED_LAST_NEAR if read.top or read.tile < NEAR_TILES else BLOCKED_LAST
        return any(f.header_cycle + BLOCKED_FIRST <= earlier and later <= f.header_cycle + last for f in frames)

    def counter_value(self, read):
        increments = self.counters.get((read.epoch,) + read.counter, [])
        settled = sum(1 for inc in increments if inc.certain and inc.last <= read.cycle - COUNTER_SETTLE)
        possible = sum(1 for inc in increments if inc.first <= read.cycle)
        settled = min(settled, COUNTER_LIMIT)
        if settled != min(possible, COUNTER_LIMIT):
            read.ambiguous = True
            self.problem(read.cycle, "read of %s on link %d may see %d to %d"
                         % ("/".join(map(str, read.counter)), read.link, settled, possible))
        return settled

    def answer_reads(self, frames, cut_frames):
        replies = []
        answered = {}
        occupied = sorted(frames + cut_frames, key=lambda f: f.header_cycle)
        for read in sorted(self.reads, key=lambda r: (r.cycle, r.link)):
            target = (read.epoch, read.top, read.tile)
            read.deadline = self.deadline(occupied, read.cycle)
            waiting = [r for r in answered.get(target, []) if r.deadline >= read.cycle]
            if len(waiting) >= 2:
                held = [r for r in waiting if self.blocked(frames, r.cycle, read.cycle, read)]
                if len(held) >= 2:
                    read.dropped = True
                    self.epoch_count(read, ("top", "READ_DROPS") if read.top else ("tile", read.tile, "READ_DROPS"))
                    continue
                self.problem(read.cycle, "read on link %d to %s may find its reply queue full"
                             % (read.link, "the top" if read.top else "tile %d" % read.tile))
            answered.setdefault(target, []).append(read)
            later_resets = [e for e in self.resets if e > read.cycle]
            if later_resets and read.deadline >= later_resets[0]:
                if self.earliest_reply(occupied, read) >= later_resets[0]:
                    read.vanished = True
                else:
                    self.problem(read.cycle, "reply on link %d may or may not leave before the reset at %d"
                                 % (read.link, later_resets[0]))
                continue
            replies.append(read)

        for read in replies:
            if read.counter is not None:
                read.value = self.counter_value(read)
            read.word = reply_word(read.tile, read.top, read.addr, read.value)
        return replies

    def epoch_count(self, read, key):
        self.counters.setdefault((read.epoch,) + key, []).append(Increment(read.cycle, read.cycle))


def run(cycles, depth=None, strict=True):
    return IsoModel(depth).run(cycles, strict)
