--- a/model/pipit_model.py
+++ b/model/pipit_model.py
@@ -24,6 +24,7 @@
 REG_THRESH_LOW = 0x04
 REG_MERGE_WINDOW = 0x05
 REG_WIDTHS = 0x06
+REG_MIN_COUNT = 0x07
 REG_GAIN = 0x08
 REG_DROPPED = 0x10
 REG_FRAME_ERRORS = 0x11
@@ -46,6 +47,8 @@
 OP_MARK = 0xA
 OP_PATTERN = 0xB
 OP_ZEROS = 0xC
+OP_WRITE_LIVE = 0xD
+OP_WINDOW = 0xE
 OP_END = 0xF
 
 # Markers of OP_MARK
@@ -58,6 +61,19 @@
 MARK_ALTERNATION_END = 6
 MARK_HOLD_BURST = 7
 
+# Bits of MIN_COUNT that a write sets
+MIN_COUNT_MASK = 0x3F
+
+# Link cycles from an OP_WRITE_LIVE to the first beat, and past the last beat, whose events may be judged by either
+# MIN_COUNT value. The testbench lowers chip select 2 ns after the link edge at which it drove the last beat before
+# the write, so edge 24 comes 942 ns after that edge, and the register takes the value at the fourth or fifth rising
+# edge of clk_core after edge 24 (968 to 986 ns). Beat j after the write is captured 20 + 10 j ns after that edge,
+# read from the input FIFO some core cycles later and judged eight core cycles after the read. A read 1 to 8 core
+# cycles after the capture puts the first beat judged by the new value between beats 81 and 89; the window reaches
+# 21 beats beyond each of them.
+LIVE_WINDOW_FIRST = 60
+LIVE_WINDOW_END = 110
+
 
 def to_signed(value, bits):
     value &= (1 << bits) - 1
@@ -75,6 +91,7 @@
     thresh_low: int = 0x0080
     merge_window: int = 2
     gains: list = field(default_factory=list)
+    min_count: int = 0
 
     def __post_init__(self):
         if not self.gains:
@@ -92,6 +109,8 @@
             self.thresh_low = to_signed(data, 16)
         elif address == REG_MERGE_WINDOW:
             self.merge_window = data & 0xF
+        elif address == REG_MIN_COUNT:
+            self.min_count = data & MIN_COUNT_MASK
         elif REG_GAIN <= address < REG_GAIN + self.num_widths:
             self.gains[address - REG_GAIN] = data & 0xFF
 
@@ -178,8 +197,17 @@
     return best, current.index(best), max(previous)
 
 
-def decide(well, x0, record, config):
-    """Apply one sample to one well's record; return the event it closes, or None."""
+def sends(event, min_count):
+    """The MIN_COUNT rule: an event is sent when its width count is at least MIN_COUNT."""
+    return event.count >= min_count
+
+
+def decide(well, x0, record, config, min_count=None):
+    """Apply one sample to one well's record; return the event it closes and sends, or None.
+
+    The pulse closes by the decision rules whether or not its event is sent. The event is left out when its width
+    count is below MIN_COUNT, taken from config unless min_count gives it.
+    """
     score, width_index, previous = window_maxima(x0, record, config)
     merge_window = max(config.merge_window, 1)
     event = None
@@ -246,6 +274,8 @@
             record.clear_pulse()
 
     record.samples = [x0] + record.samples[:6]
+    if event is not None and not sends(event, config.min_count if min_count is None else min_count):
+        return None
     return event
 
 
@@ -256,6 +286,7 @@
     beat: int
     cycle: int
     event: Event
+    window: int = -1
 
 
 class PipitModel:
@@ -272,8 +303,13 @@
         self.frame_errors = 0
         self.cycle = 0
         self.reset_cycles = []
+        self.left_out = []
+        self.live = None
+        self.windows = []
 
     def clear_lanes(self):
