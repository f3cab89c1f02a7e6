#!/usr/bin/env python3
# Route check of an 8K120 level

import fnmatch
import sys

if len(sys.argv) < 4:
    sys.exit("usage: check_route_dbf8k.py LEVEL PENDING SUMMARY...")
level, pending_file, summary_files = sys.argv[1], sys.argv[2], sys.argv[3:]
corners = ("ss", "ff", "tt")

# Read the open items
# A row is 'NAME:CHECK:ITEM reason', and a missing file lists nothing.
pending = []
try:
    with open(pending_file) as rows:
        for row in rows:
            words = row.split()
            if words and not words[0].startswith("#"):
                pending.append(words[0])
except FileNotFoundError:
    print(f"check-route: no {pending_file}, so no open items")


def listed(key):
    return any(fnmatch.fnmatchcase(key, row) or fnmatch.fnmatchcase(row, key) for row in pending)


# Read the figures of the routed layout, failing on a missing file or an unreadable line
figures = {}
for summary_file in summary_files:
    try:
        with open(summary_file) as lines:
            for number, line in enumerate(lines, 1):
                words = line.split()
                if not words:
                    continue
                try:
                    if len(words) != 2:
                        raise ValueError
                    figures[words[0]] = float(words[1])
                except ValueError:
                    sys.exit(f"check-route: FAIL  cannot read line {number} of {summary_file}: {line.strip()}")
    except FileNotFoundError:
        sys.exit(f"check-route: FAIL  cannot run: no {summary_file}")
print(f"check-route: {level}, {len(figures)} figures from {' and '.join(summary_files)}, {len(pending)} open items")

# Every figure that the check judges must be there
needed = [f"{kind}/{corner}" for corner in corners for kind in ("setup", "hold")] + ["router_violations", "overflow"]
absent = [name for name in needed if name not in figures]
if absent:
    sys.exit(f"check-route: FAIL  cannot run: no {', '.join(absent)} in the summaries")

# Judge slack at every corner, router violations and overflow
misses = []
for corner in corners:
    for kind in ("setup", "hold"):
        value = figures[f"{kind}/{corner}"]
        if value < 0:
            misses.append((f"{level}:slack:{kind}/func/*", f"{kind} slack {value:.1f} ps at {corner}"))
if figures["router_violations"] > 0:
    misses.append((f"{level}:routing:rules/*", f"{figures['router_violations']:.0f} router violations"))
if figures["overflow"] > 0:
    misses.append((f"{level}:routing:overflow", f"overflow of {figures['overflow']:.0f} tracks after global routing"))
if figures.get("reserve_overflow", 0) > 0:
    print(f"check-route: note  {figures['reserve_overflow']:.0f} tracks of global routes use the share kept for the detailed router")

failed = 0
for key, text in misses:
    if listed(key):
        print(f"check-route: pending  {text} ({key})")
    else:
        print(f"check-route: FAIL  {text}")
        failed += 1
for name, value in sorted(figures.items()):
    print(f"check-route: {name} {value:g}")
if failed:
    sys.exit(f"check-route: {failed} misses of {level} are not in {pending_file}")
print(f"check-route: {level} passed")
