#!/usr/bin/env python3
"""Repair cells by cause"""

import argparse
import os
import statistics
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from endpoint_classes import classify  # noqa: E402

ORIGINS = ("setup", "limits", "hold", "rebuilt")
FIELDS = 10


def fail(text):
    print(f"repair_classes: {text}")
    print("repair_classes: FAIL")
    sys.exit(1)


# Read the table of the tracing script
def read_table(path):
    if not os.path.exists(path):
        fail(f"{path} does not exist")
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != FIELDS:
                fail(f"{path}:{number}: {len(fields)} fields, expected {FIELDS}")
            name, origin, master, root, on_reset, setup, hold_func, hold_shift, start, end = fields
            if origin not in ORIGINS or on_reset not in ("0", "1"):
                fail(f"{path}:{number}: unparsed line")
            rows.append({
                "name": name, "origin": origin, "master": master, "root": root,
                "reset": on_reset == "1", "setup": float(setup) if setup else None,
                "hold_func": float(hold_func) if hold_func else None,
                "hold_shift": float(hold_shift) if hold_shift else None,
                "start": start, "end": end,
            })
    if not rows:
        fail(f"{path} lists no repair cells")
    return rows


# Name the cause of one cell
# Hold cells go by the endpoint of their own path, the others by their root.
def cause_of(row):
    root = row["root"]
    if row["reset"]:
        return "core reset net"
    if root == "scan_en":
        return "scan_en"
    if root.startswith("scan_in"):
        return "scan ports"
    if row["start"] == "" and row["end"] == "":
        return "untimed in the functional mode"
    if row["origin"] == "hold" and row["end"].endswith("/SI"):
        return "scan links"
    return classify(row["start"], row["end"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--tree", type=int, default=16, help="repair cells on one root that make it a tree")
    args = parser.parse_args()
    rows = read_table(args.table)

    per_root = defaultdict(int)
    for row in rows:
        per_root[row["root"]] += 1

    groups = defaultdict(list)
    for row in rows:
        groups[(row["origin"], cause_of(row))].append(row)

    print(f"repair_classes: {len(rows)} repair cells on {len(per_root)} roots in {args.table}")
    for origin in ORIGINS:
        members = [row for row in rows if row["origin"] == origin]
        print(f"repair_classes: {origin}: {len(members)} cells")
    print(f"repair_classes: {'origin':8s} {'cause':34s} {'cells':>6s} {'roots':>6s} {'trees':>6s} "
          f"{'setup worst':>11s} {'setup median':>12s} {'hold func':>9s} {'hold shift':>10s}")
    for (origin, cause), members in sorted(groups.items(), key=lambda item: (ORIGINS.index(item[0][0]), -len(item[1]))):
        roots = {row["root"] for row in members}
        trees = {root for root in roots if per_root[root] >= args.tree}
        setups = [row["setup"] for row in members if row["setup"] is not None]
        holds_func = [row["hold_func"] for row in members if row["hold_func"] is not None]
        holds_shift = [row["hold_shift"] for row in members if row["hold_shift"] is not None]
        worst = f"{min(setups):11.1f}" if setups else f"{'-':>11s}"
        median = f"{statistics.median(setups):12.1f}" if setups else f"{'-':>12s}"
        hold_func = f"{min(holds_func):9.1f}" if holds_func else f"{'-':>9s}"
        hold_shift = f"{min(holds_shift):10.1f}" if holds_shift else f"{'-':>10s}"
        print(f"repair_classes: {origin:8s} {cause:34s} {len(members):6d} {len(roots):6d} {len(trees):6d} "
              f"{worst} {median} {hold_func} {hold_shift}")


if __name__ == "__main__":
    main()
