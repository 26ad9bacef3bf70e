#!/usr/bin/env python3

import argparse
import pathlib
import re

# A case line reads OPERATION TARGET PIN [ARGUMENTS]. TARGET is an instance
# name as the layout database gives it, or chain/BIT/POSITION for the flop at
# that position of a chain, counted from scan_in.
#   tie    TARGET PIN 0|1        the pin takes a constant
#   float  TARGET PIN            the pin takes a net that nothing drives
#   bypass TARGET SI             the flop takes the chain bit ahead of its
#                                predecessor, which drops out of the chain
#   delay  TARGET PIN COUNT CELL COUNT cells in series ahead of the pin


def chain_flops(path):
    chains = {}
    current = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or line.startswith("#"):
            continue
        if words[0] == "chain":
            current = chains.setdefault(int(words[1]), [])
        elif current is not None:
            current.append(words[0])
    return chains


def verilog_name(database_name):
    plain = database_name.replace("\\[", "[").replace("\\]", "]").replace("\\/", "/")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


class Netlist:
    def __init__(self, text):
        self.text = text
        self.serial = 0
        self.added = []

    def statement(self, instance):
        name = verilog_name(instance)
        match = re.search(r"^\s*\S+\s+" + re.escape(name) + r"\s*\(", self.text, re.MULTILINE)
        if not match:
            raise SystemExit(f"edit: instance {instance} not found")
        end = self.text.index(";", match.end())
        return match.start(), end

    def connection(self, instance, pin):
        start, end = self.statement(instance)
        found = re.search(r"\." + re.escape(pin) + r"\(([^()]*)\)", self.text[start:end])
        if not found:
            raise SystemExit(f"edit: {instance} has no connection on {pin}")
        return start + found.start(1), start + found.end(1), found.group(1).strip()

    def connect(self, instance, pin, net):
        first, last, old = self.connection(instance, pin)
        self.text = self.text[:first] + net + self.text[last:]
        return old

    def new_net(self):
        self.serial += 1
        return f"case_net_{self.serial}"

    def add_cell(self, cell, pins):
        self.serial += 1
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        self.added.append(f" {cell} case_cell_{self.serial} ({connections});")

    def finish(self, module):
        header = re.search(r"^module\s+" + re.escape(module) + r"\b", self.text, re.MULTILINE)
        if not header:
            raise SystemExit(f"edit: module {module} not found")
        end = self.text.index("endmodule", header.end())
        self.text = self.text[:end] + "\n".join(self.added) + "\n" + self.text[end:]


def resolve(target, chains):
    found = re.fullmatch(r"chain/(\d+)/(\d+)", target)
    if not found:
        return target, None
    bit, position = int(found.group(1)), int(found.group(2))
    if bit not in chains or position >= len(chains[bit]):
        raise SystemExit(f"edit: no flop {position} on chain {bit}")
    return chains[bit][position], (bit, position)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--module", required=True)
    parser.add_argument("--chains", type=pathlib.Path)
    parser.add_argument("--case", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    chains = chain_flops(arguments.chains) if arguments.chains else {}
    netlist = Netlist(arguments.netlist.read_text())
    edits = 0
    for line in arguments.case.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        operation, target, pin = words[:3]
        instance, place = resolve(target, chains)
        if operation == "tie":
            old = netlist.connect(instance, pin, "1'b" + words[3])
        elif operation == "float":
            old = netlist.connect(instance, pin, netlist.new_net())
        elif operation == "bypass":
            if place is None or place[1] == 0:
                raise SystemExit("edit: bypass needs a chain flop after the first")
            ahead = chains[place[0]][place[1] - 1]
            old = netlist.connect(instance, pin, netlist.connection(ahead, pin)[2])
        elif operation == "delay":
            count, cell = int(words[3]), words[4]
            end = netlist.new_net()
            old = netlist.connect(instance, pin, end)
            source = old
            for step in range(count):
                output = end if step == count - 1 else netlist.new_net()
                netlist.add_cell(cell, {"A": source, "Y": output})
                source = output
        else:
            raise SystemExit(f"edit: unknown operation {operation}")
        edits += 1
        print(f"edit: {operation} on {instance} {pin}, which was on {old}")
    if edits == 0:
        raise SystemExit(f"edit: no edit in {arguments.case}")
    netlist.finish(arguments.module)
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(netlist.text)


if __name__ == "__main__":
    main()
