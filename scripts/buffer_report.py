#!/usr/bin/env python3
"""Hold and repair buffer report."""

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
SCAN_FLOP = re.compile(r"^SDF")
HOLD_CELL = re.compile(r"^hold\d+$")
REPAIR_CELL = re.compile(r"^(rebuffer|load_[a-z]+)\d+$")
STEP_LINE = re.compile(r"^(place|cts|route): cells (\d+) to (\d+) \(([-+]\d+)\), (.+)$")
LIMIT_LINE = re.compile(r"^(place|cts|route): pins over the limits before (.+): (\d+) slew, (\d+) capacitance, (\d+) fanout$")

# Cells that the layout stages name, by the start of the name
ORIGINS = [
    ("hold repair", re.compile(r"^hold\d+$")),
    ("repair, placement and setup", re.compile(r"^rebuffer\d+$")),
    ("repair of limits", re.compile(r"^load_[a-z]+\d+$")),
    ("logic rebuilt by setup repair", re.compile(r"^remap\d+$")),
    ("input port buffers", re.compile(r"^input\d+$")),
    ("planned trees", re.compile(r"^((scan_en|scan_en_gate|test_mode|core_reset|fanout)_tree_|scan_en_gate_buffer\d*$)")),
    ("clock trees", re.compile(r"^(clkbuf_|sram_clock_buffer_|clk_port_buffer|ring_clk_port_buffer)")),
    ("spare cells", re.compile(r"^spare_")),
    ("taps and end caps", re.compile(r"^(TAP_|PHY_)")),
    ("fill", re.compile(r"^FILLER_")),
]


def origin_of(name):
    for label, pattern in ORIGINS:
        if pattern.match(name):
            return label
    return "synthesis"


def fail(text):
    print(f"buffer_report: {text}")
    print("buffer_report: FAIL")
    sys.exit(1)


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        fail(f"{path} has no {name} section")
    return match.group(1)


def read_def(path):
    if not os.path.exists(path):
        fail(f"{path} does not exist")
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{path} gives no units")
    dbu = float(units.group(1))

    components = {}
    places = {}
    for statement in section(text, "COMPONENTS", path).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"{path}: unparsed component {' '.join(words[:4])}")
        name = words[1].replace("\\", "")
        components[name] = words[2]
        for status in ("PLACED", "FIXED"):
            if status in words:
                k = words.index(status)
                places[name] = (float(words[k + 2]) / dbu, float(words[k + 3]) / dbu)

    ports = {}
    for statement in section(text, "PINS", path).split(";"):
        words = statement.split()
        if words and words[0] == "-":
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
            ports[words[1].replace("\\", "")] = direction

    nets = {}
    for statement in section(text, "NETS", path).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            fail(f"{path}: unparsed net {' '.join(words[:4])}")
        connections = []
        k = 2
        while k + 3 < len(words) and words[k] == "(":
            connections.append((words[k + 1].replace("\\", ""), words[k + 2]))
            k += 4
        nets[words[1].replace("\\", "")] = connections
    if not components or not nets:
        fail(f"{path} holds no components or no nets")
    return {"components": components, "places": places, "ports": ports, "nets": nets}


def read_lef_directions(paths):
    outputs = defaultdict(set)
    blocks = set()
    macro = pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif macro and words[0] == "CLASS" and pin is None and words[1] == "BLOCK":
                blocks.add(macro)
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif macro and words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif macro and words[0] == "END" and words[1:] == [macro]:
                macro = None
    if not outputs:
        fail("the LEF files list no output pins")
    return outputs, blocks


class Netlist:
    def __init__(self, design, outputs, blocks):
        self.masters = design["components"]
        self.places = design["places"]
        self.blocks = blocks
        self.pin_net = {}
        self.driver = {}
        self.loads = defaultdict(list)
        unknown = set()
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.pin_net[(inst, pin)] = net
                if inst == "PIN":
                    if design["ports"].get(pin) == "INPUT":
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
                    continue
                master = self.masters.get(inst)
                if master is None:
                    unknown.add(inst)
                    continue
                if master not in outputs and master not in blocks:
                    unknown.add(master)
                if pin in outputs.get(master, ()):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        if unknown:
            fail(f"{len(unknown)} instances or masters without a LEF view, first {sorted(unknown)[0]}")

    def master(self, inst):
        return self.masters.get(inst, "PIN")

    def is_repeater(self, inst):
        return inst != "PIN" and bool(REPEATER.match(self.master(inst)))

    def ends(self, net, through):
        """Follow a net forward through the repeaters that through() accepts; return the pins reached."""
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for inst, pin in self.loads.get(current, []):
                if self.is_repeater(inst) and through(inst):
                    stack.append(self.pin_net.get((inst, "Y")))
                else:
                    found.append((inst, pin))
        return found

    def source(self, net, through):
        """Follow a net back through the repeaters that through() accepts; return the root net and driver."""
        for _ in range(256):
            inst, pin = self.driver.get(net, (None, None))
            if inst is None or inst == "PIN" or not self.is_repeater(inst) or not through(inst):
                return net, (inst, pin)
            net = self.pin_net.get((inst, "A"))
        return net, (None, None)

    def distance(self, first, second):
        if first not in self.places or second not in self.places:
            return None
        (x0, y0), (x1, y1) = self.places[first], self.places[second]
        return abs(x0 - x1) + abs(y0 - y1)


