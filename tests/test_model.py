import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.iso_model import TILE_ADDRESS, TOP_ADDRESS, Ambiguous, IsoModel, reset_config  # noqa: E402
from model.isolation import STRIP_BOUNDS, signed10, wrap_dphi  # noqa: E402
from model.stimulus import Stimulus, candidate, track  # noqa: E402

DEPTH = 16


def decode(word):
    return {
        "tile": (word >> 58) & 0xF, "slot": (word >> 56) & 3, "present": (word >> 55) & 1,
        "isolated": (word >> 54) & 1, "truncated": (word >> 53) & 1, "type": (word >> 51) & 3,
        "pt": (word >> 37) & 0x3FFF, "eta": signed10(word >> 27), "phi": signed10(word >> 17), "sum": word & 0xFFFF,
    }


def run(objects, writes=(), headers=(30, 30)):
    stimulus = Stimulus()
    for link, cycle, tile, name, value in writes:
        if tile == "all":
            stimulus.write_all(link, cycle, TILE_ADDRESS[name], value)
        else:
            stimulus.write(link, cycle, tile, TILE_ADDRESS[name], value)
    last = stimulus.event(headers[0], headers[1], objects)
    return IsoModel(DEPTH).run(stimulus.cycles(last + 400))


def result(outcome, tile, slot=0, frame=0):
    words = outcome.frames[frame].words
    return decode(words[1 + 4 * tile + slot])


# CONE

def test_single_track_in_and_out_of_cone():
    # deta 9 and dphi 48 give 81 + 2304 = 2385, inside the reset outer radius of 2391
    inside = run([candidate(400, 10, 0), track(50, 19, 48)])
    assert result(inside, 8)["sum"] == 50
    assert result(inside, 8)["isolated"] == 1

    # deta 10 and dphi 48 give 2404, outside
    outside = run([candidate(400, 10, 0), track(50, 20, 48)])
    assert result(outside, 8)["sum"] == 0
    assert result(outside, 8)["present"] == 1


def test_wrap_at_plus_511_and_minus_512():
    assert wrap_dphi(-512, 511) == 1
    assert wrap_dphi(511, -512) == -1
    objects = [
        candidate(400, 10, 511), track(30, 10, -512), track(40, 10, -450), track(1000, 10, -449),
        candidate(400, -290, -512, 1), track(25, -290, 511),
    ]
    outcome = run(objects)
    # -450 is 63 away, in the window but outside the cone, and -449 is 64 away, outside the window
    assert result(outcome, 8)["sum"] == 30
    assert len(outcome.frames[0].event.tiles[8].results[0].window) == 2
    assert result(outcome, 2)["sum"] == 25


def test_deta_saturates_at_63():
    # deta 97 counts as 63, so dr2 is 3969 at dphi 0 and 3970 at dphi 1
    writes = [(0, 24, 8, "OUTER_R2", 3969)]
    outcome = run([candidate(400, 0, 0), track(7, 97, 0), track(100, 97, 1)], writes)
    assert result(outcome, 8)["sum"] == 7


def test_truncation_at_2d_plus_1():
    writes = [(0, 24, "all", "OUTER_R2", 8191)]
    phis = [451 + 3 * j for j in range(2 * DEPTH + 1)]
    etas = [-25, 24, 73]

    def tracks(count):
        chosen = []
        for j in range(count):
            pt = 1000 if j == 2 * DEPTH else 1
            chosen.append(track(pt, etas[j % 3], phis[j]))
        return chosen

    # the track at 547 wraps to -477 and is last in circular order from 437
    over = run([candidate(16383, 24, 500)] + tracks(2 * DEPTH + 1), writes)
    assert result(over, 8)["truncated"] == 1
    assert result(over, 8)["sum"] == 2 * DEPTH

    exact = run([candidate(16383, 24, 500)] + tracks(2 * DEPTH), writes)
    assert result(exact, 8)["truncated"] == 0
    assert result(exact, 8)["sum"] == 2 * DEPTH


# CAPTURE

def test_strip_bounds():
    assert STRIP_BOUNDS == [-391, -342, -293, -244, -196, -147, -98, -49, 0, 49, 98, 147, 196, 244, 293, 342, 391]
    assert signed10(reset_config(15)["ETA_HI"]) == 391
    assert signed10(reset_config(3)["ETA_HI"]) == -197
    assert signed10(reset_config(0)["ETA_LO"]) == -391

    objects = [candidate(100, -147, 0), candidate(200, -148, 0), candidate(300, -391, 0), candidate(400, 391, 0),
               candidate(500, -392, 100), candidate(600, 392, 100)]
    outcome = run(objects)
    assert result(outcome, 5)["pt"] == 100
    assert result(outcome, 4)["pt"] == 200
    assert result(outcome, 0)["pt"] == 300
    assert result(outcome, 15)["pt"] == 400
    present = [result(outcome, k, slot) for k in range(16) for slot in range(4)]
    assert sum(r["present"] for r in present) == 4


# DECISION

def test_decision_at_equality():
    # sum * 256 = 25600 = 400 * 64
    equal = run([candidate(400, 10, 0, 2), track(100, 10, 10)])
    assert result(equal, 8)["sum"] == 100
    assert result(equal, 8)["isolated"] == 1

    above = run([candidate(400, 10, 0, 2), track(101, 10, 10)])
    assert result(above, 8)["isolated"] == 0


# CONFIGURATION TIMING

