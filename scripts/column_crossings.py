#!/usr/bin/env python3
"""M6 crossings over the row memory columns of a routed layout."""

import argparse
import collections
import re
import sys

ROW_MACRO = "fakeram7_256x256"
# M6 runs east to west on a 0.064 um pitch
TRACK_PITCH = 0.064

CLASSES = (
    ("clock trunk", re.compile(r"^clknet|^clkbuf|clock")),
    ("hash masks", re.compile(r"hash_mask|mask[01]")),
    ("report path", re.compile(r"u_report_queue|rpt_")),
    ("scan and query", re.compile(r"scan_last|scan_prior|query_last|query_prior|u_bucket_scan|u_point_query")),
    ("broadcast", re.compile(r"u_key_mix|u_header_input|broadcast|u_epoch_control")),
    ("row units", re.compile(r"u_row")),
)


def read_def(path):
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        components[match.group(1)] = (match.group(2), int(match.group(3)) / dbu, int(match.group(4)) / dbu, match.group(5))
    start = text.find("\nNETS ")
    if start < 0:
        sys.exit(f"column_crossings: {path} has no NETS section")
    nets = text[start:text.index("END NETS", start)]
    return dbu, components, nets


def macro_size(lef_path):
    text = open(lef_path).read()
    match = re.search(rf"MACRO {ROW_MACRO}.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)
    if not match:
        sys.exit(f"column_crossings: no {ROW_MACRO} in {lef_path}")
    return float(match.group(1)), float(match.group(2))


def classify(name, pins):
    words = " ".join([name] + pins)
    for label, pattern in CLASSES:
        if pattern.search(words):
            return label
    return "other"


parser = argparse.ArgumentParser(description="Count the nets that cross each row memory column on M6.")
parser.add_argument("def_path", help="routed DEF")
parser.add_argument("--lef", required=True, help="LEF of the row memory")
parser.add_argument("--layer", default="M6")
args = parser.parse_args()

dbu, components, nets = read_def(args.def_path)
width, height = macro_size(args.lef)
columns = collections.defaultdict(list)
for name, (master, x, y, orient) in components.items():
    if master == ROW_MACRO:
        columns[round(x, 3)].append(y)
if not columns:
    sys.exit(f"column_crossings: no {ROW_MACRO} placed in {args.def_path}")
spans = [(x, x + width, min(ys), max(ys) + height) for x, ys in sorted(columns.items())]

# Collect each net's horizontal wiring on the layer over each column
# A net crosses a column when its segments there, joined, span the column's
# width. Wire length over the column counts against the tracks it has.
crossing = [collections.Counter() for _ in spans]
length = [0.0 for _ in spans]
segment = re.compile(rf"(?:ROUTED|NEW) {args.layer} \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
for block in nets.split("\n    - ")[1:]:
    head, _, body = block.partition("\n")
    name = head.split()[0]
    pins = re.findall(r"\( (\S+) \S+ \)", head)
    pieces = collections.defaultdict(list)
    for match in segment.finditer(body):
        x0, y0 = int(match.group(1)) / dbu, int(match.group(2)) / dbu
        x1 = x0 if match.group(3) == "*" else int(match.group(3)) / dbu
        lo, hi = min(x0, x1), max(x0, x1)
        for index, (cx0, cx1, cy0, cy1) in enumerate(spans):
            if cy0 <= y0 <= cy1 and hi > cx0 and lo < cx1:
                pieces[index].append((max(lo, cx0), min(hi, cx1)))
    for index, intervals in pieces.items():
        cx0, cx1 = spans[index][:2]
        length[index] += sum(hi - lo for lo, hi in intervals)
        reach = cx0
        for lo, hi in sorted(intervals):
            if lo > reach + 0.1:
                break
            reach = max(reach, hi)
        if reach >= cx1 - 0.1:
            crossing[index][classify(name, pins)] += 1

# Report each column
print(f"column_crossings: {args.def_path}, {args.layer} over each row memory column, {TRACK_PITCH} um pitch")
for index, ((x0, x1, y0, y1), counts) in enumerate(zip(spans, crossing)):
    total = sum(counts.values())
    tracks = (y1 - y0) / TRACK_PITCH
    usage = length[index] / (tracks * (x1 - x0))
    parts = ", ".join(f"{label} {count}" for label, count in counts.most_common())
    print(f"column_crossings: column at x {x0:.1f} to {x1:.1f} um, {y1 - y0:.0f} um tall: {total} nets cross, "
          f"{total / (y1 - y0):.2f} a um of {1 / TRACK_PITCH:.1f} tracks, {100.0 * usage:.0f}% of the layer used ({parts})")