def unit_of(name):
    """Top-level instance of a cell, such as u_row[2] for u_row[2].u_update.valid_r1."""
    if name.startswith("u_") and "." in name:
        return name.split(".", 1)[0]
    return None


def register_unit(netlist, inst, depth=6):
    """Unit of the first register, macro or port that a cell's output reaches."""
    frontier = [inst]
    seen = set()
    for _ in range(depth):
        following = []
        for cell in frontier:
            if cell in seen:
                continue
            seen.add(cell)
            for pin in ("Y", "CON", "SN"):
                net = netlist.pin_net.get((cell, pin))
                for load, load_pin in netlist.loads.get(net, []):
                    if load == "PIN":
                        return "output ports"
                    unit = unit_of(load)
                    if unit:
                        return unit
                    following.append(load)
        frontier = following
    return "unnamed logic"


def hold_report(netlist, names, top):
    classes = Counter()
    units = Counter()
    links = {}
    link_kinds = Counter()
    for name in names:
        net = netlist.pin_net.get((name, "Y"))
        ends = netlist.ends(net, lambda inst: HOLD_CELL.match(inst) or REPAIR_CELL.match(inst))
        scan = [(inst, pin) for inst, pin in ends if pin == "SI" and SCAN_FLOP.match(netlist.master(inst))]
        if scan:
            classes["scan links"] += 1
            flop = scan[0][0]
            links.setdefault(flop, 0)
            links[flop] += 1
            continue
        if any(inst != "PIN" and netlist.master(inst) in netlist.blocks for inst, pin in ends):
            classes["SRAM inputs"] += 1
            continue
        classes["functional paths"] += 1
        unit = None
        for inst, pin in ends:
            if inst == "PIN":
                unit = "output ports"
            else:
                unit = unit_of(inst) or register_unit(netlist, inst)
            break
        units[unit or "no load"] += 1

    # Tell links between flops on one clock leaf from the rest
    for flop, count in links.items():
        si_net = netlist.pin_net.get((flop, "SI"))
        _, (launch, pin) = netlist.source(si_net, lambda inst: True)
        if launch == "PIN":
            kind = "from a scan input port"
        elif launch and pin == "QN" and SCAN_FLOP.match(netlist.master(launch)):
            same = netlist.pin_net.get((launch, "CLK")) == netlist.pin_net.get((flop, "CLK"))
            kind = "flops on one clock leaf" if same else "flops on different clock leaves"
        else:
            kind = "other driver"
        link_kinds[(kind, "links")] += 1
        link_kinds[(kind, "cells")] += count

    print(f"buffer_report: hold cells {len(names)}")
    for label in ("scan links", "SRAM inputs", "functional paths"):
        print(f"buffer_report: hold {label:32s} {classes[label]:6d}")
    for kind in sorted({kind for kind, _ in link_kinds}):
        print(f"buffer_report: hold scan links, {kind:32s} {link_kinds[(kind, 'links')]:6d} links "
              f"{link_kinds[(kind, 'cells')]:6d} cells")
    for unit, count in units.most_common(top):
        print(f"buffer_report: hold functional, {unit:30s} {count:6d}")
    return classes


