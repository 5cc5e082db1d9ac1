#!/usr/bin/env python3
"""Floorplan and scan check of the placed block."""

import argparse
import glob
import os
import re
import sys
import tomllib

import utilization

ROW_MACRO = "fakeram7_256x256"
SIDE_MACRO = "fakeram_256x64"
# Keep-out at the north-east corner of the die, and the routed layout's
# utilization within two points of the figure that sized the outline
KEEPOUT = 24.0
MACRO_HALO = (2.16, 1.08)
UTILIZATION_BAND = 2.0
# Section of the specification that holds the outline of each row count
SPEC_SECTIONS = {6: "RTL freeze", 8: "Eight-row outline"}
MIN_CHANNEL = 14.0
LOW_METAL = {"M1", "M2", "M3", "M4", "M5"}
ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
EDGE_PORTS = [("west", re.compile(r"^hdr_")), ("east", re.compile(r"^rpt_")),
              ("south", re.compile(r"^(clk|ring_clk|rst_n|ring_rst_n|test_mode|scan_en|scan_in|scan_out|ring_)"))]
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
SPARE = re.compile(r"^spare_")
TIE = re.compile(r"^TIE(HI|LO)")

failures = []


def report(ok, text):
    print(f"{'PASS' if ok else 'FAIL'}  {text}")
    if not ok:
        failures.append(text)


def read_lefs(paths):
    macros = {}
    sites = {}
    name = pin = site = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and not name:
                    site = words[1]
                elif site and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif site and words[0] == "END" and words[1:] == [site]:
                    site = None
                elif words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "pin_x": [], "class": "", "inputs": []}
                elif name and words[0] == "CLASS" and not pin:
                    macros[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1].startswith("INPUT"):
                    macros[name]["inputs"].append(pin)
                elif name and pin and words[0] == "USE" and not words[1].startswith("SIGNAL"):
                    pin = None
                elif name and pin and words[0] == "RECT":
                    macros[name]["pin_x"].append((float(words[1]) + float(words[3])) / 2)
                elif name and words[0] == "END" and words[1:] == [pin]:
                    pin = None
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
    return macros, sites


def read_frozen_outline(path, section_name):
    """Core, die and margin of the frozen outline, and the utilization that sized it."""
    try:
        text = open(path).read()
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error.strerror}")
    heading = re.search(rf"^{re.escape(section_name)}\n-+\n", text, re.M)
    if not heading:
        raise ValueError(f"{path} has no section {section_name}")
    body = text[heading.end():]
    following = re.search(r"^\S.*\n[-=~^]{3,}\n", body, re.M)
    body = body[:following.start()] if following else body
    rows = re.findall(r"^\s*\* - (.+?)\n\s+- (.+?)\n", body, re.M)
    if not rows:
        raise ValueError(f"{path}, section {section_name}, has no table")

    def row(prefix):
        found = [(item, value) for item, value in rows if item.startswith(prefix)]
        if len(found) != 1:
            raise ValueError(f"{path}, section {section_name}: {len(found)} table rows begin with '{prefix}'")
        return found[0]

    frozen = {}
    for key in ("core", "die"):
        item, value = row(key)
        size = re.match(r"(\d+\.\d+) x (\d+\.\d+) um", value)
        if not size:
            raise ValueError(f"{path}, section {section_name}: '{value}' is not 'W x H um'")
        frozen[key] = (float(size.group(1)), float(size.group(2)))
        frozen[key + "_digits"] = len(size.group(1).split(".")[1])
    margin = re.search(r"(\d+\.\d+) um margin", row("die")[0])
    if not margin:
        raise ValueError(f"{path}, section {section_name}: the die row gives no margin")
    frozen["margin"] = float(margin.group(1))
    target = re.match(r"total at (\d+(?:\.\d+)?)%", row("total at")[0])
    if not target:
        raise ValueError(f"{path}, section {section_name}: the total row gives no utilization")
    frozen["utilization"] = float(target.group(1))
    return frozen


def statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    design = {"path": path}
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / dbu for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    rows = []
    for match in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y = float(match.group(3)) / dbu, float(match.group(4)) / dbu
        count, step = int(match.group(6)), float(match.group(8)) / dbu
        rows.append((match.group(1), match.group(2), x, y, x + count * step))
    design["rows"] = rows

    components = {}
    for words in statements(section(text, "COMPONENTS")):
        if words[0] != "-":
            continue
        name, master = words[1].replace("\\", ""), words[2]
        place = None
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in words:
                k = words.index(status)
                place = (float(words[k + 2]) / dbu, float(words[k + 3]) / dbu, words[k + 5])
        components[name] = (master, place)
    design["components"] = components

    pins = {}
    for words in statements(section(text, "PINS")):
        if words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
        layers = []
        for k, word in enumerate(words):
            if word == "LAYER":
                layers.append((words[k + 1], [float(words[k + j]) / dbu for j in (3, 4, 7, 8)]))
        place = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                k = words.index(status)
                place = (float(words[k + 2]) / dbu, float(words[k + 3]) / dbu)
        pins[name] = {"use": use, "direction": direction, "layers": layers, "place": place}
    design["pins"] = pins

    vias = {}
    for words in statements(section(text, "VIAS")):
        if words[0] == "-":
            found = set(w for w in words if re.fullmatch(r"M\d+", w))
            vias[words[1]] = found
    design["vias"] = vias

    shapes = []
    for words in statements(section(text, "SPECIALNETS")):
        net = words[1]
        layer = width = None
        points = []
        k = 2
        while k < len(words):
            word = words[k]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                if points:
                    shapes.append((net, layer, width, points))
                layer, width, points = words[k + 1], float(words[k + 2]) / dbu, []
                k += 3
                continue
            if word == "(" and layer:
                x = words[k + 1]
                y = words[k + 2]
                last = points[-1] if points else (0, 0)
                x = last[0] if x == "*" else float(x) / dbu
                y = last[1] if y == "*" else float(y) / dbu
                points.append((x, y))
                k += 4
                continue
            if layer and points and word in vias:
                shapes.append((net, layer, None, [points[-1], word]))
                points = []
            k += 1
        if points:
            shapes.append((net, layer, width, points))
    design["special"] = shapes

    nets = {}
    routed_layers = set()
    for words in statements(section(text, "NETS")):
        if words[0] != "-":
            continue
        connections = []
        k = 2
        while k < len(words) and words[k] == "(":
            connections.append((words[k + 1].replace("\\", ""), words[k + 2]))
            k += 4
        nets[words[1].replace("\\", "")] = connections
        for j, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and j + 1 < len(words):
                routed_layers.add(words[j + 1])
    design["nets"] = nets
    design["routed_layers"] = routed_layers

    blockages = []
    for words in statements(section(text, "BLOCKAGES")):
        if words[0] == "-":
            kind = words[2] if words[1] == "LAYER" else words[1]
            numbers = [float(w) / dbu for w in words if re.fullmatch(r"-?\d+", w)]
            blockages.append((kind, numbers[-4:]))
    design["blockages"] = blockages
    return design


def overlaps(a, b):
    return a[0] < b[2] - 1e-4 and b[0] < a[2] - 1e-4 and a[1] < b[3] - 1e-4 and b[1] < a[3] - 1e-4


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-4 and outer[1] <= inner[1] + 1e-4 and outer[2] >= inner[2] - 1e-4 and outer[3] >= inner[3] - 1e-4


