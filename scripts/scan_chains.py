#!/usr/bin/env python3
"""Scan chain tracer."""

import argparse
import re
import sys
from collections import defaultdict

CHAIN_COUNT = 16
RING_CHAINS = (14, 15)
PASS_THROUGH = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDFH")
SPARE = re.compile(r"^spare_")


def parse_netlist(path):
    """Return the instances and the assigns of the top module."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = []
    aliases = {}
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if statement.startswith("assign "):
            left, right = statement[len("assign "):].split("=", 1)
            aliases[left.strip()] = right.strip()
            continue
        match = re.match(r"^([A-Za-z_][\w]*) (\\\S+|[A-Za-z_][\w$\[\].]*) \((.*)\)$", statement)
        if not match or match.group(1) in ("module", "input", "output", "wire"):
            continue
        cell, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*((?:\\\S+|[^()\s]+))\s*\)", body):
            pins[pin] = net
        instances.append((cell, name, pins))
    return instances, aliases


def build_loads(instances):
    """Map each net to the instance pins that read it."""
    loads = defaultdict(list)
    for index, (cell, _, pins) in enumerate(instances):
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"):
                continue
            loads[net].append((index, pin))
    return loads


def build_drivers(instances):
    """Map each net to the instance that drives it through Y or GCLK."""
    drivers = {}
    for index, (_, _, pins) in enumerate(instances):
        for pin in ("Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = index
    return drivers


def clock_root(net, instances, drivers):
    """Follow a clock net back through buffers, inverters and clock gates to its port."""
    for _ in range(64):
        if net not in drivers:
            return net
        _, _, pins = instances[drivers[net]]
        net = pins.get("CLK", pins.get("A"))
        if net is None:
            return "?"
    return "?"


def next_stage(net, instances, loads, out_net, visited):
    """Follow buffers and inverters from a net to a scan input or to the chain output.

    Returns a list of (kind, instance index, inversions) for every end found.
    """
    ends = []
    queue = [(net, 0)]
    while queue:
        current, inversions = queue.pop()
        if current in visited:
            continue
        visited.add(current)
        if current == out_net:
            ends.append(("out", None, inversions))
        for index, pin in loads.get(current, []):
            cell, _, pins = instances[index]
            if SCAN_FLOP.match(cell) and pin == "SI":
                if SPARE.match(instances[index][1]):
                    raise ValueError(f"spare flop {instances[index][1]} sits on a chain")
                ends.append(("flop", index, inversions))
            elif PASS_THROUGH.match(cell) and pin == "A" and "Y" in pins:
                queue.append((pins["Y"], inversions))
            elif INVERTER.match(cell) and pin == "A" and "Y" in pins:
                queue.append((pins["Y"], inversions + 1))
    return ends


def trace_chain(index, instances, loads, aliases):
    """Return the flops of one chain and the inversions between them."""
    out_net = aliases.get(f"scan_out[{index}]", f"scan_out[{index}]")
    net = f"scan_in[{index}]"
    flops = []
    buffer_inversions = 0
    seen = set()
    while True:
        ends = next_stage(net, instances, loads, out_net, set())
        flop_ends = [end for end in ends if end[0] == "flop"]
        out_ends = [end for end in ends if end[0] == "out"]
        if len(flop_ends) + len(out_ends) != 1:
            found = [instances[end[1]][1] if end[1] is not None else out_net for end in ends]
            raise ValueError(f"chain {index}: {len(ends)} ends after {len(flops)} flops from {net}: {found[:4]}")
        kind, flop, inversions = (flop_ends + out_ends)[0]
        buffer_inversions += inversions
        if kind == "out":
            return flops, buffer_inversions
        if flop in seen:
            raise ValueError(f"chain {index}: loop at {instances[flop][1]}")
        seen.add(flop)
        cell, name, pins = instances[flop]
        flops.append((name, pins.get("CLK", "")))
        net = pins["QN"]


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--include", help="write the chain table for the testbench here")
    args = parser.parse_args()

    instances, aliases = parse_netlist(args.netlist)
    loads = build_loads(instances)
    drivers = build_drivers(instances)
    flop_count = sum(1 for cell, name, _ in instances if SCAN_FLOP.match(cell) and not SPARE.match(name))
    spare_count = sum(1 for cell, name, _ in instances if SCAN_FLOP.match(cell) and SPARE.match(name))
    print(f"scan_chains: {len(instances)} instances, {flop_count} scan flops and {spare_count} spare flops in {args.netlist}")

    # Trace every chain from its input port
    lengths = []
    inverts = []
    failed = False
    total = 0
    for index in range(CHAIN_COUNT):
        try:
            flops, buffer_inversions = trace_chain(index, instances, loads, aliases)
        except ValueError as error:
            print(f"scan_chains: {error}")
            lengths.append(0)
            inverts.append(0)
            failed = True
            continue
        # Every SDFH flop inverts, as does each inverter between flops
        invert = (len(flops) + buffer_inversions) % 2
        roots = sorted({clock_root(clock, instances, drivers) for _, clock in flops})
        clock = roots[0] if len(roots) == 1 else "+".join(roots)
        expected = "ring_clk" if index in RING_CHAINS else "clk"
        if clock != expected:
            print(f"scan_chains: chain {index} is clocked by {clock}, not {expected}")
            failed = True
        print(f"scan_chains: chain {index:2d} on {clock:8s} {len(flops):5d} flops, "
              f"{buffer_inversions} inverters, output {'inverted' if invert else 'true'}")
        lengths.append(len(flops))
        inverts.append(invert)
        total += len(flops)

    print(f"scan_chains: {total} of {flop_count} scan flops on chains")
    if total != flop_count:
        failed = True

    if args.include:
        with open(args.include, "w") as handle:
            handle.write("// Scan chains traced from the netlist\n\n")
            handle.write("localparam int CHAIN_LENGTH [16] = '{%s};\n" % ", ".join(str(n) for n in lengths))
            handle.write("localparam bit CHAIN_INVERTS [16] = '{%s};\n" % ", ".join(f"1'b{n}" for n in inverts))

    if failed:
        print("scan_chains: FAIL")
        return 1
    print("scan_chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
