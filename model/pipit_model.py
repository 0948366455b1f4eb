# Pipit-PDET reference model

from dataclasses import dataclass, field

WIDTH_SETS = {
    3: (2, 4, 7),
    4: (1, 2, 4, 7),
    5: (1, 2, 3, 5, 7),
    6: (1, 2, 3, 4, 5, 7),
}

BEATS_PER_FRAME = 1024
WELLS = 2 * BEATS_PER_FRAME
COUNT_LIMIT = 63
COUNTER_MAX = 0xFFFF

IDLE, RISE, FALL, GAP = 0, 1, 2, 3

# Register addresses
REG_ID = 0x00
REG_CONTROL = 0x01
REG_STATUS = 0x02
REG_THRESH_HIGH = 0x03
REG_THRESH_LOW = 0x04
REG_MERGE_WINDOW = 0x05
REG_WIDTHS = 0x06
REG_MIN_COUNT = 0x07
REG_GAIN = 0x08
REG_DROPPED = 0x10
REG_FRAME_ERRORS = 0x11
REG_EVENT_DROPS0 = 0x12
REG_EVENT_DROPS1 = 0x13
REG_BIST_FAIL_MAP = 0x14
ID_VALUE = 0x9D01

# Program operations, decoded by the testbench as well
OP_BEAT = 0x0
OP_IDLE = 0x1
OP_RESET = 0x2
OP_SOFT_RESET = 0x3
OP_BIST = 0x4
OP_WAIT_READY = 0x5
OP_SENSOR_CLOCK = 0x6
OP_WRITE = 0x7
OP_HOLD = 0x8
OP_EXPECT = 0x9
OP_MARK = 0xA
OP_PATTERN = 0xB
OP_ZEROS = 0xC
OP_WRITE_LIVE = 0xD
OP_WINDOW = 0xE
OP_END = 0xF

# Markers of OP_MARK
MARK_DROPPED_BEFORE = 0
MARK_WINDOW_START = 1
MARK_WINDOW_END = 2
MARK_IDLE_START = 3
MARK_IDLE_END = 4
MARK_ALTERNATION_START = 5
MARK_ALTERNATION_END = 6
MARK_HOLD_BURST = 7

# Bits of MIN_COUNT that a write sets
MIN_COUNT_MASK = 0x3F

# Link cycles from an OP_WRITE_LIVE to the first beat, and past the last beat, whose events may be judged by either
# MIN_COUNT value. The testbench lowers chip select 2 ns after the link edge at which it drove the last beat before
# the write, so edge 24 comes 942 ns after that edge, and the register takes the value at the fourth or fifth rising
# edge of clk_core after edge 24 (968 to 986 ns). Beat j after the write is captured 20 + 10 j ns after that edge,
# read from the input FIFO some core cycles later and judged eight core cycles after the read. A read 1 to 8 core
# cycles after the capture puts the first beat judged by the new value between beats 81 and 89; the window reaches
# 21 beats beyond each of them.
LIVE_WINDOW_FIRST = 60
LIVE_WINDOW_END = 110


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


@dataclass
class Config:
    num_widths: int = 4
    thresh_high: int = 0x0100
    thresh_low: int = 0x0080
    merge_window: int = 2
    gains: list = field(default_factory=list)
    min_count: int = 0

    def __post_init__(self):
        if not self.gains:
            self.gains = [0x80] * self.num_widths

    @property
    def widths(self):
        return WIDTH_SETS[self.num_widths]

    def write(self, address, data):
        data &= 0xFFFF
        if address == REG_THRESH_HIGH:
            self.thresh_high = to_signed(data, 16)
        elif address == REG_THRESH_LOW:
            self.thresh_low = to_signed(data, 16)
        elif address == REG_MERGE_WINDOW:
            self.merge_window = data & 0xF
        elif address == REG_MIN_COUNT:
            self.min_count = data & MIN_COUNT_MASK
        elif REG_GAIN <= address < REG_GAIN + self.num_widths:
            self.gains[address - REG_GAIN] = data & 0xFF

    def reset(self):
        fresh = Config(self.num_widths)
        self.__dict__.update(fresh.__dict__)


@dataclass
class Event:
    well: int
    width: int
    count: int
    split: bool
    forced: bool
    merged: bool
    area: int
    moment: int

    @property
    def lane(self):
        return self.well & 1

    def pack(self):
        word = (self.well & 0x7FF) << 53
        word |= (self.width & 0x7) << 50
        word |= (self.count & 0x3F) << 44
        word |= int(self.split) << 43
        word |= int(self.forced) << 42
        word |= int(self.merged) << 41
        word |= to_unsigned(self.area, 18) << 23
        word |= to_unsigned(self.moment, 23)
        return word

    @staticmethod
    def unpack(word):
        return Event(
            well=(word >> 53) & 0x7FF,
            width=(word >> 50) & 0x7,
            count=(word >> 44) & 0x3F,
            split=bool((word >> 43) & 1),
            forced=bool((word >> 42) & 1),
            merged=bool((word >> 41) & 1),
            area=to_signed(word >> 23, 18),
            moment=to_signed(word, 23),
        )