+        if self.live is not None:
+            raise ValueError("a reset within the window of a write while beats stream")
         self.records = [WellRecord() for _ in range(WELLS)]
         self.synced = False
         self.next_beat = 0
@@ -285,13 +321,50 @@
         self.config.reset()
         self.clear_lanes()
 
+    def write_live(self, address, data):
+        """Start a MIN_COUNT write that overlaps beats; it takes effect within the live window."""
+        if address != REG_MIN_COUNT:
+            raise ValueError(f"no model of a write to register {address:#x} while beats stream")
+        if self.live is not None:
+            raise ValueError("a write while beats stream overlaps the window of the one before")
+        new = data & MIN_COUNT_MASK
+        window = len(self.windows)
+        self.windows.append({"first": len(self.closed), "count": 0, "old": self.config.min_count, "new": new})
+        self.live = (self.cycle + 1 + LIVE_WINDOW_FIRST, self.cycle + 1 + LIVE_WINDOW_END, new, window)
+
+    def settle_live(self):
+        """Apply a live write once its window has passed."""
+        if self.live is not None and self.cycle >= self.live[1]:
+            self.config.min_count = self.live[2]
+            self.live = None
+
+    def judge(self, event):
+        """Return whether an event is sent, and the live window that it closes in (-1 for none).
+
+        In a window an event is listed when either value sends it, and the testbench finds the beat of the change.
+        """
+        if self.live is not None and self.live[0] <= self.cycle:
+            window = self.windows[self.live[3]]
+            return sends(event, window["old"]) or sends(event, window["new"]), self.live[3]
+        return sends(event, self.config.min_count), -1
+
     def issue(self, beat, data):
+        self.settle_live()
         for lane in (0, 1):
             sample = to_signed(data >> (12 * lane), 12)
             well = 2 * beat + lane
-            event = decide(well, sample, self.records[well], self.config)
+            event = decide(well, sample, self.records[well], self.config, min_count=0)
             if event is not None:
-                self.closed.append(Closed(len(self.closed), self.frame, beat, self.cycle, event))
+                sent, window = self.judge(event)
+                item = Closed(len(self.closed), self.frame, beat, self.cycle, event, window)
+                if not sent:
+                    self.left_out.append(item)
+                    continue
+                if window >= 0:
+                    if self.windows[window]["count"] == 0:
+                        self.windows[window]["first"] = len(self.closed)
+                    self.windows[window]["count"] += 1
+                self.closed.append(item)
         self.next_beat = beat + 1
 
     def beat(self, frame_start, data):
@@ -317,6 +390,8 @@
             return self.dropped
         if address == REG_FRAME_ERRORS:
             return self.frame_errors
+        if address == REG_MIN_COUNT:
+            return self.config.min_count
         raise ValueError(f"no model of register {address:#x}")
 
     def events(self):
@@ -353,12 +428,20 @@
     OP_EXPECT words get their expected value filled in from the model; the
     returned list is the program with those values. reset_delay moves every
     reset and BIST start later by that many link cycles, which shows whether
