#!/usr/bin/env python3
"""Derated clock-to-output and clock tree tables for the block's timing model."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="Liberty model, rewritten in place")
    parser.add_argument("--arcs", required=True, help="arrivals by clock slew, load, port, edge and side")
    parser.add_argument("--hold-guard", type=float, default=0.0, help="ps added to every input hold table")
    options = parser.parse_args()

    # Read the timed arrivals
    arrivals = {}
    with open(options.arcs) as handle:
        for line in handle:
            slew, load, port, edge, side, value = line.rstrip("\n").split("\t")
            load = None if load == "-" else round(float(load), 3)
            arrivals[(round(float(slew), 3), load, port, edge, side)] = float(value)
    if not arrivals:
        sys.exit(f"derated_arcs: no arrivals in {options.arcs}")

    with open(options.model) as handle:
        text = handle.read()
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\) \{(.*?)\}", text, re.S):
        indices = [[float(value) for value in index.split(",")] for index in re.findall(r'index_\d\("([^"]*)"\)', body)]
        templates[name] = indices

    # Rewrite the arcs of each pin
    # Of the two clock-to-output arcs of an output, the one with the smaller
    # delays is the early one and takes the min arrivals.
    pin_pattern = re.compile(r'pin\("([^"]+)"\) \{.*?\n    \}\n', re.S)
    timing_pattern = re.compile(r"timing\(\) \{.*?\n      \}\n", re.S)
    table_pattern = re.compile(r'(cell_(rise|fall)\((\w+)\) \{\s*)values\(([^;]*)\);', re.S)
    tree_sides = {"min_clock_tree_path": "tree_min", "max_clock_tree_path": "tree_max"}
    rewritten = {"output": 0, "tree": 0}

    def first_value(group):
        match = table_pattern.search(group)
        return float(re.search(r"-?[0-9.]+", match.group(4)).group(0))

    def rewrite_table(table_match, port, side):
        head, edge, template = table_match.group(1), table_match.group(2), table_match.group(3)
        indices = templates[template]
        slews = indices[0]
        loads = indices[1] if len(indices) > 1 else [None]
        rows = []
        for slew in slews:
            row = []
            for load in loads:
                key = (round(slew, 3), None if load is None else round(load, 3), port, edge, side)
                if key not in arrivals:
                    raise KeyError(f"derated_arcs: no arrival for {key}")
                row.append(f"{arrivals[key]:.2f}")
            rows.append(",".join(row))
        if loads == [None]:
            rows = [",".join(rows)]
        rewritten["tree" if side.startswith("tree") else "output"] += 1
        return head + "values(" + ",\\\n ".join(f'"{row}"' for row in rows) + ");"

    def rewrite_pin(pin_match):
        port = pin_match.group(1)
        block = pin_match.group(0)
        sides = {}
        outputs = [match for match in timing_pattern.finditer(block)
                   if re.search(r"timing_type : rising_edge;", match.group(0))]
        early = min(outputs, key=lambda match: first_value(match.group(0))) if len(outputs) > 1 else None
        for match in timing_pattern.finditer(block):
            kind = re.search(r"timing_type : (\w+);", match.group(0))
            kind = kind.group(1) if kind else ""
            if kind == "rising_edge":
                sides[match.start()] = "min" if early is not None and match.start() == early.start() else "max"
            elif kind in tree_sides:
                sides[match.start()] = tree_sides[kind]
        if not sides:
            return block
        pieces = []
        last = 0
        for match in timing_pattern.finditer(block):
            if match.start() not in sides:
                continue
            side = sides[match.start()]
            pieces.append(block[last:match.start()])
            pieces.append(table_pattern.sub(lambda table: rewrite_table(table, port, side), match.group(0)))
            last = match.end()
        pieces.append(block[last:])
        return "".join(pieces)

    text = pin_pattern.sub(rewrite_pin, text)

    # Add the guard to the input hold tables
    # The tables are the block's hold at their index slews, and between them
    # a chip's timer interpolates. On run 23's layout that gave scan_in[12]
    # 0.03 ps more hold slack at TT than sign-off, so every hold value is
    # raised by the guard to keep the model on the safe side.
    hold_pattern = re.compile(r"(timing_type : hold_(?:rising|falling);.*?)(?=\n      \}\n)", re.S)
    value_pattern = re.compile(r"values\(([^;]*)\);", re.S)
    guarded = 0

    def raise_values(table_match):
        nonlocal guarded
        guarded += 1
        body = re.sub(r"-?[0-9]+(?:\.[0-9]+)?(?:[eE]-?[0-9]+)?",
                      lambda number: f"{float(number.group(0)) + options.hold_guard:.2f}", table_match.group(1))
        return f"values({body});"

    if options.hold_guard:
        text = hold_pattern.sub(lambda match: value_pattern.sub(raise_values, match.group(1)), text)
        if not guarded:
            sys.exit(f"derated_arcs: no input hold tables found in {options.model} for the guard")
        print(f"derated_arcs: {guarded} input hold tables raised by {options.hold_guard:.2f} ps")
    if not rewritten["output"] or not rewritten["tree"]:
        sys.exit(f"derated_arcs: {rewritten['output']} clock-to-output and {rewritten['tree']} clock tree tables"
                 f" rewritten in {options.model}, expected both")
    with open(options.model, "w") as handle:
        handle.write(text)
    print(f"derated_arcs: {rewritten['output']} clock-to-output and {rewritten['tree']} clock tree tables"
          f" rewritten in {options.model}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
