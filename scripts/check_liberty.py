#!/usr/bin/env python3
"""Timing model check against the block's own port timing."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

# Tolerances
# The model's tables are read at their first index for the inputs, exactly
# where the block was timed, and interpolated over the load for the outputs.
TIME_TOLERANCE_PS = 2.0
TIME_TOLERANCE_SHARE = 0.005
CAPACITANCE_TOLERANCE_FF = 0.002

# Sign-off
# The scan ports are timed again with sign-off's timer, extraction and
# constraints (scripts/signoff_ports.tcl), and each port's slack is computed
# from the model with the arrivals, slews and budgets of that run. A chip
# that times hold into the block with the model must never see more slack
# than sign-off gives. The other checks may show up to 1 ps more, because
# the clock-to-output tables hold clock slews of 0 and 40 ps only and are
# read between them (0.7 ps at most on the head's layout).
SIGNOFF_HOLD_TOLERANCE_PS = 0.0
SIGNOFF_TOLERANCE_PS = 1.0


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


def model_tables(path):
    """Returns the model's tables by (kind, port, edge), and the direction and load of each pin."""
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
    tables = {}
    loads = {}
    for name, args, attributes, children in pins:
        port = args[0]
        loads[port] = (attributes.get("direction"), float(attributes.get("capacitance", 0.0)))
        for timing in children:
            if timing[0] != "timing":
                continue
            kind = timing[2].get("timing_type", "combinational")
            found = {child[0]: Table(child, templates) for child in timing[3]}
            for edge in ("rise", "fall"):
                if kind in ("setup_rising", "hold_rising"):
                    tables.setdefault((kind.split("_")[0], port, edge), []).append(found[f"{edge}_constraint"])
                elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    tables[("latency_" + kind.split("_")[0], port, edge)] = [found[f"cell_{edge}"]]
                elif kind == "rising_edge":
                    tables.setdefault(("output", port, edge), []).append(found[f"cell_{edge}"])
    return tables, loads


def model_figures(path, load):
    """Returns {(kind, port, edge): value} read from the model at the block's operating point."""
    tables, loads = model_tables(path)
    figures = {}
    for port, (direction, capacitance) in loads.items():
        if direction == "input":
            figures[("capacitance", port, "-")] = capacitance
    for (kind, port, edge), group in tables.items():
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                 "input_net_transition": 0.0, "total_output_net_capacitance": load + loads[port][1]}
        values = [table.at(point) for table in group]
        if kind == "output":
            figures[("output_max", port, edge)] = max(values)
            figures[("output_min", port, edge)] = min(values)
        else:
            figures[(kind, port, edge)] = max(values)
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


