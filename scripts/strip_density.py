#!/usr/bin/env python3
"""Cell density of each strip and macro column."""

import argparse
import re
import sys

import utilization

ROW_MACRO = "fakeram7_256x256"
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

parser = argparse.ArgumentParser(description="Print the cell area and density of each strip of a placed layout.")
parser.add_argument("def_path")
parser.add_argument("--lef", action="append", help="LEF files; default the platform's cells and memories")
args = parser.parse_args()

masters, sites = utilization.read_lefs(args.lef or utilization.platform_lefs())
text = open(args.def_path).read()
dbu = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = [int(v) / dbu for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.M)
if not placed:
    sys.exit(f"strip_density: no placed components in {args.def_path}")

# Find the strips from the macro columns
core_x0 = min(float(m) / dbu for m in re.findall(r"^ROW \S+ \S+ (-?\d+)", text, re.M))
core_y0 = min(float(m) / dbu for m in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+)", text, re.M))
core_x1 = die[2] - core_x0
core_y1 = die[3] - core_y0
width = masters[ROW_MACRO]["size"][0]
columns = sorted({int(x) / dbu for name, master, x, y in placed if master == ROW_MACRO})
edges = [core_x0] + [edge for x in columns for edge in (x, x + width)] + [core_x1]
strips = [(edges[i], edges[i + 1]) for i in range(len(edges) - 1)]

# Sum the cells and the macros in each strip
cell_area = [0.0] * len(strips)
macro_area = [0.0] * len(strips)
for name, master, x, y in placed:
    if FILL.match(master) or master not in masters:
        continue
    size = masters[master]["size"]
    center = int(x) / dbu + size[0] / 2
    for index, (x0, x1) in enumerate(strips):
        if x0 <= center < x1:
            if masters[master]["class"] == "BLOCK":
                macro_area[index] += size[0] * size[1]
            else:
                cell_area[index] += size[0] * size[1]
            break

print(f"strip_density: {args.def_path}, {len(columns)} columns, core {core_x0:.1f} to {core_x1:.1f} um")
height = core_y1 - core_y0
for index, ((x0, x1), cells, macros) in enumerate(zip(strips, cell_area, macro_area)):
    free = (x1 - x0) * height - macros
    kind = "column" if index % 2 else "strip"
    print(f"strip_density: {kind:6s} {x0:6.1f} to {x1:6.1f} um, {x1 - x0:5.1f} um wide: "
          f"{cells:7.0f} um2 of cells, {100.0 * cells / free:4.1f}% of its free area")
