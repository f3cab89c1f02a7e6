#!/usr/bin/env python3
# Hand-off views against the final layout

import argparse
import filecmp
import hashlib
import json
import os
import re
import subprocess
import sys

TOP = "dbf_top"
MEMORIES = ("fakeram7_256x256", "fakeram_256x64")
PORT_GROUPS = (
    ("s_axis_*", r"s_axis_"),
    ("core_rst_n", r"core_rst_n$"),
    ("scan_in*", r"scan_in\["),
    ("m_axis_*", r"m_axis_"),
    ("scan_out*", r"scan_out\["),
)

# The model stands for the net behind each port by a capacitance, so the transition at the pin differs from
# the routed net's by up to about 10 ps and its arcs from flat timing by up to about 3 ps.
TOLERANCE_PS = 3.0

failures = []


def report(passed, item, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {item}: {detail}", flush=True)
    if not passed:
        failures.append(item)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


# Read the die, the signal pins and the M8 and M9 supply straps of a DEF
def read_def(path):
    units = 1000.0
    die = None
    pins = {}
    straps = {}
    section = None
    pin = None
    net = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / units for word in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif words[0] == "PINS":
                section = "pins"
            elif words[0] == "SPECIALNETS":
                section = "special"
            elif words[0] == "NETS":
                break
            elif words[0] == "END":
                section = None
            elif section == "pins":
                if words[0] == "-":
                    direction = re.search(r"DIRECTION (\w+)", line)
                    use = re.search(r"USE (\w+)", line)
                    pin = {"name": words[1], "direction": direction.group(1) if direction else "",
                           "use": use.group(1) if use else "SIGNAL", "ports": []}
                    pins[words[1]] = pin
                if "+ PORT" in line:
                    pin["ports"].append({"shapes": []})
                shape = re.search(r"\+ LAYER (\S+).*?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if shape:
                    if not pin["ports"]:
                        pin["ports"].append({"shapes": []})
                    pin["ports"][-1]["shapes"].append((shape.group(1), *[int(v) for v in shape.groups()[1:]]))
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if place:
                    if not pin["ports"]:
                        pin["ports"].append({"shapes": []})
                    pin["ports"][-1]["at"] = (int(place.group(2)), int(place.group(3)), place.group(4))
            elif section == "special":
                if words[0] == "-":
                    net = words[1]
                wire = re.search(r"(?:ROUTED|NEW) (M8|M9) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", line)
                if wire and net:
                    layer, width = wire.group(1), int(wire.group(2))
                    x1, y1 = int(wire.group(3)), int(wire.group(4))
                    x2 = x1 if wire.group(5) == "*" else int(wire.group(5))
                    y2 = y1 if wire.group(6) == "*" else int(wire.group(6))
                    half = width // 2
                    if y1 == y2:
                        rect = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                    else:
                        rect = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                    straps.setdefault(net, set()).add((layer, *[round(v / units, 3) for v in rect]))

    # Place the signal pin shapes on the die, in microns
    placed = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        shapes = set()
        for port in pin["ports"]:
            x, y, orient = port.get("at", (0, 0, "N"))
            if orient != "N":
                report(False, f"pin {name}", f"orientation {orient} in the DEF, which this check does not place")
            for layer, x1, y1, x2, y2 in port["shapes"]:
                shapes.add((layer, round((x + x1) / units, 3), round((y + y1) / units, 3),
                            round((x + x2) / units, 3), round((y + y2) / units, 3)))
        placed[name] = {"direction": pin["direction"], "shapes": shapes}
    return die, placed, straps


# Read the size, pins and blockages of a LEF macro
def read_lef(path, macro):
    size = None
    pins = {}
    blockages = {}
    inside = False
    pin = None
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
                continue
            if not inside:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "shapes": set()}
                pins[words[1]] = pin
                target = pin["shapes"]
            elif words[0] == "OBS":
                pin = None
                target = None
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = (layer, *[round(float(word), 3) for word in words[1:5]])
                if pin is not None:
                    target.add(rect)
                else:
                    blockages.setdefault(layer, set()).add(rect[1:])
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                break
    return size, pins, blockages


# Read the cell, pins and arcs of a Liberty model
def read_liberty(path):
    cells = []
    pins = {}
    groups = []
    pin = None
    timing = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            opened = re.match(r'(\w+)\s*\(\s*"?([^"]*?)"?\s*\)\s*\{', text)
            if opened:
                kind, name = opened.groups()
                groups.append(kind)
                if kind == "cell":
                    cells.append(name)
                elif kind == "pin" and "cell" in groups:
                    pin = {"direction": "", "arcs": []}
                    pins[name] = pin
                elif kind == "timing" and pin is not None:
                    timing = {"related_pin": "", "timing_type": ""}
                    pin["arcs"].append(timing)
                continue
            if text.startswith("}"):
                kind = groups.pop() if groups else ""
                if kind == "pin":
                    pin = None
                elif kind == "timing":
                    timing = None
                continue
            attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
            if attribute:
                key, value = attribute.groups()
                if timing is not None and key in timing:
                    timing[key] = value
                elif pin is not None and groups[-1] == "pin" and key == "direction":
                    pin["direction"] = value
    return cells, pins


# Read the ports of the top module of a netlist
def read_ports(path):
    ports = {}
    with open(path) as stream:
        for line in stream:
            declared = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if declared:
                direction, high, low, name = declared.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(int(low), int(high) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif re.match(r"\s*wire\s", line):
                break
    return ports


def group_of(port):
    for group, pattern in PORT_GROUPS:
        if re.match(pattern, port):
            return group
    return None


def read_figures(path):
    figures = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 3:
                figures[(words[0], words[1])] = float(words[2])
            elif len(words) == 2:
                figures[(words[0], words[1])] = None
    return figures


# Return the name, cell and cluster of every spare of a spare plan
def read_plan(path):
    plan = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words and not words[0].startswith("#"):
                plan.append((words[3], words[4], words[0]))
    return plan


# Hold the spare list to the plan, and see that the spare report passed on this layout
def check_spares(path, plan_file, report_file, layout):
    listed = []
    uses = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 6:
                report(False, "spares", f"unreadable line: {line.strip()}")
                return
            listed.append((words[0], words[1], words[4]))
            uses[words[5]] = uses.get(words[5], 0) + 1
    plan = read_plan(plan_file)
    report(listed == plan and set(uses) <= {"used", "unused", "tie"}, "spares",
           f"{len(listed)} spares listed against {len(plan)} in {plan_file}, "
           + ", ".join(f"{count} {use}" for use, count in sorted(uses.items())))
    if report_file is None:
        return
    with open(report_file) as stream:
        lines = stream.read().splitlines()
    passed = bool(lines) and lines[0].endswith(f" {layout}.def") and lines[-1] == "spare_report: PASS"
    current = os.path.getmtime(report_file) >= os.path.getmtime(f"{layout}.def")
    report(passed and current, "spare report", f"{report_file} passed on {layout}.def" if passed and current else
           f"{report_file} is older than {layout}.def" if passed else
           f"{report_file} did not pass on {layout}.def ({lines[0] if lines else 'empty'}, {lines[-1] if lines else ''})")


def run_session(pnr, environment, log):
    command = f"{pnr} scripts/check_views.tcl > {log} 2>&1"
    if subprocess.run(command, shell=True, env={**os.environ, **environment}).returncode != 0:
        print(open(log).read()[-2000:])
        return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default=TOP)
    parser.add_argument("--corners", default="ss,ff", help="corners of the timing models, each timed against the flat layout")
    parser.add_argument("--spare-plan", help="hold the spare list to this plan instead of the report's list")
    parser.add_argument("--spare-report", help="spare report of the layout, which must have passed")
    parser.add_argument("--lane-layout", help="final layout of a hardened block placed in the top, without extension")
    parser.add_argument("--lane-signoff", help="sign-off run of that block")
    options = parser.parse_args()
    views = options.views
    layout = options.layout
    top = options.top
    corners = options.corners.split(",")
    lane = os.path.basename(options.lane_layout) if options.lane_layout else None
    if bool(options.lane_layout) != bool(options.lane_signoff):
        report(False, "options", "--lane-layout and --lane-signoff go together")
        return 1
    parasitics = os.path.join(options.signoff, "parasitics")
    os.makedirs(options.work, exist_ok=True)
    print(f"check_views: {views} against {layout}.def and {options.signoff}" +
          (f", with {lane} from {options.lane_signoff}" if lane else ""), flush=True)

    # Find every view
    names = [f"{top}.gds", f"{top}.lef", f"{top}.v", f"{top}_memories.v"]
    names += [f"{top}_{corner}.lib" for corner in corners]
    names += [f"{top}_ss.spef", f"{top}_tt.spef", f"{top}_ff.spef", f"{top}_func.sdc", f"{top}_shift.sdc",
              f"{top}_spares.txt", "clones.txt", "stage_balance.rpt"]
    if lane:
        names += [f"{lane}.v", f"{lane}_ss.spef", f"{lane}_tt.spef", f"{lane}_ff.spef"]
    files = {name: os.path.join(views, name) for name in names}
    missing = [name for name, path in files.items() if not os.path.isfile(path)]
    report(not missing, "views", f"{len(files) - len(missing)} of {len(files)} present" +
           (f", missing {' '.join(missing)}" if missing else ""))
    if missing:
        return 1

    # Compare the GDS and the layout with the inputs of the sign-off run
    print("hashing the layout, the GDS and the sign-off inputs", flush=True)
    with open(os.path.join(options.signoff, "report.json")) as stream:
        inputs = json.load(stream)["inputs"]
    # A run with a frozen check also lists its start layout, so the layout is looked up by its path.
    signed = {".def": inputs.get(os.path.normpath(f"{layout}.def")), ".gds": inputs.get(os.path.normpath(f"{layout}.gds"))}
    layout_hash = sha256(f"{layout}.def")
    report(signed.get(".def") == layout_hash, "sign-off layout",
           "the sign-off run read this DEF" if signed.get(".def") == layout_hash else
           "the sign-off run read another DEF, so its parasitics and GDS are not of this layout")
    gds_hash = sha256(files[f"{top}.gds"])
    report(signed.get(".gds") == gds_hash, "gds",
           "equals the GDS of the sign-off run" if signed.get(".gds") == gds_hash else
           f"differs from the GDS of the sign-off run ({gds_hash[:12]} against {str(signed.get('.gds'))[:12]})")

    # Compare the netlist and the parasitics with their sources
    same = filecmp.cmp(files[f"{top}.v"], f"{layout}.v", shallow=False)
    report(same, "netlist", "equals the final netlist" if same else "differs from the final netlist")
    for corner in ("ss", "tt", "ff"):
        source = os.path.join(parasitics, f"{corner.upper()}.spef")
        same = os.path.isfile(source) and filecmp.cmp(files[f"{top}_{corner}.spef"], source, shallow=False)
        report(same, f"spef {corner}", f"equals {source}" if same else f"differs from {source}")

    # Compare the hardened block's netlist and parasitics with its own sign-off run
    # The top's run must also have read the block's abstract and timing views as they stand now.
    if lane:
        lane_layout = options.lane_layout
        with open(os.path.join(options.lane_signoff, "report.json")) as stream:
            lane_inputs = json.load(stream)["inputs"]
        signed = lane_inputs.get(os.path.normpath(f"{lane_layout}.def"))
        same = signed == sha256(f"{lane_layout}.def")
        report(same, f"{lane} sign-off layout", f"the sign-off run {options.lane_signoff} read {lane_layout}.def" if same else
               f"the sign-off run {options.lane_signoff} read another DEF, so its parasitics are not of this layout")
        same = filecmp.cmp(files[f"{lane}.v"], f"{lane_layout}.v", shallow=False)
        report(same, f"{lane} netlist", f"equals {lane_layout}.v" if same else f"differs from {lane_layout}.v")
        for corner in ("ss", "tt", "ff"):
            source = os.path.join(options.lane_signoff, "parasitics", f"{corner.upper()}.spef")
            same = os.path.isfile(source) and filecmp.cmp(files[f"{lane}_{corner}.spef"], source, shallow=False)
            report(same, f"{lane} spef {corner}", f"equals {source}" if same else f"differs from {source}")
        lane_views = sorted(path for path in inputs if re.search(rf"/{lane}(\.lef|_\w+\.lib)$", path))
        changed = [path for path in lane_views if not os.path.isfile(path) or sha256(path) != inputs[path]]
        report(lane_views and not changed, f"{lane} views", f"the top's sign-off read {len(lane_views)} abstract and "
               f"timing views of the block, {len(changed)} changed since" + (f": {' '.join(changed)}" if changed else ""))

    # Check the memory declarations against the memories' LEF
    with open(files[f"{top}_memories.v"]) as stream:
        header = stream.read()
    platform_lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    for memory in MEMORIES:
        declared = re.search(r"\(\* blackbox \*\)\s*module " + memory + r" \(([^)]*)\);(.*?)endmodule", header, re.S)
        if not declared:
            report(False, f"memory {memory}", "not declared as a black box")
            continue
        ports = {}
        for direction, high, name in re.findall(r"(input|output|inout)\s+(?:\[(\d+):0\]\s+)?(\w+);", declared.group(2)):
            ports[name] = (direction.upper(), int(high) + 1 if high else 1)
        _, lef_pins, _ = read_lef(os.path.join(platform_lef, f"{memory}.lef"), memory)
        expected = {}
        for name, pin in lef_pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            base = re.sub(r"\[\d+\]$", "", name)
            direction, width = expected.get(base, (pin["direction"], 0))
            expected[base] = (direction, width + 1)
        report(ports == expected, f"memory {memory}",
               f"{len(ports)} ports declared as in its LEF" if ports == expected else
               f"ports {sorted(set(ports.items()) ^ set(expected.items()))[:4]} differ from its LEF")

    # Compare the abstract with the final DEF
    print(f"reading {layout}.def", flush=True)
    die, def_pins, def_straps = read_def(f"{layout}.def")
    size, lef_pins, blockages = read_lef(files[f"{top}.lef"], top)
    width, height = round(die[2] - die[0], 3), round(die[3] - die[1], 3)
    report(size == (width, height), "lef size", f"{size} against the die {width} x {height} um")
    moved = []
    for name, pin in sorted(def_pins.items()):
        lef_pin = lef_pins.get(name)
        if lef_pin is None:
            report(False, f"pin {name}", "missing from the abstract")
        elif lef_pin["shapes"] != pin["shapes"] or lef_pin["direction"] != pin["direction"]:
            report(False, f"pin {name}", f"{lef_pin['direction']} {sorted(lef_pin['shapes'])} in the abstract, "
                   f"{pin['direction']} {sorted(pin['shapes'])} in the DEF")
            moved.append(name)
    extra = sorted(set(lef_pins) - set(def_pins) - {"VDD", "VSS"})
    for name in extra:
        report(False, f"pin {name}", "in the abstract but not in the DEF")
    sides = {"west": 0, "east": 0, "south": 0, "north": 0}
    for pin in def_pins.values():
        for _, x1, y1, x2, y2 in pin["shapes"]:
            side = "west" if x1 <= die[0] else "east" if x2 >= die[2] else "south" if y1 <= die[1] else "north"
            sides[side] += 1
    report(not moved and not extra and len(def_pins) == len(set(lef_pins) - {"VDD", "VSS"}), "lef pins",
           f"{len(def_pins)} signal pins in the DEF, {len(moved)} differ in the abstract; shapes on the "
           + ", ".join(f"{side} {count}" for side, count in sides.items()))
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lef_pin = lef_pins.get(net, {"use": "", "shapes": set()})
        expected = def_straps.get(net, set())
        report(lef_pin["use"] == use and lef_pin["shapes"] == expected and expected, f"lef supply {net}",
               f"{len(lef_pin['shapes'])} shapes in the abstract, {len(expected)} M8 and M9 straps in the DEF")
    whole = {(round(die[0], 3), round(die[1], 3), round(die[2], 3), round(die[3], 3))}
    layers = [f"M{level}" for level in range(1, 8)]
    report(sorted(blockages) == sorted(layers) and all(blockages[layer] == whole for layer in layers),
           "lef blockages", f"on {' '.join(sorted(blockages))}, each over the whole die" if sorted(blockages) == layers
           else f"on {' '.join(sorted(blockages))}, where M1 to M7 over the whole die are expected")

    # Compare the Liberty pins with the netlist ports
    ports = read_ports(files[f"{top}.v"])
    for corner in corners:
        cells, pins = read_liberty(files[f"{top}_{corner}.lib"])
        directions = {name: pin["direction"] for name, pin in pins.items()}
        report(cells == [top] and directions == ports, f"liberty {corner} pins",
               f"cell {' '.join(cells)}, {len(pins)} pins against {len(ports)} ports of the netlist" +
               ("" if directions == ports else f", differing: {sorted(set(directions.items()) ^ set(ports.items()))[:4]}"))
        unrelated = [name for name, pin in pins.items() for arc in pin["arcs"]
                     if arc["timing_type"] in ("setup_rising", "hold_rising", "rising_edge") and arc["related_pin"] != "core_clk"]
        report(not unrelated, f"liberty {corner} clock", "every port arc is related to core_clk" if not unrelated
               else f"arcs of {unrelated[:3]} are related to another pin")

    # Check that the SDC views stand alone
    for mode in ("func", "shift"):
        with open(files[f"{top}_{mode}.sdc"]) as stream:
            lines = [line for line in stream.read().splitlines() if line.strip() and not line.startswith("#")]
        helpers = [line for line in lines if re.search(r"\bsource\b|\$|at_mean_arrival|mean_clock_arrival|reference_pin", line)]
        budgets = [line for line in lines if re.match(r"set_(input|output)_delay ", line)]
        plain = [line for line in budgets if re.match(r"set_(input|output)_delay -clock core_clk -(max|min) -?\d+(\.\d+)? \[get_ports \S+\]$", line)]
        with open(f"constraints/{top}_{mode}.sdc") as stream:
            wanted = len(re.findall(r"^set_(?:input|output)_delay ", stream.read(), re.M))
        report(not helpers and len(plain) == len(budgets) == wanted, f"sdc {mode}",
               f"{len(plain)} of {wanted} budgets as plain numbers" + (f", needs {helpers[0]}" if helpers else ""))

    # Compare the clone list, the spare list and the stage balance with the reports
    same = filecmp.cmp(files["clones.txt"], os.path.join(options.reports, "clones.txt"), shallow=False)
    report(same, "clones", "equals the fanout report's clone list" if same else "differs from the clone list")
    if options.spare_plan:
        check_spares(files[f"{top}_spares.txt"], options.spare_plan, options.spare_report, layout)
    else:
        same = filecmp.cmp(files[f"{top}_spares.txt"], os.path.join(options.reports, "spares.txt"), shallow=False)
        report(same, "spares", "equals the spare report's list" if same else "differs from the spare report's list")
    with open(files["stage_balance.rpt"]) as stream:
        balance = stream.read()
    with open(os.path.join(options.reports, "stage_balance.rpt")) as stream:
        measured = stream.read()
    report(re.search(r"^Stage +(Level +)?Registers", balance, re.M) and balance.endswith(measured), "stage balance",
           "stage definitions and the measured report" if balance.endswith(measured) else
           "does not hold the stage table and the measured report")

    # Check that the reports of both levels were written after the sign-off run
    # They read the run's layout, so an older report may be of an earlier layout.
    if lane:
        extracted = os.path.getmtime(os.path.join(parasitics, "SS.spef"))
        stale = [name for name in ("clones.txt", "stage_balance.rpt")
                 if os.path.getmtime(os.path.join(options.reports, name)) < extracted]
        report(not stale, "reports", f"{options.reports} written after the sign-off run's extraction" if not stale else
               f"{' '.join(stale)} in {options.reports} older than the sign-off run's extraction")

    # Time the ports of the flat layout and of each model, one corner a session
    # The flat figures are kept while the layout, its parasitics and the script are unchanged. With a
    # hardened block, the flat layout is the netlist of each sign-off run, the top's with the block's
    # netlist and parasitics under every copy, as the cross-level reports time it.
    for corner in [corner.upper() for corner in corners]:
        spef = os.path.join(parasitics, f"{corner}.spef")
        flat = os.path.join(options.work, f"flat_{corner}.txt")
        if lane:
            lane_parasitics = os.path.join(options.lane_signoff, "parasitics")
            environment = {"SIDE": "flat", "CORNER": corner, "CORNERS": corner,
                           "TOP_NETLIST": os.path.join(options.signoff, "layout", "final.v"),
                           "LANE_NETLIST": os.path.join(options.lane_signoff, "layout", "final.v"),
                           "TOP_PARASITICS": parasitics, "LANE_PARASITICS": lane_parasitics, "FIGURES": flat}
            sources = [environment["TOP_NETLIST"], environment["LANE_NETLIST"], spef,
                       os.path.join(lane_parasitics, f"{corner}.spef"), "scripts/check_views.tcl", "scripts/flat_open.tcl"]
        else:
            environment = {"SIDE": "flat", "CORNER": corner, "DEF": f"{layout}.def", "SPEF": spef, "FIGURES": flat}
            sources = [f"{layout}.def", spef, "scripts/check_views.tcl", "scripts/open_layout.tcl"]
        missing = [path for path in sources if not os.path.isfile(path)]
        if missing:
            report(False, f"timing {corner}", f"cannot run: no {' '.join(missing)}")
            continue
        if not os.path.isfile(flat) or os.path.getmtime(flat) < max(os.path.getmtime(path) for path in sources):
            print(f"timing the flat layout at {corner}", flush=True)
            if not run_session(options.pnr, environment, os.path.join(options.work, f"flat_{corner}.log")):
                report(False, f"timing {corner}", "the flat session failed")
                continue
        model = os.path.join(options.work, f"{os.path.basename(os.path.normpath(views))}_model_{corner}.txt")
        print(f"timing the {corner.lower()} model", flush=True)
        if not run_session(options.pnr, {"SIDE": "model", "CORNER": corner, "VIEWS": views, "TOP": top,
                                         "NETLIST": files[f"{top}.v"], "FIGURES": model}, model.replace(".txt", ".log")):
            report(False, f"timing {corner}", "the model session failed")
            continue
        flat_figures = read_figures(flat)
        model_figures = read_figures(model)
        labels = {"setup": "setup", "hold": "hold", "clock_to_output_max": "clock-to-output max",
                  "clock_to_output_min": "clock-to-output min"}
        for kind, label in labels.items():
            for group, _ in PORT_GROUPS:
                keys = [key for key in flat_figures if key[1] == kind and group_of(key[0]) == group]
                if not keys:
                    continue
                worst = None
                for key in keys:
                    if model_figures.get(key) is None or flat_figures[key] is None:
                        report(False, f"{label} {group} {corner}", f"{key[0]} has no figure in the model")
                        worst = None
                        break
                    difference = model_figures[key] - flat_figures[key]
                    if worst is None or abs(difference) > abs(worst[0]):
                        worst = (difference, key[0], flat_figures[key], model_figures[key])
                if worst is None:
                    continue
                difference, port, flat_value, model_value = worst
                report(abs(difference) <= TOLERANCE_PS, f"{label} {group} {corner}",
                       f"{len(keys)} ports, worst difference {difference:+.2f} ps at {port} "
                       f"(flat {flat_value:.2f}, model {model_value:.2f}, allowed {TOLERANCE_PS:.1f})")
        untimed = sorted(key[0] for key, value in flat_figures.items() if key[1] == "untimed")
        model_untimed = sorted(key[0] for key, value in model_figures.items() if key[1] == "untimed")
        report(untimed == model_untimed, f"untimed ports {corner}",
               f"{' '.join(untimed) or 'none'} in both" if untimed == model_untimed else
               f"flat {untimed}, model {model_untimed}")

    print(f"check_views: {'FAIL' if failures else 'PASS'}" + (f" ({len(failures)} items)" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
