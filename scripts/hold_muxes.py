#!/usr/bin/env python3
"""Hold multiplexers of the window and stream words"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_graph import Netlist  # noqa: E402

FLOP = re.compile(r"^(SDFH|DFFH)")
PASS = re.compile(r"^(BUF|INV|HB)")
TARGETS = re.compile(r"^u_linebuf\.(u_window\.|luma_word|chroma_word|luma_class_word|chroma_class_word)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="/var/cache/dbf-rel4/dbf_top/final/dbf_top.v")
    parser.add_argument("--instances", default="/var/cache/dbf-rel4/signoff/full/power/instances.tsv")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    power = {}
    with open(args.instances) as handle:
        handle.readline()
        for line in handle:
            fields = line.split("\t")
            power[fields[0]] = float(fields[5])

    # Find the register behind a net, through buffers and inverters
    def source(net, path):
        for _ in range(20):
            driver = netlist.driver.get(net)
            if not driver:
                return None
            inst = driver[0]
            if FLOP.match(netlist.cells[inst]):
                return inst
            if not PASS.match(netlist.cells[inst]):
                return None
            path.add(inst)
            net = netlist.pins[inst].get("A")
        return None

    # Walk back from each target D pin to the first gate and check for a stage_valid select
    muxes = set()
    select_path = set()
    select_flops = set()
    flops = 0
    for inst, cell in netlist.cells.items():
        if not FLOP.match(cell) or not TARGETS.match(inst):
            continue
        flops += 1
        net = netlist.pins[inst].get("D")
        gate = None
        for _ in range(20):
            driver = netlist.driver.get(net)
            if not driver:
                break
            if PASS.match(netlist.cells[driver[0]]):
                net = netlist.pins[driver[0]].get("A")
                continue
            gate = driver[0]
            break
        if gate is None or FLOP.match(netlist.cells[gate]):
            continue
        for pin, input_net in netlist.pins[gate].items():
            if pin in ("Y", "CON", "SN"):
                continue
            path = set()
            flop = source(input_net, path)
            if flop and "stage_valid" in flop:
                muxes.add(gate)
                select_path |= path
                select_flops.add(flop)

    mux_watts = sum(power.get(m, 0.0) for m in muxes)
    path_watts = sum(power.get(p, 0.0) for p in select_path)
    flop_watts = sum(power.get(f, 0.0) for f in select_flops)
    cells = collections.Counter(re.sub(r"_ASAP7.*", "", netlist.cells[m]) for m in muxes)
    print(f"hold_muxes: {flops} window, stream word and class word registers")
    print(f"hold_muxes: {len(muxes)} hold gates selected by stage_valid, {mux_watts * 1e3:.3f} mW ({dict(cells.most_common(4))})")
    print(f"hold_muxes: {len(select_path)} buffers and inverters on the selects, {path_watts * 1e3:.3f} mW")
    print(f"hold_muxes: {len(select_flops)} stage_valid registers drive them, {flop_watts * 1e3:.3f} mW")


if __name__ == "__main__":
    main()
