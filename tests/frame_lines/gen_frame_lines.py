#!/usr/bin/env python3
# Open-ended frame cases

import argparse
import sys
import time
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import dbf_model as dbf  # noqa: E402
import gen_cases as gen  # noqa: E402
import gen_cases_8k120 as gen8k  # noqa: E402

# Sizes of the bench's case memories
MAX_CYCLES = 1 << 20
MAX_BEATS = 1 << 19

# Line that a 13-bit line count would take for line 0
WRAP_LINE = 1 << 13

# Short lines end 72 lines before a wrap of the count, so that whole output lines span it
SHORT_BEFORE_WRAP = 72
FULL_LINES = 180
COUNT_LINES = 8200
COUNT_BEATS = 12
COUNT_SETTINGS = dict(thresholds=(30, 1023, 1023), count=9)


def set_rate(lanes):
    """Set the beat spacing and latency of the part in the shared model module."""
    dbf.LATENCY = 15 if lanes == 2 else 14
    dbf.BEAT_SPACING = 2 if lanes == 2 else 1


def texture(rng, lines):
    """Segments of flat, banded and noisy content that change every 8 lines, as in the release cases."""
    amplitudes = np.array([0, 2, 6, 14, 30, 70])
    y, x = np.mgrid[0:lines, 0:dbf.COLUMNS]
    block, segment = (y + 4) // 8, x // 8
    amplitude = amplitudes[(segment + 3 * block) % len(amplitudes)]
    base = 100 + 8 * ((segment * 37 + block * 11) % 100)
    luma = base + np.rint((2 * rng.rand(lines, dbf.COLUMNS) - 1) * amplitude).astype(np.int64)
    cy, cx = np.mgrid[0:(lines + 1) // 2, 0:dbf.COLUMNS // 2]
    chroma = [300 + 4 * ((cx * 13 + cy * 7) % 100) + rng.randint(-20, 21, cx.shape) for _ in range(2)]
    return gen.Picture(luma, chroma[0], chroma[1])


def open_frame_outputs(wrap, short_beats, seed):
    stimulus = gen.Stimulus(seed, junk=False)
    rng = np.random.RandomState(100 + seed)
    short_lines = wrap - SHORT_BEFORE_WRAP
    lines = short_lines + FULL_LINES
    picture = texture(rng, lines)
    pattern = gen.blue_noise(rng)
    thresholds = tuple(int(value) for value in np.sort(rng.randint(2, 40, 3)))

    # One packet with the settings of an open-ended frame and the whole pattern
    stimulus.reset(4)
    stimulus.idle(2)
    stimulus.packet(gen.settings(rng, luma=gen.random_tables(rng), chroma=gen.random_tables(rng),
                                 thresholds=thresholds, count=int(rng.randint(1, 9)),
                                 strength=int(rng.randint(1, 16)), lines=0)
                    + gen.pattern_writes(pattern, range(256)))
    stimulus.idle(5)

    # Short lines up to 72 lines before the wrap, then whole lines across it
    starts = []
    for y in range(lines):
        beats = short_beats if y < short_lines else dbf.LINE_BEATS
        starts.append(stimulus.line(picture, y, beats=beats) - (beats - 1) * dbf.BEAT_SPACING)

    # End the frame with the next start of frame
    stimulus.line(picture, 0, start=True, beats=1)
    stimulus.line_starts = starts
    stimulus.line_lengths = [short_beats] * short_lines + [dbf.LINE_BEATS] * FULL_LINES
    stimulus.wrap = wrap
    return stimulus


def open_frame_classes():
    stimulus = gen.Stimulus(22, junk=False)
    rng = np.random.RandomState(122)
    luma = rng.randint(0, 1024, (COUNT_LINES, dbf.COLUMNS))
    chroma = rng.randint(0, 1024, (2, COUNT_LINES // 2, dbf.COLUMNS // 2))
    picture = gen.Picture(luma, chroma[0], chroma[1])
    zero = np.zeros((4, 16), np.int64)

    stimulus.reset(4)
    stimulus.idle(2)
    stimulus.packet(gen.settings(luma=zero, chroma=zero, lines=0, **COUNT_SETTINGS))
    stimulus.idle(5)
    for y in range(COUNT_LINES):
        stimulus.line(picture, y, beats=COUNT_BEATS)
    stimulus.line(picture, 0, start=True, beats=1)
    stimulus.picture = picture
    return stimulus


def counted_histogram(luma, first_lines):
    """Class counts of the whole segments of short lines, with the lines in first_lines taken as line 0."""
    histogram = np.zeros(4, np.int64)
    thresholds = COUNT_SETTINGS["thresholds"]
    for y in range(len(luma)):
        line = np.zeros(dbf.COLUMNS, np.int64)
        line[:4 * COUNT_BEATS] = luma[y, :4 * COUNT_BEATS]
        above = line
        if y not in first_lines:
            above = np.zeros(dbf.COLUMNS, np.int64)
            above[:4 * COUNT_BEATS] = luma[y - 1, :4 * COUNT_BEATS]
        classes = dbf.segment_classes(line, above, thresholds, COUNT_SETTINGS["count"])
        histogram += np.bincount(classes[:COUNT_BEATS // 2], minlength=4)
    return histogram


def line_map(starts, lengths):
    """Input line and beat of every source cycle."""
    sources = {}
    for y, (start, beats) in enumerate(zip(starts, lengths)):
        for b in range(beats):
            sources[start + b * dbf.BEAT_SPACING] = (y, b)
    return sources


def check_outputs(stimulus, outputs, model):
    sources = line_map(stimulus.line_starts, stimulus.line_lengths)
    video = [beat for beat in outputs if not beat.user & dbf.USER_PACKET]
    places = [sources[beat.source] for beat in video]

    # Every output line of a whole input line, and none of a short one
    wrap = stimulus.wrap
    first = wrap - SHORT_BEFORE_WRAP - dbf.APRON
    last = first + FULL_LINES - 1
    due = [(y, k) for y in range(first, last + 1)
           for k in range(dbf.FIRST_OUTPUT_BEAT, dbf.LAST_OUTPUT_BEAT + 1)]
    assert [(y - dbf.APRON, b - 8) for y, b in places] == due, f"output beats are not lines {first} to {last}"
    assert all(beat.user == 0 for beat in video), "a video beat carries TUSER"
    assert all(beat.last == (b == dbf.LINE_BEATS - 1) for (_, b), beat in zip(places, video)), "TLAST off beat 183"
    defined = [y for (y, _), beat in zip(places, video) if not beat.dont_care]
    wrapped = [y for y in defined if wrap <= y < wrap + 2 * dbf.APRON]
    assert wrapped, f"no defined output beat during input lines {wrap} to {wrap + 2 * dbf.APRON - 1}"
    assert len(model.statuses) == 1 and model.statuses[0].sent
    return (f"    output lines {first} to {last}, {len(due) // (last - first + 1)} beats each, "
            f"{len(defined)} of {len(video)} beats with defined data "
            f"({len(wrapped)} during input lines {wrap} to {wrap + 2 * dbf.APRON - 1})")


def check_classes(stimulus, outputs, model):
    assert not [beat for beat in outputs if not beat.user & dbf.USER_PACKET], "case B has output lines"
    assert len(model.statuses) == 1 and model.statuses[0].sent and model.statuses[0].defined
    histogram = tuple(model.statuses[0].histogram)
    luma = stimulus.picture.luma

    # The model must give the count of a frame whose line 0 alone has no line above
    assert histogram == tuple(counted_histogram(luma, {0})), histogram
    wrapped = tuple(counted_histogram(luma, {0, WRAP_LINE}))
    assert wrapped != histogram, wrapped
    return (f"    class counts {'/'.join(map(str, histogram))}; with line {WRAP_LINE} taken as line 0 "
            f"they would be {'/'.join(map(str, wrapped))}")


# Lines of 16 beats up to the wrap of a 13-bit count, and lines of one beat up to the wrap of a 14-bit one
CASES = {"frame_lines_a": (lambda: open_frame_outputs(WRAP_LINE, 16, 21), check_outputs),
         "frame_lines_b": (open_frame_classes, check_classes),
         "frame_lines_c": (lambda: open_frame_outputs(2 * WRAP_LINE, 1, 23), check_outputs)}


def main():
    parser = argparse.ArgumentParser(description="Write the open-ended frame cases.")
    parser.add_argument("--lanes", type=int, choices=(2, 4), required=True,
                        help="luma lanes of the part, which set its beat rate and latency")
    parser.add_argument("--out", type=Path, required=True, help="case folder")
    parser.add_argument("cases", nargs="*", metavar="CASE", help=f"cases to write (default: {' '.join(CASES)})")
    arguments = parser.parse_args()
    unknown = [name for name in arguments.cases if name not in CASES]
    if unknown:
        parser.error(f"unknown case {' '.join(unknown)}")
    set_rate(arguments.lanes)

    for name in arguments.cases or CASES:
        start = time.time()
        generate, check = CASES[name]
        stimulus = generate()
        outputs, model = dbf.simulate(stimulus.words)
        note = check(stimulus, outputs, model)
        assert len(stimulus.words) < MAX_CYCLES and len(outputs) < MAX_BEATS, (len(stimulus.words), len(outputs))
        gen8k.write_case(arguments.out, name, stimulus, outputs)
        print(f"gen_frame_lines: {name} at {arguments.lanes} lanes: {len(stimulus.words)} cycles, "
              f"{len(outputs)} beats, {time.time() - start:.1f} s")
        for status in model.statuses:
            print(gen.describe(status))
        print(note)
    return 0


if __name__ == "__main__":
    sys.exit(main())
