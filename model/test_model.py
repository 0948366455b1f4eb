# Reference model self-test

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import pipit_model as pm


def run_well(samples, config, well=0):
    record = pm.WellRecord()
    events = []
    for position, sample in enumerate(samples):
        event = pm.decide(well, sample, record, config)
        if event is not None:
            events.append((position, event))
    return events, record


def maxima_along(samples, config):
    record = pm.WellRecord()
    found = []
    for sample in samples:
        score, _, previous = pm.window_maxima(sample, record, config)
        found.append((score, previous))
        record.samples = [sample] + record.samples[:6]
    return found


def test_merged_dip_is_not_split():
    scores = [20, 120, 150, 40, 130, 90, 30, 30, 30]
    for num_widths in pm.WIDTH_SETS:
        config = pm.Config(num_widths, thresh_high=100, thresh_low=50, merge_window=3)
        samples = pm.samples_for_scores(scores, num_widths)
        seen = maxima_along(samples, config)
        assert [score for score, _ in seen] == scores
        assert [previous for _, previous in seen][1:] == scores[:-1]
        events = run_well(samples, config)[0]
        assert len(events) == 1
        position, event = events[0]
        assert position == 8
        assert event.count == 8
        assert event.merged and not event.split and not event.forced
        assert event.area == sum(samples[1:])
        assert event.moment == sum(index * x for index, x in enumerate(samples[1:]))


def test_hand_worked_pulse():
    config = pm.Config(4)
    samples = [300, 200, 10, 0, 0, 0, 0, 0, 0, 0, 0]
    seen = maxima_along(samples, config)
    assert [score for score, _ in seen][:10] == [300, 500, 510, 510, 510, 510, 510, 210, 10, 0]
    events, record = run_well(samples, config)
    assert len(events) == 1
    position, event = events[0]
    assert position == 9
    assert (event.width, event.count, event.area, event.moment) == (7, 10, 510, 220)
    assert not (event.split or event.forced or event.merged)
    assert event.pack() == 0x001CA000FF0000DC
    assert record.state == pm.IDLE and record.count == 0


def test_split_at_second_peak():
    scores = [20, 120, 150, 90, 130, 60, 10, 10]
    config = pm.Config(4, thresh_high=100, thresh_low=50, merge_window=2)
    samples = pm.samples_for_scores(scores, 4)
    events = run_well(samples, config, well=6)[0]
    assert [position for position, _ in events] == [4, 7]
    first, second = events[0][1], events[1][1]
    assert first.split and first.count == 3 and first.area == sum(samples[1:4])
    assert not second.split and second.count == 4 and second.area == sum(samples[4:8])
    assert second.moment == sum(index * x for index, x in enumerate(samples[4:8]))
    assert first.well == 6 and first.lane == 0


def test_merge_window_zero_acts_as_one():
    scores = [0, 300, 10, 10]
    config = pm.Config(4, thresh_high=256, thresh_low=128, merge_window=0)
    samples = pm.samples_for_scores(scores, 4)
    events = run_well(samples, config)[0]
    assert [(position, event.count) for position, event in events] == [(2, 2)]


def test_dip_longer_than_window_closes():
    scores = [0, 300, 10, 10, 300, 10, 10]
    config = pm.Config(4, thresh_high=256, thresh_low=128, merge_window=2)
    samples = pm.samples_for_scores(scores, 4)
    events = run_well(samples, config)[0]
    assert [(position, event.count, event.merged) for position, event in events] == [
        (3, 3, False), (6, 3, False)]


def test_forced_close_at_largest_count():
    config = pm.Config(4, thresh_high=256, thresh_low=128)
    samples = [400] * 70
    events = run_well(samples, config)[0]
    position, event = events[0]
    assert position == 62
    assert event.forced and event.count == 63
    assert event.area == 63 * 400
    assert event.moment == 400 * sum(range(63))
    assert len(events) == 1


def test_gap_close_at_largest_count_is_forced():
    config = pm.Config(4, thresh_high=256, thresh_low=128, merge_window=1)
    samples = [0] * 7 + [300] * 62 + [-2048] * 7
    events = run_well(samples, config)[0]
    position, event = events[0]
    assert event.count == 63 and event.forced


def test_gain_rounds_toward_minus_infinity():
    config = pm.Config(4, gains=[0x40, 0x80, 0xFF, 0x01])
    scores = pm.boxcar_scores([-3, 0, 0, 0, 0, 0, 0, 0], config)
    assert scores == [-2, -3, -6, -1]
    scores = pm.boxcar_scores([2047] * 8, config)
    assert scores == [1023, 4094, (8188 * 255) >> 7, (14329 * 1) >> 7]


def test_lowest_index_wins_a_tie():
    config = pm.Config(4)
    score, index, _ = pm.window_maxima(300, pm.WellRecord(), config)
    assert (score, index) == (300, 0)