-    the result depends on when the reset takes effect.
+    the result depends on when the reset takes effect. Each OP_WINDOW word,
+    which follows an OP_WRITE_LIVE, gets the first index and the number of
+    the listed events that close in that write's window.
     """
     model = PipitModel(num_widths)
     completed = []
     pending = []
     held = False
+    window_words = []
+
+    def quiet(op):
+        model.settle_live()
+        if model.live is not None:
+            raise ValueError(f"operation {op:#x} within the window of a write while beats stream")
 
     def hold_lanes():
         nonlocal held
@@ -398,17 +481,22 @@
             for index, data in enumerate(pattern_frame(pattern, parity)):
                 beat(index == 0, data)
         elif op == OP_RESET:
+            quiet(op)
             pending.append((model.cycle + reset_delay, model.hard_reset))
         elif op == OP_SOFT_RESET:
+            quiet(op)
             pending.append((model.cycle + reset_delay, model.clear_lanes))
         elif op == OP_BIST:
+            quiet(op)
             pending.append((model.cycle + reset_delay, hold_lanes))
         elif op == OP_WAIT_READY:
+            quiet(op)
             while pending:
                 pending.pop(0)[1]()
             model.clear_lanes()
             held = False
         elif op == OP_WRITE:
+            quiet(op)
             while pending:
                 pending.pop(0)[1]()
             address = (word >> 16) & 0x7F
@@ -419,13 +507,30 @@
                 model.frame_errors = 0
             advance(ACCESS_CYCLES)
         elif op == OP_EXPECT:
+            quiet(op)
             address = (word >> 16) & 0x7F
-            if address in (REG_DROPPED, REG_FRAME_ERRORS):
+            if address in (REG_DROPPED, REG_FRAME_ERRORS, REG_MIN_COUNT):
                 word = (word & ~0xFFFF) | model.counter(address)
             advance(ACCESS_CYCLES)
+        elif op == OP_WRITE_LIVE:
+            apply_due()
+            model.write_live((word >> 16) & 0x7F, word & 0xFFFF)
+        elif op == OP_WINDOW:
+            if len(window_words) >= len(model.windows):
+                raise ValueError("OP_WINDOW without an OP_WRITE_LIVE before it")
+            window_words.append(len(completed))
+        elif op == OP_SENSOR_CLOCK:
+            quiet(op)
         completed.append(word)
     while pending:
         pending.pop(0)[1]()
+    model.settle_live()
+    if len(window_words) != len(model.windows):
+        raise ValueError("an OP_WRITE_LIVE without its OP_WINDOW")
+    for position, window in zip(window_words, model.windows):
+        if window["first"] >= 1 << 14 or window["count"] >= 1 << 14:
+            raise ValueError("window out of the OP_WINDOW fields")
+        completed[position] = program_word(OP_WINDOW, window["first"] << 14 | window["count"])
     return model, completed
 
 
@@ -464,6 +569,11 @@
     return program_word(OP_EXPECT, ((address & 0x7F) << 16) | (data & 0xFFFF))
 
 
+def write_live_words(address, data):
+    """A register write that overlaps beats, and the window word that the model fills in."""
+    return [program_word(OP_WRITE_LIVE, ((address & 0x7F) << 16) | (data & 0xFFFF)), program_word(OP_WINDOW)]
+
+
 def samples_for_scores(scores, num_widths, history=None):
     """Samples that make the given maximum scores at unity gain.
 
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -484,6 +484,200 @@
     return settle(scene, build, num_widths, MODE_EXACT), MODE_EXACT
 
 
