#!/usr/bin/env python3
"""Inverters behind register outputs"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_graph import Netlist  # noqa: E402

FLOP = re.compile(r"^(SDFH|DFFH)")
SCAN_FLOP = re.compile(r"^SDFH")
CATEGORIES = ["register D or SI pins only", "memory pins", "ports", "both polarities used",
              "logic only, other polarity possible", "registers and logic"]


def register_group(name):
    name = re.sub(r"\$_\w*DFF.*$", "", name)
    name = re.sub(r"_copy\d+", "", name)
    return re.sub(r"\[[^\]]*\]", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="/var/cache/dbf-rel4/dbf_top/final/dbf_top.v")
    parser.add_argument("--instances", default="/var/cache/dbf-rel4/signoff/full/power/instances.tsv")
    parser.add_argument("--out", default="build/power")
    args = parser.parse_args()

    print("register_inverters: reading the netlist", flush=True)
    netlist = Netlist(args.netlist)
    text = open(args.netlist).read()
    body_ports = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)", text, re.M))

    def is_port(net):
        return net.split("[")[0] in body_ports

    power = {}
    with open(args.instances) as handle:
        handle.readline()
        for line in handle:
            fields = line.split("\t")
            power[fields[0]] = float(fields[5])

    # Find every inverter whose input is a scan flop's QN
    counts = collections.Counter()
    watts = collections.defaultdict(float)
    groups = collections.defaultdict(lambda: collections.Counter())
    group_watts = collections.defaultdict(float)
    total = 0
    for inst, cell in netlist.cells.items():
        if not cell.startswith("INV"):
            continue
        source = netlist.pins[inst].get("A")
        driver = netlist.driver.get(source)
        if not driver or not SCAN_FLOP.match(netlist.cells[driver[0]]) or driver[1] != "QN":
            continue
        total += 1
        out = netlist.pins[inst].get("Y")
        loads = netlist.loads.get(out, [])
        kinds = set()
        for load, pin in loads:
            cell_load = netlist.cells[load]
            if cell_load.startswith("fakeram"):
                kinds.add("memory")
            elif FLOP.match(cell_load) and pin in ("D", "SI"):
                kinds.add("register")
            else:
                kinds.add("logic")
        if is_port(out):
            kinds.add("port")
        direct = [(load, pin) for load, pin in netlist.loads.get(source, []) if load != inst]
        direct_logic = any(not FLOP.match(netlist.cells[load]) or pin not in ("D", "SI") for load, pin in direct)
        if "port" in kinds:
            category = "ports"
        elif "memory" in kinds:
            category = "memory pins"
        elif kinds == {"register"}:
            category = "register D or SI pins only"
        elif direct_logic and "logic" in kinds:
            category = "both polarities used"
        elif kinds == {"logic"}:
            category = "logic only, other polarity possible"
        else:
            category = "registers and logic"
        counts[category] += 1
        watts[category] += power.get(inst, 0.0)
        group = register_group(driver[0])
        groups[group][category] += 1
        group_watts[group] += power.get(inst, 0.0)

    print(f"register_inverters: {total} inverters behind scan flop QN pins")
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "register_inverters.tsv"), "w") as handle:
        handle.write("category\tcount\tpower_mw\n")
        for category in CATEGORIES:
            handle.write(f"{category}\t{counts[category]}\t{watts[category] * 1e3:.3f}\n")
            print(f"  {category:40s} {counts[category]:6d} {watts[category] * 1e3:8.3f} mW")
        handle.write(f"total\t{total}\t{sum(watts.values()) * 1e3:.3f}\n")
        print(f"  {'total':40s} {total:6d} {sum(watts.values()) * 1e3:8.3f} mW")
    with open(os.path.join(args.out, "register_inverter_groups.tsv"), "w") as handle:
        handle.write("group\tcount\tpower_mw\t" + "\t".join(CATEGORIES) + "\n")
        ranked = sorted(groups, key=lambda g: -sum(groups[g].values()))
        for group in ranked:
            row = groups[group]
            handle.write(f"{group}\t{sum(row.values())}\t{group_watts[group] * 1e3:.3f}\t"
                         + "\t".join(str(row[c]) for c in CATEGORIES) + "\n")
        print("register_inverters: largest register groups")
        for group in ranked[:15]:
            row = groups[group]
            print(f"  {group:60s} {sum(row.values()):5d} {group_watts[group] * 1e3:7.3f} mW  "
                  + " ".join(f"{row[c]}" for c in CATEGORIES))
    print(f"register_inverters: tables in {args.out}")


if __name__ == "__main__":
    main()
