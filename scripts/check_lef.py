#!/usr/bin/env python3
"""Block abstract check against the final DEF."""

import argparse
import re
import sys

# Keep-out from the specification, section Floorplan
KEEPOUT_UM = 24.0
OPEN_LAYERS = ("M1", "M2", "M3", "M4", "M5")
ROUTED_OVER_LAYERS = ("M6", "M7")
COVERED_LAYERS = ("M8",)
SUPPLY_PIN_LAYER = "M9"
SAMPLE_UM = 0.05


def read_lef(path):
    """Returns the size, the pins {name: (direction, use, [(layer, box)])} and the obstructions {layer: [box]}."""
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obstructions = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = [None, None, []]
            elif words[0] == "DIRECTION" and pin:
                pins[pin][0] = words[1]
            elif words[0] == "USE" and pin:
                pins[pin][1] = words[1]
            elif words[0] == "OBS":
                in_obstructions = True
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if in_obstructions:
                    obstructions.setdefault(layer, []).append(box)
                elif pin:
                    pins[pin][2].append((layer, box))
                else:
                    raise ValueError(f"{path}:{number}: RECT outside a pin or OBS")
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 1 and in_obstructions:
                in_obstructions = False
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    return size, pins, obstructions


def def_sections(path):
    """Yields (section, statement) for the DIEAREA, PINS, NETS and SPECIALNETS sections of a DEF."""
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                yield "UNITS", words
                continue
            if words[0] == "DIEAREA":
                yield "DIEAREA", words
                continue
            if words[0] in ("PINS", "NETS", "SPECIALNETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if words[-1] == ";":
                yield section, statement
                statement = []


def transform(offset, orient, box):
    x, y = offset
    x0, y0, x1, y1 = box
    if orient == "N":
        return (x + x0, y + y0, x + x1, y + y1)
    if orient == "S":
        return (x - x1, y - y1, x - x0, y - y0)
    if orient == "E":
        return (x - y1, y + x0, x - y0, y + x1)
    if orient == "W":
        return (x + y0, y - x1, x + y1, y - x0)
    raise ValueError(f"pin orientation {orient} not handled")


def read_def(path):
    """Returns the die box, pins and the centre lines of routed shapes {layer: [(x0, y0, x1, y1)]} in um."""
    units = None
    die = None
    pins = {}
    routes = {}
    for section, words in def_sections(path):
        text = " ".join(words)
        if section == "UNITS":
            units = float(words[3])
        elif section == "DIEAREA":
            values = [float(value) for value in re.findall(r"-?\d+", text)]
            die = tuple(value / units for value in values[:4])
        elif section == "PINS":
            name = words[1]
            direction = re.search(r"\+ DIRECTION (\S+)", text)
            use = re.search(r"\+ USE (\S+)", text)
            shapes = []
            for port in text.split("+ PORT")[1:] or [text]:
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
                if not place:
                    raise ValueError(f"{path}: pin {name} is not placed")
                offset = (int(place.group(1)), int(place.group(2)))
                for layer, *box in re.findall(r"\+ LAYER (\S+) (?:\S+ \S+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                    placed = transform(offset, place.group(3), tuple(int(value) for value in box))
                    shapes.append((layer, tuple(value / units for value in placed)))
            pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, shapes)
        else:
            for layer, points in route_paths(text):
                routes.setdefault(layer, []).extend(
                    tuple(value / units for value in segment) for segment in points)
    if die is None or units is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    return die, pins, routes


def route_paths(text):
    """Yields (layer, segments) of each routed path of a net statement; a via gives a point on both its layers."""
    for path in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", text)[1:]:
        words = path.split()
        if not words:
            continue
        layer = words[0]
        points = []
        segments = []
        vias = []
        position = 1
        while position < len(words):
            word = words[position]
            if word == "(":
                close = words.index(")", position)
                values = words[position + 1:close]
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                position = close + 1
                continue
            if word == "RECT" or word == "VIRTUAL":
                position = words.index(")", position) + 1
                continue
            if word == "+" and position + 1 < len(words) and words[position + 1] in ("SHAPE", "STYLE", "MASK"):
                position += 3
                continue
            if word in ("+", ";"):
                break
            if re.match(r"[A-Za-z]", word) and points and word not in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                vias.append((word, points[-1]))
            position += 1
        for start, end in zip(points, points[1:]):
            segments.append((*start, *end))
        if len(points) == 1:
            segments.append((*points[0], *points[0]))
        yield layer, segments
        for name, point in vias:
            cut = re.match(r"VIA(\d)_?(\d)", name, re.I)
            if cut:
                for number in cut.groups():
                    yield f"M{number}", [(*point, *point)]


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def strictly_inside(point, box):
    return box[0] < point[0] < box[2] and box[1] < point[1] < box[3]


def samples(segment):
    x0, y0, x1, y1 = segment
    steps = max(1, int(max(abs(x1 - x0), abs(y1 - y0)) / SAMPLE_UM))
    for step in range(steps + 1):
        yield (x0 + (x1 - x0) * step / steps, y0 + (y1 - y0) * step / steps)


def covered(box, boxes):
    """Whether a box is covered by the union of boxes, tested on a grid of the boxes' own edges."""
    xs = sorted({box[0], box[2], *[edge for other in boxes for edge in (other[0], other[2]) if box[0] < edge < box[2]]})
    ys = sorted({box[1], box[3], *[edge for other in boxes for edge in (other[1], other[3]) if box[1] < edge < box[3]]})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if x1 - x0 < 0.0005 or y1 - y0 < 0.0005:
                continue
            centre = ((x0 + x1) / 2, (y0 + y1) / 2)
            if not any(inside(centre, other) for other in boxes):
                return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    options = parser.parse_args()
    tag = "check_lef"

    try:
        size, lef_pins, obstructions = read_lef(options.lef)
        die, def_pins, routes = read_def(options.def_path)
    except (OSError, ValueError, IndexError) as error:
        print(f"{tag}: FAIL, {error}")
        return 1

    failures = []
    close = lambda a, b: abs(a - b) < 0.0005
    counts = ", ".join(f"{layer} {len(routes[layer])}" for layer in sorted(routes))
    print(f"{tag}: routed shapes read from the DEF: {counts}")
    for layer in OPEN_LAYERS + ROUTED_OVER_LAYERS:
        if not routes.get(layer):
            failures.append(f"no routed shapes read on {layer}")

    # Size
    width, height = die[2] - die[0], die[3] - die[1]
    if not (close(size[0], width) and close(size[1], height)):
        failures.append(f"size {size[0]} x {size[1]} um, DEF die {width} x {height} um")
    print(f"{tag}: size {size[0]:.3f} x {size[1]:.3f} um, DEF die {width:.3f} x {height:.3f} um")

    # Pins
    for name in sorted(set(def_pins) - set(lef_pins)):
        failures.append(f"pin {name} in the DEF, not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append(f"pin {name} in the LEF, not in the DEF")
    edges = {}
    for name in sorted(set(def_pins) & set(lef_pins)):
        direction, use, shapes = def_pins[name]
        lef_direction, lef_use, lef_shapes = lef_pins[name]
        if direction != lef_direction or (use or "SIGNAL") != (lef_use or "SIGNAL"):
            failures.append(f"pin {name}: {lef_direction} {lef_use} in the LEF, {direction} {use} in the DEF")
        want = sorted((layer, tuple(round(value, 3) for value in box)) for layer, box in shapes)
        got = sorted((layer, tuple(round(value, 3) for value in box)) for layer, box in lef_shapes)
        if want != got:
            failures.append(f"pin {name}: shapes {got} in the LEF, {want} in the DEF")
        if use in ("POWER", "GROUND"):
            if any(layer != SUPPLY_PIN_LAYER for layer, _ in lef_shapes):
                failures.append(f"supply pin {name} has shapes off {SUPPLY_PIN_LAYER}")
            continue
        for layer, box in lef_shapes:
            side = ("west" if close(box[0], 0) else "east" if close(box[2], size[0])
                    else "south" if close(box[1], 0) else "north" if close(box[3], size[1]) else None)
            if side is None:
                failures.append(f"pin {name} on {layer} is not on an edge")
            edges.setdefault((side, layer), 0)
            edges[(side, layer)] += 1
    supplies = [name for name, pin in lef_pins.items() if pin[1] in ("POWER", "GROUND")]
    print(f"{tag}: {len(lef_pins)} pins in the LEF, {len(def_pins)} in the DEF, supplies {', '.join(sorted(supplies))}")
    for (side, layer), count in sorted(edges.items(), key=lambda item: str(item[0])):
        print(f"{tag}: {count} signal pins on the {side} edge on {layer}")
    if not supplies:
        failures.append("no supply pins")

    # Keep-out
    keepout = (round(size[0] - KEEPOUT_UM, 3), round(size[1] - KEEPOUT_UM, 3), size[0], size[1])
    print(f"{tag}: keep-out {keepout[0]:.3f} {keepout[1]:.3f} {keepout[2]:.3f} {keepout[3]:.3f} um")
    outside = [part for part in (
        (0, 0, size[0], keepout[1]), (0, keepout[1], keepout[0], size[1])) if part[0] < part[2] and part[1] < part[3]]

    # Obstructions
    for layer in sorted(set(obstructions) - set(OPEN_LAYERS + ROUTED_OVER_LAYERS + COVERED_LAYERS)):
        failures.append(f"obstructions on {layer}, which should have none")
    for layer in OPEN_LAYERS + ROUTED_OVER_LAYERS:
        boxes = obstructions.get(layer, [])
        for part in outside:
            if not covered(part, boxes):
                failures.append(f"{layer}: the block outside the keep-out is not covered")
    for layer in OPEN_LAYERS:
        for box in obstructions.get(layer, []):
            overlap = (max(box[0], keepout[0]), max(box[1], keepout[1]), min(box[2], keepout[2]), min(box[3], keepout[3]))
            if overlap[0] < overlap[2] and overlap[1] < overlap[3]:
                failures.append(f"{layer}: obstruction {box} reaches into the keep-out")
        shapes = [segment for segment in routes.get(layer, [])
                  if any(strictly_inside(point, keepout) for point in samples(segment))]
        if shapes:
            failures.append(f"{layer}: {len(shapes)} routed shapes of the DEF in the keep-out, first {shapes[0]}")
    for layer in ROUTED_OVER_LAYERS:
        boxes = [box for box in obstructions.get(layer, [])]
        inner = [segment for segment in routes.get(layer, [])
                 if any(strictly_inside(point, keepout) for point in samples(segment))]
        bare = [segment for segment in inner
                if not all(any(inside(point, box) for box in boxes)
                           for point in samples(segment) if strictly_inside(point, keepout))]
        over = sum(1 for box in boxes if box[0] >= keepout[0] and box[1] >= keepout[1])
        print(f"{tag}: {layer}: {len(inner)} routed shapes over the keep-out, {over} obstructions there")
        if bare:
            failures.append(f"{layer}: {len(bare)} routed shapes over the keep-out not obstructed, first {bare[0]}")
    for layer in COVERED_LAYERS:
        if not covered((0, 0, size[0], size[1]), obstructions.get(layer, [])):
            failures.append(f"{layer}: the block is not covered")

    for failure in failures[:40]:
        print(f"{tag}: {failure}")
    if failures:
        print(f"{tag}: FAIL, {len(failures)} faults")
        return 1
    print(f"{tag}: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
