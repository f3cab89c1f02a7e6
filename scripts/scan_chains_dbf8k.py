#!/usr/bin/env python3
"""Scan chains of the 8K120 top through its lane blocks."""

import re
import sys
from collections import defaultdict

CHAINS = 16
LANE_CHAINS = 2
LANE_MODULE = "dbf_lane_block"
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")


def split_nets(text):
    """Return the nets of a connection, most significant first for a concatenation."""
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [net.strip() for net in text[1:-1].split(",")]
    return [text]


def read_module(path, name):
    """Return the instances of a module as {name: (master, {pin: [nets]})} and its assigns as {target: source}."""
    text = open(path).read()
    found = re.search(r"^module\s+" + re.escape(name) + r"\b(.*?)^endmodule", text, re.M | re.S)
    if not found:
        sys.exit(f"scan_chains: FAIL, no module {name} in {path}")
    body = found.group(1)
    instances = {}
    for master, instance, pins in re.findall(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        connections = {pin: split_nets(net) for pin, net in
                       re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|\{[^{}]*\}|[^()]*?)\s*\)", pins)}
        instances[instance.strip()] = (master, connections)
    assigns = {target.strip(): source.strip()
               for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", body, re.M)}
    return instances, assigns


class Netlist:
    """Loads of every net of one module, for tracing scan paths."""

    def __init__(self, instances, assigns):
        self.instances = instances
        self.loads = defaultdict(list)
        for name, (master, pins) in instances.items():
            for pin, nets in pins.items():
                if master == LANE_MODULE and pin == "scan_in":
                    for bit, net in enumerate(reversed(nets)):
                        self.loads[net].append((name, master, f"scan_in[{bit}]"))
                elif pin in ("A", "SI") and len(nets) == 1:
                    self.loads[nets[0]].append((name, master, pin))
        for target, source in assigns.items():
            self.loads[source].append((target, "assign", ""))

    def output(self, name, pin):
        """Return the net on an output pin of an instance, one bit of a bus pin too."""
        master, pins = self.instances[name]
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if bus:
            nets = list(reversed(pins.get(bus.group(1), [])))
            return nets[int(bus.group(2))] if int(bus.group(2)) < len(nets) else ""
        return pins.get(pin, [""])[0]

    def scan_loads(self, net, end_pattern):
        """Return the scan inputs and chain ends that a net reaches through buffers, with their inversion."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(end_pattern, net):
                found.append((net, None, "", inverted))
            for name, master, pin in self.loads.get(net, []):
                if master == "assign":
                    pending.append((name, inverted))
                elif master == LANE_MODULE or (SCAN_FLOP.match(master) and pin == "SI"):
                    found.append((name, master, pin, inverted))
                elif PASS_THROUGH.match(master) and pin == "A":
                    pending.append((self.output(name, "Y"), inverted ^ bool(INVERTING.match(master))))
        return found


def unused_spares(instances):
    """Return the spare flops whose inputs all stay on their cluster's tie net."""
    spares = set()
    for name, (master, pins) in instances.items():
        cluster = re.match(r"(spare_\d+)_flop_\d+$", name)
        if not (SCAN_FLOP.match(master) and cluster):
            continue
        tie = f"{cluster.group(1)}_tie_low"
        if all(pins.get(pin, [tie])[0] == tie for pin in ("D", "SE", "SI")):
            spares.add(name)
    return spares


def trace(netlist, start, end_pattern, expected_end, lane_segments=None):
    """Follow one chain from a net to its end; return (flops, inverted, visited, fault)."""
    net = start
    length = 0
    inverted = 0
    visited = []
    while True:
        found = netlist.scan_loads(net, end_pattern)
        if len(found) != 1:
            return length, inverted, visited, f"forks or stops after {length} flops ({len(found)} loads)"
        name, master, pin, flip = found[0]
        inverted ^= flip
        if master is None:
            return length, inverted, visited, "" if name == expected_end else f"ends at {name}"
        if master == LANE_MODULE:
            bit = int(re.fullmatch(r"scan_in\[(\d+)\]", pin).group(1))
            segment_length, segment_inverted = lane_segments[bit]
            if (name, bit) in visited:
                return length, inverted, visited, f"meets {name} chain {bit} again"
            visited.append((name, bit))
            length += segment_length
            inverted ^= segment_inverted
            net = netlist.output(name, f"scan_out[{bit}]")
            continue
        if name in visited:
            return length, inverted, visited, f"meets {name} again"
        visited.append(name)
        length += 1
        inverted ^= 1
        net = netlist.output(name, "QN")


def main():
    top_path, lane_path, output = sys.argv[1], sys.argv[2], sys.argv[3]
    print(f"scan_chains: reading {top_path} and {lane_path}")
    failures = 0

    # Trace the lane block's own chains from its scan inputs to its scan outputs
    lane_instances, lane_assigns = read_module(lane_path, LANE_MODULE)
    lane = Netlist(lane_instances, lane_assigns)
    lane_spares = unused_spares(lane_instances)
    lane_segments = []
    lane_visited = set()
    for chain in range(LANE_CHAINS):
        length, inverted, visited, fault = trace(lane, f"scan_in[{chain}]", r"scan_out\[\d+\]", f"scan_out[{chain}]")
        print(f"scan_chains: lane chain {chain}: {length} flops{', inverting' if inverted else ''}"
              f"{('  FAIL ' + fault) if fault else ''}")
        failures += bool(fault)
        lane_segments.append((length, inverted))
        lane_visited.update(visited)
    lane_flops = sum(1 for master, _ in lane_instances.values() if SCAN_FLOP.match(master)) - len(lane_spares)
    if len(lane_visited) != lane_flops or lane_visited & lane_spares:
        print(f"scan_chains: FAIL, the lane chains hold {len(lane_visited)} of {lane_flops} scan flops")
        failures += 1

    # Trace each top chain from scan_in to scan_out, taking each lane segment whole
    top_instances, top_assigns = read_module(top_path, "dbf8k_top")
    top = Netlist(top_instances, top_assigns)
    top_spares = unused_spares(top_instances)
    copies = sorted(name for name, (master, _) in top_instances.items() if master == LANE_MODULE)
    chains = []
    top_visited = set()
    segments = set()
    for chain in range(CHAINS):
        length, inverted, visited, fault = trace(top, f"scan_in[{chain}]", r"scan_out\[\d+\]", f"scan_out[{chain}]",
                                                 lane_segments)
        lane_parts = [f"{name.lstrip(chr(92))}/{bit}" for name, bit in (entry for entry in visited if isinstance(entry, tuple))]
        segments.update(lane_parts)
        top_visited.update(entry for entry in visited if isinstance(entry, str))
        chains.append((chain, length, inverted, lane_parts, fault))
        failures += bool(fault)

    # Print the table and write the chains for the testbench
    print(f"{'chain':>5} {'length':>7} {'inverting':>9}  lane segments")
    for chain, length, inverted, lane_parts, fault in chains:
        print(f"{chain:>5} {length:>7} {'yes' if inverted else 'no':>9}  {' '.join(lane_parts) or '-'}"
              f"{('  FAIL ' + fault) if fault else ''}")
    top_flops = sum(1 for master, _ in top_instances.values() if SCAN_FLOP.match(master)) - len(top_spares)
    total = top_flops + len(copies) * lane_flops
    on_chains = len(top_visited) + len(segments) // LANE_CHAINS * lane_flops
    print(f"scan_chains: {on_chains} of {total} scan flops on the chains: {len(top_visited)} of {top_flops} at the top and "
          f"{len(segments)} of {len(copies) * LANE_CHAINS} lane segments; {len(top_spares)} unused spare flops at the "
          f"top and {len(lane_spares)} in each lane off them")
    if len(top_visited) != top_flops or top_visited & top_spares or len(segments) != len(copies) * LANE_CHAINS:
        print("scan_chains: FAIL, some scan flops or lane segments are on no chain")
        failures += 1
    lengths = [length for _, length, _, _, _ in chains]
    spread = max(lengths) - min(lengths)
    print(f"scan_chains: {'PASS' if spread <= 1 else 'FAIL'} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{spread} apart, limit 1")
    if spread > 1:
        failures += 1
    with open(output, "w") as file:
        for chain, length, inverted, lane_parts, fault in chains:
            file.write(f"{length} {inverted}\n")
    if failures:
        print("scan_chains: FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
