import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.iso_model import (COUNTER_LIMIT, SLOTS, TILE_ADDRESS, TOP_ADDRESS, Ambiguous, IsoModel,  # noqa: E402
                             reset_config)
from model.isolation import STRIP_BOUNDS, TILES, signed10, wrap_dphi  # noqa: E402
from model.stimulus import Stimulus, candidate, track  # noqa: E402

DEPTH = 16


def decode(word):
    return {
        "tile": (word >> 58) & 0xF, "slot": (word >> 56) & 3, "present": (word >> 55) & 1,
        "isolated": (word >> 54) & 1, "truncated": (word >> 53) & 1, "type": (word >> 51) & 3,
        "pt": (word >> 37) & 0x3FFF, "eta": signed10(word >> 27), "phi": signed10(word >> 17),
        "dropped": (word >> 16) & 1, "sum": word & 0xFFFF,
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


# DROP FLAG

def strip_eta(tile, offset=0):
    return STRIP_BOUNDS[tile] + 10 + offset


def tracks_in(tile, count, pt=20):
    return [track(pt, strip_eta(tile, j % 30), -500 + 7 * j) for j in range(count)]


def candidates_in(tile, count):
    return [candidate(500 + j, strip_eta(tile, j), -480 + 40 * j, j % 4) for j in range(count)]


def flags(outcome, frame=0):
    # One flag a tile, which must stand alike in its four words.
    words = outcome.frames[frame].words
    result = []
    for tile in range(TILES):
        seen = {decode(word)["dropped"] for word in words[1 + 4 * tile:5 + 4 * tile]}
        assert len(seen) == 1, (tile, seen)
        result.append(seen.pop())
    return result


def flagged(outcome, frame=0):
    return [tile for tile, flag in enumerate(flags(outcome, frame)) if flag]


def run_events(events, spacing=150, first=30):
    stimulus = Stimulus()
    last = None
    for n, objects in enumerate(events):
        last = stimulus.event(first + spacing * n, first + spacing * n, objects)
    return IsoModel(DEPTH).run(stimulus.cycles(last + 400))


def test_thirteenth_track_flags_only_its_own_tile():
    # Tiles 7 and 9 have tile 8's tracks in their lists, and their words stay clear.
    objects = tracks_in(8, 13) + candidates_in(8, 1) + candidates_in(7, 2) + candidates_in(9, 4)
    outcome = run(objects)
    assert flagged(outcome) == [8]
    assert [result(outcome, 8, slot)["present"] for slot in range(4)] == [1, 0, 0, 0]
    assert [result(outcome, 8, slot)["dropped"] for slot in range(4)] == [1, 1, 1, 1]
    assert len(outcome.frames[0].event.tiles[9].track_list) == 12


def test_twelve_tracks_and_four_candidates_leave_the_flag_clear():
    outcome = run(tracks_in(8, 12) + candidates_in(8, 4))
    assert flagged(outcome) == []


def test_fifth_candidate_flags_its_tile():
    outcome = run(tracks_in(3, 2) + candidates_in(3, 5))
    assert flagged(outcome) == [3]
    assert outcome.frames[0].event.candidate_drops[3] == 1


def test_flag_without_candidates():
    outcome = run(tracks_in(12, 14))
    assert flagged(outcome) == [12]
    assert all(result(outcome, 12, slot)["present"] == 0 for slot in range(4))


def test_drops_in_the_end_tiles_and_in_every_tile():
    outcome = run(tracks_in(0, 13) + candidates_in(15, 5) + candidates_in(1, 4))
    assert flagged(outcome) == [0, 15]

    objects = []
    for tile in range(TILES):
        if tile % 2:
            objects += tracks_in(tile, 13) + candidates_in(tile, 2)
        else:
            objects += tracks_in(tile, 10) + candidates_in(tile, 5)
    assert len(objects) <= 2 * SLOTS
    outcome = run(objects)
    assert flagged(outcome) == list(range(TILES))


def test_drop_in_the_last_slot():
    # The 13th track is slot 128 of link 1, whose header comes later: the event's last input word.
    objects = tracks_in(6, 12) + [None] * (2 * SLOTS - 13) + tracks_in(6, 1)
    stimulus = Stimulus()
    last = stimulus.event(30, 34, objects)
    outcome = IsoModel(DEPTH).run(stimulus.cycles(last + 400))
    assert stimulus.words[(1, last)][1] == objects[-1]
    assert flagged(outcome) == [6]


def test_flag_clears_after_two_events_with_drops():
    events = [tracks_in(5, 13) + candidates_in(5, 1), candidates_in(5, 6), tracks_in(5, 12) + candidates_in(5, 4)]
    outcome = run_events(events)
    assert [flagged(outcome, n) for n in range(3)] == [[5], [5], []]


def test_drop_in_a_cancelled_event_does_not_reach_the_next():
    stimulus = Stimulus()
    first = stimulus.event(30, 30, tracks_in(10, 13))
    stimulus.event(180, 180, tracks_in(10, 20) + candidates_in(10, 6), lengths=(SLOTS - 1, SLOTS))
    last = stimulus.event(330, 330, tracks_in(10, 3) + candidates_in(10, 2))
    outcome = IsoModel(DEPTH).run(stimulus.cycles(last + 400))
    assert [f.last_word for f in outcome.frames] == [first, last]
    assert [e.cancelled for e in outcome.events] == [False, True, False]
    assert outcome.events[1].track_drops[10] == 8
    assert flagged(outcome, 0) == [10] and flagged(outcome, 1) == []


def test_flag_does_not_cross_a_reset():
    # The second event is cut by the reset while it drops, and the one after the reset is clean.
    stimulus = Stimulus()
    first = stimulus.event(30, 30, tracks_in(2, 13))
    stimulus.event(300, 300, tracks_in(2, 30), lengths=(60, 60))
    stimulus.reset(361, 2)
    last = stimulus.event(390, 390, tracks_in(2, 4) + candidates_in(2, 4))
    outcome = IsoModel(DEPTH).run(stimulus.cycles(last + 400))
    assert [f.last_word for f in outcome.frames] == [first, last]
    assert flagged(outcome, 0) == [2] and flagged(outcome, 1) == []


def test_flag_after_track_drops_saturate():
    # 255 tracks and a candidate of tile 8 drop 243 tracks an event, so the counter saturates in the 270th event.
    # The flag still stands in the event after, and the one after that is clean.
    heavy = tracks_in(8, 255) + candidates_in(8, 1)
    events = [heavy] * 271 + [tracks_in(8, 12) + candidates_in(8, 1)]
    outcome = run_events(events)
    drops = [f.event.track_drops[8] for f in outcome.frames]
    assert drops[:271] == [243] * 271 and sum(drops[:270]) >= COUNTER_LIMIT > sum(drops[:269])
    assert outcome.final_counter(("tile", 8, "TRACK_DROPS")) == COUNTER_LIMIT
    assert all(flagged(outcome, n) == [8] for n in range(271))
    assert flagged(outcome, 271) == []


def test_flag_stays_with_its_event_at_depth_20():
    # Events 150 cycles apart at D = 20, drops in tile 13 in every other one.
    stimulus = Stimulus()
    last = None
    for n in range(4):
        objects = tracks_in(13, 13 if n % 2 == 0 else 3) + candidates_in(13, 1)
        last = stimulus.event(30 + 150 * n, 30 + 150 * n, objects)
    outcome = IsoModel(20).run(stimulus.cycles(last + 500))
    assert outcome.latency == 140
    assert [flagged(outcome, n) for n in range(4)] == [[13], [], [13], []]


# PACKETS AROUND A CANCEL

def scratch_after_cancel(offset, failure="long"):
    # Link 1's frame is good, and link 0 fails in cycle c: one slot too many, or no header on link 1 at all. A write
    # of SCRATCH on link 1 has its header at c + offset, and a read of it follows.
    stimulus = Stimulus()
    if failure == "long":
        stimulus.event(38, 30, [], lengths=(SLOTS + 1, SLOTS))
        cancel = 38 + SLOTS + 1
    else:
        stimulus.event(30, None, [])
        cancel = 39
    stimulus.write_top(1, cancel + offset, TOP_ADDRESS["SCRATCH"], 0x5B00 + offset + 2)
    stimulus.read_top(0, cancel + 200, TOP_ADDRESS["SCRATCH"])
    outcome = IsoModel(DEPTH).run(stimulus.cycles(cancel + 500))
    assert [e.cancelled for e in outcome.events] == [True]
    assert outcome.final_counter(("top", "BAD_PACKETS")) == 0
    return [r.value for r in outcome.replies]


@pytest.mark.parametrize("failure", ["long", "lone"])
@pytest.mark.parametrize("offset", [-1, 0, 1])
def test_packet_between_frames_survives_a_cancel(failure, offset):
    assert scratch_after_cancel(offset, failure) == [0x5B00 + offset + 2]

