--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -8,9 +8,10 @@
 from pathlib import Path
 
 import ossining_model as model
-from ossining_model import (COST_CUT, EPSILON, GAIN_BACK, GAIN_FRONT, OFFSET_HIGH, OFFSET_LOW,
-                            REGION_WIDTH, STEREO_SCALE, TIME_WINDOW, cluster_word, marker_word,
-                            read_word, write_word)
+from ossining_model import (BACK_CONFIG_WORDS, BACK_FULL_QUARTER, BACK_OUT_OF_ORDER, COST_CUT,
+                            EPSILON, FRONT_OUT_OF_ORDER, GAIN_BACK, GAIN_FRONT, OFFSET_HIGH,
+                            OFFSET_LOW, REGION_WIDTH, STEREO_SCALE, TIME_WINDOW, cluster_word,
+                            marker_word, read_word, write_word)
 
 CASES_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"
 WORD_LIMIT = 20000
@@ -626,6 +627,67 @@
     return streams
 
 
+def case_clearmeet(rng):
+    """Counters cleared in mid-traffic. Word n of the front stream and word n of the back
+    stream take one cycle, so a clear on the front port meets a drop on the back port."""
+    streams = Streams()
+
+    def in_step(front, back):
+        assert len(front) == len(back)
+        streams.front += front
+        streams.back += back
+
+    def sorted_words(clusters):
+        return [cluster_word(*cluster) for cluster in sorted(clusters)]
+
+    def true_pairs(pairs, front_start, back_start):
+        for front, back in pairs:
+            streams.truth.add((streams.front.index(cluster_word(*front), front_start),
+                               streams.back.index(cluster_word(*back), back_start)))
+
+    front_low = cluster_word(0, 40, 10)
+    back_low = cluster_word(0, 40, 20)
+    back_config = write_word(COST_CUT, 5)
+
+    # frame 1: out-of-order drops on both sides and back configuration words around the
+    # clears of their counters, two of which meet a drop
+    pairs, _, _ = uniform_frame(rng, clusters=40, true_pairs=40)
+    fronts = sorted_words(pair[0] for pair in pairs)
+    backs = sorted_words(pair[1] for pair in pairs)
+    in_step(fronts[:20], backs[:20])
+    in_step([front_low, write_word(FRONT_OUT_OF_ORDER, 0x5A5A), front_low,
+             write_word(BACK_OUT_OF_ORDER, 0), write_word(BACK_CONFIG_WORDS, 0xFFFF),
+             read_word(FRONT_OUT_OF_ORDER), read_word(BACK_OUT_OF_ORDER),
+             read_word(BACK_CONFIG_WORDS)],
+            [back_low, back_config, backs[20], back_low, back_config, back_config, backs[21],
+             back_low])
+    in_step(fronts[20:], backs[22:] + [back_config, back_config])
+    in_step([marker_word(1)], [marker_word(1)])
+    true_pairs(pairs, 0, 0)
+
+    # frame 2: back quarter 3 fills, and its clear meets the second drop beyond it; the
+    # fronts stay more than a window below quarter 3, so no back cluster pairs
+    fronts = sorted_words((4 * rng.randint(0, 759) + rng.randint(0, 3), rng.randint(12, 45),
+                           rng.randint(0, 1023)) for _ in range(514))
+    backs = sorted_words((4 * rng.randint(768, 1023) + rng.randint(0, 3), rng.randint(12, 45),
+                          rng.randint(0, 1023)) for _ in range(512))
+    back_beyond = [cluster_word(4 * 1023 + 3, 30, time) for time in (100, 200, 300)]
+    in_step(fronts[:513], backs + back_beyond[:1])
+    in_step([write_word(BACK_FULL_QUARTER, 0), fronts[513]], back_beyond[1:])
+    in_step([marker_word(2)], [marker_word(2)])
+
+    # frame 3 behind a read of the full-quarter count, then every counter
+    pairs, _, _ = uniform_frame(rng, clusters=10, true_pairs=10)
+    start = len(streams.front)
+    in_step([read_word(BACK_FULL_QUARTER)] + sorted_words(pair[0] for pair in pairs),
+            sorted_words(pair[1] for pair in pairs) + [back_config])
+    in_step([marker_word(3)], [marker_word(3)])
+    true_pairs(pairs, start, start)
+    for address in range(0x10, 0x1A):
+        streams.front_read(address)
+    return streams
+
+
 CASES = {
     "smoke": (case_smoke, 101, "three small frames at reset settings"),
     "workload": (case_workload, 102, "24 one-cluster frames, then 4 full-group frames"),
@@ -649,8 +711,15 @@
                                      "still matches the oldest frame"),
     "shortgroups": (case_shortgroups, 119, "groups of eight backs, one partner short of their "
                                            "fronts, the other backs at or above the cut"),