+# Shapes of the MIN_COUNT cases, as the largest score at each sample with unity gains, H = 100 and L = 50, and the
+# width counts that the pulse closes with at MERGE_WINDOW 1 and 2 (a split gives the count of the part before it).
+# At MERGE_WINDOW 1 the dip of "merged" closes its first hump, and the second is a pulse of its own.
+SHAPES = {
+    "one": ([200, 10, 10], {1: [2], 2: [3]}),
+    "two": ([200, 200, 10, 10], {1: [3], 2: [4]}),
+    "three": ([200, 200, 200, 10, 10], {1: [4], 2: [5]}),
+    "merged": ([200, 10, 200, 10, 10], {1: [2, 2], 2: [5]}),
+    "split2": ([120, 90, 130, 140, 150, 120, 100, 10, 10], {1: [2, 6], 2: [2, 7]}),
+    "split3": ([120, 150, 90, 130, 140, 150, 120, 100, 10, 10], {1: [3, 6], 2: [3, 7]}),
+    "split4": ([120, 150, 160, 90, 130, 140, 150, 120, 100, 10, 10], {1: [4, 6], 2: [4, 7]}),
+    "long": ([200, 200, 200, 200, 200, 10, 10], {1: [6], 2: [7]}),
+}
+
+
+class ShapePlan:
+    """Shapes placed in the wells of a quiet scene, and the width counts that each well closes with in the case."""
+
+    def __init__(self, frames, num_widths, counts):
+        self.scene = Scene(frames, random.Random(0), noise=0)
+        self.num_widths = num_widths
+        self.counts = counts
+        self.wells = set()
+
+    def add(self, well, name, merge_window, start=None, last=None):
+        """Place a shape that starts in frame start, or whose last sample falls in frame last."""
+        scores, counts = SHAPES[name]
+        samples = pm.samples_for_scores(scores, self.num_widths)
+        self.place(well, last - len(samples) + 1 if start is None else start, samples, counts[merge_window])
+
+    def place(self, well, start, samples, counts):
+        if well in self.wells:
+            raise RuntimeError(f"well {well} planned twice in one scene")
+        self.wells.add(well)
+        self.scene.add(well, start, samples)
+        self.counts.setdefault(well, []).extend(counts)
+
+
+def check_closes(model, counts):
+    """Every planned well closes with its planned counts, sent or left out, and no other well closes."""
+    closes = {}
+    for item in sorted(model.closed + model.left_out, key=lambda item: item.cycle):
+        closes.setdefault(item.event.well, []).append(item.event.count)
+    wrong = sorted(well for well in set(closes) | set(counts) if closes.get(well) != counts.get(well))
+    if wrong:
+        raise RuntimeError(f"wells {wrong[:8]} close with other counts than planned")
+
+
+def min_count_config(merge_window, num_widths):
+    return config_words(100, 50, merge_window, [0x80] * num_widths)
+
+
+def case_min_count(num_widths, rng):
+    """MIN_COUNT at 2, 3, 5 and 63, through a soft reset, and cleared by rst_n, on short, split, merged and long
+    pulses, with MERGE_WINDOW 1 and 2."""
+    # A block's shapes start in its frame 1 and end by frame 11, and seven quiet frames follow, which clear the
+    # history that the next block's scores are built on
+    block_frames = 19
+    blocks = [(1, 2), (1, 3), (2, 5), (2, 5), (2, 63), (2, 0)]
+    counts = {}
+    words = []
+    for index, (merge_window, min_count) in enumerate(blocks):
+        frames = 68 if min_count == 63 else block_frames
+        plan = ShapePlan(frames, num_widths, counts)
+
+        # Each shape once in each lane, 32 beats apart
+        for position, name in enumerate(sorted(SHAPES)):
+            for lane in (0, 1):
+                beat = 24 + 64 * position + 32 * lane
+                plan.add(2 * beat + lane, name, merge_window, start=1)
+        if min_count == 63:
+            # A pulse of 63 samples closes forced, one of 60 samples and a dip of two with the count 62
+            for lane in (0, 1):
+                plan.place(2 * (600 + 40 * lane) + lane, 1, [200] * 63 + [-2048] * 2, [63])
+                plan.place(2 * (680 + 40 * lane) + lane, 1, [200] * 60 + [-2048] * 2, [62])
+
+        if index == 0:
+            words += min_count_config(merge_window, num_widths)
+        elif index == 3:
+            # Soft reset keeps MIN_COUNT
+            words += [pm.program_word(pm.OP_SOFT_RESET), pm.program_word(pm.OP_WAIT_READY, 64 + 16 + 512 + 64)]
+        elif index == 5:
+            # rst_n clears MIN_COUNT; the other registers are set up again once the chip is ready
+            words += [pm.program_word(pm.OP_RESET, 100), pm.program_word(pm.OP_IDLE, 100)]
+            words += [pm.program_word(pm.OP_WAIT_READY, 1000)]
+            words += min_count_config(merge_window, num_widths)
+        elif merge_window != blocks[index - 1][0]:
+            words += [pm.write_word(pm.REG_MERGE_WINDOW, merge_window)]
+        if index not in (3, 5):
+            words += [pm.write_word(pm.REG_MIN_COUNT, min_count)]
+        words += [pm.expect_word(pm.REG_MIN_COUNT)]
+        for row in plan.scene.rendered():
+            words += frame_words(row)
+
+    found = problems(words, num_widths, MODE_EXACT)
+    if found:
+        raise RuntimeError(f"events of wells {sorted(found)[:8]} depend on timing")
+    check_closes(pm.run_program(words, num_widths)[0], counts)
+    return words, MODE_EXACT
+
+
+def shape_pairs(plan, beats, names, merge_window, last):
+    """Place a shape in both wells of each beat, the names taken in turn, all ending in frame last."""
+    for position, beat in enumerate(beats):
+        for lane in (0, 1):
+            plan.add(2 * beat + lane, names[position % len(names)], merge_window, last=last)
+
+
+def case_min_count_full(num_widths, rng):
+    """Short events closed at full queues, which no drop counter counts, and MIN_COUNT 5 with the bus free.
+
+    The bus is held from the frame in which the events close, so the first events fill the queues and every later
+    one that is sent is dropped and counted.
+    """
+    merge_window = 2
+    counts = {}
+    words = min_count_config(merge_window, num_widths) + [pm.write_word(pm.REG_MIN_COUNT, 5)]
+
+    # Events of count 7 fill the queues, then events of counts 3 and 4 are left out and those of count 5 dropped
+    close_frame = 7
+    plan = ShapePlan(close_frame + 8, num_widths, counts)
+    shape_pairs(plan, range(16, 176, 8), ["long"], merge_window, close_frame)
+    shape_pairs(plan, range(300, 700, 2), ["three"] + ["one", "two"] * 12, merge_window, close_frame)
+    rows = plan.scene.rendered()
+    for row in rows[:close_frame]:
+        words += frame_words(row)
+    words += [pm.program_word(pm.OP_HOLD, 1)]
+    words += frame_words(rows[close_frame])
+    words += [pm.program_word(pm.OP_HOLD, 0)]
+    for row in rows[close_frame + 1:]:
+        words += frame_words(row)
+
+    # With the bus free, events of counts 3 and 4 are left out and those of count 5 sent
+    plan = ShapePlan(13, num_widths, counts)
+    shape_pairs(plan, range(40, 1000, 24), ["one", "two", "three"], merge_window, 5)
+    for row in plan.scene.rendered():
+        words += frame_words(row)
+    words += [pm.expect_word(pm.REG_MIN_COUNT)]
+
+    check_frame_starts(words)
+    check_closes(pm.run_program(words, num_widths)[0], counts)
+    return words, MODE_SUBSEQUENCE
+
+
+def case_min_count_live(num_widths, rng):
+    """Writes of MIN_COUNT while beats stream, with the bus held and with the bus free.
+
+    While the bus is held the queues stay full, so every event that is sent is dropped and counted. A pair of events
+    in every beat around the write then shows in EVENT_DROPS0 and EVENT_DROPS1 at which beat each lane changed.
+    """
+    merge_window = 2
+    counts = {}
+    words = min_count_config(merge_window, num_widths) + [pm.write_word(pm.REG_MIN_COUNT, 3)]
+
+    # MIN_COUNT from 3 to 5 while the bus is held: events of count 7 fill the queues, then a pair of events of count 4
+    # closes in every beat from 400 to 639, and the write comes before beat 440
+    close_frame = 7
+    write_beat = 440
+    plan = ShapePlan(close_frame + 8, num_widths, counts)
+    shape_pairs(plan, range(16, 176, 8), ["long"], merge_window, close_frame)
+    shape_pairs(plan, range(400, 640), ["two"], merge_window, close_frame)
+    rows = plan.scene.rendered()
+    for row in rows[:close_frame]:
+        words += frame_words(row)
+    words += [pm.program_word(pm.OP_HOLD, 1)]
+    words += frame_words(rows[close_frame], last=write_beat)
+    words += pm.write_live_words(pm.REG_MIN_COUNT, 5)
+    words += frame_words(rows[close_frame], frame_start=False, first=write_beat)
+    words += [pm.program_word(pm.OP_HOLD, 0)]
+    for row in rows[close_frame + 1:]:
+        words += frame_words(row)
+    words += [pm.expect_word(pm.REG_MIN_COUNT)]
+
+    # MIN_COUNT from 5 to 2 with the bus free: a pair of events of count 3 or 4 in every twelfth beat from 300 to 799,
+    # which the bus carries without a drop, and the write before beat 400
+    close_frame = 5
+    write_beat = 400
+    plan = ShapePlan(close_frame + 8, num_widths, counts)
+    shape_pairs(plan, range(300, 800, 12), ["one", "two"], merge_window, close_frame)
+    rows = plan.scene.rendered()
+    for row in rows[:close_frame]:
+        words += frame_words(row)
+    words += frame_words(rows[close_frame], last=write_beat)
+    words += pm.write_live_words(pm.REG_MIN_COUNT, 2)
+    words += frame_words(rows[close_frame], frame_start=False, first=write_beat)
+    for row in rows[close_frame + 1:]:
+        words += frame_words(row)
+    words += [pm.expect_word(pm.REG_MIN_COUNT)]
+
+    check_frame_starts(words)
+    check_closes(pm.run_program(words, num_widths)[0], counts)
+    return words, MODE_SUBSEQUENCE
+
+
 CASES = {
     "detect": case_detect,
     "merge_split": case_merge_split,
@@ -495,6 +689,9 @@
     "resets": case_resets,
     "bist": case_bist,
     "sensor_stop": case_sensor_stop,
+    "min_count": case_min_count,
+    "min_count_full": case_min_count_full,
+    "min_count_live": case_min_count_live,
 }
 
 
