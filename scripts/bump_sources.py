#!/usr/bin/env python3
# Supply feed points under the bumps

import re
import sys

# The chip's bumps are 16 um squares at a 50 um pitch for each rail. The VDD bumps lie on the grid
# from (25, 25) um and the VSS bumps on the same grid moved 25 um east, so the two rails alternate
# along each row. Each rail is fed at four points on every M9 strap of its own that crosses one of
# its bumps.
pitch = 50.0
bump = 16.0
origins = {"VDD": (25.0, 25.0), "VSS": (50.0, 25.0)}
steps = (-6.0, -2.0, 2.0, 6.0)

def_file = sys.argv[1]
print(f"bump_sources: reading {def_file}", file=sys.stderr)

# Read the die and the M9 straps of each supply net
straps = {"VDD": [], "VSS": []}
net = None
with open(def_file) as text:
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            unit = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            width, height = numbers[2] / unit, numbers[3] / unit
        elif line.lstrip().startswith("- "):
            net = line.split()[1]
        match = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match and net in straps and match.group(2) == match.group(4):
            straps[net].append((float(match.group(2)) / unit, float(match.group(1)) / unit))

# Put feed points on the straps under each bump that lies wholly on the die
for rail, (x0, y0) in origins.items():
    points = []
    y = y0
    while y + bump / 2 <= height:
        x = x0
        while x + bump / 2 <= width:
            for centre, strap_width in sorted(straps[rail]):
                if abs(centre - x) + strap_width / 2 <= bump / 2:
                    points += [(centre, y + step) for step in steps]
            x += pitch
        y += pitch
    print(f"bump_sources: {rail} has {len(straps[rail])} straps and {len(points)} feed points", file=sys.stderr)
    print(f"sources.{rail} = [")
    for x, y in points:
        print(f'    ["M9", {x:.3f}, {y:.3f}],')
    print("]")
