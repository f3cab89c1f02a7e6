#!/usr/bin/env python3
"""8K120 power by unit"""

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_graph import Netlist  # noqa: E402

UNITS = [
    "input and configuration",
    "classifier",
    "line buffer",
    "window and class select",
    "luma lane copies",
    "chroma lane copies",
    "dither",
    "output",
    "clock tree",
    "spare pool",
    "memories",
]
CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
FILL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
LANE_UNITS = ["lane clock tree", "weights and sums (stages 6 to 9)", "normalizer (stages 9 to 13)",
              "lane ports and spares"]


def fail(message):
    print(f"dbf8k_power_units: FAIL, {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"cannot run: no {path}")
    return path


def read_instances(path):
    rows = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} has an unknown header: {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number} has {len(fields)} fields")
            rows[fields[0]] = (fields[1], *[float(value) for value in fields[2:]])
    return rows


def read_report(folder):
    with open(need(os.path.join(folder, "report.json"))) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    for figure in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(figure), (int, float)):
            fail(f"{folder}/report.json has no {figure}")
    return figures


def read_activity(folder):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(need(os.path.join(folder, "activity", "activity.tcl"))) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if "core_clk" not in activity:
        fail(f"{folder}/activity/activity.tcl has no core_clk activity")
    return activity


def clock_network(netlist, root):
    """Buffers, inverters and gates from the root through to the register clock pins"""
    cells = set()
    nets = {root}
    pending = [root]
    while pending:
        net = pending.pop()
        for inst, pin in netlist.loads.get(net, []):
            cell = netlist.cells[inst]
            out = None
            if cell.startswith("ICG") and pin == "CLK":
                out = netlist.pins[inst].get("GCLK")
            elif CLOCK_CELL.match(cell) and pin == "A":
                out = netlist.pins[inst].get("Y")
            if out:
                cells.add(inst)
                if out not in nets:
                    nets.add(out)
                    pending.append(out)
    return cells


def named_unit(name, cell):
    if cell.startswith("fakeram"):
        return "memories"
    if name.startswith("spare_"):
        return "spare pool"
    if name.startswith("u_luma_lane"):
        return "luma lane copies"
    if name.startswith("u_chroma_lane"):
        return "chroma lane copies"
    if name.startswith(("u_input.", "u_config.", "u_reset.", "u_frame_ctrl.")):
        return "input and configuration"
    if name.startswith("u_linebuf.u_classify."):
        return "classifier"
    if name.startswith("u_linebuf.u_window."):
        return "window and class select"
    if name.startswith("u_linebuf."):
        return "line buffer"
    if name.startswith("u_dither."):
        return "dither"
    if name.startswith("u_output."):
        return "output"
    return None


def assign_units(netlist, clock_cells):
    """Name prefix first, then the unit of the cell that drives a cell's first input"""
    units = {}
    for name, cell in netlist.cells.items():
        if FILL_CELL.match(cell):
            continue
        if name in clock_cells:
            units[name] = "clock tree"
            continue
        unit = named_unit(name, cell)
        if unit:
            units[name] = unit
    changed = True
    while changed:
        changed = False
        for name, cell in netlist.cells.items():
            if name in units or FILL_CELL.match(cell):
                continue
            for pin, net in sorted(netlist.pins[name].items()):
                driver = netlist.driver.get(net)
                if driver and driver[0] in units and units[driver[0]] != "clock tree":
                    units[name] = units[driver[0]]
                    changed = True
                    break
        if changed:
            continue

        # Give what the inputs alone drive, and tie cells, the unit of a load
        for name, cell in netlist.cells.items():
            if name in units or FILL_CELL.match(cell):
                continue
            for pin, net in sorted(netlist.pins[name].items()):
                if netlist.driver.get(net, (None,))[0] != name:
                    continue
                for load, load_pin in netlist.loads.get(net, []):
                    if load in units and units[load] != "clock tree":
                        units[name] = units[load]
                        changed = True
                        break
                if name in units:
                    break
    return units


def lane_part(name, cell):
    if cell.startswith(("SDFH", "DFFH")):
        base = name.split(".")[0]
        if re.match(r"(reciprocal|partial)_|sum_1\d|result", base):
            return "normalizer (stages 9 to 13)"
        return "weights and sums (stages 6 to 9)"
    return None