@@ -517,23 +714,57 @@
     return model
 
 
+def compare_cases(folder, committed, names, complete):
+    """Compare the written case files with the committed ones byte for byte; return the number of faults.
+
+    When every case was written, a committed case file that no case writes is a fault as well.
+    """
+    faults = 0
+    for name in names:
+        mine, theirs = folder / name, committed / name
+        if not theirs.is_file():
+            print(f"compare: {theirs} is missing")
+            faults += 1
+        elif mine.read_bytes() != theirs.read_bytes():
+            lines = zip(mine.read_text().splitlines(), theirs.read_text().splitlines())
+            line = next((number for number, (a, b) in enumerate(lines, 1) if a != b), None)
+            print(f"compare: {theirs} differs from the model's" + (f" from line {line}" if line else " in length"))
+            faults += 1
+    if complete:
+        for theirs in sorted(committed.glob("*_w[3-6].*")):
+            if theirs.suffix in (".prog", ".events") and theirs.name not in names:
+                print(f"compare: no case writes {theirs}")
+                faults += 1
+    print(f"compare: {len(names)} files written, {faults} faults against {committed}")
+    return faults
+
+
 def main():
     parser = argparse.ArgumentParser(description="Write the testbench's programs and expected events")
     parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
     parser.add_argument("--widths", type=int, nargs="*", default=sorted(pm.WIDTH_SETS))
     parser.add_argument("--cases", nargs="*", default=list(CASES))
