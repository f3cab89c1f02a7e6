#!/usr/bin/env python3
"""Power by unit and group on the release layout"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_graph import OUTPUT_PINS, Netlist  # noqa: E402

MACRO_ESTIMATE_W = {"fakeram7_256x256": 2.5e-3, "fakeram_256x64": 0.8e-3}
MEMORY_CLOCK_ENERGY_J = 1.345e-12
CLOCK_TRANSITIONS_PER_S = 2.82083e9
CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV)")
FLOP = re.compile(r"^(SDFH|DFFH)")

UNITS = [
    "input and configuration",
    "classifier",
    "line buffer read path and crossbar",
    "window",
    "lanes: taps and weights (stages 6 to 8)",
    "lanes: weighted sum (sum_9)",
    "lanes: reciprocal (dbf_recip)",
    "lanes: product (stages 10 to 13)",
    "dither",
    "output",
    "memories",
    "clock tree",
    "scan enable tree",
]
GROUPS = ["register clock pin", "register internal, rest", "register output and leakage",
          "logic", "memory clock pin", "memory, rest", "memory fixed estimate", "clock network"]


def register_group(name):
    """Register name without bit indices, copy suffix and cell suffix"""
    name = re.sub(r"\$_\w*DFF.*$", "", name)
    name = re.sub(r"_copy\d+", "", name)
    return re.sub(r"\[[^\]]*\]", "", name)


def lane_part(group):
    base = group.split(".")[-1]
    if base.startswith("reciprocal_9"):
        return "lanes: reciprocal (dbf_recip)"
    if base == "sum_9":
        return "lanes: weighted sum (sum_9)"
    if re.match(r"(reciprocal|partial|sum)_1\d$|result$", base):
        return "lanes: product (stages 10 to 13)"
    return "lanes: taps and weights (stages 6 to 8)"


def named_unit(name, cell):
    if cell.startswith("fakeram"):
        return "memories"
    if cell.startswith("ICG"):
        return "clock tree"
    if name.startswith("scan_enable"):
        return "scan enable tree"
    for prefix in ("u_input.", "u_config.", "u_reset.", "u_frame_ctrl.", "u_gate_"):
        if name.startswith(prefix):
            return "input and configuration"
    if name.startswith("u_linebuf.u_classify."):
        return "classifier"
    if name.startswith("u_linebuf.u_window."):
        return "window"
    if name.startswith("u_linebuf."):
        return "line buffer read path and crossbar"
    if name.startswith(("u_luma_lane", "u_chroma_lane")):
        return "lanes"
    if name.startswith("u_dither."):
        return "dither"
    if name.startswith("u_output."):
        return "output"
    return None


def read_tsv(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            rows[fields[0]] = dict(zip(header[1:], fields[1:]))
    return rows


def memory_clock_pin(name, registers):
    """Clock pin power of a macro, from the run without data activity or from its Liberty energy"""
    if registers:
        return float(registers[name]["clock_only_internal_w"])
    return MEMORY_CLOCK_ENERGY_J * CLOCK_TRANSITIONS_PER_S


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="/var/cache/dbf-rel4/dbf_top/final/dbf_top.v")
    parser.add_argument("--instances", default="/var/cache/dbf-rel4/signoff/full/power/instances.tsv")
    parser.add_argument("--registers", default="build/power/register_power.tsv")
    parser.add_argument("--out", default="build/power")
    args = parser.parse_args()

    print("power_units: reading the netlist", flush=True)
    netlist = Netlist(args.netlist)
    print("power_units: reading the instance power", flush=True)
    instances = read_tsv(args.instances)
    registers = read_tsv(args.registers) if os.path.exists(args.registers) else {}
    if not registers:
        print(f"power_units: no {args.registers}, register clock pins not split, memory clock pins from the "
              "Liberty energy", flush=True)

    # Trace the clock network from the clock port through buffers, inverters and gates
    clock_nets = {"core_clk"}
    clock_cells = set()
    sinks = collections.defaultdict(list)
    pending = ["core_clk"]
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
                clock_cells.add(inst)
                if out not in clock_nets:
                    clock_nets.add(out)
                    pending.append(out)
            else:
                sinks[net].append((inst, pin))
    print(f"power_units: {len(clock_cells)} clock tree cells on {len(clock_nets)} clock nets", flush=True)

    # Give each lane cell the part of the register that its output reaches first
    first_register = {}

    def reach(net, depth=0):
        if net in first_register:
            return first_register[net]
        first_register[net] = None
        found = None
        for inst, pin in netlist.loads.get(net, []):
            if FLOP.match(netlist.cells[inst]):
                found = register_group(inst)
                break
        if found is None and depth < 60:
            for inst, pin in netlist.loads.get(net, []):
                if FLOP.match(netlist.cells[inst]):
                    continue
                for out_pin in ("Y", "CON", "SN"):
                    out = netlist.pins[inst].get(out_pin)
                    if out:
                        found = reach(out, depth + 1)
                        if found:
                            break
                if found:
                    break
        first_register[net] = found
        return found

    # Give unnamed cells the unit of the cell that drives them
    units = {}

    def unit_of(inst, depth=0):
        if inst in units:
            return units[inst]
        cell = netlist.cells.get(inst, "")
        if inst in clock_cells:
            units[inst] = "clock tree"
            return units[inst]
        unit = named_unit(inst, cell)
        if unit is None and depth < 40:
            for pin, net in netlist.pins.get(inst, {}).items():
                if pin.split("[")[0] in OUTPUT_PINS:
                    continue
                driver = netlist.driver.get(net)
                if driver:
                    unit = unit_of(driver[0], depth + 1)
                    if unit:
                        break
            if unit is None:
                for pin in ("Y", "CON", "SN"):
                    net = netlist.pins.get(inst, {}).get(pin)
                    for load, _ in netlist.loads.get(net, [])[:1]:
                        unit = unit_of(load, depth + 1)
            if unit is None:
                unit = "input and configuration"
        if unit == "lanes":
            if FLOP.match(cell):
                unit = lane_part(register_group(inst))
            else:
                target = None
                for pin in ("Y", "CON", "SN"):
                    net = netlist.pins.get(inst, {}).get(pin)
                    if net:
                        target = reach(net)
                        if target:
                            break
                unit = lane_part(target) if target else "lanes: taps and weights (stages 6 to 8)"
        units[inst] = unit
        return unit

    sys.setrecursionlimit(10000)

    # Sum each instance into its unit and group
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    register_table = collections.defaultdict(lambda: collections.defaultdict(float))
    total = 0.0
    for name, row in instances.items():
        cell = row["cell"]
        power = float(row["total_w"])
        total += power
        if power == 0.0 and not cell.startswith("fakeram"):
            continue
        unit = unit_of(name) or "input and configuration"
        internal = float(row["internal_w"])
        if FLOP.match(cell):
            clock_pin = float(registers[name]["clock_only_internal_w"]) if registers else 0.0
            table[unit]["register clock pin"] += clock_pin
            table[unit]["register internal, rest"] += internal - clock_pin
            table[unit]["register output and leakage"] += power - internal
            group = register_group(name)
            register_table[group]["count"] += 1
            register_table[group]["clock pin"] += clock_pin
            register_table[group]["total"] += power
        elif cell.startswith("fakeram"):
            clock_pin = memory_clock_pin(name, registers)
            table[unit]["memory clock pin"] += clock_pin
            table[unit]["memory, rest"] += power - clock_pin
            table[unit]["memory fixed estimate"] += MACRO_ESTIMATE_W[cell]
        elif unit == "clock tree":
            table[unit]["clock network"] += power
        else:
            table[unit]["logic"] += power
    total_with_estimates = total + sum(table[u]["memory fixed estimate"] for u in table)
    print(f"power_units: {total * 1e3:.2f} mW in the instances, {total_with_estimates * 1e3:.2f} mW with the fixed "
          "memory estimates", flush=True)

    # Leaf clock power per register group, shared out by sink count on each leaf net
    leaf_power = collections.defaultdict(float)
    for net, loads in sinks.items():
        driver = netlist.driver.get(net)
        if not driver or driver[0] not in instances:
            continue
        power = float(instances[driver[0]]["total_w"])
        for inst, pin in loads:
            leaf_power[register_group(inst)] += power / len(loads)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "units.tsv"), "w") as handle:
        handle.write("unit\t" + "\t".join(GROUPS) + "\ttotal\n")
        for unit in UNITS:
            values = [table[unit][g] * 1e3 for g in GROUPS]
            handle.write(unit + "\t" + "\t".join(f"{v:.3f}" for v in values) + f"\t{sum(values):.3f}\n")
        sums = [sum(table[u][g] for u in UNITS) * 1e3 for g in GROUPS]
        handle.write("total\t" + "\t".join(f"{v:.3f}" for v in sums) + f"\t{sum(sums):.3f}\n")
    with open(os.path.join(args.out, "register_groups.tsv"), "w") as handle:
        handle.write("group\tcount\tclock_pin_mw\ttotal_mw\tleaf_clock_mw\n")
        for group, row in sorted(register_table.items(), key=lambda item: -item[1]["total"]):
            handle.write(f"{group}\t{int(row['count'])}\t{row['clock pin'] * 1e3:.4f}\t{row['total'] * 1e3:.4f}\t"
                         f"{leaf_power[group] * 1e3:.4f}\n")
    with open(os.path.join(args.out, "macro_power.tsv"), "w") as handle:
        handle.write("macro\tcell\tclock_pin_mw\ttotal_mw\tleaf_clock_mw\n")
        for name, row in instances.items():
            if row["cell"].startswith("fakeram"):
                handle.write(f"{name}\t{row['cell']}\t{memory_clock_pin(name, registers) * 1e3:.4f}\t"
                             f"{float(row['total_w']) * 1e3:.4f}\t{leaf_power[register_group(name)] * 1e3:.4f}\n")
    with open(os.path.join(args.out, "cell_units.tsv"), "w") as handle:
        for name in instances:
            if name in units:
                handle.write(f"{name}\t{units[name]}\n")

    # Print the unit table
    print(f"{'unit':42s}" + "".join(f"{g[:14]:>15s}" for g in GROUPS) + f"{'total':>9s}")
    for unit in UNITS:
        values = [table[unit][g] * 1e3 for g in GROUPS]
        print(f"{unit:42s}" + "".join(f"{v:15.2f}" for v in values) + f"{sum(values):9.2f}")
    sums = [sum(table[u][g] for u in UNITS) * 1e3 for g in GROUPS]
    print(f"{'total':42s}" + "".join(f"{v:15.2f}" for v in sums) + f"{sum(sums):9.2f}")
    print(f"power_units: tables in {args.out}")


if __name__ == "__main__":
    main()
