#!/usr/bin/env python3
# Layers whose signal wiring differs between two layouts

import re
import sys
from collections import defaultdict

VIA_NAME = re.compile(r"^VIA(\d)(\d)")
KEYWORDS = re.compile(r"\b(TAPERRULE \S+|TAPER|SHAPE \S+|STYLE \d+|MASK \d+)(?=\s)")
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")


def via_layers(name, defined):
    """The cut layer and the two metal layers of a via."""
    if name in defined:
        return defined[name]
    match = VIA_NAME.match(name)
    if not match:
        sys.exit(f"changed_layers: FAIL via {name} has no layers in the DEF or by its name")
    lower, upper = match.groups()
    return (f"V{lower}", f"M{lower}", f"M{upper}")


def read_layout(path):
    """Signal wiring of every net as a set of (layer, shape) for each layer, and the DEF's vias."""
    text = open(path).read()
    defined = {}
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if vias:
        for entry in vias.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
            if layers:
                bottom, cut, top = layers.groups()
            else:
                found = sorted(set(re.findall(r"\+ RECT (\S+)", entry)))
                cuts = [layer for layer in found if layer.startswith("V")]
                metals = [layer for layer in found if layer.startswith("M")]
                if len(cuts) != 1 or len(metals) != 2:
                    sys.exit(f"changed_layers: FAIL via {name.group(1)} in {path} has layers {found}")
                cut, (bottom, top) = cuts[0], metals
            defined[name.group(1)] = (cut, bottom, top)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"changed_layers: FAIL no NETS section in {path}")
    nets = {}
    for entry in section.group(1).split("\n    - ")[1:]:
        name = entry.split(None, 1)[0]
        shapes = defaultdict(set)
        for segment in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            segment = KEYWORDS.sub(" ", segment)
            words = segment.split()
            if not words:
                continue
            layer = words[0]
            points = POINT.findall(segment)
            rest = POINT.sub(" ", segment).split()[1:]
            rest = [word for word in rest if word not in ("+", ";") and not word.startswith("USE")]
            if rest and rest[0] == "RECT":
                shapes[layer].add(("patch",) + tuple(points))
            elif rest and not rest[0].startswith(("(", "RECT")):
                cut, bottom, top = via_layers(rest[0], defined)
                for via_layer in (cut, bottom, top):
                    shapes[via_layer].add(("via", rest[0]) + tuple(points))
            elif points:
                shapes[layer].add(("wire",) + tuple(points))
        nets[name] = shapes
    return nets


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: changed_layers.py BASE.def CHANGED.def")
    base = read_layout(sys.argv[1])
    changed = read_layout(sys.argv[2])
    print(f"changed_layers: {len(base)} nets in {sys.argv[1]}, {len(changed)} in {sys.argv[2]}")

    # Compare every net's shapes layer by layer
    by_layer = defaultdict(set)
    differing = []
    for name in sorted(set(base) | set(changed)):
        before = base.get(name, {})
        after = changed.get(name, {})
        layers = sorted(layer for layer in set(before) | set(after)
                        if before.get(layer, set()) != after.get(layer, set()))
        if layers:
            differing.append((name, layers))
            for layer in layers:
                by_layer[layer].add(name)
    for name, layers in differing:
        print(f"changed_layers: net {name}: {' '.join(layers)}")
    order = sorted(by_layer, key=lambda layer: (int(layer[1:]), layer[0] == "M"))
    print(f"changed_layers: {len(differing)} nets differ")
    for layer in order:
        print(f"changed_layers: layer {layer}: {len(by_layer[layer])} nets")
    print(f"changed_layers: masks with changed wiring: {' '.join(order) if order else 'none'}")


if __name__ == "__main__":
    main()
