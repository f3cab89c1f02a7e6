#!/usr/bin/env python3
# Testbench case comparison

import argparse
import sys
from pathlib import Path

# Flag 8 sits in TDATA[16 + 8] of status beat 0, and status beats carry TUSER[1]
FLAG_BIT = 24
USER_PACKET = 0b10

STIMULUS_FIELDS = (("core_rst_n", 68, 1), ("tvalid", 67, 1), ("tuser", 65, 2), ("tlast", 64, 1),
                   ("tdata", 0, 64))
EXPECT_FIELDS = (("source cycle", 72, 32), ("no data check", 68, 1), ("tuser", 65, 2),
                 ("tlast", 64, 1), ("tdata", 0, 64))


def read_words(path):
    return [int(line, 16) for line in path.read_text().split()]


def field(word, low, width):
    return word >> low & ((1 << width) - 1)


def changed_fields(old, new, fields):
    return [(name, field(old, low, width), field(new, low, width)) for name, low, width in fields
            if field(old, low, width) != field(new, low, width)]


def bits(value):
    return ", ".join(str(n) for n in range(value.bit_length()) if value >> n & 1)


def status_beat_zero(words, i):
    """A status beat is beat 0 unless it follows beat 0 or 1 of the same packet."""
    word = words[i]
    if not field(word, 65, 2) & USER_PACKET:
        return False
    if i == 0:
        return True
    previous = words[i - 1]
    return not (field(previous, 65, 2) & USER_PACKET and not field(previous, 64, 1)
                and field(previous, 72, 32) == field(word, 72, 32) - 1)


def compare_run(name, old_folder, new_folder):
    """Return the allowed differences and the faults of one run."""
    allowed = []
    faults = []

    # Compare the sizes
    old_counts = read_words(old_folder / f"{name}.count.hex")
    new_counts = read_words(new_folder / f"{name}.count.hex")
    if old_counts != new_counts:
        faults.append(f"{name}: counts differ, {old_counts[0]} cycles and {old_counts[1]} beats "
                      f"before, {new_counts[0]} and {new_counts[1]} now")
        return allowed, faults

    # Compare the stimulus cycle by cycle
    old_stimulus = read_words(old_folder / f"{name}.stim.hex")
    new_stimulus = read_words(new_folder / f"{name}.stim.hex")
    for cycle, (old, new) in enumerate(zip(old_stimulus, new_stimulus)):
        for field_name, before, after in changed_fields(old, new, STIMULUS_FIELDS):
            faults.append(f"{name}: stimulus cycle {cycle}: {field_name} {before:x} -> {after:x}")

    # Compare the expected beats, allowing only bit 24 of status beat 0
    old_expect = read_words(old_folder / f"{name}.expect.hex")
    new_expect = read_words(new_folder / f"{name}.expect.hex")
    for beat, (old, new) in enumerate(zip(old_expect, new_expect)):
        changes = changed_fields(old, new, EXPECT_FIELDS)
        if not changes:
            continue
        source = field(new, 72, 32)
        where = f"{name}: beat {beat} (source cycle {source})"
        data_only = [change[0] for change in changes] == ["tdata"]
        flipped = field(old ^ new, 0, 64)
        if data_only and flipped == 1 << FLAG_BIT and status_beat_zero(new_expect, beat):
            allowed.append((name, beat, source, field(new, 0, 16), field(new, FLAG_BIT, 1)))
            continue
        for field_name, before, after in changes:
            if field_name == "tdata":
                kind = "status" if field(new, 65, 2) & USER_PACKET else "video"
                faults.append(f"{where}: {kind} tdata bits {bits(before ^ after)} differ")
            else:
                faults.append(f"{where}: {field_name} {before:x} -> {after:x}")
    return allowed, faults


def table(allowed):
    """Differences as a reST table."""
    rows = [("Run", "Beat", "Source cycle", "Frame", "TDATA[24]")]
    rows += [(name, str(beat), str(source), str(frame), f"{1 - value} to {value}")
             for name, beat, source, frame, value in allowed]
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Compare two folders of testbench cases beat by beat.")
    parser.add_argument("old", type=Path, help="folder of the earlier cases")
    parser.add_argument("new", type=Path, help="folder of the new cases")
    arguments = parser.parse_args()

    old_runs = sorted(path.name[:-len(".count.hex")] for path in arguments.old.glob("*.count.hex"))
    new_runs = sorted(path.name[:-len(".count.hex")] for path in arguments.new.glob("*.count.hex"))
    if not old_runs:
        print(f"compare_cases: FAIL, no cases in {arguments.old}")
        return 1

    allowed = []
    faults = []
    for name in old_runs:
        if name not in new_runs:
            faults.append(f"{name}: missing from {arguments.new}")
            continue
        run_allowed, run_faults = compare_run(name, arguments.old, arguments.new)
        print(f"compare_cases: {name}: {len(run_allowed)} status beats with TDATA[24] changed, "
              f"{len(run_faults)} other differences")
        allowed += run_allowed
        faults += run_faults
    for name in new_runs:
        if name not in old_runs:
            print(f"compare_cases: {name}: only in {arguments.new}, not compared")

    print()
    print(table(allowed))
    print()
    if faults:
        for fault in faults:
            print(f"compare_cases: FAIL  {fault}")
        print(f"compare_cases: FAIL, {len(faults)} differences other than TDATA[24] of status beat 0")
        return 1
    print(f"compare_cases: PASS, {len(allowed)} beats differ, each only in TDATA[24] of status beat 0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
