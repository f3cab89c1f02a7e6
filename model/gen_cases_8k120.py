#!/usr/bin/env python3
# 8K120 testbench case generator
# The files in tests/cases/8k120/ are written by this script: python3 model/gen_cases_8k120.py [RUN ...]

import argparse
import importlib
import sys
import time
from pathlib import Path
from types import SimpleNamespace

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
MODEL = ROOT / "model"
CASES = ROOT / "tests" / "cases" / "8k120"

# Four lanes take a beat in every cycle, so the beat after a taken beat is never too soon
LATENCY = 14
BEAT_SPACING = 1

RELEASE_RUNS = ["workload", "frames", "errors", "reset", "gaps", "noconfig", "classes", "start_config"]
RUNS = RELEASE_RUNS + ["workload_8k120", "short_line_c10", "short_lines_write", "short_lines_random"]

WORKLOAD_LINES = 80
WORKLOAD_SHARE = 0.78

# Sizes of the bench's case memories
MAX_CYCLES = 1 << 17
MAX_BEATS = 1 << 15

dbf = None
gen = None


def load_model(folder):
    """Import the release model and generator, then set the four-lane rate in the shared model module."""
    global dbf, gen
    if not (folder / "dbf_model.py").is_file() or not (folder / "gen_cases.py").is_file():
        raise SystemExit(f"gen_cases_8k120: no dbf_model.py and gen_cases.py in {folder}")
    sys.path.insert(0, str(folder))
    dbf = importlib.import_module("dbf_model")
    gen = importlib.import_module("gen_cases")
    assert gen.dbf is dbf
    assert hasattr(dbf, "FLAG_START_IN_CONFIG"), f"{folder} holds a model without start_in_config"
    dbf.LATENCY = LATENCY
    dbf.BEAT_SPACING = BEAT_SPACING


# Runs of the release bench
def release_run(name):
    return gen.GENERATORS[name]()


def frames():
    stimulus = gen.frames()
    rng = np.random.RandomState(112)
    small = gen.scene(rng, 2)

    # Start frames with idle cycles behind the start beat
    # Beats no longer keep the configuration clock running here, so the frame start alone must copy the
    # new thresholds and count. The class counts of each frame show which settings it used.
    previous = ((6, 14, 45), 2)
    for gap, thresholds, count in ((12, (2, 9, 33), 4), (3, (7, 15, 60), 1)):
        old = gen.class_histogram(small, 2, *previous)
        assert (old != gen.class_histogram(small, 2, thresholds, count)).any(), thresholds
        stimulus.packet(gen.settings(rng, thresholds=thresholds, count=count, lines=2))
        stimulus.idle(5)
        stimulus.line(small, 0, beats=1, last=False)
        stimulus.idle(gap)
        stimulus.line(small, 0, first=1)
        stimulus.line(small, 1)
        stimulus.idle(25)
        previous = (thresholds, count)
    return stimulus