def test_event_fields_round_trip():
    event = pm.Event(2047, 7, 63, True, False, True, -131072, -4194304)
    word = event.pack()
    assert word >> 53 == 2047
    assert pm.Event.unpack(word) == event
    assert pm.Event.unpack(pm.Event(1, 1, 1, False, True, False, 5, 6).pack()).forced


def test_input_unit_frame_rules():
    model = pm.PipitModel(4)
    model.beat(False, 0)
    model.beat(False, 0)
    assert model.dropped == 0 and not model.synced
    model.beat(True, 0)
    for _ in range(1023):
        model.beat(False, 0)
    assert model.next_beat == 1024 and model.frame_errors == 0
    model.beat(False, 0)
    model.beat(False, 0)
    assert model.dropped == 4
    model.beat(True, 0)
    assert model.frame_errors == 0
    model.beat(False, 0)
    model.beat(True, 0)
    assert model.frame_errors == 1 and model.next_beat == 1


def test_frame_error_keeps_records():
    model = pm.PipitModel(4)
    model.beat(True, 300)
    model.beat(False, 300)
    model.beat(True, 200)
    assert model.records[0].count == 2
    assert model.records[2].count == 1


def test_program_fills_expected_counters():
    words = [pm.beat_word(0, True)] + [pm.beat_word(0)] * 1023
    words += [pm.beat_word(0)] * 3 + [pm.expect_word(pm.REG_DROPPED)]
    words += [pm.beat_word(0, True), pm.expect_word(pm.REG_FRAME_ERRORS)]
    _, completed = pm.run_program(words, 4)
    assert completed[-3] & 0xFFFF == 6
    assert completed[-1] & 0xFFFF == 0


def test_pattern_frames_alternate():
    lane_order = pm.pattern_frame(0, 0)
    bank_order = pm.pattern_frame(1, 0)
    assert lane_order[0] != lane_order[1] and lane_order[0] == lane_order[2]
    assert bank_order[0] == bank_order[1] and bank_order[0] != bank_order[2]
    assert [pm.to_signed(word, 12) for word in lane_order[:2]] == [2047, -2048]
    flipped = pm.pattern_frame(0, 1)
    assert all(a ^ b == 0xFFFFFF for a, b in zip(lane_order, flipped))


def test_virus_splits_every_other_frame():
    config = pm.Config(4, thresh_high=1000, thresh_low=-30000, merge_window=2)
    samples = [2047, -2048] * 6
    events = run_well(samples, config)[0]
    assert [position for position, _ in events] == [2, 4, 6, 8, 10]
    assert all(event.split and event.count == 2 for _, event in events)


def test_reset_restores_register_defaults():
    words = [pm.write_word(pm.REG_THRESH_HIGH, 5), pm.write_word(pm.REG_GAIN + 3, 7),
             pm.write_word(pm.REG_GAIN + 4, 9), pm.program_word(pm.OP_RESET)]
    model, _ = pm.run_program(words[:3], 4)
    assert model.config.thresh_high == 5 and model.config.gains == [0x80, 0x80, 0x80, 7]
    model, _ = pm.run_program(words, 4)
    assert model.config.thresh_high == 0x100 and model.config.gains == [0x80] * 4


def test_min_count_leaves_out_short_events():
    # A one-sample pulse closes with the count 1 + M: sent at MIN_COUNT 3, left out at 4
    scores = [0, 300, 10, 10, 0, 0]
    for num_widths in pm.WIDTH_SETS:
        samples = pm.samples_for_scores(scores, num_widths)
        for min_count, sent in ((0, True), (2, True), (3, True), (4, False), (63, False)):
            config = pm.Config(num_widths, thresh_high=256, thresh_low=128, merge_window=2, min_count=min_count)
            events, record = run_well(samples, config)
            assert [(position, event.count) for position, event in events] == ([(3, 3)] if sent else [])
            assert record.state == pm.IDLE and record.count == 0


def test_min_count_keeps_the_pulse_after_a_short_split():
    # The part before the split has the count 2; the new pulse opens with the splitting sample and goes on
    scores = [20, 120, 90, 130, 140, 150, 120, 100, 10, 10]
    samples = pm.samples_for_scores(scores, 4)
    every = run_well(samples, pm.Config(4, thresh_high=100, thresh_low=50, merge_window=2))[0]
    assert [(position, event.count, event.split) for position, event in every] == [(3, 2, True), (9, 7, False)]
    for min_count in (3, 7):
        config = pm.Config(4, thresh_high=100, thresh_low=50, merge_window=2, min_count=min_count)
        assert run_well(samples, config)[0] == every[1:]
    config = pm.Config(4, thresh_high=100, thresh_low=50, merge_window=2, min_count=8)
    assert run_well(samples, config)[0] == []


