#!/usr/bin/env python3
"""Spare-cluster picture"""

import os
import re
import subprocess
import sys

SCALE = 2.0
REACH = 30.0


def macro_sizes(lef_folder):
    sizes = {}
    for name in ("fakeram7_256x256", "fakeram_256x64"):
        with open(os.path.join(lef_folder, f"{name}.lef")) as stream:
            found = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", stream.read(), re.M)
        if not found:
            sys.exit(f"spare_picture: FAIL no SIZE in the LEF of {name}")
        sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spare_picture.py LAYOUT.def SPARES.txt IMAGE.png")
    layout, spares, image = sys.argv[1:]
    sizes = macro_sizes(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef"))

    # Read the die and the memories
    print(f"spare_picture: reading {layout}", flush=True)
    with open(layout) as stream:
        text = stream.read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / unit for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    memories = []
    for master, x, y, orient in re.findall(r"- \S+ (fakeram\w+) .*?\( (-?\d+) (-?\d+) \) (\w+) ;", text):
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        memories.append((float(x) / unit, float(y) / unit, width, height))

    # Read the cluster of each spare and take the mean place of its cells
    # The list marks the spares that a metal-only change has taken as used, and their clusters are drawn apart.
    clusters = {}
    taken = set()
    with open(spares) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            name, master, x, y, cluster, *use = line.split()
            clusters.setdefault(cluster, []).append((float(x), float(y)))
            if use == ["used"]:
                taken.add(cluster)
    if not clusters:
        sys.exit(f"spare_picture: FAIL no spare in {spares}")
    print(f"spare_picture: {len(memories)} memories, {len(clusters)} clusters, {len(taken)} with spares in use",
          flush=True)

    # Draw the die, the memories, the reach of each cluster and the clusters
    width = (die[2] - die[0]) * SCALE
    height = (die[3] - die[1]) * SCALE
    flip = lambda y: height - y * SCALE
    shapes = [f'<rect x="0" y="0" width="{width}" height="{height}" fill="#101010"/>']
    for x, y, w, h in memories:
        shapes.append(f'<rect x="{x * SCALE}" y="{flip(y + h)}" width="{w * SCALE}" height="{h * SCALE}" '
                      'fill="#b8e890" stroke="#000000"/>')
    for cells in clusters.values():
        x = sum(cell[0] for cell in cells) / len(cells)
        y = sum(cell[1] for cell in cells) / len(cells)
        shapes.append(f'<circle cx="{x * SCALE}" cy="{flip(y)}" r="{REACH * SCALE}" fill="#4060ff" fill-opacity="0.06"/>')
    for cluster, cells in clusters.items():
        x = sum(cell[0] for cell in cells) / len(cells)
        y = sum(cell[1] for cell in cells) / len(cells)
        radius, colour = (4.0, "#ffe040") if cluster in taken else (2.5, "#ff4040")
        shapes.append(f'<circle cx="{x * SCALE}" cy="{flip(y)}" r="{radius * SCALE}" fill="{colour}"/>')
    svg = image.replace(".png", ".svg")
    with open(svg, "w") as stream:
        stream.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width}" height="{height}">\n')
        stream.write("\n".join(shapes))
        stream.write("\n</svg>\n")
    subprocess.run(["convert", svg, "-colors", "64", image], check=True)
    os.remove(svg)
    print(f"spare_picture: wrote {image}")


if __name__ == "__main__":
    main()
