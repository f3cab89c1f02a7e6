#!/usr/bin/env python3
# Write starvation case at four lanes

import argparse
import sys
import time
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases_8k120 as gen8k  # noqa: E402

FRAME_LINES = 80
WHOLE_LINE = 40
ONE_BEAT_LINES = range(41, 47)
STARVED_WORD = 30
OUTPUT_LINE = 32


def starved_words():
    dbf, gen = gen8k.dbf, gen8k.gen
    stimulus = gen.Stimulus(24, junk=False)
    rng = np.random.RandomState(124)
    picture = gen8k.rolled_scene(rng, FRAME_LINES)
    pattern = gen.blue_noise(rng)
    thresholds = tuple(int(value) for value in np.sort(rng.randint(2, 40, 3)))

    stimulus.reset(4)
    stimulus.idle(2)
    stimulus.packet(gen.settings(rng, luma=gen.random_tables(rng), chroma=gen.random_tables(rng),
                                 thresholds=thresholds, count=int(rng.randint(1, 9)),
                                 strength=int(rng.randint(1, 16)), lines=FRAME_LINES))
    stimulus.packet(gen.pattern_writes(pattern, range(256)))
    stimulus.idle(5)

    # Whole lines back to back, with one-beat lines after line 40
    lengths = [1 if y in ONE_BEAT_LINES else dbf.LINE_BEATS for y in range(FRAME_LINES)]
    starts = [stimulus.line(picture, y, beats=beats) - beats + 1 for y, beats in enumerate(lengths)]
    stimulus.idle(30)
    stimulus.frames_sent = [(lengths, starts, [])]
    return stimulus


def check(stimulus, outputs, model):
    dbf = gen8k.dbf
    video = [cycle for cycle, word in enumerate(stimulus.words) if word[1] and not word[2] & dbf.USER_PACKET]
    assert np.all(np.diff(video) == 1), "lines are not back to back at a beat every cycle"

    # Every word of line 40 must reach checked output beats, and word 30 must reach output line 32 on row +8
    words = gen8k.checked_words(stimulus, outputs)
    assert words.get((0, WHOLE_LINE)) == set(range(32)), sorted(words.get((0, WHOLE_LINE), ()))
    lengths, starts, _ = stimulus.frames_sent[0]
    first = starts[OUTPUT_LINE + dbf.APRON]
    line_32 = [beat for beat in outputs if first <= beat.source < first + dbf.LINE_BEATS
               and not beat.user & dbf.USER_PACKET]
    defined = [beat.source - first - 8 for beat in line_32 if not beat.dont_care]
    reaching = range((24 * STARVED_WORD - 8) // 4, dbf.LAST_OUTPUT_BEAT + 1)
    assert set(reaching) <= set(defined), defined
    checked = sum(1 for beat in outputs if not beat.dont_care and not beat.user & dbf.USER_PACKET)
    assert len(model.statuses) == 1 and model.statuses[0].sent
    return (f"    {checked} video beats checked, {len(defined)} of them on output line {OUTPUT_LINE}; "
            f"every word of line {WHOLE_LINE} reaches checked beats")


def main():
    parser = argparse.ArgumentParser(description="Write the four-lane write starvation case.")
    parser.add_argument("--out", type=Path, required=True, help="case folder")
    arguments = parser.parse_args()
    gen8k.load_model(ROOT / "model")

    start = time.time()
    stimulus = starved_words()
    outputs, model = gen8k.dbf.simulate(stimulus.words)
    note = check(stimulus, outputs, model)
    gen8k.write_case(arguments.out, "linebuf_lanes", stimulus, outputs)
    print(f"linebuf_lanes: {len(stimulus.words)} cycles, {len(outputs)} beats, "
          f"{time.time() - start:.1f} s")
    for status in model.statuses:
        print(gen8k.gen.describe(status))
    print(note)
    return 0


if __name__ == "__main__":
    sys.exit(main())