+    parser.add_argument("--compare", help="folder of committed case files that the written ones must equal")
     arguments = parser.parse_args()
 
     folder = Path(arguments.out)
+    if arguments.compare and folder.resolve() == Path(arguments.compare).resolve():
+        parser.error("--compare needs another folder than --out")
     folder.mkdir(parents=True, exist_ok=True)
+    written = []
     for num_widths in arguments.widths:
         for name in arguments.cases:
             rng = random.Random(f"{name}-{num_widths}")
             words, mode = CASES[name](num_widths, rng)
             model = write_case(folder, name, num_widths, words, mode)
+            written += [f"{name}_w{num_widths}.prog", f"{name}_w{num_widths}.events"]
             lanes = [len(model.lane_events(lane)) for lane in (0, 1)]
             print(f"{name}_w{num_widths}: {len(words)} words, events {lanes[0]} + {lanes[1]}, "
                   f"dropped {model.dropped}, frame errors {model.frame_errors}")
+    if arguments.compare:
+        complete = sorted(arguments.widths) == sorted(pm.WIDTH_SETS) and sorted(arguments.cases) == sorted(CASES)
+        if compare_cases(folder, Path(arguments.compare), written, complete):
+            sys.exit(1)
 
 
 if __name__ == "__main__":
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -197,6 +197,112 @@
     assert model.config.thresh_high == 0x100 and model.config.gains == [0x80] * 4
 
 
