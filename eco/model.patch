diff --git a/model/iso_model.py b/model/iso_model.py
--- a/model/iso_model.py
+++ b/model/iso_model.py
@@ -408,6 +408,11 @@ class IsoModel:
         self.capture(event, cycle)
         configs = [dict(c) for c in event.config]
         event.tiles = isolate(event.captured_tracks, event.captured_candidates, configs, self.depth)
+
+        # The drop flag comes from this event's capture alone, so a saturated counter does not hide it.
+        for tile in event.tiles:
+            tile.dropped = event.track_drops[tile.tile] + event.candidate_drops[tile.tile] > 0
+
         self.count(("top", "EVENTS"), event.last_word, cycle)
         for tile in event.tiles:
             self.count(("tile", tile.tile, "EVENTS"), event.last_word, cycle)
diff --git a/model/isolation.py b/model/isolation.py
--- a/model/isolation.py
+++ b/model/isolation.py
@@ -124,8 +124,8 @@ def evaluate_candidate(candidate, slot, track_list, config, depth):
     return result
 
 
-def result_word(tile, slot, result):
-    word = 1 << 62 | tile << 58 | slot << 56
+def result_word(tile, slot, result, dropped=False):
+    word = 1 << 62 | tile << 58 | slot << 56 | int(dropped) << 16
     if result is None:
         return word
     c = result.candidate
@@ -140,6 +140,7 @@ class TileEvent:
     track_list: list
     candidates: list
     results: list
+    dropped: bool = False
 
 
 def isolate(tracks, candidates, configs, depth):
@@ -160,5 +161,6 @@ def frame_results(tiles):
     words = []
     for tile in tiles:
         for slot in range(MAX_CANDIDATES):
-            words.append(result_word(tile.tile, slot, tile.results[slot] if slot < len(tile.results) else None))
+            result = tile.results[slot] if slot < len(tile.results) else None
+            words.append(result_word(tile.tile, slot, result, tile.dropped))
     return words
diff --git a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -5,8 +5,9 @@ import pytest
 
 sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
 
-from model.iso_model import TILE_ADDRESS, TOP_ADDRESS, Ambiguous, IsoModel, reset_config  # noqa: E402
-from model.isolation import STRIP_BOUNDS, signed10, wrap_dphi  # noqa: E402
+from model.iso_model import (COUNTER_LIMIT, SLOTS, TILE_ADDRESS, TOP_ADDRESS, Ambiguous, IsoModel,  # noqa: E402
+                             reset_config)
+from model.isolation import STRIP_BOUNDS, TILES, signed10, wrap_dphi  # noqa: E402
 from model.stimulus import Stimulus, candidate, track  # noqa: E402
 
 DEPTH = 16
@@ -16,7 +17,8 @@ def decode(word):
     return {
         "tile": (word >> 58) & 0xF, "slot": (word >> 56) & 3, "present": (word >> 55) & 1,
         "isolated": (word >> 54) & 1, "truncated": (word >> 53) & 1, "type": (word >> 51) & 3,
-        "pt": (word >> 37) & 0x3FFF, "eta": signed10(word >> 27), "phi": signed10(word >> 17), "sum": word & 0xFFFF,
+        "pt": (word >> 37) & 0x3FFF, "eta": signed10(word >> 27), "phi": signed10(word >> 17),
+        "dropped": (word >> 16) & 1, "sum": word & 0xFFFF,
     }
 
 
@@ -245,3 +247,135 @@ def test_hold_ends_at_h_plus_10_beyond_tile_3():
         run_reads_after_header([(0, 5, 5, "RATIO0"), (1, 5, 5, "INNER_R2"), (0, 11, 5, "RATIO1")])
     outcome = run_reads_after_header([(0, 5, 2, "RATIO0"), (1, 5, 2, "INNER_R2"), (0, 20, 2, "RATIO1")])
     assert [r.dropped for r in outcome.reads] == [False, False, True]
