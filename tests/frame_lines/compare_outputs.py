#!/usr/bin/env python3
# Output log against the model, by line

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import dbf_model as dbf  # noqa: E402

SHOWN = 4


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def input_beats(words):
    """Input line and beat of every video beat taken into a line, by cycle."""
    places = {}
    line = None
    beat = 0
    accept_from = 0
    in_reset = False
    for cycle, word in enumerate(words):
        reset_n, valid, user, last = word >> 68 & 1, word >> 67 & 1, word >> 65 & 3, word >> 64 & 1
        if not reset_n:
            in_reset = True
            line = None
            continue
        if in_reset:
            in_reset = False
            accept_from = cycle + 2
        if cycle < accept_from or not valid or user & dbf.USER_PACKET:
            continue
        if user & dbf.USER_START:
            line, beat = 0, 0
        elif line is None:
            continue
        places[cycle] = (line, beat)
        beat += 1
        if last or beat == dbf.LINE_BEATS:
            line, beat = line + 1, 0
    return places


def ranges(numbers):
    numbers = sorted(numbers)
    spans = []
    for n in numbers:
        if spans and n == spans[-1][1] + 1:
            spans[-1][1] = n
        else:
            spans.append([n, n])
    return ", ".join(f"{a}" if a == b else f"{a} to {b}" for a, b in spans)


def fields(data):
    luma, cb, cr = dbf.unpack_video(data)
    return f"luma {' '.join(f'{v:4d}' for v in luma)}  Cb {cb:4d}  Cr {cr:4d}"


def status_fields(words):
    counts = [words[1] & 0xFFFFF, words[1] >> 20 & 0xFFFFF, words[1] >> 40 & 0xFFFFF, words[2] & 0xFFFFF]
    return words[0] & 0xFFFF, words[0] >> 16 & 0x1FF, counts


def main():
    parser = argparse.ArgumentParser(description="Compare an output log of the bench with the model, line by line.")
    parser.add_argument("cases", type=Path, help="case folder")
    parser.add_argument("test", help="case name")
    parser.add_argument("log", type=Path, help="output log of the bench (+outputs=FILE)")
    parser.add_argument("--latency", type=int, required=True)
    arguments = parser.parse_args()

    words = read_hex(arguments.cases / f"{arguments.test}.stim.hex")
    expected = read_hex(arguments.cases / f"{arguments.test}.expect.hex")
    places = input_beats(words)
    actual = []
    for row in arguments.log.read_text().splitlines():
        cycle, user, last, data = row.split()
        actual.append((int(cycle) - arguments.latency, int(user), int(last), int(data, 16)))

    # Split video beats from status beats
    due = {}
    due_status = []
    for word in expected:
        source, dont_care, user, last, data = word >> 72, word >> 68 & 1, word >> 65 & 3, word >> 64 & 1, word & (2**64 - 1)
        if user & dbf.USER_PACKET:
            due_status.append((source, dont_care, data))
        else:
            due[source] = (user, last, data, dont_care)
    seen = {}
    seen_status = []
    for source, user, last, data in actual:
        if user & dbf.USER_PACKET:
            seen_status.append((source, data))
        else:
            seen[source] = (user, last, data)

    def place(source):
        """Output line and beat k of a source cycle, as the model numbers them."""
        if source not in places:
            return None, None
        y, b = places[source]
        return y - dbf.APRON, b - 8

    failures = []
    due_lines = {place(source)[0] for source in due} - {None}
    seen_lines = {place(source)[0] for source in seen} - {None}
    print(f"compare_outputs: {arguments.test}: {len(due)} video beats due on {len(due_lines)} output lines, "
          f"{len(seen)} seen on {len(seen_lines)} lines")

    # Whole output lines missing, and beats missing or extra
    missing = [source for source in due if source not in seen]
    extra = [source for source in seen if source not in due]
    lost_lines = due_lines - seen_lines
    if lost_lines:
        arriving = {y + dbf.APRON for y in lost_lines}
        failures.append(f"output lines {ranges(lost_lines)} missing (due during input lines {ranges(arriving)})")
    other_missing = [source for source in missing if place(source)[0] not in lost_lines]
    if other_missing:
        failures.append(f"{len(other_missing)} beats missing, first output line {place(other_missing[0])[0]} "
                        f"beat {place(other_missing[0])[1]}")
    if extra:
        y, k = place(extra[0])
        where = f"output line {y} beat {k}" if y is not None else f"source cycle {extra[0]}"
        failures.append(f"{len(extra)} beats not due, first at {where}")

    # Fields of the beats that are due and were seen
    starts = []
    lasts = []
    differ = []
    for source in sorted(set(due) & set(seen)):
        user, last, data, dont_care = due[source]
        seen_user, seen_last, seen_data = seen[source]
        if seen_user != user:
            starts.append(source)
        if seen_last != last:
            lasts.append(source)
        if not dont_care and seen_data != data:
            differ.append(source)
    for source in extra:
        if seen[source][0] & dbf.USER_START:
            starts.append(source)
    for source in sorted(starts)[:SHOWN]:
        y, k = place(source)
        failures.append(f"TUSER[0] = {seen[source][0] & 1} on output line {y} beat {k}, due "
                        f"{due[source][0] & 1 if source in due else 'no beat'}")
    if lasts:
        failures.append(f"{len(lasts)} beats with TLAST wrong, first output line {place(lasts[0])[0]} "
                        f"beat {place(lasts[0])[1]}")
    if differ:
        failures.append(f"{len(differ)} beats with data that differs, on output lines "
                        f"{ranges({place(source)[0] for source in differ})}")
        for source in differ[:SHOWN]:
            y, k = place(source)
            print(f"    output line {y} beat {k}: seen {fields(seen[source][2])}, due {fields(due[source][2])}")

    # Status packets
    if len(seen_status) != len(due_status):
        failures.append(f"{len(seen_status)} status beats, due {len(due_status)}")
    for i in range(0, min(len(seen_status), len(due_status)) - 2, 3):
        seen_words = [data for _, data in seen_status[i:i + 3]]
        due_words = [data for _, _, data in due_status[i:i + 3]]
        count, flags, counts = status_fields(seen_words)
        due_count, due_flags, due_counts = status_fields(due_words)
        counted = due_status[i + 1][1] == 0
        text = "/".join(map(str, counts))
        if i < 3 * SHOWN:
            print(f"    status packet {i // 3}: frame count {count}, flags {flags:03x}, class counts {text}"
                  + ("" if counted else " (undefined)"))
        if (count, flags) != (due_count, due_flags):
            failures.append(f"status packet {i // 3}: frame count {count} and flags {flags:03x}, due "
                            f"{due_count} and {due_flags:03x}")
        if counted and counts != due_counts:
            failures.append(f"status packet {i // 3}: class counts {text}, due {'/'.join(map(str, due_counts))}")
        if [source for source, _ in seen_status[i:i + 3]] != [source for source, _, _ in due_status[i:i + 3]]:
            failures.append(f"status packet {i // 3} out of its cycles")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"compare_outputs: {arguments.test}: FAIL, {len(failures)} differences")
        return 1
    print(f"compare_outputs: {arguments.test}: PASS, every beat and status packet as due")
    return 0


if __name__ == "__main__":
    sys.exit(main())