@dataclass
class WellRecord:
    samples: list = field(default_factory=lambda: [0] * 7)
    state: int = IDLE
    width_index: int = 0
    count: int = 0
    gap: int = 0
    area: int = 0
    moment: int = 0
    merged: bool = False

    def clear_pulse(self):
        self.state = IDLE
        self.width_index = 0
        self.count = 0
        self.gap = 0
        self.area = 0
        self.moment = 0
        self.merged = False


def boxcar_scores(window, config):
    """Gain-scaled boxcar scores, one per template width, over window[0..w-1]."""
    scores = []
    for index, width in enumerate(config.widths):
        total = sum(window[:width])
        scores.append((total * config.gains[index]) >> 7)
    return scores


def window_maxima(x0, record, config):
    """Return S, W (lowest index giving S) and P for one well and one sample."""
    current = boxcar_scores([x0] + record.samples, config)
    previous = boxcar_scores(record.samples, config)
    best = max(current)
    return best, current.index(best), max(previous)


def sends(event, min_count):
    """The MIN_COUNT rule: an event is sent when its width count is at least MIN_COUNT."""
    return event.count >= min_count


def decide(well, x0, record, config, min_count=None):
    """Apply one sample to one well's record; return the event it closes and sends, or None.

    The pulse closes by the decision rules whether or not its event is sent. The event is left out when its width
    count is below MIN_COUNT, taken from config unless min_count gives it.
    """
    score, width_index, previous = window_maxima(x0, record, config)
    merge_window = max(config.merge_window, 1)
    event = None

    def emit(split=False, forced=False):
        return Event(well, config.widths[record.width_index], record.count, split, forced,
                     record.merged, record.area, record.moment)

    def accumulate():
        record.moment += record.count * x0
        record.area += x0
        record.count += 1

    def open_pulse():
        record.clear_pulse()
        record.state = RISE
        record.count = 1
        record.area = x0
        record.width_index = width_index

    def enter_gap():
        record.state = GAP
        record.gap = 1
        accumulate()

    # Decide from the hysteresis state
    closed_by_gap = False
    if record.state == IDLE:
        if score >= config.thresh_high:
            open_pulse()
    elif record.state == RISE:
        if score < config.thresh_low:
            enter_gap()
        elif score < previous:
            record.state = FALL
            accumulate()
        else:
            record.width_index = width_index
            accumulate()
    elif record.state == FALL:
        if score < config.thresh_low:
            enter_gap()
        elif score > previous:
            event = emit(split=True)
            open_pulse()
        else:
            accumulate()
    else:
        if score >= config.thresh_low:
            record.merged = True
            record.gap = 0
            record.state = RISE
            accumulate()
        else:
            accumulate()
            record.gap += 1

    # Close by the gap rule or at the largest count
    if record.state == GAP and record.gap >= merge_window:
        closed_by_gap = True
    if event is None and record.state != IDLE:
        if closed_by_gap or record.count == COUNT_LIMIT:
            event = emit(forced=record.count == COUNT_LIMIT)
            record.clear_pulse()

    record.samples = [x0] + record.samples[:6]
    if event is not None and not sends(event, config.min_count if min_count is None else min_count):
        return None
    return event


@dataclass
class Closed:
    order: int
    frame: int
    beat: int
    cycle: int
    event: Event
    window: int = -1