def signoff_facts(path):
    """Returns the constraints and scan port slacks of one sign-off timing run, in ps."""
    clocks, uncertainty, references, delays, slacks = {}, {}, {}, {}, {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "clock":
                clocks[fields[1]] = float(fields[2]) * 1000.0
            elif kind == "reference":
                references[fields[1]] = float(fields[3]) * 1000.0
            elif kind == "sdc" and fields[1] == "set_clock_uncertainty":
                uncertainty[(fields[4], fields[2].lstrip("-"))] = float(fields[3]) * 1000.0
            elif kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
                port = fields[-1].removeprefix("ports:")
                if port.startswith("scan_"):
                    side = "max" if "-max" in fields else "min"
                    clock = fields[fields.index("-clock") + 1].removeprefix("clocks:")
                    delays[(port, side)] = (clock, float(fields[2]) * 1000.0)
            elif kind == "slack":
                side, check, value, end, start = fields[1], fields[2], fields[4], fields[5], fields[6]
                port = end if check.startswith("output") else start
                if port.startswith("scan_"):
                    slacks[(port, "setup" if side == "max" else "hold")] = float(value) * 1000.0
    return clocks, uncertainty, references, delays, slacks


def signoff_ports(path):
    """Returns the clock pins, reference registers and scan inputs as sign-off timed them.

    The file is written by scripts/signoff_ports.tcl, in ps.
    """
    clocks, references, inputs = {}, {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "clock" and len(fields) == 7:
                early, late, early_slew, late_slew = map(float, fields[3:])
                clocks[fields[1]] = {"min": early, "max": late, "min_slew": early_slew, "max_slew": late_slew}
            elif fields[0] == "reference" and len(fields) == 5:
                references[fields[1]] = {"min": float(fields[3]), "max": float(fields[4])}
            elif fields[0] == "input" and len(fields) == 7:
                port, edge, side, clock = fields[1:5]
                inputs[(port, edge, side)] = {"clock": clock, "arrival": float(fields[5]), "slew": float(fields[6])}
            else:
                raise ValueError(f"{path}:{number}: unparsed line {line!r}")
    return clocks, references, inputs


def signoff_compare(tables, loads, facts, ports, load):
    """Returns (port, clock, check, model slack, sign-off slack) for every scan port timed by sign-off.

    The model's slack is that of a chip timing the block with the model in
    sign-off's run: the clock and the scan inputs arrive at the pins as they
    did there, the budgets count from the early (hold) or late (setup)
    arrival at sign-off's reference register as its timer counts them, and
    the model's tables are read at the slews at the pins.
    """
    periods, uncertainty, _, delays, slacks = facts
    clocks, references, inputs = ports
    rows = []
    for (port, check), signoff in sorted(slacks.items()):
        side = "max" if check == "setup" else "min"
        if (port, side) not in delays:
            raise ValueError(f"sign-off gives {port} no {side} delay")
        clock, delay = delays[(port, side)]
        pin = clocks[clock]
        margin = uncertainty.get((clock, check), 0.0)
        found = []
        for edge in ("rise", "fall"):
            if port.startswith("scan_in"):
                timed = inputs.get((port, edge, side))
                if timed is None:
                    raise ValueError(f"{port} has no {side} {edge} arrival from sign-off's constraints")
                group = tables.get((check, port, edge))
                if not group:
                    break
                # Setup is captured on the early clock a period later, hold on the late clock
                capture = "min" if check == "setup" else "max"
                point = {"related_pin_transition": pin[f"{capture}_slew"], "constrained_pin_transition": timed["slew"]}
                needed = max(table.at(point) for table in group)
                if check == "setup":
                    found.append(pin["min"] + periods[clock] - needed - margin - timed["arrival"])
                else:
                    found.append(timed["arrival"] - (pin["max"] + needed + margin))
            else:
                group = tables.get(("output", port, edge))
                if not group:
                    break
                point = {"input_net_transition": pin[f"{side}_slew"], "total_output_net_capacitance": load + loads[port][1]}
                arrivals = [pin[side] + table.at(point) for table in group]
                reference = references[clock][side]
                if check == "setup":
                    found.append(reference + periods[clock] - delay - margin - max(arrivals))
                else:
                    found.append(min(arrivals) - (reference + delay + margin))
        rows.append((port, clock, check, min(found) if len(found) == 2 else None, signoff))
    return rows


def layout_signed_off(folder, layout):
    """Tells whether a sign-off folder's report names the layout, by its content."""
    report = json.loads((folder / "report.json").read_text())
    digest = hashlib.sha256(Path(layout).read_bytes()).hexdigest()
    return digest in report.get("inputs", {}).values()


def scan_arcs(model, block):
    """Returns the scan ports of the block that lack an arc in the model."""
    needed = {"input": ("setup", "hold"), "output": ("output_max", "output_min")}
    ports = {}
    for kind, port, _ in block:
        if port.startswith("scan_in["):
            ports[port] = "input"
        elif port.startswith("scan_out["):
            ports[port] = "output"
    missing = []
    for port, direction in sorted(ports.items()):
        kinds = needed[direction]
        if any(model.get((kind, port, edge)) is None for kind in kinds for edge in ("rise", "fall")):
            missing.append(port)
    return ports, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", required=True, choices=("func", "shift"))
    parser.add_argument("--corner", required=True)
    parser.add_argument("--model", required=True, help="Liberty timing model of the block")
    parser.add_argument("--block", help="port figures timed on the block")
    parser.add_argument("--signoff", type=Path, help="sign-off output folder to compare the scan ports with, in place of --block")
    parser.add_argument("--layout", help="final DEF that the sign-off report must name")
    parser.add_argument("--ports", help="scan ports timed with sign-off's constraints, for --signoff")
    parser.add_argument("--load", type=float, default=10.0, help="output load of the constraints, fF")
    options = parser.parse_args()
    tag = f"check_liberty: {options.mode} {options.corner}"
    if options.signoff:
        if not options.layout or not options.ports:
            parser.error("--signoff needs --layout and --ports")
        return compare_with_signoff(options, tag)
    if not options.block:
        parser.error("give --block or --signoff")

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

    # Require the scan arcs in shift
    if options.mode == "shift":
        ports, missing = scan_arcs(model, block)
        inputs = sum(1 for direction in ports.values() if direction == "input")
        print(f"{tag}: {inputs} scan inputs and {len(ports) - inputs} scan outputs on the block, "
              f"{len(ports) - len(missing)} with their arcs in the model")
        if not ports:
            failures.append("no scan port timed on the block")
        for port in missing:
            failures.append(f"{port}: no setup and hold or clock-to-output arcs in the model")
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


def compare_with_signoff(options, tag):
    """Compares the scan ports' slacks from the model with sign-off's."""
    tag = f"{tag} against sign-off"
    try:
        if not layout_signed_off(options.signoff, options.layout):
            print(f"{tag}: FAIL, {options.signoff}/report.json is not of {options.layout}")
            return 1
        tables, loads = model_tables(options.model)
        facts = signoff_facts(options.signoff / "timing" / options.mode / options.corner / "sta.tsv")
        rows = signoff_compare(tables, loads, facts, signoff_ports(options.ports), options.load)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"{tag}: FAIL, {error}")
        return 1

    # Compare each port's slack
    # A positive difference is slack that the model gives and sign-off does not.
    failures = []
    groups = {}
    for port, clock, check, slack, signoff in rows:
        if slack is None:
            failures.append(f"{check} {port}: sign-off {signoff:.1f} ps, no arc in the model")
            continue
        groups.setdefault((port.split("[")[0], clock, check), []).append((slack - signoff, port, slack, signoff))
        limit = SIGNOFF_HOLD_TOLERANCE_PS if port.startswith("scan_in") and check == "hold" else SIGNOFF_TOLERANCE_PS
        if slack - signoff > limit:
            failures.append(f"{check} {port}: model {slack:.2f} ps, sign-off {signoff:.2f} ps, "
                            f"{slack - signoff:+.2f} ps more in the model")
    ports = {row[0] for row in rows}
    if not ports:
        failures.append("sign-off times no scan port")
    print(f"{tag}: {len(rows)} slacks of {len(ports)} scan ports compared, the model may give at most "
          f"{SIGNOFF_HOLD_TOLERANCE_PS:.1f} ps more than sign-off for hold at the scan inputs, "
          f"{SIGNOFF_TOLERANCE_PS:.1f} ps for the rest")
    for (kind, clock, check), members in sorted(groups.items()):
        most = max(members)
        least = min(members)
        worst = min(members, key=lambda member: member[3])
        print(f"{tag}: {kind:8s} {clock:8s} {check:5s} {len(members):2d} ports, model minus sign-off "
              f"{least[0]:+6.2f} to {most[0]:+6.2f} ps (most at {most[1]}), worst sign-off {worst[3]:.1f} ps at {worst[1]}")
    for failure in failures[:40]:
        print(f"{tag}: {failure}")
    if failures:
        print(f"{tag}: FAIL, {len(failures)} slacks off")
        return 1
    print(f"{tag}: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