def component_box(master, place, lefs):
    x, y, orient = place
    width, height = lefs[master]["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_keepout(design, lefs):
    die = design["die"]
    box = (die[2] - KEEPOUT, die[3] - KEEPOUT, die[2], die[3])
    rows = [name for name, site, x0, y, x1 in design["rows"] if overlaps((x0, y, x1, y + 0.27), box)]
    report(not rows, f"keep-out {box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f} holds no rows ({len(rows)} found)")

    cells = [name for name, (master, place) in design["components"].items()
             if place and master in lefs and overlaps(component_box(master, place, lefs), box)]
    report(not cells, f"keep-out holds no cells ({len(cells)} found{': ' + cells[0] if cells else ''})")

    pins = []
    for name, pin in design["pins"].items():
        if pin["place"]:
            px, py = pin["place"]
            for layer, (x0, y0, x1, y1) in pin["layers"]:
                if pin["use"] not in ("POWER", "GROUND") and overlaps((px + x0, py + y0, px + x1, py + y1), box):
                    pins.append(name)
    report(not pins, f"keep-out holds no signal pins ({len(pins)} found)")

    low = []
    for net, layer, width, points in design["special"]:
        if width is None:
            (x, y), via = points
            if design["vias"].get(via, {layer}) & LOW_METAL and box[0] < x < box[2] and box[1] < y < box[3]:
                low.append((net, via))
            continue
        if layer not in LOW_METAL:
            continue
        half = width / 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if y0 == y1:
                shape = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                shape = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            if overlaps(shape, box):
                low.append((net, layer))
    report(not low, f"keep-out holds no M1 to M5 supply shapes ({len(low)} found{': ' + str(low[0]) if low else ''})")
    if design["routed_layers"]:
        print("note  signal wiring present; the router's own obstruction check covers it")

    blocked = {kind for kind, rect in design["blockages"] if len(rect) == 4 and covers(rect, box)}
    missing = sorted((LOW_METAL | {"PLACEMENT"}) - blocked)
    report(not missing, f"keep-out is blocked for placement and M1 to M5 ({', '.join(missing) or 'all present'})")


def check_pins(design, top_layer, supply_layer):
    die = design["die"]
    wrong = []
    supply = []
    high = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            supply.append({layer for layer, rect in pin["layers"]})
            continue
        if not pin["place"]:
            wrong.append((name, "unplaced"))
            continue
        x, y = pin["place"]
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distance, key=distance.get)
        expected = next((edge for edge, pattern in EDGE_PORTS if pattern.match(name)), None)
        if side != expected:
            wrong.append((name, side))
        for layer, rect in pin["layers"]:
            if layer_number(layer) > layer_number(top_layer):
                high.append((name, layer))
    report(not wrong, f"signal pins on their edges: headers west, reports east, the rest south ({len(wrong)} wrong{': ' + str(wrong[:3]) if wrong else ''})")
    report(not high, f"signal pins on {top_layer} or below ({len(high)} above)")
    report(bool(supply) and all(layers == {supply_layer} for layers in supply),
           f"supply pins on {supply_layer} only ({sorted(set().union(*supply)) if supply else 'none'})")
    above = sorted(layer for layer in design["routed_layers"] if layer_number(layer) > layer_number(top_layer))
    report(not above, f"signal wiring on {top_layer} or below ({', '.join(above) or 'none above'})")


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else 0


def expected_columns(rows):
    west = [0, 1] if rows == 4 else [0, 1, 2]
    east = list(range(len(west), min(rows, len(west) + 3)))
    third = list(range(len(west) + len(east), rows))
    return west, east, third


def pin_side(master, orient, lefs):
    width = lefs[master]["size"][0]
    west = all(x < width / 2 for x in lefs[master]["pin_x"])
    mirrored = ORIENT.get(orient) in ("MY", "R180")
    return "west" if west != mirrored else "east"