class PipitModel:
    """Input unit and two lanes at beat level; no queue or bus timing."""

    def __init__(self, num_widths):
        self.config = Config(num_widths)
        self.records = [WellRecord() for _ in range(WELLS)]
        self.closed = []
        self.synced = False
        self.next_beat = 0
        self.frame = -1
        self.dropped = 0
        self.frame_errors = 0
        self.cycle = 0
        self.reset_cycles = []
        self.left_out = []
        self.live = None
        self.windows = []

    def clear_lanes(self):
        if self.live is not None:
            raise ValueError("a reset within the window of a write while beats stream")
        self.records = [WellRecord() for _ in range(WELLS)]
        self.synced = False
        self.next_beat = 0
        self.dropped = 0
        self.frame_errors = 0
        self.reset_cycles.append(self.cycle)

    def hard_reset(self):
        self.config.reset()
        self.clear_lanes()

    def write_live(self, address, data):
        """Start a MIN_COUNT write that overlaps beats; it takes effect within the live window."""
        if address != REG_MIN_COUNT:
            raise ValueError(f"no model of a write to register {address:#x} while beats stream")
        if self.live is not None:
            raise ValueError("a write while beats stream overlaps the window of the one before")
        new = data & MIN_COUNT_MASK
        window = len(self.windows)
        self.windows.append({"first": len(self.closed), "count": 0, "old": self.config.min_count, "new": new})
        self.live = (self.cycle + 1 + LIVE_WINDOW_FIRST, self.cycle + 1 + LIVE_WINDOW_END, new, window)

    def settle_live(self):
        """Apply a live write once its window has passed."""
        if self.live is not None and self.cycle >= self.live[1]:
            self.config.min_count = self.live[2]
            self.live = None

    def judge(self, event):
        """Return whether an event is sent, and the live window that it closes in (-1 for none).

        In a window an event is listed when either value sends it, and the testbench finds the beat of the change.
        """
        if self.live is not None and self.live[0] <= self.cycle:
            window = self.windows[self.live[3]]
            return sends(event, window["old"]) or sends(event, window["new"]), self.live[3]
        return sends(event, self.config.min_count), -1

    def issue(self, beat, data):
        self.settle_live()
        for lane in (0, 1):
            sample = to_signed(data >> (12 * lane), 12)
            well = 2 * beat + lane
            event = decide(well, sample, self.records[well], self.config, min_count=0)
            if event is not None:
                sent, window = self.judge(event)
                item = Closed(len(self.closed), self.frame, beat, self.cycle, event, window)
                if not sent:
                    self.left_out.append(item)
                    continue
                if window >= 0:
                    if self.windows[window]["count"] == 0:
                        self.windows[window]["first"] = len(self.closed)
                    self.windows[window]["count"] += 1
                self.closed.append(item)
        self.next_beat = beat + 1

    def beat(self, frame_start, data):
        self.cycle += 1
        if not self.synced:
            if frame_start:
                self.synced = True
                self.frame += 1
                self.issue(0, data)
            return
        if frame_start:
            if self.next_beat != BEATS_PER_FRAME:
                self.frame_errors = min(self.frame_errors + 1, COUNTER_MAX)
            self.frame += 1
            self.issue(0, data)
        elif self.next_beat >= BEATS_PER_FRAME:
            self.dropped = min(self.dropped + 2, COUNTER_MAX)
        else:
            self.issue(self.next_beat, data)

    def counter(self, address):
        if address == REG_DROPPED:
            return self.dropped
        if address == REG_FRAME_ERRORS:
            return self.frame_errors
        if address == REG_MIN_COUNT:
            return self.config.min_count
        raise ValueError(f"no model of register {address:#x}")

    def events(self):
        return [item.event for item in self.closed]

    def lane_events(self, lane):
        return [item.event for item in self.closed if item.event.lane == lane]


def pattern_frame(pattern, parity):
    """Beat data of one power-virus frame: full-scale samples of alternating sign.

    Pattern 0 alternates between consecutive wells of a lane, pattern 1 between
    consecutive wells of a bank; parity flips every sign.
    """
    positive, negative = 0x7FF, 0x800
    words = []
    for beat in range(BEATS_PER_FRAME):
        step = beat if pattern == 0 else beat >> 1
        sign = (step + parity) & 1
        lane0 = negative if sign else positive
        lane1 = positive if sign else negative
        words.append((lane1 << 12) | lane0)
    return words


# Link cycles that a blocking register access takes in the testbench
ACCESS_CYCLES = 120


