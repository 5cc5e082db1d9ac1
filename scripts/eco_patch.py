#!/usr/bin/env python3
"""Spare-cell patch of a metal-only change"""

import argparse
import gzip
import os
import re
import shlex
import subprocess
import sys

sys.setrecursionlimit(100000)

SPARE_KINDS = {
    "INVx1_ASAP7_75t_L": "inv",
    "NAND2x1_ASAP7_75t_L": "nand2",
    "NOR2x1_ASAP7_75t_L": "nor2",
    "BUFx2_ASAP7_75t_L": "buf",
}
KIND_ORDER = ["inv", "nand2", "nor2", "buf", "flop"]
SPARE_NAME = re.compile(r"^(spare_c\d+_r\d+)_(inv|nand2|nor2|buf|flop)_\d+$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")

# Placement weights, in um
# A tap on an existing net counts twice a new wire of the same length, and a
# tap longer than BUFFER_REACH takes a spare buffer beside the net.
EXISTING_WEIGHT = 2.0
BUFFER_REACH = 20.0


class PatchError(Exception):
    pass


def say(message):
    print(f"eco_patch: {message}", flush=True)


# Binary decision diagrams

class Bdd:
    def __init__(self):
        self.nodes = [(1 << 30, 0, 0), (1 << 30, 1, 1)]
        self.unique = {}
        self.memo = {}
        self.names = []
        self.index = {}

    def var(self, key):
        if key not in self.index:
            self.index[key] = len(self.names)
            self.names.append(key)
        return self.node(self.index[key], 0, 1)

    def node(self, level, low, high):
        if low == high:
            return low
        entry = (level, low, high)
        found = self.unique.get(entry)
        if found is None:
            found = len(self.nodes)
            self.nodes.append(entry)
            self.unique[entry] = found
        return found

    def ite(self, f, g, h):
        if f == 1:
            return g
        if f == 0:
            return h
        if g == h:
            return g
        if g == 1 and h == 0:
            return f
        key = (f, g, h)
        found = self.memo.get(key)
        if found is not None:
            return found
        level = min(self.nodes[f][0], self.nodes[g][0], self.nodes[h][0])
        parts = []
        for branch in (1, 2):
            parts.append(self.ite(*(self.nodes[u][branch] if self.nodes[u][0] == level else u
                                    for u in (f, g, h))))
        result = self.node(level, parts[0], parts[1])
        self.memo[key] = result
        return result

    def NOT(self, f):
        return self.ite(f, 0, 1)

    def AND(self, f, g):
        return self.ite(f, g, 0)

    def OR(self, f, g):
        return self.ite(f, 1, g)

    def XOR(self, f, g):
        return self.ite(f, self.NOT(g), g)

    def restrict(self, f, key, value):
        level = self.index[key]
        cache = {}

        def walk(u):
            if u < 2:
                return u
            if u in cache:
                return cache[u]
            node_level, low, high = self.nodes[u]
            if node_level > level:
                result = u
            elif node_level == level:
                result = high if value else low
            else:
                result = self.node(node_level, walk(low), walk(high))
            cache[u] = result
            return result
        return walk(f)

    def care(self, f, c):
        """A small function equal to f wherever c holds."""
        memo = {}

        def walk(f, c):
            if c == 0:
                return 0
            if c == 1 or f < 2:
                return f
            if (f, c) in memo:
                return memo[(f, c)]
            level_f, level_c = self.nodes[f][0], self.nodes[c][0]
            if level_c < level_f:
                result = walk(f, self.OR(self.nodes[c][1], self.nodes[c][2]))
            else:
                c_low, c_high = (self.nodes[c][1], self.nodes[c][2]) if level_c == level_f else (c, c)
                if c_low == 0:
                    result = walk(self.nodes[f][2], c_high)
                elif c_high == 0:
                    result = walk(self.nodes[f][1], c_low)
                else:
                    result = self.node(level_f, walk(self.nodes[f][1], c_low), walk(self.nodes[f][2], c_high))
            memo[(f, c)] = result
            return result
        return walk(f, c)

    def size(self, f):
        seen, stack = set(), [f]
        while stack:
            u = stack.pop()
            if u > 1 and u not in seen:
                seen.add(u)
                stack.extend(self.nodes[u][1:])
        return len(seen)

    def translate(self, f, other, values):
        """f rebuilt in another manager, with each variable key replaced by a BDD there."""
        memo = {0: 0, 1: 1}

        def walk(u):
            if u not in memo:
                level, low, high = self.nodes[u]
                memo[u] = other.ite(values[self.names[level]], walk(high), walk(low))
            return memo[u]
        return walk(f)

    def verilog(self, f, prefix):
        """Wires that build f as multiplexers over variables named by their keys."""
        lines, names = [], {0: "1'b0", 1: "1'b1"}

        def walk(u):
            if u not in names:
                level, low, high = self.nodes[u]
                low_text, high_text = walk(low), walk(high)
                names[u] = f"{prefix}{len(lines)}"
                lines.append(f"  wire {names[u]} = {self.names[level]} ? {high_text} : {low_text};")
            return names[u]
        return lines, walk(f)

    def support(self, f):
        seen, levels, stack = set(), set(), [f]
        while stack:
            u = stack.pop()
            if u < 2 or u in seen:
                continue
            seen.add(u)
            levels.add(self.nodes[u][0])
            stack.extend(self.nodes[u][1:])
        return {self.names[level] for level in levels}

    def example(self, f):
        """One assignment that makes f true, as {key: value}."""
        assignment = {}
        while f > 1:
            level, low, high = self.nodes[f]
            if high != 0:
                assignment[self.names[level]] = 1
                f = high
            else:
                assignment[self.names[level]] = 0
                f = low
        return assignment


