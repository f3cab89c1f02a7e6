#!/usr/bin/env python3
"""Derive the power windows of the sign-off configurations from the workload cases.

A window covers the output lines that a full line buffer gives, from their first output beat to
their last. The mean window starts at the same cycle and runs on into the idle cycles after the
frame until input beats fill the given share of its cycles. The bench's cycle c lasts from
c x period to the rising edge at (c + 1) x period.

    scripts/power_windows.py                 print the windows of both parts
    scripts/power_windows.py --check         also compare them with the configurations; exit 1 on a
                                             difference

Words of a case file: stimulus bit 67 is tvalid and bit 64 tlast; an expected beat holds its
cycle in bits 103 to 72 and tlast in bit 64.
"""

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PERIOD_NS = 0.709


def read_hex(path):
    words = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text:
            continue
        if not re.fullmatch(r"[0-9a-fA-F]+", text):
            raise SystemExit(f"power_windows: FAIL, {path}:{number} is not a hex word: {text!r}")
        words.append(int(text, 16))
    if not words:
        raise SystemExit(f"power_windows: FAIL, {path} holds no word")
    return words


def output_lines(expect):
    """Each output line as (first cycle, last cycle, beats), split at tlast."""
    lines = []
    first = None
    beats = 0
    for word in expect:
        cycle = word >> 72
        if first is None:
            first = cycle
        beats += 1
        if (word >> 64) & 1:
            lines.append((first, cycle, beats))
            first = None
            beats = 0
    if first is not None:
        raise SystemExit("power_windows: FAIL, the last output line has no tlast")
    return lines


def video_lines(lines, line_beats):
    """The output lines of full length, which must be evenly spaced."""
    full = [line for line in lines if line[2] == line_beats]
    if len(full) < 2:
        raise SystemExit(f"power_windows: FAIL, fewer than two output lines of {line_beats} beats")
    steps = {b[0] - a[0] for a, b in zip(full, full[1:])}
    if len(steps) != 1:
        raise SystemExit(f"power_windows: FAIL, output lines are not evenly spaced: {sorted(steps)}")
    return full, steps.pop()


def window(case, line_beats, mean_share=None):
    stim = read_hex(case.with_suffix(".stim.hex"))
    expect = read_hex(case.with_suffix(".expect.hex"))
    full, spacing = video_lines(output_lines(expect), line_beats)
    first = full[0][0]
    last = full[-1][1]
    valid = [(word >> 67) & 1 for word in stim]
    inputs = sum(valid[first:last + 1])
    result = {
        "lines": len(full),
        "spacing": spacing,
        "first_cycle": first,
        "last_cycle": last,
        "cycles": last - first + 1,
        "input_beats": inputs,
        "output_beats": sum(line[2] for line in full),
        "from_ns": round(first * PERIOD_NS, 3),
        "to_ns": round((last + 1) * PERIOD_NS, 3),
    }
    if mean_share is not None:
        end = last
        while inputs / (end - first + 1) > mean_share:
            end += 1
            if end >= len(valid):
                raise SystemExit("power_windows: FAIL, the case ends before the mean share is reached")
            inputs += valid[end]
        result["mean_last_cycle"] = end
        result["mean_share"] = inputs / (end - first + 1)
        result["mean_to_ns"] = round((end + 1) * PERIOD_NS, 3)
    return result


def config_window(path):
    text = (ROOT / path).read_text()
    found = {}
    for key in ("from_ns", "to_ns"):
        match = re.search(rf"^{key}\s*=\s*([0-9.]+)\s*$", text, re.M)
        if not match:
            raise SystemExit(f"power_windows: FAIL, {path} has no {key}")
        found[key] = float(match.group(1))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--cases", default=str(ROOT / "tests" / "cases"))
    args = parser.parse_args()
    cases = pathlib.Path(args.cases)

    part_8k120 = window(cases / "8k120" / "workload_8k120", 176, mean_share=0.78)
    part_8k60 = window(cases / "workload", 176)
    print("8K120 sustained:", {k: v for k, v in part_8k120.items() if not k.startswith("mean")})
    print(f"8K120 mean: cycles {part_8k120['first_cycle']} to {part_8k120['mean_last_cycle']}, "
          f"input share {part_8k120['mean_share']:.5f}, {part_8k120['from_ns']} to "
          f"{part_8k120['mean_to_ns']} ns")
    print("8K60 sustained:", part_8k60)

    if not args.check:
        return 0
    wanted = {
        "signoff/dbf8k_top.toml": (part_8k120["from_ns"], part_8k120["to_ns"]),
        "signoff/dbf_lane_block.toml": (part_8k120["from_ns"], part_8k120["to_ns"]),
        "signoff/dbf8k_top_mean.toml": (part_8k120["from_ns"], part_8k120["mean_to_ns"]),
        "signoff/dbf_lane_block_mean.toml": (part_8k120["from_ns"], part_8k120["mean_to_ns"]),
        "signoff/dbf_lane_block_chroma.toml": (part_8k120["from_ns"], part_8k120["to_ns"]),
        "signoff/dbf_top_sustained.toml": (part_8k60["from_ns"], part_8k60["to_ns"]),
    }
    misses = 0
    for path, (start, end) in wanted.items():
        found = config_window(path)
        if abs(found["from_ns"] - start) > 5e-4 or abs(found["to_ns"] - end) > 5e-4:
            print(f"power_windows: FAIL, {path} has {found['from_ns']} to {found['to_ns']} ns, "
                  f"the case gives {start} to {end} ns")
            misses += 1
    if misses:
        return 1
    print(f"power_windows: PASS, {len(wanted)} configurations hold the windows that the cases give")
    return 0


if __name__ == "__main__":
    sys.exit(main())