def check_macros(design, lefs, rows_wanted):
    row_macros = {}
    side_macros = {}
    for name, (master, place) in design["components"].items():
        match = re.search(r"u_row\W*(\d+)\W+u_ram\W+u_macro$", name)
        if master == ROW_MACRO and match:
            row_macros[int(match.group(1))] = (name, place)
        elif master == SIDE_MACRO:
            side_macros[name] = place
    rows = rows_wanted or len(row_macros)
    report(sorted(row_macros) == list(range(rows)), f"{rows} row memories u_row[r].u_ram.u_macro ({len(row_macros)} found)")
    report(len(side_macros) == 2, f"two {SIDE_MACRO} ({len(side_macros)} found)")
    if sorted(row_macros) != list(range(rows)) or any(place is None for name, place in row_macros.values()):
        report(False, "row memories placed")
        return

    if rows == 8:
        check_wide_plan(design, lefs, row_macros, side_macros)
        return

    west, east, third = expected_columns(rows)
    width, height = lefs[ROW_MACRO]["size"]
    columns = []
    for members, facing, label in ((west, "east", "west"), (east, "west", "east"), (third, "east", "third")):
        if not members:
            continue
        places = [row_macros[r][1] for r in members]
        xs = {round(p[0], 3) for p in places}
        report(len(xs) == 1, f"{label} column rows {members} share one x ({sorted(xs)})")
        orients = {ORIENT[p[2]] for p in places}
        sides = {pin_side(ROW_MACRO, p[2], lefs) for p in places}
        report(sides == {facing}, f"{label} column rows {members} {'/'.join(sorted(orients))} with pins facing {facing}")
        ys = [p[1] for p in places]
        report(ys == sorted(ys, reverse=True), f"{label} column rows {members} run north to south")
        columns.append((label, min(xs)))

    xs = [x for label, x in columns]
    report(xs == sorted(xs), "columns run west, east, third from west to east")
    channel = columns[1][1] - (columns[0][1] + width)
    report(channel >= MIN_CHANNEL, f"central channel {channel:.1f} um wide, at least {MIN_CHANNEL} um")

    die = design["die"]
    keepout_y = die[3] - KEEPOUT
    strip = max(xs) + width
    for name, place in side_macros.items():
        ok = place is not None and place[0] >= strip and place[1] + lefs[SIDE_MACRO]["size"][1] <= keepout_y
        report(ok, f"{name} in the east strip below the keep-out")


def check_wide_plan(design, lefs, row_macros, side_macros):
    """Two pairs of columns of two rows, the list memory between the pairs, the report memory east."""
    width = lefs[ROW_MACRO]["size"][0]
    side_width, side_height = lefs[SIDE_MACRO]["size"]
    columns = []
    for members, facing, label in (((0, 1), "east", "first"), ((2, 3), "west", "second"),
                                   ((4, 5), "east", "third"), ((6, 7), "west", "fourth")):
        places = [row_macros[r][1] for r in members]
        xs = {round(p[0], 3) for p in places}
        report(len(xs) == 1, f"{label} column rows {list(members)} share one x ({sorted(xs)})")
        orients = {ORIENT[p[2]] for p in places}
        sides = {pin_side(ROW_MACRO, p[2], lefs) for p in places}
        report(sides == {facing}, f"{label} column rows {list(members)} {'/'.join(sorted(orients))} with pins facing {facing}")
        ys = [p[1] for p in places]
        report(ys == sorted(ys, reverse=True), f"{label} column rows {list(members)} run north to south")
        columns.append(min(xs))

    report(columns == sorted(columns), "columns run first to fourth from west to east")
    for pair, (west, east) in enumerate(((columns[0], columns[1]), (columns[2], columns[3]))):
        channel = east - (west + width)
        report(channel >= MIN_CHANNEL, f"channel of pair {pair + 1} {channel:.1f} um wide, at least {MIN_CHANNEL} um")

    die = design["die"]
    keepout_y = die[3] - KEEPOUT
    decode = (columns[1] + width, columns[2])
    for name, place in side_macros.items():
        if place is None:
            report(False, f"{name} placed")
        elif "list" in name:
            room = min(place[0] - decode[0], decode[1] - place[0] - side_width)
            report(room >= MIN_CHANNEL, f"{name} in the decode strip between the pairs, {room:.1f} um from each column")
        else:
            ok = place[0] >= columns[3] + width + MIN_CHANNEL and place[1] + side_height <= keepout_y
            report(ok, f"{name} in the east strip below the keep-out")


def check_outline(design, frozen, site):
    site_width, row_height = site
    rows = design["rows"]
    x0, y0 = min(r[2] for r in rows), min(r[3] for r in rows)
    x1, y1 = max(r[4] for r in rows), max(r[3] for r in rows) + row_height
    width, height = x1 - x0, y1 - y0
    want = (round(frozen["core"][0] / site_width) * site_width, round(frozen["core"][1] / row_height) * row_height)
    report(abs(width - want[0]) < 5e-4 and abs(height - want[1]) < 5e-4,
           f"core {width:.3f} x {height:.3f} um is the frozen {frozen['core'][0]} x {frozen['core'][1]} um "
           f"on the site grid ({want[0]:.3f} x {want[1]:.3f})")

    die = design["die"]
    margins = (x0 - die[0], y0 - die[1], die[2] - x1, die[3] - y1)
    report(all(abs(m - frozen["margin"]) < 5e-4 for m in margins),
           f"core margin {min(margins):.3f} to {max(margins):.3f} um, frozen {frozen['margin']} um on each side")
    die_w, die_h = die[2] - die[0], die[3] - die[1]
    tolerance = 0.5 * 10 ** -frozen["die_digits"] + 1e-6
    report(abs(die_w - frozen["die"][0]) <= tolerance and abs(die_h - frozen["die"][1]) <= tolerance,
           f"die {die_w:.3f} x {die_h:.3f} um rounds to the frozen {frozen['die'][0]} x {frozen['die'][1]} um")