+    "clearmeet": (case_clearmeet, 120, "counters cleared in mid-traffic, clears that meet a "
+                                       "drop in their cycle"),
 }
 
+# The bench plays these cases with both ports in step, so word n of each stream reaches the
+# chip in one cycle. The model runs them the same way, and the counters on which a clear meets
+# an event are left out of the interleaving check, since their reads rest on that timing.
+IN_STEP = {"clearmeet"}
+
 
 def info_lines(seed, streams, chip):
     words = chip.output
@@ -694,7 +763,18 @@
     chip = model.run(streams.front, streams.back)
     if chip.pending() or chip.front_stalled or chip.back_stalled:
         raise SystemExit(f"{name}: {chip.pending()} frames unresolved at the end")
-    differing = model.interleaving_differences(streams.front, streams.back)
+    timed = set()
+    if name in IN_STEP:
+        stepped = model.run_in_step(streams.front, streams.back)
+        if stepped is None:
+            raise SystemExit(f"{name}: a writer stalls, so the ports fall out of step")
+        if model.signature(stepped) != model.signature(chip):
+            raise SystemExit(f"{name}: the ports in step differ from lockstep")
+        if not stepped.meets:
+            raise SystemExit(f"{name}: no clear meets an event in its cycle")
+        timed = {address for address, _ in stepped.meets}
+        chip = stepped
+    differing = model.interleaving_differences(streams.front, streams.back, timed=timed)
     if differing:
         raise SystemExit(f"{name}: result depends on the interleaving ({', '.join(differing)})")
 
@@ -703,8 +783,10 @@
     model.write_mem(folder / "front.mem", streams.front)
     model.write_mem(folder / "back.mem", streams.back)
     model.write_mem(folder / "expect.mem", chip.output)
-    (folder / "info.txt").write_text(
-        "\n".join(info_lines(seed, streams, chip)) + "\n")
+    lines = info_lines(seed, streams, chip)
+    if name in IN_STEP:
+        lines.append(f"clears_meeting_events {len(chip.meets)}")
+    (folder / "info.txt").write_text("\n".join(lines) + "\n")
     return chip
 
 
--- a/model/ossining_model.py
+++ b/model/ossining_model.py
@@ -4,6 +4,7 @@
 import random
 import sys
 from collections import deque
+from contextlib import contextmanager
 from dataclasses import dataclass, field
 
 SLOTS = 2
@@ -11,7 +12,7 @@
 GROUP_SIZE = 8
 AUCTION_LIMIT = 24
 PRICE_BITS = 15
-VERSION = 0x0001
+VERSION = 0x0002
 
 # register addresses
 GAIN_FRONT = 0x00
@@ -120,6 +121,13 @@
     return at_or_after(a, b) and a != b
 
 
+def counter_cycle(value, cleared, events):
+    """A status counter after one cycle. A clear starts it again from the events of its own
+    cycle, so a clear that meets an event leaves 1."""
+    start = 0 if cleared else value
+    return min(0xFFFF, start + events)
+
+
 @dataclass
 class Cluster:
     centroid: int
@@ -384,9 +392,51 @@
         self.back_index = 0
         self.front_stalled = False
         self.back_stalled = False
+        self.cycle_open = False
+        self.cycle_clears = set()
+        self.cycle_events = {}
+        self.meets = []
+
+    # counters
 
     def count(self, address, amount=1):
-        self.counters[address] = min(0xFFFF, self.counters[address] + amount)
+        self.cycle_events[address] = self.cycle_events.get(address, 0) + amount
+        if not self.cycle_open:
+            self.close_cycle()
+
+    def clear(self, address):
+        self.cycle_clears.add(address)
+        if not self.cycle_open:
+            self.close_cycle()
+
+    def close_cycle(self):
+        for address in sorted(self.cycle_clears | set(self.cycle_events)):
+            events = self.cycle_events.get(address, 0)
+            if address in self.cycle_clears and events:
+                self.meets.append((address, self.front_index - 1))
+            self.counters[address] = counter_cycle(self.counters[address],
+                                                   address in self.cycle_clears, events)
+        self.cycle_clears.clear()
+        self.cycle_events.clear()
+
+    @contextmanager
+    def cycle(self):
+        """Clears and events inside take effect together, at the end of one cycle."""
+        self.cycle_open = True
+        try:
+            yield
+        finally:
+            self.cycle_open = False
+            self.close_cycle()
+
+    def step(self, front, back):
+        """One word of each side in one cycle, as when both ports carry their words in step.
+        A read returns its register as it stood before the cycle. Returns False when either
+        writer stalls."""
+        with self.cycle():
+            taken = self.front_word(front) if front is not None else True
+            taken = (self.back_word(back) if back is not None else True) and taken
+        return taken
 
     # writers
 
