# Lammergeier-DBF reference model

from dataclasses import dataclass, field
from typing import NamedTuple

import numpy as np

LATENCY = 15
BEAT_SPACING = 2
LINE_BEATS = 192
COLUMNS = 768
SEGMENTS = 96
FIRST_OUTPUT_BEAT = 8
LAST_OUTPUT_BEAT = 183
APRON = 32

USER_START = 1
USER_PACKET = 2

FLAG_SHORT_LINE = 0
FLAG_LONG_LINE = 1
FLAG_EARLY_FRAME = 2
FLAG_FRAME_IN_LINE = 3
FLAG_EXTRA_LINE = 4
FLAG_DITHER_DROPPED = 5
FLAG_CONFIG_IN_LINE = 6
FLAG_BEAT_TOO_SOON = 7
FLAG_START_IN_CONFIG = 8

FLAG_NAMES = ("short_line", "long_line", "early_frame", "frame_in_line",
              "extra_line", "dither_dropped", "config_in_line", "beat_too_soon",
              "start_in_config")

PATTERN_BASE = 0x1000
PATTERN_END = 0x1200
COUNT_LIMIT = 2**20 - 1

# Tap offsets (dy, dx)
TAPS = [(0, dx) for dx in range(-32, 33, 8)]
TAPS += [(dy, dx) for dy in (-32, -24, -16, -8, 8, 16, 24, 32)
         for dx in (-abs(dy), 0, abs(dy))]