def check_utilization(path, lef_paths, frozen, routed):
    try:
        result = utilization.measure(path, lef_paths)
    except (utilization.UtilizationError, OSError, ValueError) as error:
        report(False, f"utilization measured ({error})")
        return
    parts = ", ".join(f"{part} {area:.0f}" for part, area in result["areas"].items())
    figure = result["utilization"]
    if routed:
        low, high = frozen["utilization"] - UTILIZATION_BAND, frozen["utilization"] + UTILIZATION_BAND
        report(low <= figure <= high, f"utilization {figure:.1f}% of the routed layout within {low:.0f} to {high:.0f}% ({parts} um2)")
    else:
        print(f"info  utilization {figure:.1f}% ({parts} um2), judged on the routed layout only")


def check_spares(design, lefs, changed):
    components = design["components"]
    spares = {name: (master, place) for name, (master, place) in components.items() if SPARE.match(name)}
    kinds = {}
    for master, place in spares.values():
        kinds[master] = kinds.get(master, 0) + 1
    listing = ", ".join(f"{count} {master.split('_')[0]}" for master, count in sorted(kinds.items()))
    report(bool(spares), f"spare cells placed ({len(spares)}{': ' + listing if spares else ''})")
    unknown = sorted(master for master in kinds if master not in lefs)
    if unknown:
        report(False, f"spare cells of known masters ({', '.join(unknown)} in no LEF file)")
    if not spares or unknown:
        return

    die = design["die"]
    blocked = [(die[2] - KEEPOUT, die[3] - KEEPOUT, die[2], die[3])]
    for name, (master, place) in components.items():
        if place and lefs.get(master, {}).get("class") == "BLOCK":
            x0, y0, x1, y1 = component_box(master, place, lefs)
            blocked.append((x0 - MACRO_HALO[0], y0 - MACRO_HALO[1], x1 + MACRO_HALO[0], y1 + MACRO_HALO[1]))
    inside = [name for name, (master, place) in spares.items()
              if not place or any(overlaps(component_box(master, place, lefs), box) for box in blocked)]
    report(not inside, f"spare cells placed clear of the keep-out and the macro halos ({len(inside)} not{': ' + inside[0] if inside else ''})")

    pin_net = {}
    tie_driven = set()
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            if TIE.match(components.get(inst, ("", None))[0]):
                tie_driven.add(net)
    changed = {(name, pin) for name, pin in changed
               if name in spares and pin in lefs[spares[name][0]]["inputs"]}
    loose = [f"{name}/{pin}" for name, (master, place) in spares.items() if not TIE.match(master)
             for pin in lefs[master]["inputs"] if pin_net.get((name, pin)) not in tie_driven
             and (name, pin) not in changed]
    if changed:
        report(not loose, f"every spare input on a tie cell but the {len(changed)} that the change list connects "
               f"({len(loose)} others not{': ' + loose[0] if loose else ''})")
        still = [f"{name}/{pin}" for name, pin in sorted(changed) if pin_net.get((name, pin)) in tie_driven
                 or (name, pin) not in pin_net]
        report(not still, f"every spare input of the change list off its tie ({len(still)} not{': ' + still[0] if still else ''})")
    else:
        report(not loose, f"every spare input on a tie cell, flop clocks included ({len(loose)} not{': ' + loose[0] if loose else ''})")


