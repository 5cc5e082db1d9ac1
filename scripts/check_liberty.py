#!/usr/bin/env python3
"""Timing model check against the block's own port timing."""

import argparse
import re
import sys

# Tolerances
# The model's tables are read at their first index for the inputs, exactly
# where the block was timed, and interpolated over the load for the outputs.
TIME_TOLERANCE_PS = 2.0
TIME_TOLERANCE_SHARE = 0.005
CAPACITANCE_TOLERANCE_FF = 0.002


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in re.finditer(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text):
        yield match.group(0)


def parse(text):
    """Returns the library as nested groups: (name, args, attributes, children)."""
    stream = list(tokens(text))
    position = 0

    def group(name, args):
        nonlocal position
        attributes = {}
        children = []
        while True:
            token = stream[position]
            if token == "}":
                position += 1
                return (name, args, attributes, children)
            key = token
            position += 1
            if stream[position] == ":":
                position += 1
                value = []
                while stream[position] != ";":
                    value.append(stream[position])
                    position += 1
                position += 1
                attributes[key] = " ".join(value).strip('"')
            elif stream[position] == "(":
                position += 1
                values = []
                while stream[position] != ")":
                    if stream[position] != ",":
                        values.append(stream[position].strip('"'))
                    position += 1
                position += 1
                if stream[position] == "{":
                    position += 1
                    children.append(group(key, values))
                else:
                    if stream[position] == ";":
                        position += 1
                    attributes[key] = values
            else:
                raise ValueError(f"unexpected token {stream[position]!r} after {key!r}")

    try:
        while stream[position] != "library":
            position += 1
        position += 2
        name = stream[position].strip('"')
        position += 2
        if stream[position] != "{":
            raise ValueError("library group does not open")
        position += 1
        return group("library", [name])
    except IndexError:
        raise ValueError("the file ends before its groups close") from None


def numbers(values):
    return [float(item) for value in values for item in value.split(",") if item.strip()]


class Table:
    def __init__(self, group, templates):
        _, args, attributes, _ = group
        template = templates.get(args[0] if args else "scalar", {})
        self.variables = [template.get("variable_1"), template.get("variable_2")]
        self.index = [numbers(attributes.get(f"index_{n}", template.get(f"index_{n}", []))) for n in (1, 2)]
        self.values = [numbers([row]) for row in attributes["values"]]

    def at(self, point):
        """Interpolates the table at a point given by variable name."""
        def locate(index, x):
            if len(index) < 2:
                return 0, 0, 0.0
            upper = 1
            while upper < len(index) - 1 and index[upper] < x:
                upper += 1
            lower = upper - 1
            return lower, upper, (x - index[lower]) / (index[upper] - index[lower])

        if not self.variables[0]:
            return self.values[0][0]
        i0, i1, fi = locate(self.index[0], point[self.variables[0]])
        if not self.variables[1]:
            row = [value for row in self.values for value in row]
            return row[i0] + fi * (row[i1] - row[i0])
        j0, j1, fj = locate(self.index[1], point[self.variables[1]])
        v = self.values

        def cell(i, j):
            return v[i][j] if len(v) > 1 else v[0][i * len(self.index[1]) + j]

        low = cell(i0, j0) + fj * (cell(i0, j1) - cell(i0, j0))
        high = cell(i1, j0) + fj * (cell(i1, j1) - cell(i1, j0))
        return low + fi * (high - low)


def model_figures(path, load):
    """Returns {(kind, port, edge): value} read from the model at the block's operating point."""
    with open(path) as handle:
        library = parse(handle.read())
    templates = {}
    cells = []
    for child in library[3]:
        if child[0] == "lu_table_template":
            templates[child[1][0]] = child[2]
        if child[0] == "cell":
            cells.append(child)
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, expected one")

    pins = []

    def collect(group):
        for child in group[3]:
            if child[0] == "pin":
                pins.append(child)
            elif child[0] == "bus":
                collect(child)

    collect(cells[0])
    figures = {}
    for name, args, attributes, children in pins:
        port = args[0]
        direction = attributes.get("direction")
        if direction == "input":
            figures[("capacitance", port, "-")] = float(attributes["capacitance"])
        own = float(attributes.get("capacitance", 0.0))
        outputs = {}
        for timing in children:
            if timing[0] != "timing":
                continue
            kind = timing[2].get("timing_type", "combinational")
            tables = {child[0]: Table(child, templates) for child in timing[3]}
            point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                     "input_net_transition": 0.0, "total_output_net_capacitance": load + own}
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                for edge in ("rise", "fall"):
                    key = (check, port, edge)
                    value = tables[f"{edge}_constraint"].at(point)
                    if key in figures:
                        value = max(value, figures[key])
                    figures[key] = value
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                side = "latency_" + kind.split("_")[0]
                for edge in ("rise", "fall"):
                    figures[(side, port, edge)] = tables[f"cell_{edge}"].at(point)
            elif kind == "rising_edge":
                for edge in ("rise", "fall"):
                    outputs.setdefault(edge, []).append(tables[f"cell_{edge}"].at(point))
        for edge, values in outputs.items():
            figures[("output_max", port, edge)] = max(values)
            figures[("output_min", port, edge)] = min(values)
    return figures


def block_figures(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: unparsed line {line!r}")
            kind, port, edge, value = fields
            figures[(kind, port, edge)] = None if value == "none" else float(value)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--model", required=True, help="Liberty timing model of the block")
    parser.add_argument("--block", required=True, help="port figures timed on the block")
    parser.add_argument("--load", type=float, default=10.0, help="output load of the constraints, fF")
    options = parser.parse_args()
    tag = f"check_liberty: {options.corner}"

    try:
        model = model_figures(options.model, options.load)
        block = block_figures(options.block)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"{tag}: FAIL, {error}")
        return 1
    if not block:
        print(f"{tag}: FAIL, no port figures in {options.block}")
        return 1

    failures = []
    worst = {}
    compared = 0
    for key in sorted(set(model) | set(block)):
        kind, port, edge = key
        expected = block.get(key, "missing")
        found = model.get(key)
        if expected == "missing":
            failures.append(f"{kind} {port} {edge}: in the model, not timed on the block")
            continue
        if expected is None or found is None:
            if expected is not None or found is not None:
                failures.append(f"{kind} {port} {edge}: block {expected}, model {found}")
            continue
        compared += 1
        deviation = found - expected
        if kind == "capacitance":
            limit = CAPACITANCE_TOLERANCE_FF
        else:
            limit = max(TIME_TOLERANCE_PS, TIME_TOLERANCE_SHARE * abs(expected))
        if abs(deviation) > limit:
            failures.append(f"{kind} {port} {edge}: block {expected:.2f}, model {found:.2f}, off by {deviation:+.2f}")
        if kind not in worst or abs(deviation) > abs(worst[kind][0]):
            worst[kind] = (deviation, f"{port} {edge}")

    arcs = sum(1 for key in model if key[0] != "capacitance")
    print(f"{tag}: {arcs} arc figures and {len(model) - arcs} pin loads in the model, {compared} compared")
    for kind in sorted(worst):
        unit = "fF" if kind == "capacitance" else "ps"
        deviation, where = worst[kind]
        print(f"{tag}: {kind:12s} worst deviation {deviation:+.3f} {unit} at {where}")
    for failure in failures[:40]:
        print(f"{tag}: {failure}")
    if failures:
        print(f"{tag}: FAIL, {len(failures)} figures off")
        return 1
    print(f"{tag}: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