# Liberty functions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_xor())
        return node

    def parse_xor():
        node = parse_unary()
        while peek() == "^":
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise PatchError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise PatchError(f"cannot read the function {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = parse_or()
    if position != len(tokens):
        raise PatchError(f"cannot read the function {text}")
    return node


def evaluate(bdd, tree, pins):
    kind = tree[0]
    if kind == "pin":
        return pins[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return bdd.NOT(evaluate(bdd, tree[1], pins))
    left, right = evaluate(bdd, tree[1], pins), evaluate(bdd, tree[2], pins)
    return {"and": bdd.AND, "or": bdd.OR, "xor": bdd.XOR}[kind](left, right)


def verilog_expression(tree, pins):
    kind = tree[0]
    if kind == "pin":
        return pins[tree[1]]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~({verilog_expression(tree[1], pins)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(tree[1], pins)} {operator} {verilog_expression(tree[2], pins)})"


class Liberty:
    """Pin directions and output functions of the cells, with the sequential cells marked."""

    def __init__(self, files):
        self.cells = {}
        for path in files:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                self.read(handle)
        say(f"read {len(self.cells)} cells from {len(files)} Liberty files")

    def read(self, handle):
        cell = pin = None
        for line in handle:
            line = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
            if match:
                name = match.group(1)
                if name in self.cells:
                    cell = None
                else:
                    cell = {"pins": {}, "sequential": False}
                    self.cells[name] = cell
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r"(pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
            if match:
                pin = cell["pins"].setdefault(match.group(2), {"direction": None, "function": None})
                continue
            if re.match(r"(ff|ff_bank|latch|latch_bank|statetable)\s*\(", line) or \
                    line.startswith("clock_gating_integrated_cell"):
                cell["sequential"] = True
                continue
            match = re.match(r"direction\s*:\s*\"?(\w+)", line)
            if match and pin is not None and pin["direction"] is None:
                pin["direction"] = match.group(1)
                continue
            match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
            if match and pin is not None:
                pin["function"] = parse_function(match.group(1))

    def direction(self, cell, pin):
        pins = self.cells.get(cell, {}).get("pins", {})
        entry = pins.get(pin) or pins.get(pin.split("[")[0])
        return entry["direction"] if entry else None


# Structural Verilog

class Netlist:
    def __init__(self, path, liberty, base=None, instances=None):
        self.path = path
        self.liberty = liberty
        if base is None:
            self.inputs, self.outputs = set(), set()
            self.instances = {}
            self.alias = {}
            self.read(path)
        else:
            self.inputs, self.outputs, self.alias = base.inputs, base.outputs, base.alias
            self.instances = instances
        self.resolve()

    def read(self, path):
        try:
            self.parse(path)
        except IndexError:
            raise PatchError(f"{path} ends inside a statement") from None

    def parse(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = re.findall(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[^\s]", text)
        position = 0

        def name_at(index):
            token = tokens[index]
            name = token[1:] if token.startswith("\\") else token
            index += 1
            if index + 2 < len(tokens) and tokens[index] == "[" and tokens[index + 2] == "]" \
                    and tokens[index + 1].isdigit():
                name += f"[{tokens[index + 1]}]"
                index += 3
            return name, index

        while position < len(tokens):
            token = tokens[position]
            if token in ("module", "endmodule"):
                while token == "module" and tokens[position] != ";":
                    position += 1
                position += 1
            elif token in ("input", "output", "wire", "inout"):
                position += 1
                bits = None
                if tokens[position] == "[":
                    msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
                    bits = range(min(msb, lsb), max(msb, lsb) + 1)
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = tokens[position].lstrip("\\")
                        names = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
                        if token == "input":
                            self.inputs.update(names)
                        elif token == "output":
                            self.outputs.update(names)
                    position += 1
                position += 1
            elif token == "assign":
                left, position = name_at(position + 1)
                if tokens[position] != "=":
                    raise PatchError(f"{path}: cannot read an assign to {left}")
                right, position = name_at(position + 1)
                if tokens[position] != ";":
                    raise PatchError(f"{path}: assign to {left} is not a plain connection")
                self.alias[left] = right
                position += 1
            else:
                cell = token
                instance, position = name_at(position + 1)
                if tokens[position] != "(":
                    raise PatchError(f"{path}: cannot read the statement at {cell} {instance}")
                position += 1
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != ".":
                        raise PatchError(f"{path}: {instance} connects a pin by position")
                    pin = tokens[position + 1]
                    position += 3
                    if tokens[position] == "{":
                        bits = []
                        position += 1
                        while tokens[position] != "}":
                            if tokens[position] == ",":
                                position += 1
                                continue
                            net, position = name_at(position)
                            bits.append(net)
                        position += 1
                        for index, net in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = net
                    elif tokens[position] != ")":
                        net, position = name_at(position)
                        pins[pin] = net
                    if tokens[position] != ")":
                        raise PatchError(f"{path}: {instance} pin {pin} is not a single net")
                    position += 1
                position += 2
                self.instances[instance] = (cell, pins)

    def canonical(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def resolve(self):
        self.driver, self.loads = {}, {}
        for instance, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                net = self.canonical(net)
                direction = self.liberty.direction(cell, pin)
                if direction == "output":
                    self.driver[net] = (instance, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((instance, pin))
        for port in self.inputs:
            self.driver[self.canonical(port)] = (None, port)
        self.registers = {}
        for instance, (cell, pins) in self.instances.items():
            entry = self.liberty.cells.get(cell)
            if entry and entry["sequential"] and "D" in pins and not SPARE_NAME.match(instance):
                self.registers[REGISTER_SUFFIX.sub("", instance)] = instance
        say(f"{self.path}: {len(self.instances)} instances, {len(self.registers)} registers")

    def kind(self, instance):
        cell = self.instances[instance][0]
        entry = self.liberty.cells.get(cell)
        if entry is None:
            return "unknown"
        if entry["sequential"]:
            return "register" if "D" in self.instances[instance][1] else "clock_gate"
        outputs = [pin for pin in entry["pins"].values() if pin["direction"] == "output"]
        if outputs and all(pin["function"] is not None for pin in outputs):
            return "logic"
        return "macro"

    def leaf_key(self, net):
        """The leaf that drives a net, or None for logic."""
        net = self.canonical(net)
        if re.fullmatch(r"1'[bh][01]", net):
            return ("const", int(net[-1]))
        if net not in self.driver:
            raise PatchError(f"{self.path}: net {net} has no driver")
        instance, pin = self.driver[net]
        if instance is None:
            return ("port", pin)
        kind = self.kind(instance)
        if kind == "register":
            return ("reg", REGISTER_SUFFIX.sub("", instance), pin)
        if kind == "logic":
            return None
        return (kind, instance, pin)

    def cone(self, net, cuts=None):
        """Logic instances between a net and its leaves, inputs first, and the leaf nets.

        Nets in cuts count as leaves, with the key given there.
        """
        cuts = cuts or {}
        order, leaves, seen = [], {}, set()
        stack = [(self.canonical(net), False)]
        while stack:
            current, expanded = stack.pop()
            key = cuts.get(current) or self.leaf_key(current)
            if key is not None:
                leaves[current] = key
                continue
            instance = self.driver[current][0]
            if expanded:
                if instance not in seen:
                    seen.add(instance)
                    order.append(instance)
                continue
            if instance in seen:
                continue
            stack.append((current, True))
            cell, pins = self.instances[instance]
            for pin, pin_net in pins.items():
                if self.liberty.direction(cell, pin) == "input":
                    stack.append((self.canonical(pin_net), False))
        return order, leaves

    def function(self, bdd, net, bindings=None):
        """The BDD of a net over its leaves; bindings override leaves by key."""
        return self.functions(bdd, net, bindings)[self.canonical(net)]

    def functions(self, bdd, net, bindings=None, cuts=None):
        """The BDDs of every net in the cone of a net."""
        bindings = bindings or {}
        order, leaves = self.cone(self.canonical(net), cuts)
        values = {}
        for leaf_net, key in leaves.items():
            if key in bindings:
                values[leaf_net] = bindings[key]
            elif key[0] == "const":
                values[leaf_net] = key[1]
            else:
                values[leaf_net] = bdd.var(key)
        for instance in order:
            cell, pins = self.instances[instance]
            entry = self.liberty.cells[cell]
            inputs = {pin: values[self.canonical(pin_net)] for pin, pin_net in pins.items()
                      if entry["pins"].get(pin, {}).get("direction") == "input"}
            for pin, pin_net in pins.items():
                spec = entry["pins"].get(pin)
                if spec and spec["direction"] == "output":
                    values[self.canonical(pin_net)] = evaluate(bdd, spec["function"], inputs)
        return values

    def equal_nets(self, bdd, leaf_keys):
        """Nets whose logic reads only the given leaves, grouped by their BDD."""
        usable, values = {}, {}

        def visit(net):
            if net in usable:
                return usable[net]
            try:
                key = self.leaf_key(net)
            except PatchError:
                key = ("undriven",)
            if key is not None:
                usable[net] = key in leaf_keys
                if usable[net]:
                    values[net] = bdd.var(key)
                return usable[net]
            instance, _ = self.driver[net]
            cell, pins = self.instances[instance]
            entry = self.liberty.cells[cell]
            inputs = {pin: self.canonical(pin_net) for pin, pin_net in pins.items()
                      if entry["pins"].get(pin, {}).get("direction") == "input"}
            usable[net] = all([visit(pin_net) for pin_net in inputs.values()])
            if usable[net]:
                spec = entry["pins"][next(pin for pin, pin_net in pins.items()
                                          if self.canonical(pin_net) == net
                                          and entry["pins"].get(pin, {}).get("direction") == "output")]
                values[net] = evaluate(bdd, spec["function"], {pin: values[pin_net]
                                                               for pin, pin_net in inputs.items()})
            return usable[net]

        for net in list(self.driver):
            visit(net)
        groups = {}
        for net, value in values.items():
            if value > 1:
                groups.setdefault(value, []).append(net)
        return groups

    def fanout_endpoints(self, net):
        """Pins outside the logic that a net reaches through logic."""
        ports = {self.canonical(port): port for port in self.outputs}
        endpoints, seen, stack = set(), set(), [self.canonical(net)]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in ports:
                endpoints.add((None, ports[current]))
            for instance, pin in self.loads.get(current, []):
                if self.kind(instance) == "logic":
                    cell, pins = self.instances[instance]
                    for out_pin, out_net in pins.items():
                        if self.liberty.direction(cell, out_pin) == "output":
                            stack.append(self.canonical(out_net))
                else:
                    endpoints.add((instance, pin))
        return endpoints


# Layout

class Layout:
    """Component places and net pins of a DEF, with the port places."""

    def __init__(self, path):
        self.places, self.masters, self.ports = {}, {}, {}
        self.nets, self.pin_net, self.spare_nets = {}, {}, {}
        section, net, port = None, None, None
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    self.units = int(stripped.split()[3])
                elif re.match(r"(COMPONENTS|PINS|NETS) ", stripped):
                    section = stripped.split()[0]
                elif stripped.startswith("END "):
                    section = None
                elif section == "COMPONENTS" and stripped.startswith("- "):
                    match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", stripped)
                    if match:
                        name = match.group(1).replace("\\", "")
                        self.masters[name] = match.group(2)
                        self.places[name] = (int(match.group(3)), int(match.group(4)))
                elif section == "PINS":
                    if stripped.startswith("- "):
                        port = stripped.split()[1].replace("\\", "")
                    match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", stripped)
                    if match and port is not None:
                        self.ports[port] = (int(match.group(1)), int(match.group(2)))
                elif section == "NETS":
                    if stripped.startswith("- "):
                        net = stripped.split()[1].replace("\\", "")
                        self.nets[net] = []
                        stripped = stripped[2 + len(stripped.split()[1]):]
                    elif stripped.startswith("+") or stripped.startswith("NEW") or net is None:
                        if stripped.startswith("+"):
                            net = None
                        continue
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped.split("+")[0]):
                        instance = instance.replace("\\", "")
                        self.nets[net].append((instance, pin))
                        if instance != "PIN":
                            self.pin_net[(instance, pin)] = net
                        if instance.startswith("spare_"):
                            self.spare_nets.setdefault(instance, []).append(net)
        say(f"{path}: {len(self.places)} components, {len(self.nets)} nets")

    def spare_is_free(self, instance):
        """A spare is free while its inputs sit on its tie net and its output drives nothing."""
        tie = SPARE_NAME.match(instance).group(1) + "_low"
        return all(net == tie or len(self.nets[net]) == 1 for net in self.spare_nets.get(instance, []))

    def place(self, instance):
        if instance in self.places:
            return self.places[instance]
        if instance in self.ports:
            return self.ports[instance]
        raise PatchError(f"DEF has no place for {instance}")

    def net_points(self, net):
        return [self.ports[pin] if instance == "PIN" else self.place(instance)
                for instance, pin in self.nets[net]]

    def distance(self, first, second):
        return (abs(first[0] - second[0]) + abs(first[1] - second[1])) / self.units


def layout_drivers(layout, liberty):
    drivers = {}
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            if instance != "PIN" and liberty.direction(layout.masters.get(instance), pin) == "output":
                drivers[net] = (instance, pin)
    return drivers


def clock_leaf_nets(layout, liberty, drivers):
    """Nets that a tree buffer drives into flop clock pins, by the clock port above them.

    Only leaves reached from the port through buffers and an even number of inverters
    count, so that a leaf behind a clock gate is never taken.
    """
    flop_masters = {cell for cell, entry in liberty.cells.items()
                    if entry["sequential"] and "D" in entry["pins"]}

    def buffer_input(instance):
        entry = liberty.cells.get(layout.masters.get(instance))
        if entry is None or entry["sequential"]:
            return None
        inputs = [pin for pin, spec in entry["pins"].items() if spec["direction"] == "input"]
        outputs = [spec for spec in entry["pins"].values() if spec["direction"] == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        if outputs[0]["function"] == ("pin", inputs[0]):
            return inputs[0], False
        if outputs[0]["function"] == ("not", ("pin", inputs[0])):
            return inputs[0], True
        return None

    leaf_nets = {}
    for net, pins in layout.nets.items():
        sinks = [instance for instance, pin in pins if instance != "PIN"
                 and layout.masters.get(instance) in flop_masters and pin == "CLK"]
        if not sinks or net not in drivers or buffer_input(drivers[net][0]) is None:
            continue
        current, inverted = net, False
        for _ in range(64):
            ports = [pin for instance, pin in layout.nets[current] if instance == "PIN"]
            if ports:
                if not inverted:
                    leaf_nets.setdefault(ports[0], []).append(net)
                break
            step = buffer_input(drivers[current][0]) if current in drivers else None
            if step is None:
                break
            inverted ^= step[1]
            current = layout.pin_net.get((drivers[current][0], step[0]))
            if current is None:
                break
    return leaf_nets


# Mapping to the spare cells

def write_cone_module(path, netlist, d_net, leaves, leaf_names, variants, combine):
    """Write a cone as a module; each variant binds some leaf nets to constants."""
    cuts = {net: key for net, key in leaves.items() if key[0] == "cut"}
    order, _ = netlist.cone(d_net, cuts)
    lines = [f"module cone({', '.join(list(leaf_names.values()) + ['d'])});"]
    for name in leaf_names.values():
        lines.append(f"  input {name};")
    lines.append("  output d;")
    outputs = []
    for index, constants in enumerate(variants):
        names = {}
        for leaf_net, key in leaves.items():
            if leaf_net in constants:
                names[leaf_net] = f"1'b{constants[leaf_net]}"
            elif key[0] == "const":
                names[leaf_net] = f"1'b{key[1]}"
            elif key[0] == "cut" and key[2]:
                names[leaf_net] = f"~{leaf_names[leaf_net]}"
            else:
                names[leaf_net] = leaf_names[leaf_net]
        count = 0
        for instance in order:
            cell, pins = netlist.instances[instance]
            entry = netlist.liberty.cells[cell]
            inputs = {pin: names[netlist.canonical(net)] for pin, net in pins.items()
                      if entry["pins"].get(pin, {}).get("direction") == "input"}
            for pin, net in pins.items():
                spec = entry["pins"].get(pin)
                if spec and spec["direction"] == "output":
                    count += 1
                    wire = f"v{index}_{count}"
                    lines.append(f"  wire {wire};")
                    lines.append(f"  assign {wire} = {verilog_expression(spec['function'], inputs)};")
                    names[netlist.canonical(net)] = wire
        outputs.append(names[netlist.canonical(d_net)])
    lines.append(f"  assign d = {combine(outputs)};")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_term_module(path, leaf_names, local, term, combine):
    """Write the patch term of a changed register as a module."""
    names = list(leaf_names.values())
    lines = [f"module cone({', '.join(names + ['d'])});"]
    lines += [f"  input {name};" for name in names]
    lines.append("  output d;")
    body, result = local.verilog(term, "t")
    lines += body
    lines.append(f"  wire term = {result};")
    lines.append(f"  assign d = {combine};")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def map_cone(mapper, source, mapped, log):
    command = shlex.split(mapper) + [source, mapped]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(mapped):
        raise PatchError(f"mapping {source} failed (exit {result.returncode}), see {log}")


def read_mapped(path, liberty):
    netlist = Netlist(path, liberty)
    for instance, (cell, pins) in netlist.instances.items():
        if cell not in SPARE_KINDS:
            raise PatchError(f"{path}: {instance} is a {cell}, not a spare kind")
    return netlist


def register_clock(netlist, instance):
    net = netlist.canonical(netlist.instances[instance][1]["CLK"])
    driver = netlist.driver.get(net)
    if driver is None or driver[0] is not None:
        raise PatchError(f"{instance} has a clock from {driver}, not from a port")
    return driver[1]


# Check of a change list

def verify(path, new, old, layout, liberty, bdd, leaf_nets):
    """Apply a change list to the base netlist and compare each touched register with the new netlist."""
    leaf_clock = {net: clock for clock, nets in leaf_nets.items() for net in nets}
    instances = dict(old.instances)
    created, used, flops, touched = set(), set(), {}, set()
    with open(path) as handle:
        entries = list(enumerate(handle, 1))
    for number, text in entries:
        where = f"{path} line {number}"
        comment = text.split("#", 1)[1].strip() if "#" in text else ""
        fields = text.split("#", 1)[0].split()
        if not fields:
            continue
        if fields[0] != "spare":
            raise PatchError(f"{where}: {fields[0]} is not a spare connection")
        names = [field for field in fields[1:] if "=" not in field]
        spare, loads = names[0], names[1:]
        if not SPARE_NAME.match(spare) or spare not in instances:
            raise PatchError(f"{where}: {spare} is no spare cell of the base layout")
        if spare in used and SPARE_NAME.match(spare).group(2) != "flop":
            raise PatchError(f"{where}: {spare} is used twice")
        if not layout.spare_is_free(spare):
            raise PatchError(f"{where}: {spare} is in use in the base layout")
        used.add(spare)
        cell, pins = instances[spare]
        pins = dict(pins)
        output = None
        for field in fields[1:]:
            if "=" not in field:
                continue
            pin, net = field.split("=", 1)
            direction = liberty.direction(cell, pin)
            if direction == "input":
                if net not in layout.nets and net not in created:
                    raise PatchError(f"{where}: net {net} is used before a line makes it")
            elif direction == "output":
                if net in layout.nets or net in created:
                    raise PatchError(f"{where}: output net {net} exists already")
                created.add(net)
                output = net
            else:
                raise PatchError(f"{where}: {cell} has no pin {pin}")
            pins[pin] = net
        instances[spare] = (cell, pins)
        for load in loads:
            instance, pin = load.rsplit("/", 1)
            if output is None or instance not in instances or liberty.direction(instances[instance][0], pin) != "input":
                raise PatchError(f"{where}: {load} is no input pin that this line can take")
            load_cell, load_pins = instances[instance]
            instances[instance] = (load_cell, {**load_pins, pin: output})
            if not SPARE_NAME.match(instance):
                touched.add(REGISTER_SUFFIX.sub("", instance))
        if SPARE_NAME.match(spare).group(2) == "flop":
            if comment not in new.registers or comment in old.registers:
                raise PatchError(f"{where}: the comment names no new register: {comment or 'none'}")
            flops.setdefault(comment, spare)

    # Take each spare flop as its register
    added = sorted(set(new.registers) - set(old.registers))
    for name in added:
        if name not in flops:
            raise PatchError(f"{path}: no spare flop holds {name}")
        spare = flops[name]
        cell, pins = instances.pop(spare)
        tie = SPARE_NAME.match(spare).group(1) + "_low"
        if pins.get("SE") != tie or pins.get("SI") != tie:
            raise PatchError(f"{path}: {spare} has SE or SI off its tie net")
        clock = register_clock(new, new.registers[name])
        if leaf_clock.get(pins.get("CLK")) != clock:
            raise PatchError(f"{path}: {spare} is clocked by {pins.get('CLK')}, not by a leaf net of {clock}")
        instances[new.registers[name]] = (cell, pins)
    patched = Netlist(f"{path} on {old.path}", liberty, base=old, instances=instances)

    # Compare the next-state functions
    for name in added + sorted(touched):
        new_function = new.function(bdd, new.instances[new.registers[name]][1]["D"])
        patched_function = patched.function(bdd, patched.instances[patched.registers[name]][1]["D"])
        if new_function != patched_function:
            example = bdd.example(bdd.XOR(new_function, patched_function))
            raise PatchError(f"{path}: {name} differs from the new netlist once patched, for example at "
                             f"{example or 'every input'}")
    say(f"{path}: {len(used)} spares, the patched base netlist equals the new one at "
        f"{len(added)} new and {len(touched)} changed registers")
    return added, sorted(touched)


# Main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--old", required=True, help="netlist of the base layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the base layout")
    parser.add_argument("--liberty", required=True, help="list of the Liberty files of the synthesis")
    parser.add_argument("--work", help="folder for the cones and their mapping")
    parser.add_argument("--mapper", default="sh tools/map_cone.sh", help="command that maps a cone")
    parser.add_argument("--out", help="change list to write")
    parser.add_argument("--verify", metavar="LIST", help="only check an existing change list")
    options = parser.parse_args()
    if not options.verify and not (options.work and options.out):
        parser.error("--work and --out are needed unless --verify is given")

    # Read the views
    with open(options.liberty) as handle:
        liberty = Liberty([line.strip() for line in handle if line.strip()])
    new = Netlist(options.new, liberty)
    old = Netlist(options.old, liberty)
    layout = Layout(options.def_file)
    bdd = Bdd()
    drivers = layout_drivers(layout, liberty)
    leaf_nets = clock_leaf_nets(layout, liberty, drivers)
    say("clock leaf nets " + ", ".join(f"{clock} {len(nets)}" for clock, nets in sorted(leaf_nets.items())))
    if options.verify:
        verify(options.verify, new, old, layout, liberty, bdd, leaf_nets)
        return
    os.makedirs(options.work, exist_ok=True)

    # Find the new registers
    added = sorted(set(new.registers) - set(old.registers))
    removed = sorted(set(old.registers) - set(new.registers))
    if removed:
        raise PatchError(f"registers of the base layout missing from the new netlist: {', '.join(removed)}")
    if not added:
        raise PatchError("the new netlist adds no register")
    for name in added:
        say(f"new register {name}")
    added_keys = {}
    for name in added:
        instance = new.registers[name]
        for pin, net in new.instances[instance][1].items():
            if new.liberty.direction(new.instances[instance][0], pin) == "output":
                added_keys[("reg", name, pin)] = new.canonical(net)

    # Find the existing registers that read a new one
    changed = {}
    for key, net in added_keys.items():
        for instance, pin in new.fanout_endpoints(net):
            if instance is not None and new.kind(instance) == "register" and pin == "D":
                name = REGISTER_SUFFIX.sub("", instance)
                if name not in added:
                    changed.setdefault(name, set()).add(key)
            else:
                target = f"port {pin}" if instance is None else f"{instance}/{pin}"
                raise PatchError(f"{key[1]} reaches {target}, which a spare patch cannot change")
    for name in sorted(changed):
        d_net = new.instances[new.registers[name]][1]["D"]
        support = bdd.support(new.function(bdd, d_net))
        changed[name] = sorted(changed[name] & support)
        if not changed[name]:
            say(f"{name} reaches a new register through logic only, its function does not read it")
            del changed[name]
        else:
            say(f"changed register {name} reads {', '.join(key[1] for key in changed[name])}")

    # Find the nets of the base netlist that the patch can reuse
    # A net of the base netlist whose function over the same leaves equals a net of a cone
    # stands in for that net, so that the patch rebuilds only what the base layout lacks.
    leaf_keys = set()
    for name in added + sorted(changed):
        _, leaves = new.cone(new.instances[new.registers[name]][1]["D"])
        leaf_keys.update(key for key in leaves.values() if key[0] in ("reg", "port", "macro"))
    leaf_keys -= set(added_keys)
    groups = {}
    for value, nets in old.equal_nets(bdd, leaf_keys).items():
        for net in nets:
            instance, pin = old.driver[net]
            found = (net if net in layout.nets else None) if instance is None \
                else layout.pin_net.get((instance, pin))
            if found != net:
                raise PatchError(f"net {net} of the base netlist is {found or 'missing'} in the DEF")
        inner = [net for net in nets if net not in old.inputs]
        groups[value] = inner or nets
    say(f"{sum(len(nets) for nets in groups.values())} nets of the base netlist over the "
        f"{len(leaf_keys)} leaves of the cones, {len(groups)} functions")

    def find_cuts(d_net, values):
        """Cone nets that a base net stands in for, as {net: (cut, function, inverted)}."""
        cuts, seen, stack = {}, set(), [new.canonical(d_net)]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            value = values[net]
            if value in groups:
                cuts[net] = ("cut", value, False)
                continue
            if value > 1 and bdd.NOT(value) in groups:
                cuts[net] = ("cut", bdd.NOT(value), True)
                continue
            if new.leaf_key(net) is not None:
                continue
            instance = new.driver[net][0]
            cell, pins = new.instances[instance]
            stack.extend(new.canonical(pin_net) for pin, pin_net in pins.items()
                         if liberty.direction(cell, pin) == "input")
        return cuts

    # Extract and map each cone
    patches = []
    for name in added + sorted(changed):
        is_new = name in added
        instance = new.registers[name]
        d_net = new.canonical(new.instances[instance][1]["D"])
        values = new.functions(bdd, d_net)
        d_new = values[d_net]
        cuts = find_cuts(d_net, values)
        order, leaves = new.cone(d_net, cuts)
        tag = re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")
        leaf_names = {}
        for index, leaf_net in enumerate(sorted(n for n, k in leaves.items() if k[0] != "const")):
            leaf_names[leaf_net] = f"in_{index}"
        say(f"{name}: cone of {len(order)} cells over {len(leaf_names)} inputs, "
            f"{len(cuts)} of them nets of the base netlist")
        source = os.path.join(options.work, f"{tag}.v")
        old_variable = None
        if is_new:
            write_cone_module(source, new, d_net, leaves, leaf_names, [{}], lambda outputs: outputs[0])
            target = d_new
            form = "whole"
        else:
            # Check that the old function is kept with the new register at 0
            old_instance = old.registers[name]
            old_d_net = old.canonical(old.instances[old_instance][1]["D"])
            d_old = old.function(bdd, old_d_net)
            keys = changed[name]
            if len(keys) != 1:
                raise PatchError(f"{name} reads {len(keys)} new registers, only one is handled")
            key = keys[0]
            # Hold the new register at 0, which is QN high
            zero = 1 if key[2] == "QN" else 0
            low, high = bdd.restrict(d_new, key, zero), bdd.restrict(d_new, key, 1 - zero)
            if low != d_old:
                example = bdd.example(bdd.XOR(low, d_old))
                raise PatchError(f"{name}: the new function with {key[1]} at 0 differs from the base "
                                 f"layout's, for example at {example or 'every input'}")
            say(f"{name}: the new function with {key[1]} at 0 equals the base layout's")
            m_net = next(n for n, k in leaves.items() if k == key)
            leaf_names[old_d_net + "#old"] = "old_d"
            old_variable = bdd.var(("old_d", name))
            m = bdd.NOT(bdd.var(key)) if zero else bdd.var(key)
            m_text = f"~{leaf_names[m_net]}" if zero else leaf_names[m_net]
            # Take the term over the cone inputs
            # Where the old D is 1 (or 0, for the AND form) the term is free, so
            # it is reduced on the other points alone.
            local = Bdd()
            local_bindings = {}
            for net, leaf in leaves.items():
                if leaf[0] != "const" and leaf != key:
                    value = local.var(leaf_names[net])
                    local_bindings[leaf] = local.NOT(value) if leaf[0] == "cut" and leaf[2] else value
            cut_map = {net: leaf for net, leaf in leaves.items() if leaf[0] == "cut"}
            local_low = new.functions(local, d_net, {**local_bindings, key: zero}, cut_map)[d_net]
            local_high = new.functions(local, d_net, {**local_bindings, key: 1 - zero}, cut_map)[d_net]
            if local.AND(local_low, local.NOT(local_high)) == 0:
                form = "or"
                term = local.care(local_high, local.NOT(local_low))
            elif local.AND(local_high, local.NOT(local_low)) == 0:
                form = "and"
                term = local.care(local.NOT(local_high), local_low)
            else:
                form = "mux"
                term = local_high
            values_main = {leaf_names[net]: (leaf[1] if leaf[0] == "cut" else bdd.var(leaf))
                           for net, leaf in leaves.items() if leaf_names.get(net) in local.index}
            term_main = local.translate(term, bdd, values_main)
            if form == "or":
                target = bdd.OR(old_variable, bdd.AND(m, term_main))
                combine = f"old_d | ({m_text} & term)"
            elif form == "and":
                target = bdd.AND(old_variable, bdd.NOT(bdd.AND(m, term_main)))
                combine = f"old_d & ~({m_text} & term)"
            else:
                target = bdd.ite(m, term_main, old_variable)
                combine = f"{m_text} ? term : old_d"
            write_term_module(source, leaf_names, local, term, combine)
            say(f"{name}: patched as the old D {form} a term of {local.size(term)} nodes over "
                f"{len(local.support(term))} inputs")

        # Map the cone and check it
        mapped_path = os.path.join(options.work, f"{tag}_mapped.v")
        map_cone(options.mapper, source, mapped_path, os.path.join(options.work, f"{tag}_map.log"))
        mapped = read_mapped(mapped_path, liberty)
        port_keys, bindings = {}, {}
        for leaf_net, port in leaf_names.items():
            key = ("old_d", name) if port == "old_d" else leaves[leaf_net]
            port_keys[port] = key
            if port == "old_d":
                bindings[("port", port)] = old_variable
            elif key[0] == "cut":
                bindings[("port", port)] = key[1]
            else:
                bindings[("port", port)] = bdd.var(key)
        result = mapped.function(bdd, "d", bindings)
        if result != target:
            example = bdd.example(bdd.XOR(result, target))
            raise PatchError(f"{name}: the mapped cone differs from the extracted one, for example at "
                             f"{example or 'every input'}")
        say(f"{name}: mapped cone of {len(mapped.instances)} cells equals the extracted one")
        patches.append({"name": name, "new": is_new, "mapped": mapped, "port_keys": port_keys,
                        "tag": tag, "instance": instance,
                        "old_d_net": None if is_new else old_d_net})

    # Find the free spares
    free = {kind: [] for kind in KIND_ORDER}
    for instance in layout.masters:
        match = SPARE_NAME.match(instance)
        if match and layout.spare_is_free(instance):
            free[match.group(2)].append(instance)
    total = {kind: len(instances) for kind, instances in free.items()}
    say("free spares " + ", ".join(f"{kind} {total[kind]}" for kind in KIND_ORDER))

    # Measure a connection to existing nets
    # Each source is a list of candidate nets with their pins. The nearest pin of
    # any candidate decides both the length and the net taken.
    point_cache = {}

    def net_points(net):
        if net not in point_cache:
            point_cache[net] = layout.net_points(net)
        return point_cache[net]

    def existing(key, patch):
        if key[0] == "old_d":
            return [patch["old_d_net"]]
        if key[0] == "cut":
            return groups[key[1]]
        raise PatchError(f"{patch['name']}: input {key} has no net in the base layout")

    def reach(point, nets):
        return min((layout.distance(point, spot), net) for net in nets for spot in net_points(net))

    flop_of, qn_net = {}, {}
    for patch in patches:
        if patch["new"]:
            qn_net[patch["name"]] = f"eco_{patch['tag']}_qn"

    def source_reach(patch, key, point):
        """Length to a cone input from a point, and the net to connect."""
        if key[0] == "reg" and key[1] in added:
            if key[1] in flop_of:
                return layout.distance(point, layout.place(flop_of[key[1]])), qn_net[key[1]]
            return 0.0, qn_net[key[1]]
        return reach(point, existing(key, patch))

    # Place the new registers on spare flops
    # Each takes the free flop nearest its inputs, its loads and a leaf net of
    # its clock, twice over, so that registers that feed each other settle.
    clock_points = {clock: [(spot, net) for net in nets for spot in net_points(net)]
                    for clock, nets in leaf_nets.items()}

    def flop_cost(patch, spare):
        point = layout.place(spare)
        cost = sum(source_reach(patch, key, point)[0] for key in patch["port_keys"].values()
                   if key[0] != "reg" or key[1] in flop_of)
        for other in patches:
            if other is not patch and any(key[0] == "reg" and key[1] == patch["name"]
                                          for key in other["port_keys"].values()):
                if not other["new"]:
                    cost += layout.distance(point, layout.place(old.registers[other["name"]]))
                elif other["name"] in flop_of:
                    cost += layout.distance(point, layout.place(flop_of[other["name"]]))
        clock = register_clock(new, patch["instance"])
        if clock not in clock_points:
            raise PatchError(f"no clock leaf net of {clock} in the DEF")
        return cost + min(layout.distance(point, spot) for spot, _ in clock_points[clock])

    for _ in range(2):
        for patch in patches:
            if not patch["new"]:
                continue
            if patch["name"] in flop_of:
                free["flop"].append(flop_of.pop(patch["name"]))
            if not free["flop"]:
                raise PatchError("no free spare flop left")
            best = min(free["flop"], key=lambda spare: flop_cost(patch, spare))
            free["flop"].remove(best)
            flop_of[patch["name"]] = best

    # Connect the flops
    lines, wires = [], []
    for patch in patches:
        name = patch["name"]
        if patch["new"]:
            flop = flop_of[name]
            place = layout.place(flop)
            clock = register_clock(new, patch["instance"])
            length, leaf = min((layout.distance(place, spot), net) for spot, net in clock_points[clock])
            lines.append(("# Spare flops of the new registers" if not lines else None,
                          f"spare {flop} CLK={leaf} QN={qn_net[name]}  # {name}"))
            wires.append((length, f"{flop}/CLK to {leaf}"))
            patch["load"] = (f"{flop}/D", place)
        else:
            old_instance = old.registers[name]
            patch["load"] = (f"{old_instance}/D", layout.place(old_instance))

    # Place the gates, inputs first
    # A gate takes the free spare of its kind with the least sum of squared
    # lengths to its inputs and, for the last gate, to its load, so that long
    # wires cost more than several short ones. Passes over every gate then
    # move it, with its loads known, while that lowers its sum.
    gates = []
    for patch in patches:
        mapped = patch["mapped"]
        d_net = mapped.canonical("d")
        order, _ = mapped.cone("d")
        patch["gates"] = []
        index_of = {}
        for gate in order:
            cell, pins = mapped.instances[gate]
            output_pin = next(p for p in pins if liberty.direction(cell, p) == "output")
            record = {"patch": patch, "cell": cell, "kind": SPARE_KINDS[cell], "output_pin": output_pin,
                      "inputs": {}, "loads": [], "final": mapped.canonical(pins[output_pin]) == d_net}
            for pin in sorted(p for p in pins if p != output_pin):
                net = mapped.canonical(pins[pin])
                if net in index_of:
                    record["inputs"][pin] = ("gate", index_of[net])
                    gates[index_of[net]]["loads"].append(len(gates))
                else:
                    record["inputs"][pin] = ("source", patch["port_keys"][mapped.driver[net][1]])
            index_of[mapped.canonical(pins[output_pin])] = len(gates)
            patch["gates"].append(len(gates))
            gates.append(record)
        if not order:
            patch["wire"] = patch["port_keys"][mapped.driver[d_net][1]]

    def input_reach(record, source, point):
        if source[0] == "gate":
            return layout.distance(point, layout.place(gates[source[1]]["spare"])), source[1]
        return source_reach(record["patch"], source[1], point)

    def gate_cost(record, spare, with_loads):
        point = layout.place(spare)
        total = 0.0
        for source in record["inputs"].values():
            weight = EXISTING_WEIGHT if source[0] == "source" and not (
                source[1][0] == "reg" and source[1][1] in added) else 1.0
            total += weight * input_reach(record, source, point)[0] ** 2
        if record["final"]:
            total += layout.distance(point, record["patch"]["load"][1]) ** 2
        if with_loads:
            total += sum(layout.distance(point, layout.place(gates[load]["spare"])) ** 2
                         for load in record["loads"])
        return total

    used = {kind: 0 for kind in KIND_ORDER}
    used["flop"] = len(flop_of)
    for record in gates:
        kind = record["kind"]
        if not free[kind]:
            raise PatchError(f"no free spare {kind} left")
        record["spare"] = min(free[kind], key=lambda spare: gate_cost(record, spare, False))
        free[kind].remove(record["spare"])
        used[kind] += 1
    for _ in range(6):
        moved = 0
        for record in gates:
            kind = record["kind"]
            best = min(free[kind], key=lambda spare: gate_cost(record, spare, True))
            if gate_cost(record, best, True) < gate_cost(record, record["spare"], True):
                free[kind].remove(best)
                free[kind].append(record["spare"])
                record["spare"] = best
                moved += 1
        if moved == 0:
            break

    # Buffer long taps on existing nets
    # A long wire from an existing net to a spare gate adds its load to a net
    # that was closed without it. A spare buffer beside the net takes the tap
    # where it is much nearer than the gate, and drives the long wire itself.
    buffers = {}
    for record in gates:
        record["buffers"] = {}
        point = layout.place(record["spare"])
        for pin, source in record["inputs"].items():
            if source[0] != "source" or (source[1][0] == "reg" and source[1][1] in added):
                continue
            length, net = input_reach(record, source, point)
            if length <= BUFFER_REACH:
                continue
            if net not in buffers:
                if not free["buf"]:
                    continue
                buffer = min(free["buf"], key=lambda spare: reach(layout.place(spare), [net])[0])
                if reach(layout.place(buffer), [net])[0] > length / 2:
                    continue
                free["buf"].remove(buffer)
                used["buf"] += 1
                buffers[net] = {"spare": buffer, "net": f"eco_{record['patch']['tag']}_b{len(buffers) + 1}",
                                "written": False}
            record["buffers"][pin] = buffers[net]
    say(f"{len(buffers)} spare buffers on existing nets")

    # Write the lines of each cone
    for patch in patches:
        name = patch["name"]
        load_pin, load_place = patch["load"]
        if not patch["gates"]:
            length, net = source_reach(patch, patch["wire"], load_place)
            lines.append((f"# D of {name}", f"spare {load_pin.split('/')[0]} D={net}"))
            wires.append((length, f"{load_pin} to {net}"))
            continue
        first = True
        for count, index in enumerate(patch["gates"], 1):
            record = gates[index]
            spare = record["spare"]
            place = layout.place(spare)
            record["net"] = f"eco_{patch['tag']}_n{count}"
            fields = []
            for pin, source in record["inputs"].items():
                length, net = input_reach(record, source, place)
                if source[0] == "gate":
                    net = gates[net]["net"]
                buffer = record["buffers"].get(pin)
                if buffer:
                    buffer_place = layout.place(buffer["spare"])
                    if not buffer["written"]:
                        tap = reach(buffer_place, [net])[0]
                        lines.append((f"# D of {name}" if first else None,
                                      f"spare {buffer['spare']} A={net} Y={buffer['net']}"))
                        wires.append((tap, f"{net} to {buffer['spare']}/A"))
                        buffer["written"] = True
                        first = False
                    length, net = layout.distance(buffer_place, place), buffer["net"]
                fields.append(f"{pin}={net}")
                wires.append((length, f"{net} to {spare}/{pin}"))
            fields.append(f"{record['output_pin']}={record['net']}")
            if record["final"]:
                fields.append(load_pin)
                wires.append((layout.distance(place, load_place), f"{record['net']} to {load_pin}"))
            lines.append((f"# D of {name}" if first else None, f"spare {spare} " + " ".join(fields)))
            first = False


    # Write the change list, and keep it only once it is checked
    written = options.out + ".new"
    with open(written, "w") as handle:
        handle.write("# Metal-only change of release 1.1 on spare cells\n#\n")
        handle.write("# Generated by scripts/eco_patch.py from the synthesized netlist of the new RTL\n")
        handle.write("# and the netlist and DEF of the base layout. It holds spare connections only,\n")
        handle.write("# and each spare flop names its register in a comment that the script reads\n")
        handle.write("# back when it checks the list. Do not edit it by hand; write it\n")
        build = os.path.dirname(os.path.dirname(options.new))
        handle.write(f"# again, after make synth BUILD={build}, with:\n#\n")
        words = [shlex.quote(word) for word in sys.argv[1:]]
        handle.write(f"#   python3 {sys.argv[0]} \\\n")
        pairs = [" ".join(words[index:index + 2]) for index in range(0, len(words), 2)]
        handle.write(" \\\n".join(f"#       {pair}" for pair in pairs) + "\n")
        handle.write("#\n# The format is given in the header of flow/eco_changes.txt.\n")
        for comment, line in lines:
            if comment:
                handle.write(f"\n{comment}\n")
            handle.write(line + "\n")
    try:
        verify(written, new, old, layout, liberty, bdd, leaf_nets)
    except PatchError:
        os.remove(written)
        raise
    os.replace(written, options.out)
    say(f"wrote {len(lines)} lines to {options.out}")

    # Print the summary
    say("registers added: " + ", ".join(f"{name} on {flop_of[name]}" for name in added))
    say("registers changed: " + ", ".join(sorted(changed)))
    for kind in KIND_ORDER:
        say(f"spare {kind:5s} used {used[kind]:3d}, left {len(free[kind]):3d} of {total[kind]}")
    wires.sort(reverse=True)
    say(f"longest estimated wire {wires[0][0]:.1f} um, {wires[0][1]}")
    for length, text in wires[1:8]:
        say(f"  then {length:.1f} um, {text}")
    say(f"{len(wires)} connections, {sum(length for length, _ in wires):.0f} um in all")


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"eco_patch: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
