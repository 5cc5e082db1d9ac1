#!/usr/bin/env python3
"""Hand-off netlist check against the final DEF: instances, masters and connectivity."""

import argparse
import re
import sys
from collections import Counter

SUPPLY_USES = ("POWER", "GROUND")


def unescape(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_def(path):
    """Returns {instance: master} and {net: set of (instance or PIN, pin)} of the signal nets."""
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if statement[0] != "-":
                raise ValueError(f"{path}: unparsed {section} statement {' '.join(statement[:6])}")
            name = unescape(statement[1])
            if section == "COMPONENTS":
                components[name] = statement[2]
            else:
                text = " ".join(statement)
                head = text.split(" + ", 1)[0]
                use = re.search(r"\+ USE (\S+)", text)
                if not (use and use.group(1) in SUPPLY_USES):
                    nets[name] = {(unescape(owner), pin) for owner, pin in re.findall(r"\( (\S+) (\S+) \)", head)}
            statement = []
    if not components or not nets:
        raise ValueError(f"{path}: no COMPONENTS or NETS read")
    return components, nets


def read_verilog(path):
    """Returns the module's ports, {instance: master}, {net: set of (instance, pin)} and the assigns."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\b", text)
    if len(modules) != 1:
        raise ValueError(f"{path}: {len(modules)} modules, expected one")
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    ports = set()
    instances = {}
    nets = {}
    assigns = []
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout", "wire"):
            match = re.match(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement)
            names = [unescape(name) for name in re.findall(r"\\\S+\s|[^\s,]+", match.group(4))]
            if keyword != "wire":
                for name in names:
                    if match.group(2) is not None:
                        high, low = int(match.group(2)), int(match.group(3))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports.add(f"{name}[{bit}]")
                    else:
                        ports.add(name)
            continue
        if keyword == "assign":
            match = re.match(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", statement + " ")
            if not match:
                raise ValueError(f"{path}: unparsed assign {statement[:80]}")
            if not re.match(r"\d+'[bh]", match.group(2)):
                assigns.append((unescape(match.group(1)), unescape(match.group(2))))
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement)
        if not match:
            raise ValueError(f"{path}: unparsed statement {statement[:80]}")
        master, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
        if name in instances:
            raise ValueError(f"{path}: instance {name} twice")
        instances[name] = master
        # A bus pin is joined to a concatenation, most significant bit first
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)", connections):
            if net.startswith("{"):
                bits = re.findall(r"\\\S+\s|[^\s{},]+", net)
                pairs = [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
            else:
                pairs = [(pin, net)]
            for pin_name, bit in pairs:
                bit = unescape(bit)
                if bit and not re.match(r"\d+'[bh]", bit):
                    nets.setdefault(bit, set()).add((name, pin_name))
    return ports, instances, nets, assigns


def groups(ports, nets, assigns):
    """Returns the connected pin sets of the netlist, ports as (PIN, name), joining nets that are assigned."""
    parent = {}

    def find(name):
        parent.setdefault(name, name)
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for left, right in assigns:
        parent[find(left)] = find(right)
    members = {}
    for net, pins in nets.items():
        members.setdefault(find(net), set()).update(pins)
    for port in ports:
        members.setdefault(find(port), set()).add(("PIN", port))
    return {frozenset(pins) for pins in members.values() if len(pins) > 1}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True, help="netlist without physical-only cells")
    parser.add_argument("--physical", required=True, help="netlist with every cell")
    options = parser.parse_args()
    tag = "check_netlist"

    try:
        components, def_nets = read_def(options.def_path)
        ports, instances, nets, assigns = read_verilog(options.netlist)
        physical_ports, physical_instances, physical_nets, physical_assigns = read_verilog(options.physical)
    except (OSError, ValueError) as error:
        print(f"{tag}: FAIL, {error}")
        return 1

    failures = []

    # Physical-only cells are those that no signal net of the DEF reaches
    connected = {owner for pins in def_nets.values() for owner, _ in pins}
    physical_only = {name for name in components if name not in connected}
    physical_masters = Counter(components[name] for name in physical_only)
    print(f"{tag}: {len(components)} DEF components, {len(physical_only)} without signal pins: "
          + ", ".join(f"{master} {count}" for master, count in sorted(physical_masters.items())))

    # Instances and masters
    for label, netlist, expected in (("netlist", instances, {name: master for name, master in components.items()
                                                             if name not in physical_only}),
                                     ("physical netlist", physical_instances, components)):
        missing = sorted(set(expected) - set(netlist))
        extra = sorted(set(netlist) - set(expected))
        swapped = sorted(name for name in set(expected) & set(netlist) if expected[name] != netlist[name])
        print(f"{tag}: {label}: {len(netlist)} instances, {len(expected)} expected, {len(missing)} missing, "
              f"{len(extra)} extra, {len(swapped)} with another master")
        failures += [f"{label}: {name} missing" for name in missing[:10]]
        failures += [f"{label}: {name} not in the DEF" for name in extra[:10]]
        failures += [f"{label}: {name} is {netlist[name]}, {expected[name]} in the DEF" for name in swapped[:10]]
        if missing or extra or swapped:
            failures.append(f"{label}: {len(missing)} missing, {len(extra)} extra, {len(swapped)} other masters")

    # Connectivity
    def_ports = {pin for pins in def_nets.values() for owner, pin in pins if owner == "PIN"}
    if def_ports != {port for port in ports}:
        failures.append(f"ports differ: {sorted(def_ports ^ ports)[:10]}")
    expected = {frozenset(pins) for pins in def_nets.values() if len(pins) > 1}
    for label, netlist_ports, netlist_nets, netlist_assigns in (
            ("netlist", ports, nets, assigns),
            ("physical netlist", physical_ports, physical_nets, physical_assigns)):
        found = groups(netlist_ports, netlist_nets, netlist_assigns)
        missing = expected - found
        extra = found - expected
        print(f"{tag}: {label}: {len(found)} connected nets, {len(expected)} in the DEF, "
              f"{len(missing)} DEF nets not matched, {len(extra)} netlist nets not matched")
        for pins in sorted(missing, key=lambda item: sorted(item))[:5]:
            failures.append(f"{label}: DEF net {sorted(pins)[:4]} is joined otherwise")
        if missing or extra:
            failures.append(f"{label}: connectivity differs from the DEF")

    for failure in failures[:40]:
        print(f"{tag}: {failure}")
    if failures:
        print(f"{tag}: FAIL, {len(failures)} faults")
        return 1
    print(f"{tag}: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