def test_write_before_and_after_the_later_header():
    stimulus = Stimulus()
    objects = [candidate(400, 10, 0), track(20, 10, 10)]

    # data word at 36, after link 0's header at 30 but before link 1's at 38
    stimulus.write(1, 35, 8, TILE_ADDRESS["RATIO0"], 0)
    first = stimulus.event(30, 38, objects)

    # data word at 162, while the first event's link 1 frame is still arriving
    stimulus.write(0, 161, 8, TILE_ADDRESS["RATIO0"], 255)
    second = stimulus.event(180, 188, objects)
    outcome = IsoModel(DEPTH).run(stimulus.cycles(second + 400))

    assert [f.last_word for f in outcome.frames] == [first, second]
    assert result(outcome, 8, frame=0)["isolated"] == 0
    assert result(outcome, 8, frame=1)["isolated"] == 1


# RESET

def test_first_word_accepted_at_r_plus_19():
    stimulus = Stimulus(reset_cycles=4)
    stimulus.event(21, 22, [candidate(400, 10, 0)])
    early = IsoModel(DEPTH).run(stimulus.cycles(400))
    assert early.frames == []

    stimulus = Stimulus(reset_cycles=4)
    last = stimulus.event(22, 22, [candidate(400, 10, 0)])
    late = IsoModel(DEPTH).run(stimulus.cycles(400))
    assert [f.last_word for f in late.frames] == [last]
    assert late.frames[0].header_cycle == last + 60 + 4 * DEPTH


# OUTPUT IN FLIGHT AT A RESET

def run_with_reset(offset, reads=(), length=1):
    # offsets count from the header of the only event
    stimulus = Stimulus()
    last = stimulus.event(330, 330, [candidate(400, 10, 0), track(50, 19, 48)])
    header = last + 60 + 4 * DEPTH
    for link, data_offset, tile, name in reads:
        if tile == "top":
            stimulus.read_top(link, header + data_offset - 1, TOP_ADDRESS[name])
        else:
            stimulus.read(link, header + data_offset - 1, tile, TILE_ADDRESS[name])
    stimulus.reset(header + offset, length)
    outcome = IsoModel(DEPTH).run(stimulus.cycles(header + offset + 400))
    return last, header, outcome


def test_frame_left_before_the_reset_is_kept():
    last, header, outcome = run_with_reset(65)
    assert [f.last_word for f in outcome.frames] == [last]
    assert outcome.cut_frames == []


def test_frame_under_the_reset_is_expected_nowhere():
    for offset in (64, 30, 0):
        last, header, outcome = run_with_reset(offset, length=3)
        assert outcome.frames == []
        assert [f.last_word for f in outcome.cut_frames] == [last]


def test_event_from_the_edge_after_the_reset_is_discarded():
    for offset in (-1, -2, -80):
        last, header, outcome = run_with_reset(offset)
        assert outcome.frames == [] and outcome.cut_frames == []
        assert [e.discarded for e in outcome.events] == [True]


def test_replies_that_cannot_leave_before_the_reset_vanish():
    # a reply from tile 15 needs at least 48 cycles, and none leaves inside the frame
    reads = [(0, -400, 3, "RATIO0"), (1, -2, 15, "RATIO1"), (0, 5, "top", "SCRATCH")]
    last, header, outcome = run_with_reset(45, reads)
    assert [(r.tile, r.addr) for r in outcome.replies] == [(3, TILE_ADDRESS["RATIO0"])]
    assert sum(r.vanished for r in outcome.reads) == 2
    assert outcome.cut_frames and not outcome.frames


def test_reply_that_may_leave_before_the_reset_is_refused():
    with pytest.raises(Ambiguous):
        run_with_reset(65, [(1, -20, 0, "RATIO1")])


def test_reply_from_the_far_end_of_the_column_is_still_on_its_way():
    last, header, outcome = run_with_reset(-2, [(0, -40, 15, "ETA_LO")])
    assert outcome.replies == [] and outcome.reads[0].vanished
    with pytest.raises(Ambiguous):
        run_with_reset(-2, [(0, -40, 5, "ETA_LO")])


# REPLIES HELD BY AN OUTPUT FRAME

def run_reads_after_header(reads):
    # offsets count from the output header of the only event to each read's data word
    stimulus = Stimulus()
    last = stimulus.event(30, 30, [candidate(400, 10, 0)])
    header = last + 60 + 4 * DEPTH
    for link, data_offset, tile, name in reads:
        if tile == "top":
            stimulus.read_top(link, header + data_offset - 1, TOP_ADDRESS[name])
        else:
            stimulus.read(link, header + data_offset - 1, tile, TILE_ADDRESS[name])
    return IsoModel(DEPTH).run(stimulus.cycles(header + 400))


def test_third_read_inside_the_frame_is_dropped_in_every_tile():
    for tile in (0, 5, 15):
        outcome = run_reads_after_header([(0, 5, tile, "RATIO0"), (1, 5, tile, "INNER_R2"), (0, 10, tile, "RATIO1")])
        assert [r.dropped for r in outcome.reads] == [False, False, True]
        assert len(outcome.replies) == 2


def test_hold_ends_at_h_plus_10_beyond_tile_3():
    # a third read at H + 11 may or may not find the queue full in tile 5, and is dropped in tile 2 up to H + 20
    with pytest.raises(Ambiguous):
        run_reads_after_header([(0, 5, 5, "RATIO0"), (1, 5, 5, "INNER_R2"), (0, 11, 5, "RATIO1")])
    outcome = run_reads_after_header([(0, 5, 2, "RATIO0"), (1, 5, 2, "INNER_R2"), (0, 20, 2, "RATIO1")])
    assert [r.dropped for r in outcome.reads] == [False, False, True]