def read_changes(path):
    """Spare input pins that a change list connects"""
    changed = set()
    for line in open(path):
        fields = line.split("#")[0].split()
        if not fields or fields[0] != "spare":
            continue
        for field in fields[2:]:
            if "=" in field:
                changed.add((fields[1], field.split("=", 1)[0]))
            elif "/" in field:
                changed.add(tuple(field.rsplit("/", 1)))
    if not changed:
        sys.exit(f"check: {path} connects no spare pin")
    return changed


def check_flow_settings(flow_dir, top_layer, supply_layer):
    signal = []
    supply = []
    for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        text = open(path).read()
        signal += re.findall(r"set_routing_layers\s+.*?-signal\s+(\S+)-(\S+)", text)
        supply += re.findall(r"define_pdn_grid\s+.*?-pins\s+\{?(\w+)", text)
    report(bool(signal) and all(layer_number(high) <= layer_number(top_layer) and layer_number(low) >= 1 for low, high in signal),
           f"flow routes signals within M1 to {top_layer} ({', '.join('-'.join(s) for s in signal) or 'no setting found'})")
    report(bool(supply) and set(supply) == {supply_layer}, f"flow puts supply pins on {supply_layer} ({', '.join(supply) or 'no setting found'})")


def check_scan(design, need_chains):
    inputs = {name for name, pin in design["pins"].items() if pin.get("direction") == "INPUT"}
    masters = {name: master for name, (master, place) in design["components"].items()}
    plain = [name for name, master in masters.items() if re.match(r"^(DFF|DHL|DLL)", master) and not master.startswith("DLL")]
    scan = [name for name, master in masters.items() if master.startswith("SDF")]
    report(not plain and bool(scan), f"flops are scan flops ({len(scan)} scan, {len(plain)} plain{': ' + plain[0] if plain else ''})")

    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    floating = [name for name in scan if (name, "SE") not in pin_net or (name, "SI") not in pin_net]
    report(not floating, f"scan flops have SE and SI connected ({len(floating)} open)")

    loads = design["nets"]
    heads = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            match = SCAN_IN.match(pin) if inst == "PIN" else None
            if match:
                heads[int(match.group(1))] = net
    # Look for a scan input behind the head's buffers
    def reaches_scan_input(net):
        for _ in range(64):
            following = None
            for inst, pin in loads.get(net, []):
                if pin == "SI":
                    return True
                if PASS_THROUGH.match(masters.get(inst, "")) and pin == "A":
                    following = pin_net.get((inst, "Y"))
            if not following:
                return False
            net = following
        return False

    stitched = any(reaches_scan_input(net) for net in heads.values())
    if not stitched:
        if need_chains:
            report(False, "scan chains stitched")
        else:
            print("skip  scan chains are not stitched yet")
        return

    driver = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if pin in ("Y", "GCLK", "QN", "Q") or (inst == "PIN" and pin in inputs):
                driver[net] = (inst, pin)

    def clock_root(net):
        for _ in range(64):
            inst, pin = driver.get(net, (None, None))
            if inst == "PIN":
                return pin
            source = {"Y": "A", "GCLK": "CLK"}.get(pin)
            if not inst or not source or not re.match(r"^(BUF|HB|INV|CKINV|ICG)", masters.get(inst, "")):
                return None
            net = pin_net.get((inst, source))
        return None

    lengths = {}
    mixed = []
    for index, net in sorted(heads.items()):
        length = 0
        seen = set()
        end = None
        roots = set()
        while net and net not in seen:
            seen.add(net)
            following = None
            # Search the buffers behind this net for the next scan input or the scan output
            frontier = [net]
            searched = set()
            while frontier and following is None and end is None:
                current = frontier.pop(0)
                if current in searched:
                    continue
                searched.add(current)
                for inst, pin in loads.get(current, []):
                    if inst == "PIN" and SCAN_OUT.match(pin):
                        end = int(SCAN_OUT.match(pin).group(1))
                    elif pin == "SI" and masters.get(inst, "").startswith("SDF") and following is None:
                        following = pin_net.get((inst, "QN"))
                        roots.add(clock_root(pin_net.get((inst, "CLK"))))
                        length += 1
                    elif PASS_THROUGH.match(masters.get(inst, "")) and pin == "A":
                        frontier.append(pin_net.get((inst, "Y")))
            if end is not None:
                break
            net = following
        lengths[index] = (length, end)
        if len(roots) != 1 or None in roots:
            mixed.append(index)
    broken = [index for index, (length, end) in lengths.items() if end != index]
    report(len(lengths) == 16 and not broken, f"16 chains from scan_in[i] to scan_out[i] ({len(broken)} broken)")
    report(not mixed, f"each chain keeps to one clock ({len(mixed)} mixed or untraced)")
    total = sum(length for length, end in lengths.values())
    chained = [name for name in scan if not SPARE.match(name)]
    report(total == len(chained), f"chains hold every scan flop but the spares ({total} of {len(chained)})")
    if lengths:
        sizes = [length for length, end in lengths.values()]
        print(f"info  chain lengths {min(sizes)} to {max(sizes)}")