def run_program(words, num_widths, reset_delay=0):
    """Run a test program (list of 32-bit words) through the model.

    OP_EXPECT words get their expected value filled in from the model; the
    returned list is the program with those values. reset_delay moves every
    reset and BIST start later by that many link cycles, which shows whether
    the result depends on when the reset takes effect. Each OP_WINDOW word,
    which follows an OP_WRITE_LIVE, gets the first index and the number of
    the listed events that close in that write's window.
    """
    model = PipitModel(num_widths)
    completed = []
    pending = []
    held = False
    window_words = []

    def quiet(op):
        model.settle_live()
        if model.live is not None:
            raise ValueError(f"operation {op:#x} within the window of a write while beats stream")

    def hold_lanes():
        nonlocal held
        model.clear_lanes()
        held = True

    def advance(cycles):
        for _ in range(cycles):
            model.cycle += 1
            apply_due()

    def apply_due():
        while pending and pending[0][0] <= model.cycle:
            pending.pop(0)[1]()

    def beat(frame_start, data):
        apply_due()
        if held:
            model.cycle += 1
        else:
            model.beat(frame_start, data)

    for word in words:
        op = word >> 28
        if op == OP_BEAT:
            if (word >> 25) & 1:
                beat((word >> 24) & 1, word & 0xFFFFFF)
            else:
                advance(1)
        elif op == OP_IDLE:
            advance(word & 0xFFFFFF)
        elif op == OP_ZEROS:
            for _ in range(word & 0xFFFFFF):
                beat(False, 0)
        elif op == OP_PATTERN:
            pattern, parity = (word >> 1) & 1, word & 1
            for index, data in enumerate(pattern_frame(pattern, parity)):
                beat(index == 0, data)
        elif op == OP_RESET:
            quiet(op)
            pending.append((model.cycle + reset_delay, model.hard_reset))
        elif op == OP_SOFT_RESET:
            quiet(op)
            pending.append((model.cycle + reset_delay, model.clear_lanes))
        elif op == OP_BIST:
            quiet(op)
            pending.append((model.cycle + reset_delay, hold_lanes))
        elif op == OP_WAIT_READY:
            quiet(op)
            while pending:
                pending.pop(0)[1]()
            model.clear_lanes()
            held = False
        elif op == OP_WRITE:
            quiet(op)
            while pending:
                pending.pop(0)[1]()
            address = (word >> 16) & 0x7F
            model.config.write(address, word & 0xFFFF)
            if address == REG_DROPPED:
                model.dropped = 0
            elif address == REG_FRAME_ERRORS:
                model.frame_errors = 0
            advance(ACCESS_CYCLES)
        elif op == OP_EXPECT:
            quiet(op)
            address = (word >> 16) & 0x7F
            if address in (REG_DROPPED, REG_FRAME_ERRORS, REG_MIN_COUNT):
                word = (word & ~0xFFFF) | model.counter(address)
            advance(ACCESS_CYCLES)
        elif op == OP_WRITE_LIVE:
            apply_due()
            model.write_live((word >> 16) & 0x7F, word & 0xFFFF)
        elif op == OP_WINDOW:
            if len(window_words) >= len(model.windows):
                raise ValueError("OP_WINDOW without an OP_WRITE_LIVE before it")
            window_words.append(len(completed))
        elif op == OP_SENSOR_CLOCK:
            quiet(op)
        completed.append(word)
    while pending:
        pending.pop(0)[1]()
    model.settle_live()
    if len(window_words) != len(model.windows):
        raise ValueError("an OP_WRITE_LIVE without its OP_WINDOW")
    for position, window in zip(window_words, model.windows):
        if window["first"] >= 1 << 14 or window["count"] >= 1 << 14:
            raise ValueError("window out of the OP_WINDOW fields")
        completed[position] = program_word(OP_WINDOW, window["first"] << 14 | window["count"])
    return model, completed


def program_word(op, argument=0):
    return (op << 28) | (argument & 0x0FFFFFFF)


def compress(words):
    """Replace runs of zero beats without frame-start by OP_ZEROS words."""
    zero_beat = beat_word(0)
    packed = []
    run = 0
    for word in words + [None]:
        if word == zero_beat:
            run += 1
            continue
        if run == 1:
            packed.append(zero_beat)
        elif run > 1:
            packed.append(program_word(OP_ZEROS, run))
        run = 0
        if word is not None:
            packed.append(word)
    return packed


def beat_word(data, frame_start=False, valid=True):
    return program_word(OP_BEAT, (int(valid) << 25) | (int(frame_start) << 24) | (data & 0xFFFFFF))


def write_word(address, data):
    return program_word(OP_WRITE, ((address & 0x7F) << 16) | (data & 0xFFFF))


def expect_word(address, data=0):
    return program_word(OP_EXPECT, ((address & 0x7F) << 16) | (data & 0xFFFF))


def write_live_words(address, data):
    """A register write that overlaps beats, and the window word that the model fills in."""
    return [program_word(OP_WRITE_LIVE, ((address & 0x7F) << 16) | (data & 0xFFFF)), program_word(OP_WINDOW)]


def samples_for_scores(scores, num_widths, history=None):
    """Samples that make the given maximum scores at unity gain.

    With equal gains S = x0 + max over widths of the sum of x1..x(w-1), so x0
    follows from the target score and the history.
    """
    widths = WIDTH_SETS[num_widths]
    past = list(history) if history else [0] * 7
    samples = []
    for target in scores:
        offset = max(sum(past[:width - 1]) for width in widths)
        sample = target - offset
        if not -2048 <= sample <= 2047:
            raise ValueError(f"score {target} needs sample {sample}")
        samples.append(sample)
        past = [sample] + past[:6]
    return samples