def errors():
    stimulus = gen.errors()

    # Add short line pairs in consecutive cycles, which only four lanes allow
    # Line 1 classifies against words 0 and 1 of line 0 while their early writes still wait.
    stimulus.packet(gen.settings(thresholds=(4, 16, 40), count=4, lines=2))
    stimulus.idle(5)
    for beats in (6, 12):
        for level in (900, 100):
            flat_lines = gen.Picture(np.full((2, dbf.COLUMNS), level),
                                     np.full((1, dbf.COLUMNS // 2), 300),
                                     np.full((1, dbf.COLUMNS // 2), 700))
            end = stimulus.line(flat_lines, 0, beats=beats)
            assert stimulus.line(flat_lines, 1, beats=beats) == end + beats
            stimulus.idle(30)
    return stimulus


# 8K120 workload
def workload_8k120():
    stimulus = gen.Stimulus(11, junk=False)
    rng = np.random.RandomState(111)
    picture = gen.scene(rng, WORKLOAD_LINES)
    pattern = gen.blue_noise(rng)

    stimulus.reset(6)
    stimulus.idle(2)
    stimulus.packet(gen.settings(luma=gen.LUMA_SMOOTH, chroma=gen.CHROMA_SMOOTH, thresholds=(3, 6, 16),
                                 count=2, strength=5, lines=WORKLOAD_LINES))
    stimulus.packet(gen.pattern_writes(pattern, range(256)))

    # Send the lines back to back
    stimulus.frame(picture, WORKLOAD_LINES)

    # Fill the vertical blanking, so that video beats take 78% of the run
    video = WORKLOAD_LINES * dbf.LINE_BEATS
    stimulus.idle(round(video / WORKLOAD_SHARE) - stimulus.cycle)
    return stimulus


# Short line followed at once by the next line
# Every line listed has 6k+1 beats, and the next line or start of frame follows in the cycle after its last
# beat. A line never reads words of the line above that were not stored, except in the output frame, so the
# class counts of every other frame are defined. In the count frame k falls from line 1 on, and its last line
# has one beat. Each chain of the output frame gives its first line and k for it and the lines after it. A
# line with k below 4 is kept off the tap rows of a later pair with the same index mod 8, so that every
# pair's row -32 word reaches checked output beats. The first chain runs to line 72, where the classifier's
# macro and the macro of row +8 lie on different channels and no read meets another.
C10_COUNT_FRAME = [31, 29, 26, 23, 20, 17, 14, 11, 8, 6, 4, 3, 2, 1]
C10_OUTPUT_CHAINS = [(65, [31, 24, 18, 12, 8, 6, 5, 4]),
                     (73, [0, 31, 4, 26, 4, 20]),
                     (81, [30, 0, 25, 1, 21, 2])]
C10_OUTPUT_LINES = 92
C10_CHANNEL_PAIRS = (72, 73)

# Frames that end on a short line with the next start of frame at once. The line above that short line
# lies in macro 0, which row -32 of the next frame's line 0 reads.
C10_FRAME_ENDS = [(66, 23), (2, 1)]


def short_line_c10():
    stimulus = gen.Stimulus(10)
    rng = np.random.RandomState(110)
    picture = gen.scene(rng, C10_OUTPUT_LINES)
    pattern = gen.blue_noise(rng)
    pairs = []

    stimulus.reset(4)
    stimulus.idle(2)
    stimulus.packet(gen.pattern_writes(pattern, range(256)))

    # Count frame: line lengths fall, so every counted segment has a defined line above
    lines = len(C10_COUNT_FRAME) + 2
    stimulus.packet(gen.settings(rng, luma=gen.LUMA_SMOOTH, chroma=gen.CHROMA_SMOOTH,
                                 thresholds=(3, 6, 16), count=2, strength=3, lines=lines))
    stimulus.idle(5)
    stimulus.line(picture, 0)
    for y, k in enumerate(C10_COUNT_FRAME, start=1):
        end = stimulus.line(picture, y, beats=6 * k + 1)
        pairs.append((y + 1, k, end))
    stimulus.line(picture, lines - 1, beats=1)
    stimulus.idle(40)

    # Frame ends: full lines, then the short last line and the next frame's start
    # The settings of the next frame are written between the first two lines.
    following = [gen.settings(rng, luma=gen.random_tables(rng), chroma=gen.random_tables(rng),
                              thresholds=(4, 9, 20), count=3, strength=4, lines=lines)
                 for lines, _ in C10_FRAME_ENDS[1:]]
    following.append(gen.settings(rng, luma=gen.random_tables(rng), chroma=gen.random_tables(rng),
                                  thresholds=(2, 8, 25), count=3, strength=6, lines=C10_OUTPUT_LINES))
    stimulus.packet(gen.settings(rng, luma=gen.random_tables(rng), chroma=gen.random_tables(rng),
                                 thresholds=(3, 7, 18), count=2, strength=5, lines=C10_FRAME_ENDS[0][0]))
    stimulus.idle(5)
    frame_ends = []
    for (lines, k), writes in zip(C10_FRAME_ENDS, following):
        for y in range(lines - 1):
            stimulus.line(picture, y)
            if y == 0:
                stimulus.packet(writes)
        end = stimulus.line(picture, lines - 1, beats=6 * k + 1)
        frame_ends.append((lines, k, end))

    # Output frame: chains of short lines after line 64, then full lines to the end of the frame
    short = {}
    for first, ks in C10_OUTPUT_CHAINS:
        for offset, k in enumerate(ks):
            short[first + offset] = k
    for y in range(C10_OUTPUT_LINES):
        if y in short:
            end = stimulus.line(picture, y, beats=6 * short[y] + 1)
            pairs.append((y + 1, short[y], end))
        else:
            stimulus.line(picture, y)
    stimulus.idle(30)
    stimulus.c10_pairs = pairs
    stimulus.c10_frame_ends = frame_ends
    return stimulus


def rolled_scene(rng, lines):
    """Scene turned by a random number of beats, so that no two frames store the same words."""
    picture = gen.scene(rng, lines)
    shift = int(rng.randint(1, dbf.LINE_BEATS))
    picture.luma = np.roll(picture.luma, 4 * shift, axis=1)
    picture.chroma = np.roll(picture.chroma, shift, axis=2)
    return picture


# Full lines followed at once by runs of one- to three-beat lines
# Each frame keeps its full lines at one position of the groups of eight lines. A run of up to seven short
# lines leaves the lines at that position and the one before it full, so output lines centred there are
# defined and read every stored word of the full line. A run of eight covers the line eight below the full
# line, which every window that reads it holds, so the model leaves those words undefined. Such runs close
# each frame as a staircase at the frame's position and the two after it.
WRITE_RUNS = [(count, beats) for count in (4, 5, 6, 7) for beats in (1, 2, 3)]
WRITE_STAIRCASE = [(8, 1), (8, 2), (8, 3)]


def write_frame_lines(position, runs):
    """Line lengths of one frame, and the full line, run length and short line beats of each run."""
    lengths = [dbf.LINE_BEATS] * position
    runs_at = []
    for count, beats in runs + WRITE_STAIRCASE:
        runs_at.append((len(lengths), count, beats))
        lengths += [dbf.LINE_BEATS] + [beats] * count + [dbf.LINE_BEATS] * max(0, 7 - count)
    lengths.append(dbf.LINE_BEATS)
    return lengths, runs_at


def write_order(rng):
    """Shuffle the runs until every full line has an output line that reads it with a full line above.

    A run of seven short lines covers the line above the next group's centre, so the output line centred
    there has no defined class. The full line of group g is read by the output lines centred in groups
    g-3 to g+4 that still lie inside the frame's part before the staircase. Rows -8 and +8 miss the first
    and last word, so one of those output lines must read the full line as another row.
    """
    while True:
        runs = [WRITE_RUNS[index] for index in rng.permutation(len(WRITE_RUNS))]
        counts = [count for count, _ in runs]
        if all(any(counts[group + k - 5] < 7 for k in range(max(1, 8 - group), min(8, len(runs) - group) + 1)
                   if k not in (3, 5))
               for group in range(len(runs))):
            return runs


def short_lines_write():
    stimulus = gen.Stimulus(13)
    rng = np.random.RandomState(113)
    pattern = gen.blue_noise(rng)
    stimulus.frames_sent = []

    stimulus.reset(4)
    stimulus.idle(2)
    stimulus.packet(gen.pattern_writes(pattern, range(256)))

    # Send one frame for each position of the full line
    # Random tables give weight to taps far from the centre, so a stale word changes the output.
    for position in range(8):
        runs = write_order(rng)
        lengths, runs_at = write_frame_lines(position, runs)
        picture = rolled_scene(rng, len(lengths))
        stimulus.packet(gen.settings(rng, luma=gen.random_tables(rng), chroma=gen.random_tables(rng),
                                     thresholds=(3, 7, 18), count=2, strength=4, lines=len(lengths)))
        stimulus.idle(5)
        starts = []
        for y, beats in enumerate(lengths):
            starts.append(stimulus.line(picture, y, beats=beats) - beats + 1)
        stimulus.frames_sent.append((lengths, starts, runs_at))
        stimulus.idle(30)
    return stimulus


# Random mix of full and short lines at a beat every cycle
RANDOM_SEED = 56
RANDOM_CYCLES = 50000


def random_length(rng):
    """Short line length, mostly 1 to 12 beats."""
    draw = rng.rand()
    if draw < 0.45:
        return int(rng.randint(1, 4))
    if draw < 0.8:
        return int(rng.randint(4, 13))
    return int(rng.randint(13, dbf.LINE_BEATS))


def random_settings(rng, lines=None):
    def tables():
        return gen.random_tables(rng) if rng.rand() < 0.7 else gen.LUMA_SMOOTH
    thresholds = tuple(int(value) for value in np.sort(rng.randint(1, 40, 3)))
    return gen.settings(rng, luma=tables(), chroma=tables(), thresholds=thresholds,
                        count=int(rng.randint(1, 9)), strength=int(rng.randint(0, 8)), lines=lines)


def random_writes(rng):
    """One to three writes of single registers, taken at the next frame start."""
    writes = random_settings(rng)
    picks = rng.choice(len(writes), int(rng.randint(1, 4)), replace=False)
    return [writes[index] for index in sorted(picks)]


def short_lines_random(seed=RANDOM_SEED, cycles=RANDOM_CYCLES):
    stimulus = gen.Stimulus(seed + 1000)
    rng = np.random.RandomState(seed)
    pattern = gen.blue_noise(rng)
    stimulus.frames_sent = []

    stimulus.reset(4)
    stimulus.idle(2)
    stimulus.packet(gen.pattern_writes(pattern, range(256)))

    # Plan each frame's length ahead, so that the packet sent during the frame before can set it
    lines = int(rng.randint(66, 121))
    stimulus.packet(random_settings(rng, lines))
    stimulus.idle(int(rng.randint(0, 2)))
    while stimulus.cycle < cycles:
        following = int(rng.randint(66, 121))
        # A frame ends by its line count, or at the next start when the count is 0 or too large
        lines_register = int(rng.choice([following, following, 0, following + 5]))
        settings_line = int(rng.randint(1, lines))

        # Keep some positions of the groups of eight lines and the positions before them mostly full,
        # so that output lines centred there are defined often enough to be checked
        kept = set()
        for position in rng.choice(8, int(rng.choice([1, 1, 2])), replace=False):
            kept |= {int(position), int(position - 1) % 8}

        # Half the frames keep position 0, 1 or 2, after which five or more lines stay in the group
        if rng.rand() < 0.5:
            position = int(rng.randint(0, 3))
            kept = {position, (position - 1) % 8}
        other = float(rng.choice([0.05, 0.2, 0.4]))
        gap = float(rng.choice([0.0, 0.1, 0.3]))

        # Follow some full lines at once by a burst of one- to three-beat lines. Most bursts end early at a
        # kept line.
        picture = rolled_scene(rng, lines)
        lengths = []
        starts = []
        burst = 0
        through = False
        for y in range(lines):
            if y:
                stimulus.idle(int(rng.rand() < gap))
            if y == settings_line:
                stimulus.packet(random_settings(rng, lines_register))
                stimulus.idle(int(rng.rand() < gap))
            elif y and rng.rand() < 0.03:
                stimulus.packet(random_writes(rng))
                stimulus.idle(int(rng.rand() < gap))
            if burst and y % 8 in kept and not through:
                burst = 0
            if burst:
                beats = int(rng.choice([1, 1, 1, 2, 2, 3]))
                burst -= 1
            elif rng.rand() < (0.97 if y % 8 in kept else other):
                beats = dbf.LINE_BEATS
                burst = int(rng.randint(2, 9)) if rng.rand() < 0.5 else 0
                through = rng.rand() < 0.1
            else:
                beats = random_length(rng)
            starts.append(stimulus.line(picture, y, beats=beats) - beats + 1)
            lengths.append(beats)
        stimulus.frames_sent.append((lengths, starts, []))
        stimulus.idle(int(rng.rand() < 0.3))
        lines = following
    stimulus.idle(30)
    return stimulus


GENERATORS = {name: (lambda name=name: release_run(name)) for name in RELEASE_RUNS}
GENERATORS.update(frames=frames, errors=errors, workload_8k120=workload_8k120, short_line_c10=short_line_c10,
                  short_lines_write=short_lines_write, short_lines_random=short_lines_random)


# Checks on the generated cases
def raised_flags(model):
    flags = 0
    for status in model.statuses:
        flags |= status.flags
    return flags


def video_cycles(stimulus):
    return [cycle for cycle, word in enumerate(stimulus.words) if word[1] and not word[2] & dbf.USER_PACKET]


def check_errors(stimulus, outputs, model):
    # Check the release's conditions, with the beats that two lanes drop now taken into lines
    assert stimulus.too_soon_cycles and not model.too_soon, model.too_soon
    gen.check_run("errors", SimpleNamespace(too_soon_cycles=[], words=stimulus.words), outputs, model)

    # Every error but the beat that comes too soon is raised
    flags = raised_flags(model)
    for flag in range(dbf.FLAG_BEAT_TOO_SOON):
        assert flags >> flag & 1, f"errors raises no {dbf.FLAG_NAMES[flag]}"


def check_workload_8k120(stimulus, model):
    histogram = model.statuses[0].histogram
    assert len(model.statuses) == 1 and model.statuses[0].sent and model.statuses[0].flags == 0
    assert min(histogram) > 0.1 * sum(histogram), histogram

    # Measure the share of video cycles over the frame
    video = video_cycles(stimulus)
    assert np.all(np.diff(video) == 1), "workload lines not back to back"
    share = len(video) / len(stimulus.words)
    assert WORKLOAD_LINES > 2 * dbf.APRON and 0.775 < share < 0.785, share
    return f"    video beats on {100 * share:.1f}% of the run's cycles"


def check_short_line_c10(stimulus, outputs, model):
    """Check that every pair is there, and list the pairs whose row -32 word 0 reaches checked beats."""
    words = stimulus.words
    for next_line, k, end in stimulus.c10_pairs:
        assert words[end][3] == 1 and words[end + 1][1] == 1 and words[end + 1][2] == 0, end
    for lines, k, end in stimulus.c10_frame_ends:
        assert words[end][3] == 1 and words[end + 1][1] == 1 and words[end + 1][2] == dbf.USER_START, end

    # Cover small and large k at every line index mod 8
    for index in range(8):
        ks = sorted(k for next_line, k, _ in stimulus.c10_pairs if next_line % 8 == index)
        assert ks and ks[0] <= 5 and ks[-1] >= 11, (index, ks)

    # Output beats 8 to 13 of line n-32 use word 0 of line n-64, the word that row -32 reads with beat 0
    checked = {beat.source for beat in outputs if not beat.dont_care and not beat.user & dbf.USER_PACKET}
    seen = {}
    for next_line, k, end in stimulus.c10_pairs:
        if next_line >= 2 * dbf.APRON and next_line % 8 >= 2:
            sources = range(end + 1 + 16, end + 1 + 22)
            if any(source in checked for source in sources):
                seen.setdefault(next_line % 8, []).append(k)
    assert sorted(seen) == list(range(2, 8)), seen
    assert all(min(ks) <= 4 and max(ks) >= 8 for ks in seen.values()), seen

    # Pairs whose classifier and row +8 macros lie on different channels, after line 64
    assert set(C10_CHANNEL_PAIRS) <= {next_line for next_line, _, _ in stimulus.c10_pairs}

    # Every frame but the output frame has defined class counts, and every packet leaves
    assert len(model.statuses) == 4 and all(status.sent for status in model.statuses)
    assert [status.defined for status in model.statuses] == [True, True, True, False]
    report = ", ".join(f"{index}: k {'/'.join(map(str, seen[index]))}" for index in sorted(seen))
    ends = ", ".join(f"{lines} lines with k {k}" for lines, k, _ in stimulus.c10_frame_ends)
    return (f"    pairs with row -32 word 0 in checked beats, by line index mod 8: {report}\n"
            f"    frames ending on a short line before the next start: {ends}")


def checked_words(stimulus, outputs):
    """Stored words that checked output beats read, by frame and line."""
    checked = {beat.source for beat in outputs if not beat.dont_care and not beat.user & dbf.USER_PACKET}
    words = {}
    for frame, (lengths, starts, _) in enumerate(stimulus.frames_sent):
        for arriving in range(2 * dbf.APRON, len(lengths)):
            beats = np.arange(dbf.FIRST_OUTPUT_BEAT, min(dbf.LAST_OUTPUT_BEAT + 1, lengths[arriving] - 8))
            beats = np.array([beat for beat in beats if starts[arriving] + beat + 8 in checked], np.int64)
            if not len(beats):
                continue
            columns = (4 * beats[:, np.newaxis] + np.arange(4)).ravel()
            y = arriving - dbf.APRON

            # Row +32 is the arriving line itself, which is not read back
            for dy, dx in dbf.TAPS:
                if dy < dbf.APRON:
                    words.setdefault((frame, y + dy), set()).update(np.unique((columns + dx) // 24).tolist())
    return words


def short_runs(lengths, starts):
    """Full lines followed at once by lines of one to three beats, with the beats of each."""
    runs = []
    for line, beats in enumerate(lengths):
        if beats != dbf.LINE_BEATS:
            continue
        end = line + 1
        while end < len(lengths) and lengths[end] <= 3 and starts[end] == starts[end - 1] + lengths[end - 1]:
            end += 1
        if end > line + 1:
            runs.append((line, lengths[line + 1:end]))
    return runs


def check_short_lines_write(stimulus, outputs, model):
    words = checked_words(stimulus, outputs)
    patterns = set()
    read = {count: [0, 0] for count in range(4, 9)}
    for frame, (lengths, starts, runs_at) in enumerate(stimulus.frames_sent):
        found = {line: beats for line, beats in short_runs(lengths, starts)}
        for line, count, beats in runs_at:
            # Check that the run follows its full line at once, and that a full line ends it
            assert found[line] == [beats] * count and lengths[line + count + 1] == dbf.LINE_BEATS, (frame, line)
            patterns.add((line % 8, count, beats))

            # Every full line before seven short lines or fewer is read whole by checked beats
            whole = words.get((frame, line), set()) == set(range(32))
            assert whole or count == 8, (frame, line, sorted(words.get((frame, line), ())))
            read[count][0] += whole
            read[count][1] += 1
    expected = {(position, count, beats) for position in range(8) for count, beats in WRITE_RUNS + WRITE_STAIRCASE}
    assert patterns == expected, sorted(expected - patterns)
    assert len(model.statuses) == 8 and all(status.sent for status in model.statuses)
    report = ", ".join(f"{count}: {whole} of {total}" for count, (whole, total) in read.items())
    return f"    full lines read whole by checked beats, by short lines after them: {report}"


def check_short_lines_random(stimulus, outputs, model):
    """Count the full lines that one- and two-beat lines follow at once in their own group of eight."""
    words = checked_words(stimulus, outputs)
    starving = 0
    starving_read = 0
    longest = 0
    lines = 0
    full = 0
    for frame, (lengths, starts, _) in enumerate(stimulus.frames_sent):
        lines += len(lengths)
        full += lengths.count(dbf.LINE_BEATS)
        for line, beats in short_runs(lengths, starts):
            in_group = beats[:7 - line % 8]
            longest = max(longest, len(beats))
            if len(in_group) >= 5 and max(in_group) <= 2:
                starving += 1
                starving_read += words.get((frame, line), set()) == set(range(32))
    checked = sum(1 for beat in outputs if not beat.dont_care and not beat.user & dbf.USER_PACKET)
    assert checked > 0, "no video beat is checked"
    gaps = sum(1 for cycle in range(1, len(stimulus.words))
               if not stimulus.words[cycle - 1][1] and stimulus.words[cycle][1])
    return (f"    {len(stimulus.frames_sent)} frames, {lines} lines ({full} full), {checked} video beats checked, "
            f"{gaps} lines or packets after an idle cycle\n"
            f"    full lines that five or more one- or two-beat lines follow in their group: {starving} "
            f"({starving_read} read whole by checked beats), longest run of short lines {longest}")


def check_run(name, stimulus, outputs, model):
    notes = []
    if name == "errors":
        check_errors(stimulus, outputs, model)
    elif name == "workload_8k120":
        notes.append(check_workload_8k120(stimulus, model))
    elif name == "short_line_c10":
        notes.append(check_short_line_c10(stimulus, outputs, model))
    elif name == "short_lines_write":
        notes.append(check_short_lines_write(stimulus, outputs, model))
    elif name == "short_lines_random":
        notes.append(check_short_lines_random(stimulus, outputs, model))
    else:
        gen.check_run(name, stimulus, outputs, model)

    # Four lanes never raise the flag of a beat that comes too soon
    assert not model.too_soon and not raised_flags(model) >> dbf.FLAG_BEAT_TOO_SOON & 1, name
    dues = [beat.source + LATENCY for beat in outputs]
    assert dues == sorted(dues) and len(set(dues)) == len(dues), name

    # Fit the bench's case memories
    assert len(stimulus.words) < MAX_CYCLES and len(outputs) < MAX_BEATS, (name, len(stimulus.words), len(outputs))
    return notes


def write_case(folder, name, stimulus, outputs):
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / f"{name}.stim.hex", "w") as stim:
        for reset_n, valid, user, last, data in stimulus.words:
            stim.write(f"{reset_n << 68 | valid << 67 | user << 65 | last << 64 | data:018x}\n")
    with open(folder / f"{name}.expect.hex", "w") as expect:
        for beat in outputs:
            word = (beat.source << 72 | int(beat.dont_care) << 68 | beat.user << 65
                    | beat.last << 64 | beat.data)
            expect.write(f"{word:026x}\n")
    with open(folder / f"{name}.count.hex", "w") as count:
        count.write(f"{len(stimulus.words):08x}\n{len(outputs):08x}\n")


def main():
    parser = argparse.ArgumentParser(description="Write the 8K120 testbench cases.")
    parser.add_argument("runs", nargs="*", metavar="RUN",
                        help=f"runs to write (default: all of {' '.join(RUNS)})")
    parser.add_argument("--model", type=Path, default=MODEL,
                        help="folder of the release model and generator (default: %(default)s)")
    parser.add_argument("--out", type=Path, default=CASES, help="case folder (default: %(default)s)")
    parser.add_argument("--seed", type=int, default=RANDOM_SEED,
                        help="seed of short_lines_random (default: %(default)s)")
    arguments = parser.parse_args()
    unknown = [name for name in arguments.runs if name not in RUNS]
    if unknown:
        parser.error(f"unknown run {' '.join(unknown)}")
    load_model(arguments.model.resolve())

    start = time.time()
    total = 0
    folder = arguments.out.resolve()
    shown = folder.relative_to(ROOT) if folder.is_relative_to(ROOT) else folder
    for name in arguments.runs or RUNS:
        if name == "short_lines_random":
            stimulus = short_lines_random(arguments.seed)
        else:
            stimulus = GENERATORS[name]()
        outputs, model = dbf.simulate(stimulus.words)
        notes = check_run(name, stimulus, outputs, model)
        write_case(folder, name, stimulus, outputs)
        video = sum(1 for beat in outputs if not beat.user & dbf.USER_PACKET)
        ignored = sum(1 for beat in outputs if beat.dont_care)
        print(f"{name}: {len(stimulus.words)} cycles, {len(outputs)} beats "
              f"({video} video, {len(outputs) - video} status, {ignored} without data check) "
              f"-> {shown}/{name}.*.hex")
        for status in model.statuses:
            print(gen.describe(status))
        for note in notes:
            print(note)
        total += len(stimulus.words)
    print(f"{total} cycles in all, {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