def repair_report(netlist, top):
    names = [inst for inst in netlist.masters if REPAIR_CELL.match(inst) and netlist.is_repeater(inst)]
    is_repair = lambda inst: bool(REPAIR_CELL.match(inst))
    trees = defaultdict(list)
    for name in names:
        root, driver = netlist.source(netlist.pin_net.get((name, "A")), is_repair)
        trees[(root, driver)].append(name)

    sizes = Counter()
    size_cells = Counter()
    sinks_kind = Counter()
    sinks_kind_cells = Counter()
    units = Counter()
    rows = []
    for (root, (driver, pin)), cells in trees.items():
        ends = netlist.ends(root, is_repair)
        fanout = len(ends)
        size = next(label for limit, label in ((1, "1"), (4, "2-4"), (16, "5-16"), (64, "17-64"), (10 ** 9, "over 64"))
                    if fanout <= limit)
        sizes[size] += 1
        size_cells[size] += len(cells)
        macro_pins = [pin for inst, pin in ends if inst != "PIN" and netlist.master(inst) in netlist.blocks]
        if macro_pins:
            kind = "SRAM " + re.sub(r"\[\d+\]$", "", macro_pins[0])
        elif driver == "PIN":
            kind = "input port scan_en" if pin == "scan_en" else "other input ports"
        else:
            kind = "logic and registers"
        sinks_kind[kind] += 1
        sinks_kind_cells[kind] += len(cells)
        reach = max((netlist.distance(driver, inst) or 0.0 for inst, _ in ends if inst != "PIN"), default=0.0)
        source_unit = "port" if driver == "PIN" else (unit_of(driver or "") or register_unit(netlist, driver) if driver else "none")
        units[source_unit] += len(cells)
        rows.append((len(cells), root, driver, netlist.master(driver) if driver else "", fanout, reach))

    print(f"buffer_report: repair buffers {len(names)} in {len(trees)} trees")
    for label in ("1", "2-4", "5-16", "17-64", "over 64"):
        print(f"buffer_report: repair trees with {label:8s} loads {sizes[label]:6d} trees {size_cells[label]:6d} buffers")
    for kind, count in sinks_kind_cells.most_common():
        print(f"buffer_report: repair trees to {kind:28s} {sinks_kind[kind]:6d} trees {count:6d} buffers")
    for unit, count in units.most_common(top):
        print(f"buffer_report: repair buffers driven from {unit:26s} {count:6d}")
    print(f"buffer_report: {'buffers':>7s} {'loads':>6s} {'reach um':>8s}  root net, driver")
    for count, root, driver, master, fanout, reach in sorted(rows, reverse=True)[:top]:
        print(f"buffer_report: {count:7d} {fanout:6d} {reach:8.1f}  {root}, {driver} ({master})")
    return len(names)


def step_report(paths):
    steps = 0
    for path in paths:
        if not os.path.exists(path):
            fail(f"{path} does not exist")
        for line in open(path):
            line = line.rstrip()
            if STEP_LINE.match(line) or LIMIT_LINE.match(line):
                print(f"buffer_report: {os.path.basename(path)}: {line}")
                steps += 1
    if paths and steps == 0:
        fail("the stage logs hold no cell counts by step")


def main():
    parser = argparse.ArgumentParser(description="Count hold and repair buffers of a layout by class and cause")
    parser.add_argument("--def", dest="defs", action="append", required=True, metavar="STAGE=DEF",
                        help="a stage's DEF; give them in flow order, the last is analysed in full")
    parser.add_argument("--log", action="append", default=[], help="stage logs with the flow's counts by step")
    parser.add_argument("--lef", action="append", help="LEF files; default the platform's cells and memories")
    parser.add_argument("--top", type=int, default=15, help="rows in the lists of nets and units")
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    lef_paths = args.lef or (glob.glob(os.path.join(platform, "lef/asap7sc7p5t_28_*_1x_*.lef"))
                             + [os.path.join(platform, "lef", name) for name in ("fakeram7_256x256.lef", "fakeram_256x64.lef")])
    outputs, blocks = read_lef_directions(lef_paths)

    # Count cells by origin at each stage
    stages = []
    for entry in args.defs:
        stage, _, path = entry.rpartition("=")
        stages.append((stage or os.path.basename(path), path))
    designs = []
    for stage, path in stages:
        design = read_def(path)
        counts = Counter(origin_of(name) for name in design["components"])
        designs.append(design)
        placed = sum(count for label, count in counts.items() if label not in ("taps and end caps", "fill"))
        print(f"buffer_report: {stage}: {len(design['components'])} instances, {placed} placed cells without taps and fill")
        for label, count in sorted(counts.items(), key=lambda item: -item[1]):
            print(f"buffer_report: {stage}: {label:32s} {count:6d}")

    step_report(args.log)

    netlist = Netlist(designs[-1], outputs, blocks)
    hold_names = [name for name in netlist.masters if HOLD_CELL.match(name)]
    hold_report(netlist, hold_names, args.top)
    repair_report(netlist, args.top)
    print("buffer_report: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