@@ -479,7 +529,7 @@
         elif address == LANE_ENABLE:
             self.lane_enable = data & ((1 << self.lanes) - 1)
         elif address in self.counters:
-            self.counters[address] = 0
+            self.clear(address)
 
     def register(self, address):
         if address < LANE_ENABLE:
@@ -617,9 +667,24 @@
     return chip
 
 
-def signature(chip):
+def run_in_step(front, back, lanes=4, best_table=True):
+    """Feed word n of both streams in one cycle, as the bench plays a case with both ports in
+    step, and pair frames after each cycle. Returns None when a writer stalls, because the
+    streams then fall out of step."""
+    chip = Chip(lanes, best_table)
+    for position in range(max(len(front), len(back))):
+        if not chip.step(front[position] if position < len(front) else None,
+                         back[position] if position < len(back) else None):
+            return None
+        chip.settle()
+    chip.settle()
+    return chip
+
+
+def signature(chip, timed=()):
     """What the testbench compares: trailers in order, points per frame as a multiset,
-    register words in order, and the final counters."""
+    register words in order, and the final counters. Counters named in timed, and their
+    reads, are left out."""
     frames = []
     registers = []
     points = []
@@ -630,22 +695,22 @@
         elif kind == "trailer":
             frames.append((word, tuple(sorted(points))))
             points = []
-        else:
+        elif (word >> 16 & 0xFF) not in timed:
             registers.append(word)
-    return (tuple(frames), tuple(points), tuple(registers),
-            tuple(sorted(chip.counters.items())), chip.pending(),
+    counters = tuple(item for item in sorted(chip.counters.items()) if item[0] not in timed)
+    return (tuple(frames), tuple(points), tuple(registers), counters, chip.pending(),
             chip.front_stalled, chip.back_stalled)
 
 
-def interleaving_differences(front, back, seeds=(1, 2, 3)):
+def interleaving_differences(front, back, seeds=(1, 2, 3), timed=()):
     """Run the streams under several interleavings; return the names of those that differ
-    from lockstep with eager pairing."""
-    reference = signature(run(front, back))
+    from lockstep with eager pairing, apart from the counters named in timed."""
+    reference = signature(run(front, back), timed)
     differing = []
     for schedule in SCHEDULES:
         for eager in (True, False):
             for seed in (seeds if schedule == "random" else seeds[:1]):
-                if signature(run(front, back, schedule, eager, seed)) != reference:
+                if signature(run(front, back, schedule, eager, seed), timed) != reference:
                     differing.append(f"{schedule}/{'eager' if eager else 'lazy'}/{seed}")
     return differing
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -444,7 +444,7 @@
                  read_word(model.LANE_ENABLE), read_word(0x1F), read_word(0x1C),
                  read_word(model.FRONT_PASSED)):
         assert chip.front_word(word)
