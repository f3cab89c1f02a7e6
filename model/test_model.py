#!/usr/bin/env python3
# Reference model self-check

import sys

import numpy as np

import dbf_model as dbf


def check_reciprocal():
    assert dbf.RECIPROCAL[1] == 2**20
    assert dbf.RECIPROCAL[2] == 524288
    assert dbf.RECIPROCAL[3] == 349525
    assert dbf.RECIPROCAL[44] == 23831
    assert dbf.RECIPROCAL[495] == 2118
    assert int(dbf.RECIPROCAL.max()) < 2**21

    # Check the largest result over every weight sum
    weight_sum = np.arange(1, 496)
    largest = (1023 * weight_sum * dbf.RECIPROCAL[weight_sum] + 2**17) >> 18
    assert largest.max() == 4093


def check_dither():
    assert dbf.dither_term(0, 15) == -29
    assert dbf.dither_term(15, 15) == 28
    assert dbf.dither_term(7, 1) == -1
    assert dbf.dither_term(8, 1) == 0
    assert dbf.dither_term(0, 1) == -2
    assert dbf.dither_term(3, 5) == -6
    assert dbf.dither_term(11, 0) == 0
    assert int(dbf.clip(np.array(-1))) == 0
    assert int(dbf.clip(np.array(4093 + 28))) == 1023
    assert int(dbf.clip(np.array(4095))) == 1023
    assert int(dbf.clip(np.array(2051))) == 512


def check_filter():
    # Centre 500, eight taps at 504 (index 1), 24 taps at 600 (index 15)
    taps = np.array([500] + [504] * 8 + [600] * 24, np.int64)[:, np.newaxis]
    tables = np.zeros((4, 16), np.int64)
    tables[2] = [4, 2] + [0] * 13 + [1]
    centre = np.array([500])
    classes = np.array([2])

    # W = 4 + 16 + 24 = 44 and S = 2000 + 8064 + 14400 = 24464, so r = 2224
    for entry, strength, expected in ((0, 0, 556), (0, 15, 548), (15, 15, 563)):
        result = dbf.filter_samples(taps, centre, classes, tables, np.array([entry]), strength)
        assert int(result[0]) == expected, (entry, strength, result)

    # Flat window with every weight 15 gives W = 495 and passes the value through
    flat = np.full((33, 1), 512, np.int64)
    tables[0] = 15
    result = dbf.filter_samples(flat, np.array([512]), np.array([0]), tables, np.array([0]), 0)
    assert int(result[0]) == 512

    # W = 0 returns the centre, W = 1 rounds half down to the centre
    tables[1] = [0] * 16
    result = dbf.filter_samples(taps, centre, np.array([1]), tables, np.array([0]), 0)
    assert int(result[0]) == 500
    tables[1] = [1] + [0] * 15
    taps = np.array([100] + [200] * 32, np.int64)[:, np.newaxis]
    result = dbf.filter_samples(taps, np.array([100]), np.array([1]), tables, np.array([0]), 0)
    assert int(result[0]) == 100


def check_classes():
    # Segment 0 of line 0: vertical steps 0, horizontal steps 0 2 8 32 31 7 1 40
    line = np.zeros(dbf.COLUMNS, np.int64)
    line[:8] = np.cumsum([100, 2, 8, 32, -31, 7, -1, 40])
    thresholds = (2, 8, 32)
    expected = {0: 3, 2: 3, 3: 2, 4: 2, 5: 1, 6: 1, 7: 0, 16: 0, 17: 0, 31: 0}
    for count, segment_class in expected.items():
        classes = dbf.segment_classes(line, line, thresholds, count)
        assert classes[0] == segment_class, (count, classes[0])

    # Every step in bin 3 meets K = 16
    assert dbf.segment_classes(line, line, (0, 0, 0), 16)[0] == 3