+
+
+# DROP FLAG
+
+def strip_eta(tile, offset=0):
+    return STRIP_BOUNDS[tile] + 10 + offset
+
+
+def tracks_in(tile, count, pt=20):
+    return [track(pt, strip_eta(tile, j % 30), -500 + 7 * j) for j in range(count)]
+
+
+def candidates_in(tile, count):
+    return [candidate(500 + j, strip_eta(tile, j), -480 + 40 * j, j % 4) for j in range(count)]
+
+
+def flags(outcome, frame=0):
+    # One flag a tile, which must stand alike in its four words.
+    words = outcome.frames[frame].words
+    result = []
+    for tile in range(TILES):
+        seen = {decode(word)["dropped"] for word in words[1 + 4 * tile:5 + 4 * tile]}
+        assert len(seen) == 1, (tile, seen)
+        result.append(seen.pop())
+    return result
+
+
+def flagged(outcome, frame=0):
+    return [tile for tile, flag in enumerate(flags(outcome, frame)) if flag]
+
+
+def run_events(events, spacing=150, first=30):
+    stimulus = Stimulus()
+    last = None
+    for n, objects in enumerate(events):
+        last = stimulus.event(first + spacing * n, first + spacing * n, objects)
+    return IsoModel(DEPTH).run(stimulus.cycles(last + 400))
+
+
+def test_thirteenth_track_flags_only_its_own_tile():
+    # Tiles 7 and 9 have tile 8's tracks in their lists, and their words stay clear.
+    objects = tracks_in(8, 13) + candidates_in(8, 1) + candidates_in(7, 2) + candidates_in(9, 4)
+    outcome = run(objects)
+    assert flagged(outcome) == [8]
+    assert [result(outcome, 8, slot)["present"] for slot in range(4)] == [1, 0, 0, 0]
+    assert [result(outcome, 8, slot)["dropped"] for slot in range(4)] == [1, 1, 1, 1]
+    assert len(outcome.frames[0].event.tiles[9].track_list) == 12
+
+
+def test_twelve_tracks_and_four_candidates_leave_the_flag_clear():
+    outcome = run(tracks_in(8, 12) + candidates_in(8, 4))
+    assert flagged(outcome) == []
+
+
+def test_fifth_candidate_flags_its_tile():
+    outcome = run(tracks_in(3, 2) + candidates_in(3, 5))
+    assert flagged(outcome) == [3]
+    assert outcome.frames[0].event.candidate_drops[3] == 1
+
+
+def test_flag_without_candidates():
+    outcome = run(tracks_in(12, 14))
+    assert flagged(outcome) == [12]
+    assert all(result(outcome, 12, slot)["present"] == 0 for slot in range(4))
+
+
+def test_drops_in_the_end_tiles_and_in_every_tile():
+    outcome = run(tracks_in(0, 13) + candidates_in(15, 5) + candidates_in(1, 4))
+    assert flagged(outcome) == [0, 15]
+
+    objects = []
+    for tile in range(TILES):
+        if tile % 2:
+            objects += tracks_in(tile, 13) + candidates_in(tile, 2)
+        else:
+            objects += tracks_in(tile, 10) + candidates_in(tile, 5)
+    assert len(objects) <= 2 * SLOTS
+    outcome = run(objects)
+    assert flagged(outcome) == list(range(TILES))
+
+
+def test_drop_in_the_last_slot():
+    # The 13th track is slot 128 of link 1, whose header comes later: the event's last input word.
+    objects = tracks_in(6, 12) + [None] * (2 * SLOTS - 13) + tracks_in(6, 1)
+    stimulus = Stimulus()
+    last = stimulus.event(30, 34, objects)
+    outcome = IsoModel(DEPTH).run(stimulus.cycles(last + 400))
+    assert stimulus.words[(1, last)][1] == objects[-1]
+    assert flagged(outcome) == [6]
+
+
+def test_flag_clears_after_two_events_with_drops():
+    events = [tracks_in(5, 13) + candidates_in(5, 1), candidates_in(5, 6), tracks_in(5, 12) + candidates_in(5, 4)]
+    outcome = run_events(events)
+    assert [flagged(outcome, n) for n in range(3)] == [[5], [5], []]
+
+
+def test_drop_in_a_cancelled_event_does_not_reach_the_next():
+    stimulus = Stimulus()
+    first = stimulus.event(30, 30, tracks_in(10, 13))
+    stimulus.event(180, 180, tracks_in(10, 20) + candidates_in(10, 6), lengths=(SLOTS - 1, SLOTS))
+    last = stimulus.event(330, 330, tracks_in(10, 3) + candidates_in(10, 2))
+    outcome = IsoModel(DEPTH).run(stimulus.cycles(last + 400))
+    assert [f.last_word for f in outcome.frames] == [first, last]
+    assert [e.cancelled for e in outcome.events] == [False, True, False]
+    assert outcome.events[1].track_drops[10] == 8
+    assert flagged(outcome, 0) == [10] and flagged(outcome, 1) == []
+
+
+def test_flag_does_not_cross_a_reset():
+    # The second event is cut by the reset while it drops, and the one after the reset is clean.
+    stimulus = Stimulus()
+    first = stimulus.event(30, 30, tracks_in(2, 13))
+    stimulus.event(300, 300, tracks_in(2, 30), lengths=(60, 60))
+    stimulus.reset(361, 2)
+    last = stimulus.event(390, 390, tracks_in(2, 4) + candidates_in(2, 4))
+    outcome = IsoModel(DEPTH).run(stimulus.cycles(last + 400))
+    assert [f.last_word for f in outcome.frames] == [first, last]
+    assert flagged(outcome, 0) == [2] and flagged(outcome, 1) == []
+
+
+def test_flag_after_track_drops_saturate():
+    # 255 tracks and a candidate of tile 8 drop 243 tracks an event, so the counter saturates in the 270th event.
+    # The flag still stands in the event after, and the one after that is clean.
+    heavy = tracks_in(8, 255) + candidates_in(8, 1)
+    events = [heavy] * 271 + [tracks_in(8, 12) + candidates_in(8, 1)]
+    outcome = run_events(events)
+    drops = [f.event.track_drops[8] for f in outcome.frames]
+    assert drops[:271] == [243] * 271 and sum(drops[:270]) >= COUNTER_LIMIT > sum(drops[:269])
+    assert outcome.final_counter(("tile", 8, "TRACK_DROPS")) == COUNTER_LIMIT
+    assert all(flagged(outcome, n) == [8] for n in range(271))
+    assert flagged(outcome, 271) == []
