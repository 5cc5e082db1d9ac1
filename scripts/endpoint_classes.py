#!/usr/bin/env python3
"""Endpoint classes"""

import argparse
import re
import sys

# Path classes, first match wins
# Each class is matched on the startpoint and the endpoint of a path.
CLASSES = [
    ("rpt_ready to the report SRAM", r"^rpt_ready$", r"u_report_ram"),
    ("rpt_ready to the report queue", r"^rpt_ready$", r"."),
    ("header ports", r"^hdr_", r"."),
    ("scan ports", r"^scan_in", r"."),
    ("to the scan ports", r".", r"^scan_out"),
    ("to the report ports", r".", r"^rpt_"),
    ("reset pins", r"^(rst_n|ring_rst_n)$", r"."),
    ("crossings", r"u_ring_node|u_ring_reset|u_config_sync\.(status|commit)", r"u_config_sync|u_core_reset|u_epoch"),
    ("SRAM read to R1", r"u_row_[0-9]+__u_ram|u_row\[[0-9]+\]\.u_ram|u_ram", r"read_q|read_class_q|read_next_q"),
    ("point query", r"u_point_query", r"u_point_query"),
    ("R2 loop", r"u_update", r"u_update\.result_q|u_update.*result_q"),
    ("row update, other", r".", r"u_update"),
    ("bucket scan", r".", r"u_bucket_scan"),
    ("reverse hash", r".", r"u_reverse_hash"),
    ("key mix and unmix", r".", r"u_key_mix|u_key_unmix"),
    ("report queue", r".", r"u_report_queue|u_report_ram"),
    ("epoch control", r".", r"u_epoch_control"),
]

BIN_PS = 25


# Read the table
def read_table(path):
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"endpoint_classes: {path}:{number}: expected three fields")
            rows.append((float(fields[0]), fields[1], fields[2]))
    return rows


# Name the class of one path
def classify(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--paths", type=int, default=3, help="worst paths printed for each class")
    args = parser.parse_args()
    rows = read_table(args.table)
    print(f"endpoint_classes: {len(rows)} endpoints in {args.table}")

    # Group by class
    classes = {}
    for slack, start, end in rows:
        classes.setdefault(classify(start, end), []).append((slack, start, end))

    # Print each class, worst first
    print(f"{'class':34s} {'endpoints':>9s} {'worst ps':>9s} {'total ps':>10s}")
    order = sorted(classes.items(), key=lambda item: min(row[0] for row in item[1]))
    for name, members in order:
        total = sum(row[0] for row in members)
        print(f"{name:34s} {len(members):9d} {min(row[0] for row in members):9.1f} {total:10.1f}")
    for name, members in order:
        print(f"\n{name}")
        for slack, start, end in sorted(members)[: args.paths]:
            print(f"  {slack:8.1f}  {start} -> {end}")

    # Histogram of slack
    if rows:
        print(f"\nslack histogram, {BIN_PS} ps bins")
        bins = {}
        for slack, _, _ in rows:
            low = int(slack // BIN_PS) * BIN_PS
            bins[low] = bins.get(low, 0) + 1
        for low in sorted(bins):
            print(f"  {low:6d} to {low + BIN_PS:6d} ps {bins[low]:7d}")


if __name__ == "__main__":
    main()