+def test_min_count_leaves_out_short_events():
+    # A one-sample pulse closes with the count 1 + M: sent at MIN_COUNT 3, left out at 4
+    scores = [0, 300, 10, 10, 0, 0]
+    for num_widths in pm.WIDTH_SETS:
+        samples = pm.samples_for_scores(scores, num_widths)
+        for min_count, sent in ((0, True), (2, True), (3, True), (4, False), (63, False)):
+            config = pm.Config(num_widths, thresh_high=256, thresh_low=128, merge_window=2, min_count=min_count)
+            events, record = run_well(samples, config)
+            assert [(position, event.count) for position, event in events] == ([(3, 3)] if sent else [])
+            assert record.state == pm.IDLE and record.count == 0
+
+
+def test_min_count_keeps_the_pulse_after_a_short_split():
+    # The part before the split has the count 2; the new pulse opens with the splitting sample and goes on
+    scores = [20, 120, 90, 130, 140, 150, 120, 100, 10, 10]
+    samples = pm.samples_for_scores(scores, 4)
+    every = run_well(samples, pm.Config(4, thresh_high=100, thresh_low=50, merge_window=2))[0]
+    assert [(position, event.count, event.split) for position, event in every] == [(3, 2, True), (9, 7, False)]
+    for min_count in (3, 7):
+        config = pm.Config(4, thresh_high=100, thresh_low=50, merge_window=2, min_count=min_count)
+        assert run_well(samples, config)[0] == every[1:]
+    config = pm.Config(4, thresh_high=100, thresh_low=50, merge_window=2, min_count=8)
+    assert run_well(samples, config)[0] == []
+
+
+def test_min_count_judges_a_merged_pulse_by_its_whole_count():
+    # Two one-sample humps with a merged dip between them close with the count 5
+    scores = [0, 200, 10, 200, 10, 10]
+    samples = pm.samples_for_scores(scores, 4)
+    for min_count, count in ((5, 1), (6, 0)):
+        config = pm.Config(4, thresh_high=100, thresh_low=50, merge_window=2, min_count=min_count)
+        events = run_well(samples, config)[0]
+        assert [(event.count, event.merged) for _, event in events] == [(5, True)] * count
+
+
+def test_min_count_63_sends_only_forced_closes():
+    # A pulse of 63 samples closes forced; one of 60 samples and a dip of two closes with the count 62
+    for min_count, counts in ((0, [63, 62]), (62, [63, 62]), (63, [63])):
+        config = pm.Config(4, thresh_high=100, thresh_low=50, merge_window=2, min_count=min_count)
+        events = run_well([200] * 63 + [-2048] * 2 + [200] * 60 + [-2048] * 2 + [0] * 8, config)[0]
+        assert [event.count for _, event in events] == counts
+        assert [event.forced for _, event in events] == [count == 63 for count in counts]
+
+
+def test_min_count_register():
+    config = pm.Config(4)
+    assert config.min_count == 0
+    config.write(pm.REG_MIN_COUNT, 0xFFC5)
+    assert config.min_count == 5
+    words = [pm.write_word(pm.REG_MIN_COUNT, 9), pm.program_word(pm.OP_SOFT_RESET),
+             pm.program_word(pm.OP_WAIT_READY), pm.expect_word(pm.REG_MIN_COUNT)]
+    model, completed = pm.run_program(words, 4)
+    assert model.config.min_count == 9 and completed[-1] & 0xFFFF == 9
+    words += [pm.program_word(pm.OP_RESET), pm.program_word(pm.OP_WAIT_READY), pm.expect_word(pm.REG_MIN_COUNT)]
+    model, completed = pm.run_program(words, 4)
+    assert model.config.min_count == 0 and completed[-1] & 0xFFFF == 0
+
+
+def short_pulse_frames(beats, frames=3):
+    """Frames in which each given beat carries a one-sample pulse in both lanes, closed in frame 1 at MERGE_WINDOW 1.
+
+    At the reset thresholds and gains the pulse scores 300 and then 10, so it closes with the count 2.
+    """
+    pulse = pm.samples_for_scores([300, 10], 4) + [0] * frames
+    words = []
+    for frame in range(frames):
+        for beat in range(pm.BEATS_PER_FRAME):
+            sample = pm.to_unsigned(pulse[frame], 12) if beat in beats else 0
+            words.append(pm.beat_word((sample << 12) | sample, beat == 0))
+    return words
+
+
+def test_program_leaves_out_short_events():
+    beats = [10, 500]
+    words = [pm.write_word(pm.REG_MERGE_WINDOW, 1), pm.write_word(pm.REG_MIN_COUNT, 3)]
+    model, _ = pm.run_program(words + short_pulse_frames(beats), 4)
+    assert model.closed == [] and len(model.left_out) == 4
+    assert all(item.event.count == 2 for item in model.left_out)
+    words[1] = pm.write_word(pm.REG_MIN_COUNT, 2)
+    model, _ = pm.run_program(words + short_pulse_frames(beats), 4)
+    assert [item.event.well for item in model.closed] == [20, 21, 1000, 1001] and model.left_out == []
+
+
+def test_live_write_window():
+    # Each beat from 300 to 599 closes a pair of count-2 events in frame 1; the write of MIN_COUNT 3 comes before
+    # beat 400
+    beats = set(range(300, 600))
+    frames = short_pulse_frames(beats)
+    split = pm.BEATS_PER_FRAME + 400
+    words = [pm.write_word(pm.REG_MERGE_WINDOW, 1)] + frames[:split]
+    words += pm.write_live_words(pm.REG_MIN_COUNT, 3) + frames[split:]
+    model, completed = pm.run_program(words, 4)
+    window_word = completed[split + 2]
+    assert window_word >> 28 == pm.OP_WINDOW
+    first, count = (window_word >> 14) & 0x3FFF, window_word & 0x3FFF
+    window_beats = range(400 + pm.LIVE_WINDOW_FIRST, 400 + pm.LIVE_WINDOW_END)
+    assert first == 2 * (400 + pm.LIVE_WINDOW_FIRST - 300) and count == 2 * len(window_beats)
+    assert [item.beat for item in model.closed[first:first + count]] == [beat for beat in window_beats for _ in (0, 1)]
+    assert all(item.window == 0 for item in model.closed[first:first + count])
+    assert [item.beat for item in model.closed[:first]] == [beat for beat in range(300, window_beats[0])
+                                                             for _ in (0, 1)]
+    assert len(model.closed) == first + count and model.config.min_count == 3
+    assert [item.beat for item in model.left_out] == [beat for beat in range(window_beats[-1] + 1, 600)
+                                                      for _ in (0, 1)]
+
+
 def main():
     tests = [(name, value) for name, value in globals().items()
              if name.startswith("test_") and callable(value)]
