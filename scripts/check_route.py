#!/usr/bin/env python3
# Route check for CI

import fnmatch
import sys

pending_file, summary_files = sys.argv[1], sys.argv[2:]
top = "dbf_top"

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
    pass


def listed(key):
    return any(fnmatch.fnmatchcase(key, row) or fnmatch.fnmatchcase(row, key) for row in pending)


# Read the figures of the routed layout
figures = {}
for summary_file in summary_files:
    with open(summary_file) as lines:
        for line in lines:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = float(words[1])
print(f"check-route: read {len(figures)} figures from {' and '.join(summary_files)}, {len(pending)} open items")

# Judge slack at every corner, router violations and overflow
misses = []
for name, value in sorted(figures.items()):
    if name.startswith(("setup/", "hold/")):
        kind, corner = name.split("/")
        if value < 0:
            misses.append((f"{top}:slack:{kind}/func/*", f"{kind} slack {value:.1f} ps at {corner}"))
    elif name == "router_violations" and value > 0:
        misses.append((f"{top}:routing:rules/*", f"{value:.0f} router violations"))
    elif name == "overflow" and value > 0:
        misses.append((f"{top}:routing:overflow", f"overflow of {value:.0f} tracks after global routing"))
    elif name == "reserve_overflow" and value > 0:
        print(f"check-route: note  {value:.0f} tracks of global routes use the share kept for the detailed router")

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
    sys.exit(f"check-route: {failed} misses are not in {pending_file}")
print("check-route: passed")
