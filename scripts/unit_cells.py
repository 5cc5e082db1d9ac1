#!/usr/bin/env python3
"""Cells by unit."""

import argparse
import re
import sys

COLUMNS = ("instance", "cells", "registers", "macros", "area", "macro_area")
ROW = re.compile(r"^u_row\[(\d+)\]\.(u_hash|u_update|u_ram)$")
ROW_UNITS = {"u_hash": "row hash", "u_update": "row update", "u_ram": "SRAM wrapper logic"}
UNITS = {
    "u_header_input": "header input",
    "u_key_mix": "key mix",
    "u_bucket_scan": "bucket scan",
    "u_reverse_hash": "reverse hash",
    "u_key_unmix": "key unmix",
    "u_point_query": "point query",
    "u_report_queue": "report queue",
    "u_epoch_control": "epoch control",
    "u_ring_node": "ring node",
    "u_config_sync": "config sync",
    "u_list_ram": "SRAM wrapper logic",
    "u_report_ram": "SRAM wrapper logic",
    "u_core_reset": "reset syncs",
    "u_ring_reset": "reset syncs",
}
WRAPPERS = ("SRAM macros", "SRAM wrapper logic", "clock gates and sync cells", "reset syncs")
ORDER = ("header input", "key mix", "row hash", "row update", "bucket scan", "reverse hash", "key unmix",
         "point query", "report queue", "epoch control", "ring node", "config sync") + WRAPPERS + ("top's own logic",)


class UnitError(Exception):
    pass


def read_table(path):
    """Cells, registers, macros and areas of each kept instance."""
    with open(path) as table:
        lines = [line.rstrip("\n").split("\t") for line in table if line.strip()]
    if not lines or tuple(lines[0]) != COLUMNS:
        raise UnitError(f"{path} does not begin with the columns {' '.join(COLUMNS)}")
    instances = {}
    for words in lines[1:]:
        if len(words) != len(COLUMNS):
            raise UnitError(f"{path}: unread line '{' '.join(words)}'")
        name, cells, registers, macros, area, macro_area = words
        instances[name] = (int(cells), int(registers), int(macros), float(area), float(macro_area))
    return instances


def unit_of(name):
    """Unit and row of a kept instance path."""
    if name == "/":
        return "top's own logic", None
    top = name.split("/")[0]
    row = ROW.match(top)
    # Units instantiate only clock gates and sync cells, so a nested instance is one of those
    if "/" in name:
        unit = "clock gates and sync cells"
    elif row:
        unit = ROW_UNITS[row.group(2)]
    elif top in UNITS:
        unit = UNITS[top]
    else:
        raise UnitError(f"instance {top} belongs to no unit")
    return unit, int(row.group(1)) if row else None


def count(instances, rows):
    """Totals by unit, and the cells of each row's instances."""
    totals = {unit: {"instances": set(), "cells": 0, "registers": 0, "area": 0.0} for unit in ORDER}
    by_row = {}
    for name, (cells, registers, macros, area, macro_area) in instances.items():
        unit, row = unit_of(name)
        totals[unit]["instances"].add(name)
        totals[unit]["cells"] += cells - macros
        totals[unit]["registers"] += registers
        totals[unit]["area"] += area - macro_area
        if macros:
            totals["SRAM macros"]["instances"].add(name)
            totals["SRAM macros"]["cells"] += macros
            totals["SRAM macros"]["area"] += macro_area
        if row is not None:
            part = unit if "/" not in name else "clock gates"
            by_row.setdefault(row, {}).setdefault(part, 0)
            by_row[row][part] += cells - macros
    if sorted(by_row) != list(range(rows)):
        raise UnitError(f"the netlist holds rows {sorted(by_row)}, not {rows}")
    for row, parts in sorted(by_row.items()):
        for part in ("row hash", "row update", "SRAM wrapper logic"):
            if part not in parts:
                raise UnitError(f"row {row} has no {part}")
    return totals, by_row


def main():
    parser = argparse.ArgumentParser(description="Sum the cells of a synthesis with the modules kept by unit.")
    parser.add_argument("table", help="instance_cells.tsv of the synthesis")
    parser.add_argument("--rows", type=int, required=True, help="row count that the netlist must hold")
    args = parser.parse_args()

    print(f"unit_cells: reading {args.table}")
    try:
        totals, by_row = count(read_table(args.table), args.rows)
    except (UnitError, OSError, ValueError) as error:
        print(f"unit_cells: FAILED, {error}")
        return 1

    print(f"unit_cells: {args.rows} rows")
    print(f"{'unit':<28} {'instances':>9} {'cells':>7} {'registers':>9} {'area (um2)':>11}")
    for unit in ORDER:
        total = totals[unit]
        if not total["instances"]:
            continue
        print(f"{unit:<28} {len(total['instances']):9d} {total['cells']:7d} {total['registers']:9d} {total['area']:11.1f}")
    print(f"{'total':<28} {'':9} {sum(t['cells'] for t in totals.values()):7d} "
          f"{sum(t['registers'] for t in totals.values()):9d} {sum(t['area'] for t in totals.values()):11.1f}")

    print()
    print(f"{'row':<4} {'row hash':>9} {'row update':>11} {'SRAM wrapper':>13} {'clock gates':>12}")
    for row, parts in sorted(by_row.items()):
        print(f"{row:<4} {parts['row hash']:9d} {parts['row update']:11d} {parts['SRAM wrapper logic']:13d} "
              f"{parts.get('clock gates', 0):12d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
