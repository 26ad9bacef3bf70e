#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TRAILER = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "    foreach object $objects {",
    "        set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "    }",
    "}",
]
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
MAC_PORT = re.compile(r"rx\d*_t(data|keep|last|valid)(\[\d+\])?")
REPAIR_BUFFER = re.compile(r"(rebuffer|input|output|load_slew|max_length)\d+$")
PORT_BUFFER = re.compile(r"(\w+_port\d+|scan_out_driver_\d+)$")
PHYSICAL_ONLY = ("FILLER", "TAPCELL", "DECAP")


class ReportError(Exception):
    pass


def fail(message):
    raise ReportError(message)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# KIT AND PARTITION LEF

def read_lef(paths):
    areas, directions = {}, {}
    for path in paths:
        macro = pin = None
        with open(need(path)) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    directions[macro] = {}
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    areas[macro] = float(words[1]) * float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    directions[macro][pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return areas, directions


def lef_paths(root, level):
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set, so the kit's LEF cannot be found")
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    paths = [os.path.join(kit, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    paths += sorted(glob.glob(os.path.join(kit, "fakeram*.lef")))
    if level != "rpa_port":
        paths.append(os.path.join(root, "layout/rpa_port/rpa_port.lef"))
    return paths


# NETLIST

def statements(path):
    buffer = []
    with open(need(path)) as netlist:
        for line in netlist:
            buffer.append(line)
            if line.rstrip().endswith(";") or line.strip() == "endmodule":
                yield "".join(buffer)
                buffer = []
    if "".join(buffer).strip():
        fail(f"{path} ends inside a statement")


def net_list(text):
    text = text.strip()
    if text.startswith("{"):
        parts = [part.strip() for part in text[1:-1].split(",")]
    else:
        parts = [text]
    nets = []
    for part in parts:
        if part.startswith("\\"):
            part = part[1:].strip()
        nets.append(None if not part or "'" in part else part)
    return nets


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.cells = {}
        self.pins = {}
        self.inputs, self.outputs = [], []
        connection = re.compile(r"\.([\w\[\]]+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
        header_done = False
        for statement in statements(path):
            words = statement.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "module":
                continue
            if keyword in ("input", "output", "inout", "wire"):
                if keyword == "wire":
                    continue
                width = re.match(r"\s*\w+\s+\[(\d+):(\d+)\]\s+(\S+);", statement)
                if width:
                    high, low, name = int(width.group(1)), int(width.group(2)), width.group(3)
                    bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [words[1].rstrip(";")]
                (self.inputs if keyword == "input" else self.outputs).extend(bits)
                continue
            if keyword in ("endmodule", "assign"):
                if keyword == "assign":
                    fail(f"{path}: assign statements are not handled: {statement.strip()[:80]}")
                continue
            cell = keyword
            rest = statement[len(statement) - len(statement.lstrip()) + len(cell):].lstrip()
            if rest.startswith("\\"):
                name, rest = rest[1:].split(None, 1)
            else:
                match = re.match(r"([\w$\[\]]+)\s*(.*)", rest, re.S)
                if not match:
                    fail(f"{path}: cannot read the statement {statement.strip()[:80]}")
                name, rest = match.group(1), match.group(2)
            self.cells[name] = cell
            pins = {}
            for pin, text in connection.findall(rest):
                nets = net_list(text)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = net
            self.pins[name] = pins
            header_done = True
        if not header_done:
            fail(f"{path} holds no instance")
        self.driver = {}
        self.loads = defaultdict(list)
        for name, pins in self.pins.items():
            cell_directions = directions.get(self.cells[name])
            if cell_directions is None:
                fail(f"{path}: no LEF macro for {self.cells[name]} ({name})")
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = cell_directions.get(pin)
                if direction is None:
                    fail(f"{path}: {self.cells[name]} has no pin {pin} in its LEF ({name})")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def outputs_of(self, name, directions):
        cell_directions = directions[self.cells[name]]
        return [(pin, net) for pin, net in self.pins[name].items()
                if net is not None and cell_directions.get(pin) == "OUTPUT"]


# SIGN-OFF OUTPUTS

def read_power_table(path):
    rows = {}
    with open(need(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            fail(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(table, 2):
            if not line.endswith("\n"):
                fail(f"{path}:{number}: the last line has no end, the file is truncated")
            fields = line[:-1].split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields instead of 6: {line.strip()[:80]}")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: a power that is not a number: {line.strip()[:80]}")
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                fail(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            if fields[0] in rows:
                fail(f"{path}:{number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_clocks(path):
    registers, clock_cells, clocks = set(), set(), []
    finished = False
    with open(need(path)) as log:
        for number, line in enumerate(log, 1):
            words = line.split()
            if len(words) == 3 and words[0] == "GROUP" and words[1] == "sequential":
                registers.add(words[2])
            elif len(words) == 3 and words[0] == "GROUP" and words[1] == "clock":
                clock_cells.add(words[2])
            elif len(words) == 4 and words[0] == "CLOCK":
                clocks.append((words[1], float(words[2]), int(words[3])))
            elif line.strip() == "SCRIPT FINISHED":
                finished = True
            else:
                fail(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if not finished:
        fail(f"{path} has no SCRIPT FINISHED line, the run did not end")
    if not clocks:
        fail(f"{path} names no clock")
    return registers, clock_cells, clocks


def read_activity(path):
    activity = {}
    lines = []
    trailer = []
    with open(need(path)) as annotation:
        for number, line in enumerate(annotation, 1):
            text = line.rstrip("\n")
            match = ACTIVITY_LINE.match(text)
            if match and not trailer:
                try:
                    toggles, duty = float(match.group(2)), float(match.group(3))
                except ValueError:
                    fail(f"{path}:{number}: activity that is not a number: {text[:80]}")
                name = unescape(match.group(1))
                activity[name] = (toggles, duty)
                lines.append((name, match.group(1), match.group(3)))
            elif len(trailer) < len(ACTIVITY_TRAILER) and text == ACTIVITY_TRAILER[len(trailer)]:
                trailer.append(text)
            else:
                fail(f"{path}:{number}: unparsed line: {text[:80]}")
    if len(trailer) != len(ACTIVITY_TRAILER):
        fail(f"{path} ends before the loop that applies the activity, the file is truncated")
    return activity, lines


def read_report(path):
    with open(need(path)) as report:
        try:
            return json.load(report)["figures"]
        except (json.JSONDecodeError, KeyError) as error:
            fail(f"{path}: no figures ({error})")


def power_inputs(path, root):
    with open(need(path)) as script:
        text = script.read()
    settings = {}
    for key in ("here", "odb", "spef", "annotate"):
        match = re.search(r'^set ::so::%s "([^"]+)"$' % key, text, re.M)
        if not match:
            fail(f"{path}: no ::so::{key} setting")
        settings[key] = match.group(1)
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not match:
        fail(f"{path}: no ::so::libs setting")
    settings["libs"] = re.findall(r'"([^"]+)"', match.group(1))

    # The run's paths are absolute. Move those under its sign-off folder to the root given.
    old_signoff = os.path.dirname(os.path.dirname(settings["here"]))
    new_signoff = os.path.join(root, "signoff")

    def moved(file):
        return new_signoff + file[len(old_signoff):] if file.startswith(old_signoff + "/") else file

    return {key: [moved(file) for file in value] if key == "libs" else moved(value)
            for key, value in settings.items()}


# DESIGN VIEW

class Design:
    def __init__(self, root, level):
        self.root, self.level = root, level
        signoff = os.path.join(root, "signoff", level)
        self.power_dir = os.path.join(signoff, "power")
        self.power = read_power_table(os.path.join(self.power_dir, "instances.tsv"))
        self.registers, self.clock_cells, self.clocks = read_clocks(os.path.join(self.power_dir, "clocks.log"))
        self.activity, self.activity_lines = read_activity(os.path.join(signoff, "activity/activity.tcl"))
        self.figures = read_report(os.path.join(signoff, "report.json"))
        self.areas, self.directions = read_lef(lef_paths(root, level))
        self.netlist = Netlist(os.path.join(root, "layout", level, "6_final.v"), self.directions)
        self.check_names()

        # The timer groups SRAMs and partitions with the registers. Sign-off counts
        # them apart, and so do we.
        self.registers = {name for name in self.registers if not self.is_block(name)}
        self.trace_clocks()

    def check_names(self):
        cells = self.netlist.cells
        for name, row in self.power.items():
            if name not in cells:
                fail(f"instance {name} of instances.tsv is not in the netlist {self.netlist.path}")
            if cells[name] != row[0]:
                fail(f"instance {name} is a {row[0]} in instances.tsv and a {cells[name]} in the netlist")
        missing = [name for name in cells if name not in self.power]
        if missing:
            fail(f"instances.tsv has {len(self.power)} instances and the netlist {len(cells)}: "
                 f"{len(missing)} missing, first {missing[0]} (truncated table?)")
        for group, names in (("sequential", self.registers), ("clock", self.clock_cells)):
            for name in names:
                if name not in cells:
                    fail(f"clocks.log: GROUP {group} {name} is not in the netlist")
        for name in self.activity:
            if name in self.netlist.inputs or name in self.netlist.outputs:
                continue
            instance = name.rsplit(".", 1)[0]
            if instance not in cells:
                fail(f"activity.tcl: pin {name} belongs to no instance of the netlist")

    def area(self, name):
        cell = self.netlist.cells[name]
        if cell not in self.areas:
            fail(f"no LEF size for {cell}")
        return self.areas[cell]

    def is_gate(self, name):
        return name in self.clock_cells and self.netlist.cells[name].startswith("ICG")

    def is_macro(self, name):
        return self.netlist.cells[name].startswith("fakeram")

    def is_block(self, name):
        return self.is_macro(name) or self.netlist.cells[name] == "rpa_port"

    # Registers reach a root through buffers and muxes of the tree, and
    # through gates, which start a new branch.
    def trace_clocks(self):
        self.register_root, self.register_gate = {}, {}
        self.gate_root, self.gate_parent = {}, {}
        self.other_clock_loads = defaultdict(set)
        self.gate_other_loads = Counter()
        self.clock_pins = set()
        netlist = self.netlist
        for root, _, _ in self.clocks:
            if root not in netlist.inputs:
                fail(f"clock source {root} is not an input port of the netlist")
            self.clock_pins.add(root)
            stack, seen = [(root, None)], set()
            while stack:
                net, gate = stack.pop()
                if (net, gate) in seen:
                    continue
                seen.add((net, gate))
                for name, pin in netlist.loads.get(net, []):
                    self.clock_pins.add(f"{name}.{pin}")
                    if name in self.registers and pin == "CLK":
                        self.register_root.setdefault(name, root)
                        self.register_gate.setdefault(name, gate)
                    elif self.is_gate(name):
                        if pin != "CLK":
                            continue
                        self.gate_root.setdefault(name, root)
                        self.gate_parent.setdefault(name, gate)
                        for out_pin, out_net in netlist.outputs_of(name, self.directions):
                            self.clock_pins.add(f"{name}.{out_pin}")
                            stack.append((out_net, name))
                    elif name in self.clock_cells:
                        # A clock mux passes one of its clocks. Follow it only from the
                        # input whose toggle rate its output shows under the workload.
                        in_rate = self.activity.get(f"{name}.{pin}", (0.0, 0.0))[0]
                        for out_pin, out_net in netlist.outputs_of(name, self.directions):
                            out_rate = self.activity.get(f"{name}.{out_pin}", (0.0, 0.0))[0]
                            if abs(out_rate - in_rate) > 0.01 * in_rate:
                                continue
                            self.clock_pins.add(f"{name}.{out_pin}")
                            stack.append((out_net, gate))
                    else:
                        self.other_clock_loads[root].add(f"{name}.{pin}")
                        if gate:
                            self.gate_other_loads[gate] += 1

    def unit(self, name):
        head = name.split(".", 1)[0]
        return head if head.startswith("u_") else None

    def kind(self, name):
        cell = self.netlist.cells[name]
        if self.is_macro(name):
            return "SRAM macros"
        if self.is_block(name):
            return "partitions (own run)"
        if self.unit(name):
            return None
        if name in self.clock_cells:
            return "clock gates" if self.is_gate(name) else "clock tree"
        if cell.startswith(PHYSICAL_ONLY):
            return "fill and tap"
        if name.startswith("spare_"):
            return "spares"
        if name.startswith("hold_"):
            return "hold cells"
        if REPAIR_BUFFER.match(name):
            return "repair buffers"
        if cell.startswith(("TIEHI", "TIELO")):
            return "tie"
        if PORT_BUFFER.match(name):
            return "port buffers"
        if name in self.registers:
            return "registers outside units"
        return None

    # Logic without a unit name goes to the units whose registers it feeds.
    # Buffers of the repair passes are looked through.
    def attribute(self):
        netlist = self.netlist
        reached = {}
        output_ports = set(self.netlist.outputs)
        sys.setrecursionlimit(100000)

        def destinations(name):
            if name in reached:
                return reached[name]
            reached[name] = frozenset()
            found = set()
            for _, net in netlist.outputs_of(name, self.directions):
                if net in output_ports:
                    found.add("ports")
                for load, _ in netlist.loads.get(net, []):
                    if self.netlist.cells[load] == "rpa_port":
                        found.add("logic into partitions")
                    elif load in self.registers or self.is_macro(load):
                        found.add(self.unit(load) or "registers outside units")
                    elif self.unit(load):
                        found.add(self.unit(load))
                    elif load not in self.clock_cells:
                        found |= destinations(load)
            reached[name] = frozenset(found)
            return reached[name]

        groups = {}
        for name in self.power:
            kind = self.kind(name)
            if kind:
                groups[name] = (kind, False)
            elif self.unit(name):
                groups[name] = (self.unit(name), False)
            else:
                units = destinations(name) - {"ports"}
                if len(units) == 1:
                    groups[name] = (next(iter(units)), True)
                elif units:
                    groups[name] = ("logic shared by units", False)
                elif "ports" in destinations(name):
                    groups[name] = ("logic to output ports", False)
                else:
                    groups[name] = ("logic with no load", False)
        return groups


# REPORT

def mw(watts):
    return f"{watts * 1e3:.3f}"


def table(headers, rows):
    text = [[str(cell) for cell in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(headers))]
    lines = []
    for index, row in enumerate(text):
        lines.append("  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


def sums(design, names):
    totals = [0.0, 0.0, 0.0, 0.0]
    area = 0.0
    count = 0
    for name in names:
        row = design.power[name]
        for index in range(4):
            totals[index] += row[index + 1]
        area += design.area(name)
        count += 1
    return count, area, totals


def power_row(label, design, names):
    count, area, (internal, switching, leakage, total) = sums(design, names)
    return [label, count, f"{area:.2f}", mw(internal), mw(switching), mw(leakage), mw(total)]


POWER_COLUMNS = ["group", "cells", "area um2", "internal mW", "switching mW", "leakage mW", "total mW"]


def check_figure(figures, key, value, label, lines):
    if key not in figures:
        fail(f"report.json has no figure {key}")
    recorded = figures[key]
    lines.append(f"{label}: {value:.3f} mW from the instances, {recorded:.3f} mW in report.json ({key})")
    if abs(recorded - value) > 0.001 + 1e-4 * abs(recorded):
        fail(f"{label} of the instances ({value:.4f} mW) differs from report.json {key} ({recorded:.4f} mW)")


def section(title):
    return ["", title, "=" * len(title)]


def bank_name(name):
    return re.sub(r"\[\d+\]", "", re.sub(r"\$_.*$", "", name))


def report(design, clock_only, limits, port_report):
    lines = [f"Power of {design.level}, read from {design.root}"]
    power, names = design.power, list(design.power)
    total = sums(design, names)[2]

    # TOTALS
    lines += section("Total at TT under the workload")
    lines.append(table(["component", "mW"], [["internal", mw(total[0])], ["switching", mw(total[1])],
                                            ["leakage", mw(total[2])], ["instances", mw(total[3])]]))
    lines.append("")
    clock_names = [name for name in names if name in design.clock_cells]
    register_names = [name for name in names if name in design.registers]
    macro_names = [name for name in names if design.is_macro(name)]
    rest = [name for name in names if name not in design.clock_cells and name not in design.registers
            and not design.is_macro(name)]
    check_figure(design.figures, "clock_power_mw", sums(design, clock_names)[2][3] * 1e3,
                 "clock cells (GROUP clock)", lines)
    check_figure(design.figures, "sequential_power_mw", sums(design, register_names)[2][3] * 1e3,
                 "registers (GROUP sequential)", lines)
    check_figure(design.figures, "combinational_power_mw", sums(design, rest)[2][3] * 1e3,
                 "other cells", lines)
    for key, index in (("internal_power_mw", 0), ("switching_power_mw", 1), ("leakage_power_mw", 2)):
        check_figure(design.figures, key, total[index] * 1e3, f"{key[:-9]} of all instances", lines)

    if macro_names:
        macro_liberty = sums(design, macro_names)[2][3]
        macro_counts = Counter(design.netlist.cells[name] for name in macro_names)
        estimate_rows, estimate = [], 0.0
        for cell, count in sorted(macro_counts.items()):
            if cell not in limits:
                fail(f"the limits give no macro_mw for {cell}")
            estimate += count * limits[cell]
            estimate_rows.append([cell, count, f"{limits[cell]:.3f}", f"{count * limits[cell]:.3f}"])
        partitions = [name for name in names if design.netlist.cells[name] == "rpa_port"]
        port_power = port_report["power_mw"]
        block = total[3] * 1e3 + estimate + len(partitions) * port_power
        lines += section("Composition of the block")
        lines.append(table(["SRAM", "count", "estimate mW each", "estimate mW"], estimate_rows))
        lines.append("")
        lines.append(table(["part", "mW"], [
            ["top instances (Liberty, SRAMs included)", mw(total[3])],
            ["  of which SRAM Liberty power", mw(macro_liberty)],
            ["SRAM full-load estimates", f"{estimate:.3f}"],
            [f"{len(partitions)} x rpa_port at {port_power:.3f} mW", f"{len(partitions) * port_power:.3f}"],
            ["block", f"{block:.3f}"]]))
        lines.append("")
        check_figure(design.figures, "macro_power_mw",
                     macro_liberty * 1e3 + estimate + len(partitions) * port_power,
                     "SRAMs, their estimates and the partitions", lines)
        check_figure(design.figures, "power_mw", block, "block", lines)
    else:
        check_figure(design.figures, "power_mw", total[3] * 1e3, "all instances", lines)

    # UNITS AND KINDS
    groups = design.attribute()
    members = defaultdict(list)
    attributed = Counter()
    for name, (group, by_load) in groups.items():
        members[group].append(name)
        attributed[group] += by_load
    units = sorted(group for group in members if group.startswith("u_"))
    kinds = sorted(group for group in members if not group.startswith("u_"))
    lines += section("By unit and kind")
    rows = []
    for group in units + kinds:
        row = power_row(group, design, members[group])
        rows.append(row[:2] + [attributed[group]] + row[2:])
    rows.append(power_row("all", design, names)[:2] + [sum(attributed.values())] + power_row("all", design, names)[2:])
    lines.append(table(POWER_COLUMNS[:2] + ["by load"] + POWER_COLUMNS[2:], rows))
    lines.append("")
    lines.append("Cells named after a unit count in it. Logic with no unit name counts in the unit "
                 "whose registers it feeds (column 'by load'), through buffers of the repair passes.")

    # CLOCK NETWORK
    gates = sorted(name for name in clock_names if design.is_gate(name))
    tree = [name for name in clock_names if not design.is_gate(name)]
    only = clock_only
    if set(only) != set(power):
        fail(f"the clock-only run lists {len(only)} instances and instances.tsv {len(power)}")
    register_clock = sum(only[name][1] + only[name][2] for name in register_names)
    register_leakage = sum(power[name][3] for name in register_names)
    register_total = sum(power[name][4] for name in register_names)
    gate_only = sum(only[name][4] for name in gates)
    tree_only = sum(only[name][4] for name in tree)
    lines += section("Clock network")
    lines.append(table(["part", "cells", "mW (workload)", "mW (clock only)"], [
        ["clock tree buffers and muxes", len(tree), mw(sums(design, tree)[2][3]), mw(tree_only)],
        ["clock gates", len(gates), mw(sums(design, gates)[2][3]), mw(gate_only)],
        ["registers, clock pin (internal)", len(register_names), "", mw(register_clock)],
        ["registers, data and output", len(register_names), mw(register_total - register_clock - register_leakage), ""],
        ["registers, leakage", len(register_names), mw(register_leakage), ""],
        ["clock network (tree, gates, clock pins)", "",
         mw(sums(design, clock_names)[2][3] + register_clock), ""]]))
    lines.append("")
    lines.append("The clock-only run uses the sign-off's layout, parasitics, port loads and activity, "
                 "with every pin off the clock network held at 0 toggles and its duty kept. "
                 "A register's dynamic power in that run is its clock-pin power.")

    # GATING
    lines += section("Clock gates")
    behind = Counter(design.register_gate[name] for name in design.register_gate)
    rows = []
    for gate in gates:
        enable = design.activity.get(f"{gate}.ENA")
        gated_clock = design.activity.get(f"{gate}.GCLK")
        root_toggles = design.activity.get(design.gate_root.get(gate), (0.0, 0.0))[0]
        if enable is None or gated_clock is None:
            fail(f"activity.tcl has no ENA or GCLK activity for the gate {gate}")
        rows.append([gate, design.gate_root.get(gate, "none"), design.gate_parent.get(gate) or "-",
                     behind[gate], design.gate_other_loads[gate], f"{enable[1]:.4f}", f"{enable[0]:.4g}", f"{gated_clock[0]:.4g}",
                     f"{gated_clock[0] / root_toggles:.3f}" if root_toggles else "-",
                     f"{power[gate][4] * 1e6:.2f}"])
    lines.append(table(["gate", "clock", "parent gate", "registers", "other pins", "ENA duty", "ENA toggles/s",
                        "GCLK toggles/s", "GCLK / root", "gate uW"], rows))

    lines += section("Gated and ungated registers by unit")
    by_unit = defaultdict(lambda: {"gated": [], "ungated": [], "unclocked": []})
    for name in register_names:
        unit = design.unit(name) or design.kind(name)
        if name not in design.register_root:
            by_unit[unit]["unclocked"].append(name)
        elif design.register_gate[name]:
            by_unit[unit]["gated"].append(name)
        else:
            by_unit[unit]["ungated"].append(name)
    rows = []
    for unit in sorted(by_unit):
        entry = by_unit[unit]
        rows.append([unit, len(entry["gated"]), mw(sum(power[name][4] for name in entry["gated"])),
                     len(entry["ungated"]), mw(sum(power[name][4] for name in entry["ungated"])),
                     len(entry["unclocked"])])
    rows.append(["all"] + [sum(row[column] for row in rows) if column in (1, 3, 5) else
                           f"{sum(float(row[column]) for row in rows):.3f}" for column in range(1, 6)])
    lines.append(table(["unit", "gated", "gated mW", "ungated", "ungated mW", "unclocked"], rows))

    lines += section("Ungated register banks, largest 25")
    banks = defaultdict(list)
    for name in register_names:
        if name in design.register_root and not design.register_gate[name]:
            banks[bank_name(name)].append(name)
    rows = []
    for bank, members_of_bank in sorted(banks.items(), key=lambda item: -sum(power[n][4] for n in item[1]))[:25]:
        root = design.register_root[members_of_bank[0]]
        cycles = design.activity.get(root, (0.0, 0.0))[0] / 2
        output_rate = [design.activity.get(f"{name}.QN", design.activity.get(f"{name}.Q", (0.0, 0.0)))[0]
                       for name in members_of_bank]
        per_cycle = sum(output_rate) / len(output_rate) / cycles if cycles else 0.0
        rows.append([bank, root, len(members_of_bank), f"{per_cycle:.4f}",
                     mw(sum(power[name][4] for name in members_of_bank)),
                     mw(sum(only[name][1] + only[name][2] for name in members_of_bank))])
    lines.append(table(["bank", "clock", "registers", "output toggles a cycle", "mW", "clock-pin mW"], rows))

    # HOLD CELLS AND MAC INPUTS
    hold = [name for name in names if name.startswith("hold_")]
    lines += section("Hold cells")
    lines.append(table(POWER_COLUMNS, [power_row("hold_* cells", design, hold)]))
    mac_ports = [port for port in design.netlist.inputs if MAC_PORT.fullmatch(port)]
    lines += section("MAC input cone")
    if mac_ports:
        cone, endpoints, stack = set(), set(), list(mac_ports)
        while stack:
            net = stack.pop()
            for name, _ in design.netlist.loads.get(net, []):
                if name in design.registers or design.is_block(name) or name in design.clock_cells:
                    endpoints.add(name)
                elif name not in cone:
                    cone.add(name)
                    stack.extend(net for _, net in design.netlist.outputs_of(name, design.directions))
        cone_hold = [name for name in cone if name.startswith("hold_")]
        cone_other = [name for name in cone if not name.startswith("hold_")]
        cone_delay = [name for name in cone_other if design.netlist.cells[name].startswith("HB")]
        buses = sorted({re.sub(r"\[.*", "", port) for port in mac_ports})
        lines.append(f"{len(mac_ports)} input bits ({', '.join(buses)}), traced to the first register")
        lines.append("")
        cone_rest = [name for name in cone_other if name not in cone_delay]
        lines.append(table(POWER_COLUMNS, [power_row("all cells of the cone", design, sorted(cone)),
                                           power_row("  hold padding", design, cone_hold + cone_delay),
                                           power_row("    hold_* cells", design, cone_hold),
                                           power_row("    delay cells under other names", design, cone_delay),
                                           power_row("  other cells", design, cone_rest)]))
        lines.append("")
        other_kinds = Counter(design.kind(name) or design.unit(name) or "other" for name in cone_rest)
        lines.append("other cells of the cone: " + ", ".join(f"{kind} {count}" for kind, count in other_kinds.most_common()))
        ending = Counter((design.unit(name) or "none") + (" clock gates" if name in design.clock_cells else "")
                         for name in endpoints)
        lines.append(f"registers and gates at the end of the cone: {len(endpoints)} ("
                     + ", ".join(f"{unit} {count}" for unit, count in ending.most_common()) + ")")
    else:
        lines.append("This level has no MAC input port.")

    # THRESHOLD FLAVOURS
    lines += section("Threshold flavours (fill, tap and macros left out)")
    flavours = defaultdict(list)
    for name in names:
        cell = design.netlist.cells[name]
        match = VT_SUFFIX.search(cell)
        if match and not cell.startswith(PHYSICAL_ONLY):
            flavours[match.group(1)].append(name)
    all_logic = [name for flavour in flavours.values() for name in flavour]
    count_all, area_all, _ = sums(design, all_logic)
    rows = []
    for flavour in ("R", "L", "SL"):
        count, area, values = sums(design, flavours.get(flavour, []))
        rows.append([f"_{flavour}", count, f"{100 * count / count_all:.2f}", f"{area:.2f}",
                     f"{100 * area / area_all:.2f}", mw(values[2]), mw(values[3])])
    lines.append(table(["flavour", "cells", "cells %", "area um2", "area %", "leakage mW", "total mW"], rows))

    # CLOCK DOMAINS
    lines += section("Registers per clock")
    rows = []
    for root, period, count in design.clocks:
        members_of_root = [name for name in register_names if design.register_root.get(name) == root]
        total_power = sum(power[name][4] for name in members_of_root)
        clock_power = sum(only[name][1] + only[name][2] for name in members_of_root)
        per_register = total_power / len(members_of_root) * 1e6 if members_of_root else 0.0
        rows.append([root, f"{period * 1e9:.3f}", count, len(members_of_root), mw(total_power),
                     f"{per_register:.3f}", mw(clock_power), len(design.other_clock_loads[root])])
    unclocked = [name for name in register_names if name not in design.register_root]
    lines.append(table(["clock", "period ns", "registers (clocks.log)", "registers traced", "mW",
                        "uW a register", "clock-pin mW", "other clock pins"], rows))
    lines.append("")
    lines.append(f"registers reached by no clock: {len(unclocked)}"
                 + (f" ({', '.join(Counter(design.kind(n) or design.unit(n) for n in unclocked))})" if unclocked else ""))

    # CLOCK ARRIVAL
    lines += section("Clock arrival (report.json)")
    rows = [[key, f"{value * 1e3:.1f}"] for key, value in sorted(design.figures.items())
            if key.startswith("clock_arrival_")]
    lines.append(table(["figure", "ps"], rows))
    return "\n".join(lines) + "\n"


# CLOCK-ONLY ACTIVITY

def write_clock_inputs(design, folder):
    os.makedirs(folder, exist_ok=True)
    settings = power_inputs(os.path.join(design.power_dir, "power.tcl"), design.root)
    with open(os.path.join(folder, "inputs.tcl"), "w") as inputs:
        inputs.write("set libraries [list " + " ".join(settings["libs"]) + "]\n")
        inputs.write(f"set odb {settings['odb']}\n")
        inputs.write(f"set spef {settings['spef']}\n")
        inputs.write(f"set port_loads {os.path.join(design.power_dir, 'ports.sdc')}\n")
    kept = 0
    with open(os.path.join(folder, "clock_activity.tcl"), "w") as annotation:
        for name, quoted, duty in design.activity_lines:
            if name in design.clock_pins:
                toggles = f"{design.activity[name][0]:.6g}"
                kept += 1
            else:
                toggles = "0"
            annotation.write(f'set "::so::activity({quoted})" {{{toggles} {duty}}}\n')
        annotation.write("\n".join(ACTIVITY_TRAILER) + "\n")
    return kept


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a level from its sign-off outputs.")
    parser.add_argument("step", choices=["activity", "report"])
    parser.add_argument("--root", default="build", help="build folder that holds layout/ and signoff/")
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True, help="folder for activity, file for report")
    parser.add_argument("--clock-only", help="instances.tsv of the clock-only run")
    parser.add_argument("--limits", help="sign-off limits with macro_mw")
    arguments = parser.parse_args()
    try:
        design = Design(os.path.abspath(arguments.root), arguments.level)
        if arguments.step == "activity":
            kept = write_clock_inputs(design, arguments.out)
            print(f"{arguments.level}: {kept} pins on the clock network keep their toggles")
            return 0
        if not arguments.clock_only:
            fail("report needs --clock-only")
        clock_only = read_power_table(arguments.clock_only)
        limits = {}
        port_report = {}
        if any(design.is_macro(name) for name in design.power):
            if not arguments.limits:
                fail("a level with SRAMs needs --limits for their macro_mw")
            with open(need(arguments.limits), "rb") as file:
                limits = tomllib.load(file).get("power", {}).get("macro_mw", {})
            port_report = read_report(os.path.join(design.root, "signoff/rpa_port/report.json"))
        text = report(design, clock_only, limits, port_report)
    except ReportError as error:
        print(f"power report: FAIL, {error}", file=sys.stderr)
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as output:
        output.write(text)
    print(f"power report: {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