-    assert registers(chip) == [(0x08, 0x3FF), (0x09, 0xFC), (0x0F, 0xF), (0x1F, 1), (0x1C, 0),
+    assert registers(chip) == [(0x08, 0x3FF), (0x09, 0xFC), (0x0F, 0xF), (0x1F, 2), (0x1C, 0),
                                (0x1A, 0)]
 
 
@@ -467,6 +467,89 @@
     assert registers(chip) == [(model.BACK_CONFIG_WORDS, 0)]
 
 
+def test_counter_cycle_rule():
+    assert model.counter_cycle(7, False, 1) == 8
+    assert model.counter_cycle(7, True, 0) == 0
+    assert model.counter_cycle(7, True, 1) == 1
+    assert model.counter_cycle(0xFFFF, False, 1) == 0xFFFF
+    assert model.counter_cycle(0xFFFF, True, 1) == 1
+    assert model.counter_cycle(3, False, 0) == 3
+
+
+@pytest.mark.parametrize("address", sorted(model.COUNTER_NAMES))
+def test_clear_meeting_an_event_leaves_one(address):
+    other = 0x10 if address != 0x10 else 0x11
+    chip = model.Chip()
+    chip.counters[address] = 9
+    chip.counters[other] = 4
+    with chip.cycle():
+        chip.clear(address)
+        chip.count(address)
+        chip.count(other)
+    assert chip.counters[address] == 1
+    assert chip.counters[other] == 5
+    assert [meet[0] for meet in chip.meets] == [address]
+
+    with chip.cycle():
+        chip.clear(address)
+    assert chip.counters[address] == 0
+    chip.count(address)
+    assert chip.counters[address] == 1
+
+
+def test_clear_in_step_with_back_drops():
+    low = cluster_word(0, 40, 20)
+    front = [read_word(model.TIME_WINDOW), write_word(model.BACK_CONFIG_WORDS, 0),
+             write_word(model.BACK_OUT_OF_ORDER, 0), read_word(model.BACK_CONFIG_WORDS),
+             read_word(model.BACK_OUT_OF_ORDER)]
+    back = [cluster_word(400, 40, 20), write_word(COST_CUT, 1), low, read_word(COST_CUT)]
+    chip = model.run_in_step(front, back)
+    assert [meet[0] for meet in chip.meets] == [model.BACK_CONFIG_WORDS, model.BACK_OUT_OF_ORDER]
+    assert registers(chip) == [(model.TIME_WINDOW, 4), (model.BACK_CONFIG_WORDS, 1),
+                               (model.BACK_OUT_OF_ORDER, 1)]
+    assert chip.counters[model.BACK_CONFIG_WORDS] == 2
+
+
+def test_read_in_step_returns_count_before_its_cycle():
+    chip = model.run_in_step([read_word(model.BACK_CONFIG_WORDS)], [write_word(COST_CUT, 1)])
+    assert registers(chip) == [(model.BACK_CONFIG_WORDS, 0)]
+    assert chip.counters[model.BACK_CONFIG_WORDS] == 1
+
+
+def test_saturated_counter_in_step():
+    chip = model.Chip()
+    chip.counters[model.BACK_CONFIG_WORDS] = 0xFFFF
+    chip.counters[model.BACK_OUT_OF_ORDER] = 0xFFFF
+    assert chip.step(write_word(model.BACK_CONFIG_WORDS, 0), write_word(COST_CUT, 1))
+    assert chip.counters[model.BACK_CONFIG_WORDS] == 1
+    assert chip.step(cluster_word(400, 40, 20), cluster_word(400, 40, 20))
+    assert chip.step(read_word(model.BACK_OUT_OF_ORDER), cluster_word(0, 40, 20))
+    assert chip.counters[model.BACK_OUT_OF_ORDER] == 0xFFFF
+    assert registers(chip) == [(model.BACK_OUT_OF_ORDER, 0xFFFF)]
+
+
+def test_run_in_step_refuses_a_stalled_writer():
+    streams = clean_frames([1, 2, 3], random.Random(9))
+    back = [word for word in streams.back if word >> 30 != 1]
+    assert model.run_in_step(streams.front, back) is None
+
+
+def test_clearmeet_case_meets_three_counters():
+    streams = gen_cases.case_clearmeet(random.Random(gen_cases.CASES["clearmeet"][1]))
+    chip = model.run_in_step(streams.front, streams.back)
+    assert sorted(meet[0] for meet in chip.meets) == [model.BACK_OUT_OF_ORDER,
+                                                      model.BACK_FULL_QUARTER,
+                                                      model.BACK_CONFIG_WORDS]
+    for address, position in chip.meets:
+        assert streams.front[position] == write_word(address, streams.front[position] & 0xFFFF)
+    reads = registers(chip)
+    assert reads[:4] == [(model.FRONT_OUT_OF_ORDER, 1), (model.BACK_OUT_OF_ORDER, 1),
+                         (model.BACK_CONFIG_WORDS, 2), (model.BACK_FULL_QUARTER, 2)]
+    assert model.interleaving_differences(streams.front, streams.back)
+    assert model.interleaving_differences(streams.front, streams.back,
+                                          timed={meet[0] for meet in chip.meets}) == []
+
+
 def test_lane_enable_zero_acts_as_all_ones():
     reference = model.run(*streams_of(clean_frames([1, 2], random.Random(6))))
     streams = clean_frames([1, 2], random.Random(6))
