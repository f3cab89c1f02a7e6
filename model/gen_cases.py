#!/usr/bin/env python3
# Testbench case generator

import sys
import time
from pathlib import Path

import numpy as np

import dbf_model as dbf

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
RUNS = ["workload", "frames", "errors", "reset", "gaps", "noconfig", "classes", "start_config"]


class Picture:
    """Luma lines and the chroma pair that each luma line carries."""

    def __init__(self, luma, cb, cr):
        self.luma = np.clip(np.asarray(luma, np.int64), 0, 1023)
        lines = len(self.luma)
        cb = np.clip(np.asarray(cb, np.int64), 0, 1023)
        cr = np.clip(np.asarray(cr, np.int64), 0, 1023)
        self.chroma = np.zeros((lines, 2, dbf.LINE_BEATS), np.int64)
        for y in range(lines):
            columns = 2 * np.arange(dbf.LINE_BEATS) + y % 2
            self.chroma[y] = cb[y // 2, columns], cr[y // 2, columns]

    def beat(self, y, b):
        return dbf.pack_video(self.luma[y, 4 * b:4 * b + 4], *self.chroma[y, :, b])


class Stimulus:
    def __init__(self, seed, junk=True):
        self.rng = np.random.RandomState(seed)
        self.junk = junk
        self.words = []
        self.accept_from = 0
        self.last_taken = None
        self.too_soon_cycles = []

    @property
    def cycle(self):
        return len(self.words)

    def random_data(self):
        return int(self.rng.randint(0, 2**32)) << 32 | int(self.rng.randint(0, 2**32))

    def reset(self, length, configuration=None):
        """Hold reset for length cycles, with a configuration beat (TUSER = 3) in each when given."""
        for _ in range(length):
            if configuration is not None:
                self.words.append((0, 1, dbf.USER_PACKET | dbf.USER_START, 1, configuration))
            elif self.junk:
                self.words.append((0, int(self.rng.randint(2)), int(self.rng.randint(4)),
                                   int(self.rng.randint(2)), self.random_data()))
            else:
                self.words.append((0, 0, 0, 0, 0))

        # Beats before R+2 are ignored, so the next video beat may follow at once
        self.accept_from = self.cycle + 2
        self.last_taken = None

    def idle(self, count):
        for _ in range(count):
            if self.junk:
                self.words.append((1, 0, int(self.rng.randint(4)), int(self.rng.randint(2)),
                                   self.random_data()))
            else:
                self.words.append((1, 0, 0, 0, 0))

    def beat(self, data, user=0, last=0):
        if not user & dbf.USER_PACKET:
            self.pace()
            if self.cycle >= self.accept_from:
                self.last_taken = self.cycle
        self.words.append((1, 1, user, last, data))
        return self.cycle - 1

    def pace(self):
        """Wait until the source may send the next video beat."""
        if self.last_taken is not None:
            self.idle(max(0, self.last_taken + dbf.BEAT_SPACING - self.cycle))

    def too_soon(self, data):
        """Send a video beat in the cycle after the last one, to be dropped."""
        assert self.last_taken == self.cycle - 1, (self.last_taken, self.cycle)
        self.too_soon_cycles.append(self.cycle)
        self.words.append((1, 1, 0, 0, data))

    def packet(self, writes, gaps=None, close=True, starts=None):
        """Send register writes as one packet, with junk in the ignored fields.

        TUSER[0] is 1 on the beats whose index is in starts, or junk when starts is None.
        """
        for i, (address, data) in enumerate(writes):
            if gaps:
                self.idle(gaps())
            user = dbf.USER_PACKET
            ignored = 0
            if self.junk:
                user |= int(self.rng.randint(2))
                ignored = int(self.rng.randint(2**16))
            if starts is not None:
                user = dbf.USER_PACKET | int(i in starts)
            self.beat(address << 48 | ignored << 32 | data, user,
                      int(close and i == len(writes) - 1))
        return self.cycle - 1

    def line(self, picture, y, start=None, beats=192, last=True, gaps=None, first=0, too_soon=()):
        """Send beats first..beats-1 of picture line y and return the cycle of the last one.

        A junk beat follows at once each beat whose index is in too_soon.
        """
        if start is None:
            start = y == 0
        for b in range(first, beats):
            if gaps:
                self.pace()
                self.idle(gaps())
            end = self.beat(picture.beat(y, b), int(start and b == 0), int(last and b == beats - 1))
            if b in too_soon:
                self.too_soon(self.random_data() & (2**60 - 1))
        return end

    def frame(self, picture, lines, gaps=None, line_gaps=None):
        for y in range(lines):
            if line_gaps and y:
                self.idle(line_gaps())
            end = self.line(picture, y, gaps=gaps)
        return end


# Register writes
def table_writes(base, tables):
    writes = []
    for k in range(4):
        for half in range(2):
            entries = tables[k][8 * half:8 * half + 8]
            writes.append((base + 2 * k + half, sum(int(e) << (4 * n) for n, e in enumerate(entries))))
    return writes


def settings(rng=None, luma=None, chroma=None, thresholds=None, count=None, strength=None,
             lines=None):
    """Register writes for the given settings, with junk in unused bits when rng is given."""
    def unused(width):
        return int(rng.randint(2**(32 - width))) << width if rng is not None else 0

    writes = []
    if luma is not None:
        writes += table_writes(0x00, luma)
    if chroma is not None:
        writes += table_writes(0x08, chroma)
    if thresholds is not None:
        t1, t2, t3 = thresholds
        writes.append((0x10, t1 | t2 << 10 | t3 << 20 | unused(30)))
    if count is not None:
        writes.append((0x11, count | unused(5)))
    if strength is not None:
        writes.append((0x12, strength | unused(4)))
    if lines is not None:
        writes.append((0x13, lines | unused(13)))
    return writes


def pattern_word(pattern, word):
    row, column = word // 4, 16 * (word % 4)
    return sum(int(pattern[row, column + n]) << (4 * n) for n in range(16))


def pattern_writes(pattern, words):
    writes = []
    for word in words:
        value = pattern_word(pattern, word)
        writes += [(0x1000 + 2 * word, value & 0xFFFFFFFF), (0x1001 + 2 * word, value >> 32)]
    return writes


def row_words(rows):
    return [4 * row + i for row in rows for i in range(4)]


def output_rows(first, last):
    """Dither rows read by output lines first..last: luma row y and chroma row y+32."""
    lines = range(first, last + 1)
    return sorted({y % 64 for y in lines} | {(y + 32) % 64 for y in lines})


# Pictures and tables
def blue_noise(rng):
    """64x64 pattern of 4-bit entries, each level 256 times, with low frequencies removed."""
    noise = rng.rand(64, 64)
    neighbours = [np.roll(np.roll(noise, dy, 0), dx, 1) for dy in (-1, 0, 1) for dx in (-1, 0, 1)]
    blurred = sum(neighbours) / 9
    ranks = np.argsort(np.argsort((noise - blurred).ravel(), kind="stable"), kind="stable")
    return (ranks >> 8).reshape(64, 64)


def scene(rng, lines):
    """Banded gradients with mild noise, flat areas, sharp edges and some texture."""
    y, x = np.mgrid[0:lines, 0:dbf.COLUMNS]
    luma = ((150 + 0.6 * x + 1.2 * y) // 6) * 6
    radial = np.sqrt((x - 470)**2 + (y - 60)**2)
    luma = np.where((x >= 330) & (x < 560), 260 + (radial * 1.5 // 5) * 5, luma)
    luma = np.where((x >= 200) & (x < 330), 420, luma)
    luma = np.where((x >= 600) & (x < 690), 640 + rng.randint(-45, 46, luma.shape), luma)
    noise = rng.choice([-1, 0, 1], size=luma.shape, p=[0.2, 0.6, 0.2])
    luma = np.where((x >= 200) & (x < 330), luma, luma + noise)

    # Sharp edges and saturated blocks
    luma[(x >= 232) & (x < 290) & (y % 64 >= 20) & (y % 64 < 44)] = 900
    luma[:, 700:706] = 40
    luma[(y % 48 >= 30) & (y % 48 < 33) & (x < 300)] = 960
    luma[(x >= 712) & (x < 740) & (y % 32 < 12)] = 1023
    luma[(x >= 560) & (x < 600) & (y % 32 >= 16)] = 0

    chroma_lines = (lines + 1) // 2
    cy, cx = np.mgrid[0:chroma_lines, 0:dbf.COLUMNS // 2]
    cb = ((400 + 0.35 * cx + 0.8 * cy) // 4) * 4
    cr = ((620 - 0.3 * cx + 0.5 * cy) // 3) * 3
    cb = np.where((cx >= 100) & (cx < 165), 512, cb)
    cr = np.where((cx >= 300) & (cx < 345), 700 + rng.randint(-30, 31, cr.shape), cr)
    cb[(cx >= 120) & (cx < 140) & (cy % 32 >= 8) & (cy % 32 < 20)] = 180
    cr[(cx >= 200) & (cx < 206)] = 1000
    cb = cb + rng.choice([-1, 0, 1], size=cb.shape, p=[0.15, 0.7, 0.15])
    cr = cr + rng.choice([-1, 0, 1], size=cr.shape, p=[0.15, 0.7, 0.15])
    return Picture(luma, cb, cr)


def boundary_picture(rng, lines, steps):
    """Lines whose horizontal and vertical steps come from a small set of values."""
    luma = np.zeros((lines, dbf.COLUMNS), np.int64)
    for y in range(lines):
        value = 512
        for x in range(dbf.COLUMNS):
            step = int(rng.choice(steps)) * (1 if rng.randint(2) else -1)
            if not 0 <= value + step <= 1023:
                step = -step
            value += step
            luma[y, x] = value
        if y:
            # Copy most segments from the line above with one vertical step each
            for g in range(dbf.SEGMENTS):
                if rng.rand() < 0.7:
                    offset = int(rng.choice(steps))
                    above = luma[y - 1, 8 * g:8 * g + 8]
                    if above.max() + offset > 1023:
                        offset = -offset
                    if above.min() + offset >= 0:
                        luma[y, 8 * g:8 * g + 8] = above + offset

    # Full-scale steps in a few segments
    for g in (10, 47, 90):
        luma[:, 8 * g:8 * g + 8] = np.where(np.arange(8) % 2, 1023, 0)
    luma[1::2, 8 * 47:8 * 47 + 8] = 1023 - luma[1::2, 8 * 47:8 * 47 + 8]
    chroma = rng.randint(0, 1024, (2, (lines + 1) // 2, dbf.COLUMNS // 2))
    return Picture(luma, chroma[0], chroma[1])


def texture_picture(rng, lines):
    """Segments of flat, banded and noisy content in a pattern that changes every 8 lines."""
    luma = np.zeros((lines, dbf.COLUMNS), np.int64)
    amplitudes = (0, 2, 6, 14, 30, 70)
    for y in range(lines):
        for g in range(dbf.SEGMENTS):
            block = (y + 4) // 8
            kind = (g + 3 * block) % len(amplitudes)
            base = 100 + 8 * ((g * 37 + block * 11) % 100)
            amplitude = amplitudes[kind]
            luma[y, 8 * g:8 * g + 8] = base + rng.randint(-amplitude, amplitude + 1, 8)
    luma[:, 0:16] = 1023
    luma[:, 16:32] = 0
    luma[:, 300:380] = 1023
    luma[:, 500:580] = 0
    chroma_lines = (lines + 1) // 2
    chroma = np.zeros((2, chroma_lines, dbf.COLUMNS // 2), np.int64)
    for c in range(chroma_lines):
        for u in range(dbf.COLUMNS // 2):
            amplitude = amplitudes[(u // 8 + c // 4) % len(amplitudes)]
            noise = rng.randint(-amplitude, amplitude + 1, 2)
            chroma[:, c, u] = 300 + 4 * ((u * 13 + c * 7) % 100) + noise
    chroma[:, :, 200:208] = 1023
    chroma[:, :, 260:268] = 0
    return Picture(luma, chroma[0], chroma[1])


def ramp_picture(rng, lines):
    y, x = np.mgrid[0:lines, 0:dbf.COLUMNS]
    luma = (3 * x + 7 * y) % 1024 + rng.randint(-2, 3, x.shape)
    cy, cx = np.mgrid[0:(lines + 1) // 2, 0:dbf.COLUMNS // 2]
    return Picture(luma, (5 * cx + 3 * cy) % 1024, (1023 - 2 * cx - cy) % 1024)


LUMA_SMOOTH = [
    [15, 15, 14, 13, 12, 10, 8, 6, 4, 3, 2, 1, 0, 0, 0, 0],
    [15, 13, 10, 7, 4, 2, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0],
    [15, 9, 4, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0],
    [15, 3, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0],
]
CHROMA_SMOOTH = [
    [15, 15, 15, 14, 13, 12, 10, 8, 6, 4, 2, 1, 0, 0, 0, 0],
    [15, 14, 12, 9, 6, 3, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0],
    [15, 10, 5, 2, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0],
    [15, 4, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0],
]


def random_tables(rng):
    return rng.randint(0, 16, (4, 16))


def random_gaps(rng, probability, longest):
    def gaps():
        if rng.rand() < probability:
            return int(rng.randint(1, longest + 1))
        return 0
    return gaps


# Runs
def workload():
    stimulus = Stimulus(1, junk=False)
    rng = np.random.RandomState(101)
    picture = scene(rng, 136)
    pattern = blue_noise(rng)

    stimulus.reset(6)
    stimulus.idle(2)
    stimulus.packet(settings(luma=LUMA_SMOOTH, chroma=CHROMA_SMOOTH, thresholds=(3, 6, 16),
                             count=2, strength=5, lines=136))
    stimulus.packet(pattern_writes(pattern, range(256)))
    stimulus.frame(picture, 136)
    return stimulus


def frames():
    stimulus = Stimulus(2)
    rng = np.random.RandomState(102)
    small = scene(rng, 4)
    picture = texture_picture(rng, 65)
    pattern = blue_noise(rng)

    # Settings right after reset
    stimulus.reset(4)
    stimulus.idle(2)
    stimulus.packet(settings(rng, luma=random_tables(rng), chroma=random_tables(rng),
                             thresholds=(3, 10, 30), count=3, strength=3, lines=2)
                    + [(0x14, 0x12345678), (0xFF, 0xFFFFFFFF)])
    stimulus.packet(pattern_writes(pattern, row_words(output_rows(32, 32))))
    stimulus.idle(5)
    stimulus.frame(small, 2)

    # Packet in the first cycle of blanking
    stimulus.packet(settings(rng, thresholds=(5, 12, 40), count=5, lines=3))
    stimulus.idle(20)
    stimulus.frame(small, 3)

    # Open-ended frame, with the next frame's settings sent between two of its lines
    stimulus.idle(3)
    stimulus.packet(settings(rng, lines=0, thresholds=(1, 4, 9), count=8))
    stimulus.idle(7)
    stimulus.line(small, 0)
    stimulus.line(small, 1)
    stimulus.packet(settings(rng, luma=LUMA_SMOOTH, chroma=CHROMA_SMOOTH, thresholds=(2, 6, 20),
                             count=4, strength=6, lines=65))
    stimulus.line(small, 2)
    stimulus.line(small, 3)
    stimulus.idle(40)

    # Frame A with output, changed shadow tables between two of its lines
    for y in range(65):
        stimulus.line(picture, y)
        if y == 40:
            stimulus.packet(settings(rng, luma=random_tables(rng), chroma=random_tables(rng),
                                     thresholds=(9, 20, 50), count=2, lines=2))

    # Minimum blanking: one-beat packet in t+1, start of frame in t+2
    end = stimulus.cycle - 1
    assert stimulus.packet(settings(rng, strength=11)) == end + 1
    stimulus.frame(small, 2)
    assert stimulus.words[end + 2][2] & dbf.USER_START
    stimulus.idle(25)

    # Packet open across a start of frame
    # Its beats inside line 0 still reach the shadow copy and take effect at the next frame.
    stimulus.packet(settings(rng, thresholds=(2, 7, 30), count=3, lines=2), close=False)
    stimulus.line(small, 0, beats=50, last=False)
    stimulus.packet(settings(rng, thresholds=(6, 14, 45), count=2, lines=1))
    stimulus.line(small, 0, first=50)
    stimulus.line(small, 1)
    stimulus.idle(25)
    stimulus.frame(small, 1)
    stimulus.idle(25)
    return stimulus


def errors():
    stimulus = Stimulus(3)
    rng = np.random.RandomState(103)
    small = scene(rng, 4)
    picture = scene(rng, 68)
    pattern = blue_noise(rng)
    flat = dbf.pack_video([1000] * 4, 5, 1000)

    # Extra line before the first start of frame
    stimulus.reset(5)
    stimulus.idle(2)
    for b in range(3):
        stimulus.beat(picture.beat(0, b), 0, int(b == 2))
    stimulus.packet(settings(rng, luma=LUMA_SMOOTH, chroma=random_tables(rng), thresholds=(2, 8, 25),
                             count=5, strength=2, lines=2))
    stimulus.packet(pattern_writes(pattern, row_words(output_rows(32, 35))))
    stimulus.frame(small, 2)

    # Early frame, then a normal frame
    stimulus.idle(12)
    stimulus.line(small, 0)
    stimulus.line(small, 1, start=True)
    stimulus.line(small, 1)

    # Extra line right after line N-1, flagged in the next packet, then a normal frame
    for b in range(5):
        stimulus.beat(small.beat(2, b), 0, int(b == 4))
    stimulus.idle(30)
    stimulus.frame(small, 2)
    stimulus.idle(30)

    # Long line, then a normal frame
    stimulus.line(small, 0, last=False)
    for b in range(3):
        stimulus.beat(flat, 0, int(b == 2))
    stimulus.line(small, 1)
    stimulus.idle(30)
    stimulus.frame(small, 2)
    stimulus.idle(30)

    # Long line cut by a start of frame, which is also early, then a normal frame
    stimulus.line(small, 0, last=False)
    stimulus.beat(flat)
    stimulus.beat(flat)
    stimulus.frame(small, 2)
    stimulus.idle(30)

    # Too-soon beats right after a start of frame, inside a line and at a line start, each
    # followed by a normal frame
    for index in (0, 120, 191):
        stimulus.line(small, 0, too_soon=[index])
        stimulus.line(small, 1)
        stimulus.idle(30)
        stimulus.frame(small, 2)
        stimulus.idle(30)

    # Frames that end while a status packet is pending
    stimulus.packet(settings(rng, lines=1))
    stimulus.idle(5)
    stimulus.line(small, 0)
    stimulus.line(small, 0, beats=1)
    stimulus.line(small, 0, beats=1)
    stimulus.idle(30)
    stimulus.line(small, 0)
    stimulus.idle(30)

    # Frame X: dropped packets, long, short and cut lines among its output lines
    stimulus.packet(settings(rng, thresholds=(2, 8, 25), count=5, lines=0))
    stimulus.idle(4)
    for y in range(64):
        # Put too-soon beats in tap rows of the output lines that are checked in full
        too_soon = {0: [0], 16: [77], 40: [191]}.get(y, [])
        stimulus.line(picture, y, too_soon=too_soon)
    stimulus.line(picture, 64, beats=51, last=False)
    stimulus.packet(settings(rng, luma=random_tables(rng), thresholds=(1, 1, 1), count=0,
                             strength=15))
    stimulus.line(picture, 64, first=51)
    dropped = pattern.copy()
    dropped[[34, 2]] = 15 - dropped[[34, 2]]
    stimulus.packet(pattern_writes(dropped, row_words([34, 2])) + settings(rng, lines=2))
    stimulus.line(picture, 65, last=False)
    for b in range(3):
        stimulus.beat(flat, 0, int(b == 2))
    stimulus.line(picture, 66, beats=102)
    stimulus.line(picture, 67, beats=120, last=False)

    # Frame Y starts inside line 67
    stimulus.frame(small, 2)
    stimulus.idle(25)

    # End frames in the last cycle of the status hold and in the first cycle after it
    stimulus.packet(settings(rng, lines=1))
    stimulus.idle(5)
    for distance in (dbf.LATENCY + 3, dbf.LATENCY + 4):
        end = stimulus.line(small, 0, beats=1)
        stimulus.idle(end + distance - stimulus.cycle)
        assert stimulus.line(small, 0, beats=1) == end + distance
        stimulus.idle(30)

    # Short line pairs after pauses of 2 to 12 cycles
    # Line 1 classifies against word 0 of line 0, which may still wait for its full write.
    # The flat level alternates from frame to frame, so a stale word changes the counts.
    stimulus.packet(settings(rng, thresholds=(4, 16, 40), count=4, lines=2))
    stimulus.idle(5)
    for pause in range(2, 13):
        level = 900 if pause % 2 else 100
        flat_lines = Picture(np.full((2, dbf.COLUMNS), level), np.full((1, dbf.COLUMNS // 2), 300),
                             np.full((1, dbf.COLUMNS // 2), 700))
        end = stimulus.line(flat_lines, 0, beats=6)
        stimulus.idle(end + pause - stimulus.cycle)
        stimulus.line(flat_lines, 1, beats=6)
        stimulus.idle(30)

    # Packet that starts inside a line stays dropped after the line closes
    stimulus.line(small, 0)
    stimulus.line(small, 1, beats=60, last=False)
    stimulus.packet(settings(rng, count=9), close=False)
    stimulus.line(small, 1, first=60)
    stimulus.packet(settings(rng, thresholds=(1, 3, 7), count=1, lines=1))
    stimulus.idle(10)
    stimulus.frame(small, 2)
    stimulus.idle(25)
    return stimulus


def reset():
    stimulus = Stimulus(4)
    rng = np.random.RandomState(104)
    small = scene(rng, 4)
    picture = ramp_picture(rng, 66)

    stimulus.reset(4)
    stimulus.idle(2)
    stimulus.packet(settings(rng, luma=random_tables(rng) | 1, chroma=random_tables(rng) | 1,
                             thresholds=(4, 12, 30), count=3, strength=4, lines=2))
    stimulus.idle(3)
    end = stimulus.frame(small, 2)

    # Minimum reset in blanking, with status beat 0 of the frame due in F+2
    stimulus.idle(end + dbf.LATENCY - 1 - stimulus.cycle)
    stimulus.reset(2)
    stimulus.idle(1)
    stimulus.line(small, 3, start=True, beats=1)

    # Start of frame in R+2, default settings
    stimulus.line(small, 0)
    stimulus.line(small, 1)
    stimulus.line(small, 2)
    stimulus.line(small, 3, beats=60, last=False)

    # Minimum reset in mid-frame while a dropped packet is open
    stimulus.packet(settings(rng, count=1, strength=9), close=False)
    stimulus.reset(2)
    stimulus.idle(2)

    # New settings, applied even though a packet was open at reset
    stimulus.packet(settings(rng, thresholds=(3, 9, 27), count=2, lines=2))
    stimulus.idle(6)
    stimulus.frame(small, 2)
    stimulus.idle(20)

    # Reset while an applied packet is open
    stimulus.packet(settings(rng, luma=random_tables(rng) | 1, strength=7, lines=5), close=False)
    stimulus.reset(3)
    stimulus.idle(2)

    # Open-ended frame on defaults, with the next frame's thresholds between its lines
    stimulus.line(small, 0)
    stimulus.packet(settings(rng, thresholds=(6, 18, 50), count=3, lines=66))
    stimulus.line(small, 1)
    stimulus.idle(10)

    # Frame with output on default tables and strength, cut by a minimum reset in line 65
    for y in range(65):
        stimulus.line(picture, y)
    stimulus.line(picture, 65, beats=100, last=False)
    stimulus.reset(2)
    stimulus.idle(2)
    stimulus.packet(settings(rng, thresholds=(1, 2, 3), count=16, lines=2))
    stimulus.frame(small, 2)
    stimulus.idle(25)
    return stimulus


def gaps():
    stimulus = Stimulus(5)
    rng = np.random.RandomState(105)
    picture = scene(rng, 70)
    pattern = blue_noise(rng)
    beat_gaps = random_gaps(stimulus.rng, 0.04, 4)
    line_gaps = random_gaps(stimulus.rng, 0.8, 20)

    stimulus.reset(5)
    stimulus.idle(2)
    stimulus.packet(settings(rng, luma=LUMA_SMOOTH, chroma=CHROMA_SMOOTH, thresholds=(3, 6, 16),
                             count=2, strength=9, lines=70), gaps=beat_gaps)
    stimulus.idle(9)
    stimulus.packet(pattern_writes(pattern, row_words(output_rows(32, 37))), gaps=beat_gaps)
    stimulus.idle(17)
    for y in range(70):
        if y:
            stimulus.idle(line_gaps())
        if y in (33, 64, 66):
            # Long pauses inside a line
            stimulus.line(picture, y, beats=95, last=False, gaps=beat_gaps)
            stimulus.idle(45)
            stimulus.line(picture, y, first=95, gaps=beat_gaps)
        else:
            stimulus.line(picture, y, gaps=beat_gaps)
    stimulus.idle(25)
    return stimulus


def noconfig():
    stimulus = Stimulus(6)
    rng = np.random.RandomState(106)
    picture = scene(rng, 71)

    stimulus.reset(4)
    stimulus.idle(2)
    stimulus.frame(picture, 70)
    stimulus.line(picture, 70, start=True)
    return stimulus


def boundary_lines():
    steps = [0, 1, 3, 4, 5, 9, 10, 11, 15, 16, 17, 20, 30, 39, 40, 41]
    return boundary_picture(np.random.RandomState(108), 2, steps)


def classes():
    stimulus = Stimulus(7)
    rng = np.random.RandomState(107)
    pattern = blue_noise(rng)
    boundary = boundary_lines()
    picture = texture_picture(rng, 66)

    # Held low half is cleared by reset
    stimulus.reset(4)
    stimulus.idle(2)
    stimulus.packet([(0x1000 + 2 * 132, 0x89ABCDEF)])
    stimulus.reset(3)
    stimulus.idle(2)

    # High halves with the held low half
    writes = [(0x1001 + 2 * 132, 0x13579BDF), (0x1001 + 2 * 128, 0x02468ACE)]
    for first, words in ((5, [129, 130, 131]), (133, [133, 134, 135]), (0, [0, 1, 2, 3]),
                         (4, [4, 5, 6, 7])):
        writes.append((0x1000 + 2 * first, pattern_word(pattern, first) & 0xFFFFFFFF))
        writes += [(0x1001 + 2 * word, pattern_word(pattern, word) >> 32) for word in words]
    stimulus.packet(writes)
    stimulus.idle(4)

    # Bin and count boundaries, checked in the status packets
    cases = [((4, 16, 40), 1, 2), ((4, 16, 40), 4, 2), ((4, 16, 40), 8, 2), ((4, 16, 40), 16, 2),
             ((20, 10, 30), 5, 2), ((5, 5, 5), 7, 2), ((1023, 1023, 1023), 1, 2),
             ((4, 16, 40), 0, 1), ((4, 16, 40), 17, 1), ((9, 9, 9), 31, 1), ((0, 0, 0), 16, 1)]
    for i, (thresholds, count, lines) in enumerate(cases):
        stimulus.packet(settings(rng, thresholds=thresholds, count=count, lines=lines))
        stimulus.idle(3)
        stimulus.line(boundary, 0)
        if i == 1:
            # Pattern beats inside a frame are dropped, and so is their low half
            stimulus.packet([(0x1000 + 2 * 7, 0x0F0F0F0F), (0x1001 + 2 * 6, 0xFFFFFFFF)])
        if lines == 2:
            stimulus.line(boundary, 1)
        stimulus.idle(20)
    stimulus.packet([(0x1001 + 2 * 7, pattern_word(pattern, 7) >> 32)])

    # Output frame: table entries 0 and 15, every class in luma and chroma
    luma = [[15] * 16,
            [0, 15] * 8,
            [15, 14, 13, 12, 11, 10, 9, 8, 7, 6, 5, 4, 3, 2, 1, 0],
            [0] * 16]
    chroma = [[0] * 15 + [15],
              [15] * 16,
              [1, 3, 5, 7, 9, 11, 13, 15, 0, 2, 4, 6, 8, 10, 12, 14],
              [15, 0] * 8]
    stimulus.packet(settings(rng, luma=luma, chroma=chroma, thresholds=(4, 12, 40), count=6,
                             strength=15, lines=66))
    stimulus.idle(2)
    for y in range(66):
        stimulus.line(picture, y)
        if y == 10:
            stimulus.packet(pattern_writes(15 - pattern, row_words([32])))

    # Pattern writes in the first cycles of blanking must not reach the frame
    stimulus.packet(pattern_writes(15 - pattern, row_words([33, 1])))
    stimulus.idle(25)
    return stimulus


def start_config():
    stimulus = Stimulus(8)
    rng = np.random.RandomState(109)
    small = scene(rng, 4)

    # Applied packet in blanking, with TUSER[0] on its second beat
    stimulus.reset(4)
    stimulus.idle(2)
    stimulus.packet(settings(rng, thresholds=(3, 10, 30), count=3, lines=2), starts=[1])
    stimulus.idle(5)
    stimulus.frame(small, 2)
    stimulus.idle(30)

    # Applied packet between two lines of an open frame, which goes on
    stimulus.line(small, 0)
    stimulus.packet(settings(rng, count=2), starts=[0])
    stimulus.line(small, 1)
    stimulus.idle(30)

    # Packets dropped inside a line, TUSER[0] on a later beat and on every beat
    # Their frame-lines write of 1 must not land, or the frame ends after line 0.
    stimulus.line(small, 0, beats=40, last=False)
    stimulus.packet(settings(rng, thresholds=(1, 2, 3), count=1, lines=1), starts=[2])
    stimulus.line(small, 0, first=40, beats=120, last=False)
    stimulus.packet(settings(rng, strength=4, lines=1), starts=[0, 1])
    stimulus.line(small, 0, first=120)
    stimulus.line(small, 1)
    stimulus.idle(30)

    # Dropped packet without TUSER[0]
    stimulus.line(small, 0, beats=90, last=False)
    stimulus.packet(settings(rng, count=7, lines=1), starts=[])
    stimulus.line(small, 0, first=90)
    stimulus.line(small, 1)
    stimulus.idle(30)

    # Cycle E holds the video beat that ends the frame, so no configuration beat can be on the pins
    # in E itself. The beats go in E-1 and E+1 instead, at both kinds of frame end.

    # Frame that ends after line N-1: E-1 falls inside the last line, so that packet is dropped
    stimulus.line(small, 0)
    stimulus.line(small, 1, beats=191, last=False)
    before = stimulus.packet([(0x12, 9)], starts=[0])
    end = stimulus.line(small, 1, first=191)
    assert before == end - 1, (before, end)
    stimulus.idle(30)

    # Packet in E+1 is applied and belongs to the next frame
    stimulus.line(small, 0)
    end = stimulus.line(small, 1)
    assert stimulus.packet(settings(rng, count=4), starts=[0]) == end + 1
    stimulus.idle(30)
    stimulus.frame(small, 2)
    stimulus.idle(30)

    # Open-ended frame that ends at the next start of frame
    # The packet in E-1 is applied and gives the new frame two lines. The one in E+1 falls inside
    # line 0 and is dropped.
    stimulus.packet(settings(rng, lines=0), starts=[])
    stimulus.idle(5)
    stimulus.frame(small, 2)
    stimulus.idle(7)
    before = stimulus.packet(settings(rng, lines=2), starts=[0])
    end = stimulus.line(small, 0, beats=1, last=False)
    assert before == end - 1, (before, end)
    assert stimulus.packet(settings(rng, count=6), starts=[0]) == end + 1
    stimulus.line(small, 0, first=1)
    stimulus.line(small, 1)
    stimulus.idle(30)

    # Frame that ends while the previous packet is leaving keeps its flags for the next packet
    stimulus.packet(settings(rng, lines=1), starts=[])
    stimulus.idle(5)
    end = stimulus.line(small, 0)
    stimulus.idle(3)
    stimulus.packet([(0x12, 2)], starts=[0])
    assert stimulus.line(small, 0, beats=1) <= end + dbf.LATENCY + 3
    stimulus.idle(30)
    stimulus.line(small, 0)
    stimulus.idle(30)

    # Reset with status beat 0 due in F+2, a configuration beat in F-1 and in every reset cycle
    # Beat 0 leaves with the flag raised before E. The beats in F-1 and later must leave no flag
    # and no frame-lines write of 2.
    stimulus.packet([(0x12, 3)], starts=[0])
    stimulus.idle(5)
    end = stimulus.line(small, 0)
    stimulus.idle(end + dbf.LATENCY - 2 - stimulus.cycle)
    stimulus.packet([(0x13, 2)], starts=[0])
    stimulus.reset(2, configuration=0x13 << 48 | 2)

    # Beats in R and R+1 are ignored, the one in R+2 is taken
    stimulus.packet(settings(rng, lines=2) + [(0x12, 5)], starts=[0, 1])
    stimulus.packet(settings(rng, lines=1), starts=[])
    stimulus.idle(3)
    stimulus.line(small, 0)
    stimulus.idle(30)

    # TUSER[0] in R+2 raises the flag
    stimulus.reset(2, configuration=0x13 << 48 | 2)
    stimulus.idle(2)
    stimulus.packet(settings(rng, lines=1), starts=[0])
    stimulus.idle(3)
    stimulus.line(small, 0)
    stimulus.idle(30)
    return stimulus


GENERATORS = {name: globals()[name] for name in RUNS}


# Checks on the generated cases
def class_histogram(picture, lines, thresholds, count):
    histogram = np.zeros(4, np.int64)
    for y in range(lines):
        above = picture.luma[max(y - 1, 0)]
        histogram += np.bincount(dbf.segment_classes(picture.luma[y], above, thresholds, count),
                                 minlength=4)
    return histogram


def check_run(name, stimulus, outputs, model):
    sent = [status for status in model.statuses if status.sent]
    assert model.too_soon == stimulus.too_soon_cycles, (model.too_soon, stimulus.too_soon_cycles)
    if name == "workload":
        histogram = sent[0].histogram
        assert min(histogram) > 0.1 * sum(histogram), histogram

        # Lines are back to back at one video beat every other cycle
        video = [cycle for cycle, word in enumerate(stimulus.words)
                 if word[1] and not word[2] & dbf.USER_PACKET]
        assert np.all(np.diff(video) == dbf.BEAT_SPACING), "workload beats not evenly spaced"
    if name in ("noconfig", "reset"):
        # Default tables and strength pass every centre sample through
        video = [beat for beat in outputs if not beat.user & dbf.USER_PACKET]
        assert video and (name != "noconfig" or len(video) == 6 * 176), len(video)
        offset = dbf.BEAT_SPACING * (dbf.APRON * dbf.LINE_BEATS + 8)
        for beat in video:
            # Lines are back to back, so the centre beat is 32 lines and 8 beats earlier
            centre = stimulus.words[beat.source - offset][4]
            assert beat.data == centre & (2**60 - 1)
    if name == "classes":
        # A comparison off by one at a threshold or at K changes the histogram
        boundary = boundary_lines()
        for thresholds, count in (((4, 16, 40), 1), ((4, 16, 40), 4), ((4, 16, 40), 8),
                                  ((20, 10, 30), 5), ((5, 5, 5), 7)):
            reference = class_histogram(boundary, 2, thresholds, count)
            shifted = class_histogram(boundary, 2, tuple(t + 1 for t in thresholds), count)
            assert (reference != shifted).any(), thresholds
            assert (reference != class_histogram(boundary, 2, thresholds, count + 1)).any(), count
    if name == "start_config":
        # Frame count, flags and whether the packet left, for each frame end
        start = 1 << dbf.FLAG_START_IN_CONFIG
        dropped = 1 << dbf.FLAG_CONFIG_IN_LINE
        short = 1 << dbf.FLAG_SHORT_LINE
        expected = [(1, start, True), (2, start, True), (3, start | dropped, True), (4, dropped, True),
                    (5, start | dropped, True), (6, 0, True), (7, start, True),
                    (8, start, True), (9, start | dropped, True),
                    (10, 0, True), (11, start | short, False), (12, start | short, True),
                    (13, start, True), (1, 0, True), (1, start, True)]
        frames = [(status.count, status.flags, status.sent) for status in model.statuses]
        assert frames == expected, frames
        assert model.shadow.lines == 1, model.shadow.lines
    if any(beat.dont_care for beat in outputs if not beat.user & dbf.USER_PACKET):
        assert name == "errors", name


def write_case(name, stimulus, outputs):
    CASES.mkdir(parents=True, exist_ok=True)
    with open(CASES / f"{name}.stim.hex", "w") as stim:
        for reset_n, valid, user, last, data in stimulus.words:
            stim.write(f"{reset_n << 68 | valid << 67 | user << 65 | last << 64 | data:018x}\n")
    with open(CASES / f"{name}.expect.hex", "w") as expect:
        for beat in outputs:
            word = (beat.source << 72 | int(beat.dont_care) << 68 | beat.user << 65
                    | beat.last << 64 | beat.data)
            expect.write(f"{word:026x}\n")
    with open(CASES / f"{name}.count.hex", "w") as count:
        count.write(f"{len(stimulus.words):08x}\n{len(outputs):08x}\n")


def describe(status):
    flags = [flag for n, flag in enumerate(dbf.FLAG_NAMES) if status.flags >> n & 1]
    state = "sent" if status.sent else "not sent"
    histogram = "/".join(str(count) for count in status.histogram)
    if not status.defined:
        histogram += " (undefined)"
    return (f"    frame {status.count} ends in cycle {status.end}, {state}: "
            f"classes {histogram}, flags {' '.join(flags) or 'none'}")


def main(names):
    start = time.time()
    total = 0
    for name in names or RUNS:
        stimulus = GENERATORS[name]()
        outputs, model = dbf.simulate(stimulus.words)
        check_run(name, stimulus, outputs, model)
        write_case(name, stimulus, outputs)
        video = sum(1 for beat in outputs if not beat.user & dbf.USER_PACKET)
        ignored = sum(1 for beat in outputs if beat.dont_care)
        print(f"{name}: {len(stimulus.words)} cycles, {len(outputs)} beats "
              f"({video} video, {len(outputs) - video} status, {ignored} without data check) "
              f"-> {CASES.relative_to(CASES.parent.parent)}/{name}.*.hex")
        for status in model.statuses:
            print(describe(status))
        total += len(stimulus.words)
    print(f"{total} cycles in all, {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