def test_min_count_judges_a_merged_pulse_by_its_whole_count():
    # Two one-sample humps with a merged dip between them close with the count 5
    scores = [0, 200, 10, 200, 10, 10]
    samples = pm.samples_for_scores(scores, 4)
    for min_count, count in ((5, 1), (6, 0)):
        config = pm.Config(4, thresh_high=100, thresh_low=50, merge_window=2, min_count=min_count)
        events = run_well(samples, config)[0]
        assert [(event.count, event.merged) for _, event in events] == [(5, True)] * count


def test_min_count_63_sends_only_forced_closes():
    # A pulse of 63 samples closes forced; one of 60 samples and a dip of two closes with the count 62
    for min_count, counts in ((0, [63, 62]), (62, [63, 62]), (63, [63])):
        config = pm.Config(4, thresh_high=100, thresh_low=50, merge_window=2, min_count=min_count)
        events = run_well([200] * 63 + [-2048] * 2 + [200] * 60 + [-2048] * 2 + [0] * 8, config)[0]
        assert [event.count for _, event in events] == counts
        assert [event.forced for _, event in events] == [count == 63 for count in counts]


def test_min_count_register():
    config = pm.Config(4)
    assert config.min_count == 0
    config.write(pm.REG_MIN_COUNT, 0xFFC5)
    assert config.min_count == 5
    words = [pm.write_word(pm.REG_MIN_COUNT, 9), pm.program_word(pm.OP_SOFT_RESET),
             pm.program_word(pm.OP_WAIT_READY), pm.expect_word(pm.REG_MIN_COUNT)]
    model, completed = pm.run_program(words, 4)
    assert model.config.min_count == 9 and completed[-1] & 0xFFFF == 9
    words += [pm.program_word(pm.OP_RESET), pm.program_word(pm.OP_WAIT_READY), pm.expect_word(pm.REG_MIN_COUNT)]
    model, completed = pm.run_program(words, 4)
    assert model.config.min_count == 0 and completed[-1] & 0xFFFF == 0


def short_pulse_frames(beats, frames=3):
    """Frames in which each given beat carries a one-sample pulse in both lanes, closed in frame 1 at MERGE_WINDOW 1.

    At the reset thresholds and gains the pulse scores 300 and then 10, so it closes with the count 2.
    """
    pulse = pm.samples_for_scores([300, 10], 4) + [0] * frames
    words = []
    for frame in range(frames):
        for beat in range(pm.BEATS_PER_FRAME):
            sample = pm.to_unsigned(pulse[frame], 12) if beat in beats else 0
            words.append(pm.beat_word((sample << 12) | sample, beat == 0))
    return words


def test_program_leaves_out_short_events():
    beats = [10, 500]
    words = [pm.write_word(pm.REG_MERGE_WINDOW, 1), pm.write_word(pm.REG_MIN_COUNT, 3)]
    model, _ = pm.run_program(words + short_pulse_frames(beats), 4)
    assert model.closed == [] and len(model.left_out) == 4
    assert all(item.event.count == 2 for item in model.left_out)
    words[1] = pm.write_word(pm.REG_MIN_COUNT, 2)
    model, _ = pm.run_program(words + short_pulse_frames(beats), 4)
    assert [item.event.well for item in model.closed] == [20, 21, 1000, 1001] and model.left_out == []


def test_live_write_window():
    # Each beat from 300 to 599 closes a pair of count-2 events in frame 1; the write of MIN_COUNT 3 comes before
    # beat 400
    beats = set(range(300, 600))
    frames = short_pulse_frames(beats)
    split = pm.BEATS_PER_FRAME + 400
    words = [pm.write_word(pm.REG_MERGE_WINDOW, 1)] + frames[:split]
    words += pm.write_live_words(pm.REG_MIN_COUNT, 3) + frames[split:]
    model, completed = pm.run_program(words, 4)
    window_word = completed[split + 2]
    assert window_word >> 28 == pm.OP_WINDOW
    first, count = (window_word >> 14) & 0x3FFF, window_word & 0x3FFF
    window_beats = range(400 + pm.LIVE_WINDOW_FIRST, 400 + pm.LIVE_WINDOW_END)
    assert first == 2 * (400 + pm.LIVE_WINDOW_FIRST - 300) and count == 2 * len(window_beats)
    assert [item.beat for item in model.closed[first:first + count]] == [beat for beat in window_beats for _ in (0, 1)]
    assert all(item.window == 0 for item in model.closed[first:first + count])
    assert [item.beat for item in model.closed[:first]] == [beat for beat in range(300, window_beats[0])
                                                             for _ in (0, 1)]
    assert len(model.closed) == first + count and model.config.min_count == 3
    assert [item.beat for item in model.left_out] == [beat for beat in range(window_beats[-1] + 1, 600)
                                                      for _ in (0, 1)]


def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {error!r}")
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