def lane_split(folder):
    """A lane run's power by part, from its own instance list"""
    rows = read_instances(os.path.join(folder, "power", "instances.tsv"))
    netlist = Netlist(need(os.path.join(folder, "layout", "final.v")))
    clocks = clock_network(netlist, "core_clk")
    parts = {}
    for name, cell in netlist.cells.items():
        if name in clocks:
            parts[name] = "lane clock tree"
        elif lane_part(name, cell):
            parts[name] = lane_part(name, cell)

    # Give each gate the part of the register that its output reaches first
    changed = True
    while changed:
        changed = False
        for name, cell in netlist.cells.items():
            if name in parts or FILL_CELL.match(cell):
                continue
            for pin, net in netlist.pins[name].items():
                if netlist.driver.get(net, (None,))[0] != name:
                    continue
                for load, load_pin in netlist.loads.get(net, []):
                    if load in parts and parts[load] != "lane clock tree":
                        parts[name] = parts[load]
                        changed = True
                        break
                if name in parts:
                    break
    totals = collections.defaultdict(float)
    for name, (cell, internal, switching, leakage, total) in rows.items():
        if FILL_CELL.match(cell):
            continue
        totals[parts.get(name, "lane ports and spares")] += total
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="sign-off folder of the top's power run")
    parser.add_argument("--luma-lane", required=True, help="sign-off folder of the lane run at luma lane 0")
    parser.add_argument("--chroma-lane", help="sign-off folder of the lane run at chroma lane 0")
    parser.add_argument("--limits", default="signoff/dbf8k_top.limits.toml", help="limits with the memory estimates")
    parser.add_argument("--out", help="file for the table")
    args = parser.parse_args()

    figures = read_report(args.top)
    total_mw = figures["power_mw"]
    macro_mw = figures["macro_power_mw"]
    luma = read_report(args.luma_lane)["power_mw"]
    chroma = read_report(args.chroma_lane)["power_mw"] if args.chroma_lane else None
    print(f"dbf8k_power_units: top {total_mw:.3f} mW, luma lane run {luma:.3f} mW", flush=True)

    print("dbf8k_power_units: reading the netlist", flush=True)
    netlist = Netlist(need(os.path.join(args.top, "layout", "final.v")))
    rows = read_instances(os.path.join(args.top, "power", "instances.tsv"))
    clock_cells = clock_network(netlist, "core_clk")
    units = assign_units(netlist, clock_cells)
    print(f"dbf8k_power_units: {len(clock_cells)} clock network cells", flush=True)

    # Sum each unit by power group
    table = {unit: collections.Counter() for unit in UNITS}
    unplaced = []
    for name, (cell, internal, switching, leakage, total) in rows.items():
        if FILL_CELL.match(cell):
            continue
        unit = units.get(name)
        if unit is None:
            unplaced.append(name)
            continue
        kind = "register" if cell.startswith(("SDFH", "DFFH", "DHL", "DLL")) else "other"
        table[unit]["cells"] += 1
        table[unit]["internal"] += internal * 1e3
        table[unit]["switching"] += switching * 1e3
        table[unit]["leakage"] += leakage * 1e3
        table[unit]["total"] += total * 1e3
        if kind == "register":
            table[unit]["registers"] += 1
            table[unit]["register_mw"] += total * 1e3
    if unplaced:
        fail(f"{len(unplaced)} cells belong to no unit, first {unplaced[:5]}")

    # Add the fixed memory estimate and the lane runs
    # The sign-off counts every lane copy with the power of the run at luma lane 0.
    memory_fixed = macro_mw - table["memories"]["total"] - 6 * luma
    table["memories"]["fixed"] = memory_fixed
    table["memories"]["total"] += memory_fixed
    table["luma lane copies"]["total"] = 4 * luma
    table["chroma lane copies"]["total"] = 2 * luma
    table["luma lane copies"]["cells"] = 4
    table["chroma lane copies"]["cells"] = 2

    counted = sum(table[unit]["total"] for unit in UNITS)
    if abs(counted - total_mw) > 0.01:
        fail(f"units add up to {counted:.3f} mW, the sign-off gives {total_mw:.3f} mW")

    # Check the fixed memory part against the limits' estimates
    expected_fixed = 0.0
    counts = collections.Counter(cell for cell, *rest in rows.values() if cell.startswith("fakeram"))
    with open(need(args.limits)) as handle:
        for line in handle:
            match = re.match(r"\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)", line)
            if match:
                expected_fixed += counts[match.group(1)] * float(match.group(2))
    if abs(memory_fixed - expected_fixed) > 0.01:
        fail(f"the memories' fixed part is {memory_fixed:.3f} mW, the limits give {expected_fixed:.3f} mW "
             "for the memories in the instance list")

    lines = []
    lines.append(f"{'Unit':<28} {'Cells':>7} {'Regs':>6} {'Internal':>9} {'Switching':>9} {'Leakage':>8} "
                 f"{'Registers':>9} {'Total':>8} {'Share':>6}")
    for unit in UNITS:
        row = table[unit]
        lines.append(f"{unit:<28} {row['cells']:>7} {row['registers']:>6} {row['internal']:>9.3f} "
                     f"{row['switching']:>9.3f} {row['leakage']:>8.3f} {row['register_mw']:>9.3f} "
                     f"{row['total']:>8.3f} {100 * row['total'] / total_mw:>5.1f}%")
    lines.append(f"{'total':<28} {'':>7} {'':>6} {'':>9} {'':>9} {'':>8} {'':>9} {counted:>8.3f}")
    lines.append(f"memories: {table['memories']['total'] - memory_fixed:.3f} mW from Liberty and "
                 f"{memory_fixed:.3f} mW fixed estimate")
    if chroma is not None:
        lines.append(f"chroma lane run: {chroma:.3f} mW a copy against {luma:.3f} mW at luma lane 0; "
                     f"counted by copy, the part would give {total_mw - 2 * luma + 2 * chroma:.3f} mW")

    # Split the lane runs
    for label, folder in (("luma lane 0", args.luma_lane), ("chroma lane 0", args.chroma_lane)):
        if not folder:
            continue
        parts = lane_split(folder)
        text = ", ".join(f"{part} {parts[part] * 1e3:.3f}" for part in LANE_UNITS)
        lines.append(f"{label} by part (mW): {text}")

    # Report the clocked share of every clock gate
    activity = read_activity(args.top)
    clock_density = activity["core_clk"][0]
    lines.append("clock gate                                 clocked share")
    for name in sorted(n for n, c in netlist.cells.items() if c.startswith("ICG")):
        if name.startswith("spare_"):
            continue
        key = f"{name}.GCLK"
        rtl_key = re.sub(r"\.u_cell$", ".gated_clk", name)
        found = activity.get(key) or activity.get(rtl_key)
        if found is None:
            net = netlist.pins[name].get("GCLK")
            found = activity.get(net) if net else None
        if found is None:
            fail(f"no activity for the clock gate {name}")
        lines.append(f"{name:<42} {100 * found[0] / clock_density:>6.1f}%")

    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    print("dbf8k_power_units: PASS, every cell counted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
