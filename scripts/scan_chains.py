#!/usr/bin/env python3
"""Scan chains of a netlist."""

import re
import sys
from collections import defaultdict

CHAINS = 16
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")


def read_netlist(path):
    """Return the instances as {name: (master, {pin: net})} and the assigns as {target: source}."""
    text = open(path).read()
    instances = {}
    for master, name, body in re.findall(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", body)}
        instances[name] = (master, pins)
    assigns = {target.strip(): source.strip()
               for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M)}
    return instances, assigns


def main():
    netlist, output = sys.argv[1], sys.argv[2]
    print(f"scan_chains: reading {netlist}")
    instances, assigns = read_netlist(netlist)

    # Index the loads of every net
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("A", "SI"):
                loads[net].append((name, master, pin))
    for target, source in assigns.items():
        loads[source].append((target, "assign", ""))

    # Return the scan inputs and scan outputs that a net reaches through buffers, with their inversion
    def scan_loads(net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net):
                found.append((net, None, inverted))
            for name, master, pin in loads.get(net, []):
                if master == "assign":
                    pending.append((name, inverted))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append((name, master, inverted))
                elif PASS_THROUGH.match(master) and pin == "A":
                    pending.append((instances[name][1].get("Y", ""), inverted ^ bool(INVERTING.match(master))))
        return found

    # Trace each chain from scan_in to scan_out
    # Unused spare flops stay off the chains, with their inputs on their cluster's tie net. A spare flop that
    # a change has taken is a design flop and must be on a chain.
    def spare_in_use(name, pins):
        cluster = re.match(r"spare_\d+", name).group(0)
        tie = instances.get(f"{cluster}_tie", ("", {}))[1].get("L", f"{cluster}_tie_low")
        return any(pins.get(pin, "") not in ("", tie) for pin in ("D", "SE", "SI"))

    spare_flops = {name for name, (master, _) in instances.items()
                   if SCAN_FLOP.match(master) and re.match(r"spare_\d+_", name)}
    in_use = {name for name in spare_flops if spare_in_use(name, instances[name][1])}
    spares = spare_flops - in_use
    scan_flops = sum(1 for master, _ in instances.values() if SCAN_FLOP.match(master)) - len(spares)
    visited = set()
    chain_of = {}
    chains = []
    failures = 0
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        length = 0
        inverted = 0
        fault = ""
        while True:
            found = scan_loads(net)
            if len(found) != 1:
                fault = f"forks or stops after {length} flops ({len(found)} loads)"
                break
            name, master, flip = found[0]
            inverted ^= flip
            if master is None:
                if name != f"scan_out[{chain}]":
                    fault = f"ends at {name}"
                break
            if name in visited:
                fault = f"meets {name} again"
                break
            visited.add(name)
            chain_of[name] = chain
            length += 1
            inverted ^= 1
            net = instances[name][1].get("QN", "")
        chains.append((chain, length, inverted, fault))
        if fault:
            failures += 1

    # Print the table and write the chains for the testbench
    print(f"{'chain':>5} {'length':>7} {'inverting':>9}")
    for chain, length, inverted, fault in chains:
        print(f"{chain:>5} {length:>7} {'yes' if inverted else 'no':>9}  {('FAIL ' + fault) if fault else ''}")
    print(f"scan_chains: {len(visited)} of {scan_flops} scan flops on the chains ({len(in_use)} spare flops in use among "
          f"them), {len(spares)} unused spare flops off them")
    for name in sorted(in_use):
        print(f"scan_chains: spare flop {name} in use, " + (f"on chain {chain_of[name]}" if name in chain_of else "on no chain"))
    if len(visited) != scan_flops or visited & spares:
        failures += 1
    with open(output, "w") as file:
        for chain, length, inverted, fault in chains:
            file.write(f"{length} {inverted}\n")
    if failures:
        print("scan_chains: FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