def scalar_sample(rows, y, x, centre_class, tables, entry, strength, step=1):
    """One output sample straight from the formulas, rows indexed [line][column]."""
    centre = rows[y][x]
    weighted_sum = weight_sum = 0
    offsets = [(0, dx) for dx in range(-32, 33, 8)]
    offsets += [(dy, dx) for dy in range(-32, 33, 8) if dy for dx in (-abs(dy), 0, abs(dy))]
    for dy, dx in offsets:
        sample = rows[y + dy // step][x + dx // step]
        weight = tables[centre_class][min(abs(sample - centre) >> 2, 15)]
        weighted_sum += weight * sample
        weight_sum += weight
    if weight_sum:
        result = (weighted_sum * ((2**20 + weight_sum // 2) // weight_sum) + 2**17) >> 18
    else:
        result = centre << 2
    value = result + ((2 * entry - 15) * strength) // 8
    return 0 if value < 0 else min(value >> 2, 1023)


def check_window():
    rng = np.random.RandomState(1)
    luma = rng.randint(0, 1024, (65, dbf.COLUMNS))
    chroma = rng.randint(0, 1024, (2, 33, dbf.COLUMNS // 2))
    pattern = rng.randint(0, 16, (64, 64))
    settings = dbf.Settings(rng.randint(0, 16, (4, 16)), rng.randint(0, 16, (4, 16)),
                            (40, 120, 300), 6, 11, 65)
    frame = dbf.Frame(settings)
    for y in range(65):
        beats = []
        for b in range(dbf.LINE_BEATS):
            column = 2 * b + y % 2
            data = dbf.pack_video(luma[y, 4 * b:4 * b + 4], chroma[0, y // 2, column],
                                  chroma[1, y // 2, column])
            beats.append((1000 + 192 * y + b, data))
        frame.add_line(beats)
    output = frame.output_line(32, pattern)
    assert len(output) == 176 and output[0].user == dbf.USER_START and output[-1].last == 1
    assert [beat.source for beat in output[:2]] == [1000 + 192 * 64 + 16, 1000 + 192 * 64 + 17]

    # Compare beats against the formulas, chroma on chroma lines and columns
    for k in (8, 9, 50, 131, 183):
        beat = output[k - 8]
        classes = [frame.classes[32][4 * k // 8]] * 4
        samples = [scalar_sample(luma, 32, 4 * k + j, classes[j], settings.luma_tables,
                                 pattern[32][(4 * k + j) % 64], 11) for j in range(4)]
        column = 2 * k
        for component, offset in ((0, 0), (1, 2)):
            samples.append(scalar_sample(chroma[component], 16, column, frame.classes[32][k // 2],
                                         settings.chroma_tables, pattern[0][(4 * k + offset) % 64],
                                         11, step=2))
        luma_samples, cb, cr = dbf.unpack_video(beat.data)
        assert luma_samples + [cb, cr] == samples, (k, samples)


class Stimulus:
    def __init__(self):
        self.words = []
        self.accept_from = 0
        self.last_taken = None

    @property
    def cycle(self):
        return len(self.words)

    def reset(self, length, user=1):
        self.words += [(0, 1, user, 1, 0x5A5A)] * length
        self.accept_from = self.cycle + 2
        self.last_taken = None

    def idle(self, count):
        self.words += [(1, 0, 0, 0, 0)] * count

    def idle_to(self, cycle):
        assert cycle >= self.cycle, (cycle, self.cycle)
        self.idle(cycle - self.cycle)

    def write(self, address, data, start=0):
        self.words.append((1, 1, dbf.USER_PACKET | start, 1, address << 48 | data))
        return self.cycle - 1

    def video(self, data, start=0, last=0):
        """Send a video beat no sooner than every other cycle."""
        if self.last_taken is not None:
            self.idle_to(max(self.cycle, self.last_taken + dbf.BEAT_SPACING))
        if self.cycle >= self.accept_from:
            self.last_taken = self.cycle
        self.words.append((1, 1, start, last, data))
        return self.cycle - 1

    def raw(self, data, start=0, last=0):
        """Send a video beat in this cycle, whatever the rate."""
        self.words.append((1, 1, start, last, data))
        return self.cycle - 1

    def line(self, value, start=True, beats=192, too_soon=()):
        """Send a line of one value, with a junk beat in the cycle after each beat in too_soon."""
        data = dbf.pack_video([value] * 4, value, value)
        for b in range(beats):
            end = self.video(data, int(start and b == 0), int(b == beats - 1))
            if b in too_soon:
                self.raw(dbf.pack_video([1023 - value] * 4, 0, 0), last=1)
        return end


def check_status():
    stimulus = Stimulus()
    stimulus.reset(4)
    stimulus.idle(2)

    # Extra line before the first start of frame
    stimulus.raw(0, last=1)
    stimulus.write(0x13, 1)
    first_end = stimulus.line(300)
    stimulus.write(0x11, 17)
    stimulus.idle(30)
    second_end = stimulus.line(300)

    # Two one-beat frames while the second packet is pending
    stimulus.line(300, beats=1)
    stimulus.line(300, beats=1)
    stimulus.idle(30)
    fourth_end = stimulus.line(300)
    outputs, model = dbf.simulate(stimulus.words)

    expected = [
        (first_end + 1, 1 | 1 << (16 + dbf.FLAG_EXTRA_LINE), 0),
        (first_end + 2, 0, 0),
        (first_end + 3, 96, 1),
        (second_end + 1, 2, 0),
        (second_end + 2, 96, 0),
        (second_end + 3, 0, 1),
        (fourth_end + 1, 5 | 1 << (16 + dbf.FLAG_SHORT_LINE), 0),
        (fourth_end + 2, 96, 0),
        (fourth_end + 3, 0, 1),
    ]
    assert len(outputs) == len(expected), outputs
    for beat, (source, data, last) in zip(outputs, expected):
        assert beat == dbf.OutputBeat(source, data, dbf.USER_PACKET, last, False), beat
    assert [status.sent for status in model.statuses] == [True, True, False, False, True]


def check_reset_path():
    stimulus = Stimulus()
    stimulus.reset(4)
    stimulus.idle(2)
    stimulus.write(0x13, 1)

    # Two-cycle reset, a one-beat frame in R+1 and a start of frame in R+2
    stimulus.reset(2)
    stimulus.idle(1)
    ignored = stimulus.line(100, beats=1)
    first = stimulus.line(200) - dbf.BEAT_SPACING * (dbf.LINE_BEATS - 1)
    assert first == ignored + 1
    start = stimulus.cycle + dbf.BEAT_SPACING - 1
    stimulus.line(200)
    outputs, model = dbf.simulate(stimulus.words)
    assert [(status.end, status.count, status.flags) for status in model.statuses] == [(start, 1, 0)]
    assert model.statuses[0].histogram == (0, 0, 0, 96)
    assert [beat.source for beat in outputs] == [start + 1, start + 2, start + 3]


def check_latency():
    assert dbf.LATENCY == 15
    stimulus = Stimulus()
    stimulus.reset(4)
    stimulus.idle(2)
    stimulus.write(0x13, 1)

    # Status packet in E+L+1 to E+L+3, and a frame that ends in E+L+4 still sends one
    first_end = stimulus.line(300)
    stimulus.idle_to(first_end + dbf.LATENCY + 4)
    second_end = stimulus.line(300, beats=1)

    # A frame that ends in E+L+3 sends none
    stimulus.idle_to(second_end + dbf.LATENCY + 3)
    stimulus.line(300, beats=1)

    # Reset in F with status beat 0 due in F+2
    stimulus.idle(40)
    fourth_end = stimulus.line(300)
    stimulus.idle_to(fourth_end + dbf.LATENCY - 1)
    stimulus.reset(2)
    stimulus.idle(4)
    outputs, model = dbf.simulate(stimulus.words)

    assert [status.sent for status in model.statuses] == [True, True, False, True]
    dues = [due for due, _ in model.outputs]
    expected = [first_end + dbf.LATENCY + i for i in (1, 2, 3)]
    expected += [second_end + dbf.LATENCY + i for i in (1, 2, 3)]
    expected += [fourth_end + dbf.LATENCY + 1]
    assert dues == expected, (dues, expected)
    assert all(due == beat.source + dbf.LATENCY for due, beat in model.outputs)


def check_too_soon():
    stimulus = Stimulus()
    stimulus.reset(4)
    stimulus.idle(2)
    stimulus.write(0x13, 2)

    # Junk beats after the start of frame, inside line 0 and before line 1
    stimulus.line(400, too_soon=(0, 90, 191))
    first_end = stimulus.line(410, start=False)

    # Packet in E+1 is applied and the start of frame in E+2 is taken
    assert stimulus.write(0x12, 5) == first_end + 1
    assert stimulus.line(420) == first_end + 2 + dbf.BEAT_SPACING * (dbf.LINE_BEATS - 1)
    second_end = stimulus.line(430, start=False)

    # A dropped beat does not start the rule, so both extra beats count as extra lines
    stimulus.idle(1)
    stimulus.raw(0)
    stimulus.raw(0, last=1)
    stimulus.idle(30)

    # A beat right after the end of a frame is too soon rather than an extra line
    stimulus.line(440)
    third_end = stimulus.line(450, start=False)
    stimulus.raw(0, last=1)
    stimulus.idle(30)
    stimulus.line(460)
    stimulus.line(470, start=False)
    outputs, model = dbf.simulate(stimulus.words)

    too_soon = 1 << dbf.FLAG_BEAT_TOO_SOON
    statuses = [(status.count, status.flags, status.histogram) for status in model.statuses]
    assert statuses == [(1, too_soon, (0, 0, 0, 192)),
                        (2, 0, (0, 0, 0, 192)),
                        (3, 1 << dbf.FLAG_EXTRA_LINE, (0, 0, 0, 192)),
                        (4, too_soon, (0, 0, 0, 192))], statuses
    assert len(model.too_soon) == 4 and model.too_soon[-1] == third_end + 1
    assert model.shadow.strength == 5
    assert len(outputs) == 12


def check_start_in_config():
    stimulus = Stimulus()
    stimulus.reset(4)
    stimulus.idle(2)
    stimulus.write(0x13, 1)
    first_end = stimulus.line(300)

    # Beat in E+1 goes to the next packet
    assert stimulus.write(0x12, 5, start=1) == first_end + 1
    stimulus.idle(30)
    second_end = stimulus.line(300)

    # Beat in E-1 lies inside the last line, so it is dropped and goes to its own frame's packet
    stimulus.idle(30)
    data = dbf.pack_video([300] * 4, 300, 300)
    for b in range(191):
        stimulus.video(data, start=int(b == 0))
    dropped = stimulus.write(0x13, 2, start=1)
    third_end = stimulus.video(data, last=1)
    assert dropped == third_end - 1

    # Frame that sends no packet keeps the flag
    stimulus.idle(30)
    stimulus.line(300)
    stimulus.idle(3)
    stimulus.write(0x12, 6, start=1)
    stimulus.line(300, beats=1)
    stimulus.idle(30)
    stimulus.line(300)

    # Flag raised in F-1 is cleared, and beats in reset, R and R+1 have no effect
    stimulus.write(0x12, 7, start=1)
    stimulus.reset(2, user=dbf.USER_PACKET | dbf.USER_START)
    stimulus.write(0x13, 2, start=1)
    stimulus.write(0x13, 2, start=1)
    stimulus.write(0x13, 1)
    stimulus.line(300)
    outputs, model = dbf.simulate(stimulus.words)

    start = 1 << dbf.FLAG_START_IN_CONFIG
    short = 1 << dbf.FLAG_SHORT_LINE
    statuses = [(status.count, status.flags, status.sent) for status in model.statuses]
    assert statuses == [(1, 0, True), (2, start, True), (3, start | 1 << dbf.FLAG_CONFIG_IN_LINE, True),
                        (4, 0, True), (5, start | short, False), (6, start | short, True),
                        (1, 0, True)], statuses
    assert model.shadow.lines == 1 and model.shadow.strength == 0
    beat = outputs[3]
    assert beat.source == second_end + 1 and beat.data == 2 | 1 << 24, beat


CHECKS = [check_reciprocal, check_dither, check_filter, check_classes, check_window,
          check_status, check_reset_path, check_latency, check_too_soon,
          check_start_in_config]


def main():
    for check in CHECKS:
        check()
        print(f"{check.__name__}: ok")
    print(f"{len(CHECKS)} checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