def reciprocal(weight_sum):
    return (2**20 + weight_sum // 2) // weight_sum


RECIPROCAL = np.array([0] + [reciprocal(w) for w in range(1, 496)], dtype=np.int64)


def dither_term(entry, strength):
    return ((2 * entry - 15) * strength) // 8


def normalise(weighted_sum, weight_sum, centre):
    scaled = (weighted_sum * RECIPROCAL[weight_sum] + 2**17) >> 18
    return np.where(weight_sum > 0, scaled, centre << 2)


def clip(value):
    return np.where(value < 0, 0, np.minimum(value >> 2, 1023))


def filter_samples(taps, centre, classes, tables, entries, strength):
    """Filter n samples from their (33, n) taps, centres, classes and dither entries."""
    index = np.minimum(np.abs(taps - centre) >> 2, 15)
    weights = tables[classes[np.newaxis, :], index]
    weighted_sum = (weights * taps).sum(axis=0)
    weight_sum = weights.sum(axis=0)
    result = normalise(weighted_sum, weight_sum, centre)
    if strength:
        result = result + dither_term(entries, strength)
    return clip(result)


def step_bins(steps, thresholds):
    return sum((steps >= threshold).astype(np.int64) for threshold in thresholds)


def segment_classes(line, above, thresholds, count):
    """Classes of the 96 segments of a luma line, given the line above."""
    left = np.concatenate((line[:1], line[:-1]))
    horizontal = step_bins(np.abs(line - left), thresholds).reshape(SEGMENTS, 8)
    vertical = step_bins(np.abs(line - above), thresholds).reshape(SEGMENTS, 8)
    bins = np.concatenate((horizontal, vertical), axis=1)
    at_least_3 = (bins >= 3).sum(axis=1)
    at_least_2 = (bins >= 2).sum(axis=1)
    at_least_1 = (bins >= 1).sum(axis=1)
    return np.select([at_least_3 >= count, at_least_2 >= count, at_least_1 >= count],
                     [3, 2, 1], 0)


def pack_video(luma, cb, cr):
    return (int(luma[0]) | int(luma[1]) << 10 | int(luma[2]) << 20 | int(luma[3]) << 30
            | int(cb) << 40 | int(cr) << 50)


def unpack_video(data):
    luma = [(data >> (10 * i)) & 0x3FF for i in range(4)]
    return luma, (data >> 40) & 0x3FF, (data >> 50) & 0x3FF


class OutputBeat(NamedTuple):
    source: int
    data: int
    user: int
    last: int
    dont_care: bool


class Status(NamedTuple):
    end: int
    count: int
    flags: int
    histogram: tuple
    defined: bool
    sent: bool


@dataclass
class Settings:
    luma_tables: np.ndarray = field(default_factory=lambda: np.zeros((4, 16), np.int64))
    chroma_tables: np.ndarray = field(default_factory=lambda: np.zeros((4, 16), np.int64))
    thresholds: tuple = (0, 0, 0)
    count: int = 0
    strength: int = 0
    lines: int = 0

    def copy(self):
        return Settings(self.luma_tables.copy(), self.chroma_tables.copy(), self.thresholds,
                        self.count, self.strength, self.lines)

    def write(self, address, data):
        if address < 0x10:
            tables = self.luma_tables if address < 0x08 else self.chroma_tables
            entry = 8 * (address % 2)
            for n in range(8):
                tables[(address % 8) // 2, entry + n] = (data >> (4 * n)) & 0xF
        elif address == 0x10:
            self.thresholds = (data & 0x3FF, (data >> 10) & 0x3FF, (data >> 20) & 0x3FF)
        elif address == 0x11:
            self.count = data & 0x1F
        elif address == 0x12:
            self.strength = data & 0xF
        elif address == 0x13:
            self.lines = data & 0x1FFF


class Frame:
    """Lines of one frame as they were accepted, with their classes."""

    def __init__(self, settings):
        self.settings = settings
        self.luma = []
        self.luma_defined = []
        self.luma_received = []
        self.chroma_received = []
        self.chroma = []
        self.chroma_defined = []
        self.classes = []
        self.classes_defined = []
        self.cycles = []
        self.histogram = [0, 0, 0, 0]
        self.histogram_defined = True

    def add_line(self, beats):
        """Store a closed or cut line and count its whole segments."""
        received = len(beats)
        luma = np.zeros(COLUMNS, np.int64)
        chroma = np.zeros((2, LINE_BEATS), np.int64)
        cycles = np.full(LINE_BEATS, -1, np.int64)
        for b, (cycle, data) in enumerate(beats):
            samples, cb, cr = unpack_video(data)
            luma[4 * b:4 * b + 4] = samples
            chroma[:, b] = (cb, cr)
            cycles[b] = cycle
        luma_received = np.arange(COLUMNS) < 4 * received
        chroma_received = np.arange(LINE_BEATS) < received

        # Only whole memory words are stored: 24 luma samples, or 12 pairs of one parity
        luma_defined = np.arange(COLUMNS) < 24 * (received // 6)
        chroma_defined = np.arange(LINE_BEATS) < 12 * (received // 12)

        # Classify against the line above, or the line itself on line 0
        y = len(self.luma)
        above, above_defined = (self.luma[y - 1], self.luma_defined[y - 1]) if y else (luma, luma_received)
        settings = self.settings
        classes = segment_classes(luma, above, settings.thresholds, settings.count)
        whole = np.arange(SEGMENTS) < received // 2
        steps_defined = above_defined.reshape(SEGMENTS, 8).all(axis=1)
        counted_defined = whole & steps_defined
        classes_defined = counted_defined & (np.arange(SEGMENTS) < 3 * (received // 6))

        # Count segments whose last beat arrived
        for g in range(received // 2):
            self.histogram[classes[g]] += 1
            if not counted_defined[g]:
                self.histogram_defined = False

        self.luma.append(luma)
        self.luma_defined.append(luma_defined)
        self.luma_received.append(luma_received)
        self.chroma_received.append(chroma_received)
        self.chroma.append(chroma)
        self.chroma_defined.append(chroma_defined)
        self.classes.append(classes)
        self.classes_defined.append(classes_defined)
        self.cycles.append(cycles)

    def output_line(self, y, pattern):
        """Output beats of line y, made while input line y+32 arrived."""
        received = int((self.cycles[y + APRON] >= 0).sum())
        last_beat = min(LAST_OUTPUT_BEAT, received - 1 - 8)
        if last_beat < FIRST_OUTPUT_BEAT:
            return []
        beats = np.arange(FIRST_OUTPUT_BEAT, last_beat + 1)
        columns = (4 * beats[:, np.newaxis] + np.arange(4)).ravel()
        settings = self.settings
        strength = settings.strength

        # Luma lanes
        taps = np.stack([self.luma[y + dy][columns + dx] for dy, dx in TAPS])
        luma_masks = {dy: self.luma_received[y + dy] if dy == APRON else self.luma_defined[y + dy] for dy, _ in TAPS}
        chroma_masks = {dy: self.chroma_received[y + dy] if dy == APRON else self.chroma_defined[y + dy] for dy, _ in TAPS}
        defined = np.stack([luma_masks[dy][columns + dx] for dy, dx in TAPS]).all(axis=0)
        classes = self.classes[y][columns // 8]
        defined &= self.classes_defined[y][columns // 8]
        entries = pattern[y % 64, columns % 64]
        if strength and (entries < 0).any():
            raise ValueError(f"output line {y} reads an unwritten dither entry")
        luma = filter_samples(taps, self.luma[y][columns], classes, settings.luma_tables,
                              entries, strength).reshape(-1, 4)
        luma_defined = defined.reshape(-1, 4).all(axis=1)

        # Chroma lanes
        chroma_classes = self.classes[y][beats // 2]
        chroma_defined = np.stack([chroma_masks[dy][beats + dx // 4]
                                   for dy, dx in TAPS]).all(axis=0)
        chroma_defined &= self.classes_defined[y][beats // 2]
        chroma = []
        for component, offset in ((0, 0), (1, 2)):
            entries = pattern[(y + APRON) % 64, (4 * beats + offset) % 64]
            if strength and (entries < 0).any():
                raise ValueError(f"output line {y} reads an unwritten dither entry")
            taps = np.stack([self.chroma[y + dy][component][beats + dx // 4] for dy, dx in TAPS])
            chroma.append(filter_samples(taps, self.chroma[y][component][beats], chroma_classes,
                                         settings.chroma_tables, entries, strength))

        output = []
        source_cycles = self.cycles[y + APRON]
        for i, k in enumerate(beats):
            dont_care = not (luma_defined[i] and chroma_defined[i])
            data = 0 if dont_care else pack_video(luma[i], chroma[0][i], chroma[1][i])
            user = USER_START if (y == APRON and k == FIRST_OUTPUT_BEAT) else 0
            last = int(k == LAST_OUTPUT_BEAT)
            output.append(OutputBeat(int(source_cycles[k + 8]), data, user, last, dont_care))
        return output


class Model:
    """Cycle model of dbf_top, fed one stimulus word a cycle."""

    def __init__(self):
        self.cycle = 0
        self.pattern = np.full((64, 64), -1, np.int64)
        self.outputs = []
        self.statuses = []
        self.reset_start = None
        self.accept_from = 0
        self.too_soon = []
        self.clear()

    def clear(self):
        self.shadow = Settings()
        self.held_low = 0
        self.frame_count = 0
        self.flags = 0
        self.frame = None
        self.line = None
        self.drop_to_last = False
        self.packet_open = False
        self.packet_dropped = False
        self.status_busy_until = -1
        self.last_taken = None

    def step(self, reset_n, valid, user, last, data):
        cycle = self.cycle
        self.cycle += 1
        if cycle == 0 and reset_n:
            raise ValueError("the stimulus must begin in reset")

        # Reset and the two-cycle input path
        if not reset_n:
            if self.reset_start is None:
                self.enter_reset(cycle)
            return
        if self.reset_start is not None:
            if cycle - self.reset_start < 2:
                raise ValueError(f"reset shorter than 2 cycles at cycle {self.reset_start}")
            self.reset_start = None
            self.accept_from = cycle + 2
        if cycle < self.accept_from or not valid:
            return

        if user & USER_PACKET:
            self.configuration_beat(cycle, user & USER_START, last, data)
        else:
            self.video_beat(cycle, user & USER_START, last, data)

    def enter_reset(self, cycle):
        self.reset_start = cycle
        if self.line is not None:
            self.emit_line_outputs()
        self.outputs = [(due, beat) for due, beat in self.outputs if due <= cycle + 2]
        self.clear()

    def finish(self):
        """Send what an open line has produced, then list the output beats in order."""
        if self.line is not None and self.reset_start is None:
            self.emit_line_outputs()
        self.outputs.sort(key=lambda item: item[0])
        dues = [due for due, _ in self.outputs]
        if len(set(dues)) != len(dues):
            raise ValueError("two output beats fall in one cycle")
        return [beat for _, beat in self.outputs]

    def raise_flag(self, flag):
        self.flags |= 1 << flag

    # Configuration packets
    def configuration_beat(self, cycle, start, last, data):
        if start:
            self.raise_flag(FLAG_START_IN_CONFIG)
        if not self.packet_open:
            self.packet_open = True
            self.packet_dropped = self.line is not None
            if self.packet_dropped:
                self.raise_flag(FLAG_CONFIG_IN_LINE)
        if not self.packet_dropped:
            self.write(data >> 48, data & 0xFFFFFFFF)
        if last:
            self.packet_open = False

    def write(self, address, data):
        if address < 0x100:
            self.shadow.write(address, data)
        elif PATTERN_BASE <= address < PATTERN_END:
            if self.frame is not None:
                self.raise_flag(FLAG_DITHER_DROPPED)
            elif address % 2 == 0:
                self.held_low = data
            else:
                word = (address - PATTERN_BASE) // 2
                value = data << 32 | self.held_low
                row, column = word // 4, 16 * (word % 4)
                for n in range(16):
                    self.pattern[row, column + n] = (value >> (4 * n)) & 0xF

    # Lines and frames
    def video_beat(self, cycle, start, last, data):
        # Drop a beat that follows a beat taken into a line, before any other rule
        if self.last_taken is not None and cycle < self.last_taken + BEAT_SPACING:
            self.raise_flag(FLAG_BEAT_TOO_SOON)
            self.too_soon.append(cycle)
            return

        if start:
            if self.line is not None:
                self.raise_flag(FLAG_FRAME_IN_LINE)
                self.close_line()
                self.end_frame(cycle)
            elif self.frame is not None:
                if self.frame.settings.lines > 0:
                    self.raise_flag(FLAG_EARLY_FRAME)
                self.end_frame(cycle)
            self.drop_to_last = False
            self.frame = Frame(self.shadow.copy())
            self.line = []
        elif self.drop_to_last:
            self.raise_flag(FLAG_LONG_LINE)
            if last:
                self.drop_to_last = False
            return
        elif self.line is None:
            if self.frame is None:
                self.raise_flag(FLAG_EXTRA_LINE)
                return
            self.line = []

        self.line.append((cycle, data))
        self.last_taken = cycle
        received = len(self.line)
        if last or received == LINE_BEATS:
            if received < LINE_BEATS:
                self.raise_flag(FLAG_SHORT_LINE)
            if not last:
                self.drop_to_last = True
            self.close_line()
            lines = self.frame.settings.lines
            if lines and len(self.frame.luma) == lines:
                self.end_frame(cycle)

    def emit_line_outputs(self):
        frame = self.frame
        y = len(frame.luma)
        frame.add_line(self.line)
        if y >= 2 * APRON:
            for beat in frame.output_line(y - APRON, self.pattern):
                self.outputs.append((beat.source + LATENCY, beat))

    def close_line(self):
        self.emit_line_outputs()
        self.line = None

    def end_frame(self, cycle):
        frame = self.frame
        self.frame = None
        self.frame_count = (self.frame_count + 1) & 0xFFFF
        histogram = tuple(min(count, COUNT_LIMIT) for count in frame.histogram)
        sent = cycle > self.status_busy_until
        self.statuses.append(Status(cycle, self.frame_count, self.flags, histogram,
                                    frame.histogram_defined, sent))
        if not sent:
            return
        self.status_busy_until = cycle + LATENCY + 3
        words = (self.frame_count | self.flags << 16,
                 histogram[0] | histogram[1] << 20 | histogram[2] << 40,
                 histogram[3])
        for i, word in enumerate(words):
            dont_care = i > 0 and not frame.histogram_defined
            beat = OutputBeat(cycle + 1 + i, 0 if dont_care else word, USER_PACKET, int(i == 2),
                              dont_care)
            self.outputs.append((beat.source + LATENCY, beat))
        self.flags = 0


def simulate(stimulus):
    """Run (reset_n, valid, user, last, data) words through the model."""
    model = Model()
    for word in stimulus:
        model.step(*word)
    return model.finish(), model
