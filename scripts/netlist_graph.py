"""Flat netlist reader"""

import re

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.S)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index(");", text.index("module ")) + 2:]
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        for match in STATEMENT.finditer(body):
            cell, name, connections = match.groups()
            if cell in ("input", "output", "wire", "inout", "assign"):
                continue
            name = clean(name)
            self.cells[name] = cell
            pins = {}
            for pin, net in PIN.findall(connections):
                net = net.strip()
                if net.startswith("{"):
                    members = [clean(part) for part in net.strip("{}").split(",")]
                else:
                    members = [clean(net)]
                for index, member in enumerate(members):
                    if not member or "'" in member:
                        continue
                    key = pin if len(members) == 1 else f"{pin}[{len(members) - 1 - index}]"
                    pins[key] = member
                    if pin in OUTPUT_PINS:
                        self.driver[member] = (name, key)
                    else:
                        self.loads.setdefault(member, []).append((name, key))
            self.pins[name] = pins
