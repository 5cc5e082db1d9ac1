#!/usr/bin/env python3
# Clock trunk layers

import argparse
import glob
import os
import re
import sys

TREE_CELL = re.compile(r"^(BUF|INV|CKINV|HB|ICG)")
OUTPUT_PINS = ("Y", "GCLK")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_via_layers(paths):
    vias = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "VIA":
                    name = words[1]
                    vias[name] = set()
                elif name and len(words) >= 2 and words[0] == "LAYER" and re.match(r"^M\d+$", words[1]):
                    vias[name].add(words[1])
                elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
    return vias


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in re.split(r"(?m)^\s*-\s", match.group(1)) if s.strip()]


def main():
    parser = argparse.ArgumentParser(description="Check that clock trunk nets lie on the trunk layers in a routed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--clocks", default="clk,ring_clk")
    parser.add_argument("--layers", default="M6,M7")
    parser.add_argument("--reach", type=float, default=1.5, help="pin access reach around a pin's cell, in um")
    args = parser.parse_args()
    trunk_layers = set(args.layers.split(","))

    lefs = glob.glob(os.path.join(args.platform, "lef", "*.lef"))
    sizes = read_lef_sizes(lefs)
    vias = read_via_layers([os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef")])
    print(f"check_trunk_layers: reading {args.def_file}")
    with open(args.def_file) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # Generated vias and their metal layers
    for item in statements(text, "VIAS"):
        name = item.split()[0]
        vias[name] = set(re.findall(r"\b(M\d+)\b", item))

    # Cells and their boxes
    boxes = {}
    masters = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        name, master = words[0], words[1]
        masters[name] = master
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
        if place and master in sizes:
            x, y = int(place.group(1)) / units, int(place.group(2)) / units
            width, height = sizes[master]
            if place.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (x, y, x + width, y + height)

    # Ports and their places
    ports = {}
    for item in statements(text, "PINS"):
        name = item.split()[0]
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if place:
            x, y = int(place.group(1)) / units, int(place.group(2)) / units
            ports[name] = (x - 0.5, y - 0.5, x + 0.5, y + 0.5)

    # Nets with their pins and wiring
    nets = {}
    net_of_pin = {}
    for item in statements(text, "NETS"):
        name = item.split()[0]
        head = item.split("+")[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[name] = (pins, item)
        for inst, pin in pins:
            net_of_pin[(inst, pin)] = name

    # Trace both trees from their ports
    trunk = set()
    seen = set()
    queue = [net_of_pin[("PIN", clock)] for clock in args.clocks.split(",") if ("PIN", clock) in net_of_pin]
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in nets[net][0]:
            if inst == "PIN" or not TREE_CELL.match(masters.get(inst, "")):
                continue
            if masters[inst].startswith("ICG") and pin != "CLK":
                continue
            if pin in OUTPUT_PINS:
                continue
            trunk.add(net)
            for output in OUTPUT_PINS:
                if (inst, output) in net_of_pin:
                    queue.append(net_of_pin[(inst, output)])
    print(f"check_trunk_layers: {len(seen)} clock nets, {len(trunk)} of them trunk nets, on {args.layers}")

    # Judge every shape of the trunk nets
    def near_pin(points, pin_boxes):
        for x, y in points:
            if not any(b[0] - args.reach <= x <= b[2] + args.reach and b[1] - args.reach <= y <= b[3] + args.reach
                       for b in pin_boxes):
                return False
        return True

    faults = []
    unrouted = []
    pin_access = 0
    trunk_length = 0.0
    for net in sorted(trunk):
        pins, item = nets[net]
        pin_boxes = [ports[p] if inst == "PIN" else boxes[inst] for inst, p in pins
                     if (inst == "PIN" and p in ports) or inst in boxes]
        routing = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s+", item, maxsplit=1)
        if len(routing) < 2:
            unrouted.append(net)
            continue
        for piece in re.split(r"\bNEW\s+", routing[1]):
            words = piece.replace(";", " ").split()
            if not words:
                continue
            layer = words[0]
            points = []
            via = None
            for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|(\b[A-Za-z_][\w\[\]]*\b)", piece[len(layer):]):
                if match.group(1):
                    x = points[-1][0] if match.group(1) == "*" else int(match.group(1)) / units
                    y = points[-1][1] if match.group(2) == "*" else int(match.group(2)) / units
                    points.append((x, y))
                elif match.group(3) not in ("TAPER", "TAPERRULE", "STYLE", "MASK", "RECT", "VIRTUAL", "SHAPE") and match.group(3) in vias:
                    via = match.group(3)
            if len(points) >= 2 and layer not in trunk_layers:
                if not near_pin(points, pin_boxes):
                    faults.append((net, layer, points))
                else:
                    pin_access += 1
            elif len(points) >= 2:
                trunk_length += abs(points[-1][0] - points[0][0]) + abs(points[-1][1] - points[0][1])
            if via and not vias[via] <= trunk_layers and not near_pin(points[-1:], pin_boxes):
                faults.append((net, via, points[-1:]))

    for net, layer, points in faults[:20]:
        where = " ".join(f"({x:.2f} {y:.2f})" for x, y in points)
        print(f"check_trunk_layers: {net} has {layer} at {where}, beyond pin access")
    for net in unrouted[:20]:
        print(f"check_trunk_layers: {net} has no routing")
    print(f"check_trunk_layers: {trunk_length:.0f} um of trunk wire on {args.layers}, "
          f"{pin_access} lower wires within {args.reach} um of a pin's cell")
    if faults or unrouted or not trunk:
        print(f"check_trunk_layers: FAIL, {len(faults)} shapes off {args.layers}, {len(unrouted)} trunk nets unrouted")
        return 1
    print("check_trunk_layers: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
