#!/usr/bin/env python3
"""Trace the scan chains of the flow's netlists from scan_out back to scan_in.

usage: trace_chains.py GROUP_NETLIST TOP_NETLIST OUTPUT

Writes one line per top-level chain to OUTPUT, as a hex word for $readmemh
with the inversion in bit 16 and the length in bits 15:0, and prints a table.
"""

import re
import sys

BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_dlyb")
INVERTERS = ("sg13g2_inv_",)
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
PARTITION = "tsd_group"
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{.*?\}|(?:\\\S+\s)|[^()]*?)\s*\)", re.S)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.module = re.search(r"^module\s+(\S+)", text, re.M).group(1)
        body = text[text.index(";") + 1:text.rindex("endmodule")]

        self.cells = {}
        self.drivers = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("input", "output", "wire", "inout")):
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                self.drivers[net_name(left)] = ("assign", net_name(right))
                continue
            match = INSTANCE.match(statement)
            if not match:
                continue
            cell, name, pins = match.groups()
            name = net_name(name)
            connections = {}
            for pin, value in PIN.findall(pins):
                value = value.strip()
                if value.startswith("{"):
                    bits = [net_name(bit) for bit in value[1:-1].split(",")]
                    connections[pin] = list(reversed(bits))
                else:
                    connections[pin] = net_name(value)
            self.cells[name] = (cell, connections)
            for pin, value in connections.items():
                outputs = [value] if isinstance(value, str) else value
                if cell == PARTITION:
                    if pin == "scan_out":
                        for index, bit in enumerate(outputs):
                            self.drivers[bit] = (name, "scan_out", index)
                elif pin in OUTPUT_PINS:
                    self.drivers[outputs[0]] = (name, pin, 0)

    def trace(self, chain, partition_chains=None):
        net = f"scan_out[{chain}]"
        start = f"scan_in[{chain}]"
        length = 0
        inversion = 0
        seen = set()
        while net != start:
            if net in seen or net not in self.drivers:
                raise RuntimeError(f"{self.module} chain {chain}: broken at net {net}")
            seen.add(net)
            driver = self.drivers[net]
            if driver[0] == "assign":
                net = driver[1]
                continue
            name, pin, index = driver
            cell, connections = self.cells[name]
            if cell == PARTITION:
                sub_length, sub_inversion = partition_chains[index]
                length += sub_length
                inversion ^= sub_inversion
                net = connections["scan_in"][index]
            elif cell.startswith("sg13g2_sdf") and pin == "Q":
                length += 1
                net = connections["SCD"]
            elif cell.startswith(BUFFERS):
                net = connections["A"]
            elif cell.startswith(INVERTERS):
                inversion ^= 1
                net = connections["A"]
            else:
                raise RuntimeError(f"{self.module} chain {chain}: unexpected {cell} {name} at net {net}")
        return length, inversion


def main():
    group_path, top_path, output_path = sys.argv[1:4]
    group = Netlist(group_path)
    top = Netlist(top_path)

    group_chains = [group.trace(chain) for chain in range(5)]
    chains = [top.trace(chain, group_chains) for chain in range(24)]

    print("chain  length  inverted")
    for chain, (length, inversion) in enumerate(chains):
        print(f"{chain:5d}  {length:6d}  {inversion:8d}")
    with open(output_path, "w") as handle:
        for length, inversion in chains:
            handle.write(f"{inversion << 16 | length:05x}\n")


if __name__ == "__main__":
    main()