parser = argparse.ArgumentParser(description="Check the floorplan, pins, macros, layers and scan of the block.")
parser.add_argument("--floorplan", help="DEF written by the floorplan stage")
parser.add_argument("--placed", help="DEF written by placement (or later)")
parser.add_argument("--limits", default="signoff/sketch_engine.limits.toml")
parser.add_argument("--spec", default="doc/specification.rst", help="specification with the frozen outline")
parser.add_argument("--spec-section", help="section with the outline table; default: that of the row count")
parser.add_argument("--flow-dir", default="flow")
parser.add_argument("--rows", type=int, help="expected row memories; default: as many as the DEF has")
parser.add_argument("--chains", action="store_true", help="require stitched scan chains")
parser.add_argument("--changes", help="change list whose spare connections the placed DEF holds")
parser.add_argument("--lef", action="append", help="LEF files; default the platform's cells and memories")
args = parser.parse_args()

platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
lef_paths = args.lef or (glob.glob(os.path.join(platform, "lef/asap7sc7p5t_28_*_1x_*.lef"))
                         + [os.path.join(platform, "lef", f"{m}.lef") for m in (ROW_MACRO, SIDE_MACRO)])
lefs, sites = read_lefs(lef_paths)
routing = tomllib.load(open(args.limits, "rb")).get("routing", {})
top_layer = routing.get("top_layer", "M7")
supply_layer = routing.get("top_supply_layer", "M9")

print(f"check: layers from {args.limits}: signals to {top_layer}, supply pins on {supply_layer}")
check_flow_settings(args.flow_dir, top_layer, supply_layer)
section_name = args.spec_section or SPEC_SECTIONS.get(args.rows or 6, "")
try:
    frozen = read_frozen_outline(args.spec, section_name)
    print(f"check: frozen outline from {args.spec}, section {section_name}: core {frozen['core'][0]} x {frozen['core'][1]} um, "
          f"die {frozen['die'][0]} x {frozen['die'][1]} um, margin {frozen['margin']} um, sized at {frozen['utilization']:g}%")
except ValueError as error:
    frozen = None
    report(False, f"frozen outline read from the specification ({error})")
if not args.floorplan and not args.placed:
    report(False, "a floorplan or placed DEF to check")
for path, stage in ((args.floorplan, "floorplan"), (args.placed, "placed")):
    if not path:
        continue
    print(f"check: {stage} {path}")
    if not os.path.exists(path):
        report(False, f"{path} exists")
        continue
    design = read_def(path)
    row_sites = {site for name, site, x0, y, x1 in design["rows"]}
    if not design["rows"] or not row_sites <= set(sites):
        report(False, f"rows on a site of the LEF files ({', '.join(sorted(row_sites - set(sites))) or 'no rows'})")
        continue
    if frozen:
        check_outline(design, frozen, sites[design["rows"][0][1]])
        check_utilization(path, lef_paths, frozen, bool(design["routed_layers"]))
    check_keepout(design, lefs)
    check_pins(design, top_layer, supply_layer)
    check_macros(design, lefs, args.rows)
    if stage == "placed":
        check_spares(design, lefs, read_changes(args.changes) if args.changes else set())
        check_scan(design, args.chains)

print(f"check: {'FAILED, ' + str(len(failures)) + ' misses' if failures else 'all passed'}")
sys.exit(1 if failures else 0)
