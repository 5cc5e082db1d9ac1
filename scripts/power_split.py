#!/usr/bin/env python3
"""Power by class"""

import argparse
import json
import os
import re
import sys

# Classes of instances, first match wins
# The clock tree holds the tree's buffers, the port buffers and repeaters of
# the clock roots, the SRAM clock taps and the clock gates. Registers, whose
# clock pins draw internal power, stay with the rest.
CLASSES = [
    ("SRAMs", lambda name, cell: cell.startswith("fakeram")),
    ("clock tree", lambda name, cell: bool(re.match(
        r"^(clkbuf_|sram_clock_buffer_|clk_port_buffer|ring_clk_port_buffer|clk_trunk_repeater|ring_clk_trunk_repeater)",
        name)) or cell.startswith("ICG")),
    ("rest", lambda name, cell: True),
]
COMPONENTS = ("internal", "switching", "leakage")


def fail(text):
    print(f"power_split: {text}")
    print("power_split: FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="sign-off's power table of instances")
    parser.add_argument("--report", help="sign-off's report.json, whose total adds the macros' stated power")
    args = parser.parse_args()
    if not os.path.exists(args.table):
        fail(f"{args.table} does not exist")

    totals = {name: [0.0, 0.0, 0.0] for name, _ in CLASSES}
    counts = {name: 0 for name, _ in CLASSES}
    with open(args.table) as table:
        header = table.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            fail(f"{args.table}: header {header}, expected {expected}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(expected):
                fail(f"{args.table}:{number}: {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{args.table}:{number}: unparsed power")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                fail(f"{args.table}:{number}: components do not add up to the total")
            name, cell = fields[0], fields[1]
            for label, match in CLASSES:
                if match(name, cell):
                    for index in range(3):
                        totals[label][index] += values[index]
                    counts[label] += 1
                    break
    if sum(counts.values()) == 0:
        fail(f"{args.table} lists no instances")

    print(f"power_split: {'class':12s} {'cells':>7s} " + " ".join(f"{c:>10s}" for c in COMPONENTS) + f" {'total':>10s}  (mW)")
    grand = [0.0, 0.0, 0.0]
    for label, _ in CLASSES:
        values = totals[label]
        grand = [a + b for a, b in zip(grand, values)]
        print(f"power_split: {label:12s} {counts[label]:7d} " + " ".join(f"{v * 1e3:10.2f}" for v in values)
              + f" {sum(values) * 1e3:10.2f}")
    print(f"power_split: {'total':12s} {sum(counts.values()):7d} " + " ".join(f"{v * 1e3:10.2f}" for v in grand)
          + f" {sum(grand) * 1e3:10.2f}")

    # Add the power that the configuration states for the macros
    if args.report:
        if not os.path.exists(args.report):
            fail(f"{args.report} does not exist")
        figures = json.load(open(args.report)).get("figures", {})
        if "power_mw" not in figures:
            fail(f"{args.report} gives no power_mw")
        stated = figures["power_mw"] - sum(grand) * 1e3
        if stated < -0.01:
            fail(f"sign-off's total {figures['power_mw']:.2f} mW is under the instances' sum")
        print(f"power_split: SRAMs, power stated beside their views {stated:10.2f} mW")
        print(f"power_split: sign-off total {figures['power_mw']:10.2f} mW, SRAMs in all "
              f"{(totals['SRAMs'][0] + totals['SRAMs'][1] + totals['SRAMs'][2]) * 1e3 + stated:.2f} mW")


if __name__ == "__main__":
    main()
