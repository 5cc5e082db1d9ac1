#!/usr/bin/env python3
"""Sketch engine outline, macro and pin placement."""

import argparse
import math
import os
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
# Macro origins sit on multiples of 2.16 um in y, so that rows (0.27 um) and
# the M4 tracks of the macro pins (0.048 um) both stay in step.
MACRO_Y_STEP = 2.16
CORE_MARGIN = 1.08
KEEPOUT = 24.0
# Row pieces beside a macro under 14 um get no tap, so every strip beside a
# macro column is kept wider than that.
MIN_STRIP = 16.2
MACRO_HALO = (2.16, 1.08)
TAP_CELL = "TAPCELL_ASAP7_75t_L"
TAP_DISTANCE = 25.0

ROW_MACRO = "fakeram7_256x256"
SIDE_MACRO = "fakeram_256x64"
ESTIMATED_CELL_AREA = 8000.0

# Share of the free width, beyond the least, given to each strip, from the
# cell counts of the units planned there (front end, row updates, decode).
# Trial placements with a narrower west strip lost 10 to 30 ps.
STRIP_SHARE = {"west": 0.20, "channel": 0.33, "east": 0.47}


def snap(value, step):
    return round(round(value / step) * step, 3)


def snap_down(value, step):
    return round(math.floor(value / step + 1e-6) * step, 3)


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "pin_x": []}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "USE":
                    if words[1] != "SIGNAL;" and words[1] != "SIGNAL":
                        pin = None
                elif name and pin and words[0] == "RECT":
                    macros[name]["pin_x"].append((float(words[1]) + float(words[3])) / 2)
                elif name and pin and words[0] == "END" and words[1:] == [pin]:
                    pin = None
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
    return macros


def pin_edge(macro):
    width = macro["size"][0]
    xs = macro["pin_x"]
    if all(x < width / 2 for x in xs):
        return "west"
    if all(x > width / 2 for x in xs):
        return "east"
    sys.exit("floorplan: the memory's signal pins are not on one vertical edge")


def facing(macro, side):
    """Orientation that turns the pin edge of a macro towards side."""
    return "R0" if pin_edge(macro) == side else "MY"


def netlist_cells(path, macros):
    area = 0.0
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if not match or match.group(1) not in macros:
                continue
            master = match.group(1)
            counts[master] = counts.get(master, 0) + 1
            if master not in (ROW_MACRO, SIDE_MACRO):
                width, height = macros[master]["size"]
                area += width * height
    return area, counts


def columns_for(rows):
    if not 4 <= rows <= 8:
        sys.exit(f"floorplan: ROWS={rows} is outside 4 to 8")
    west = [0, 1] if rows == 4 else [0, 1, 2]
    east = list(range(len(west), min(rows, len(west) + 3)))
    third = list(range(len(west) + len(east), rows))
    return west, east, third


def outline(cell_area, rows, macros, utilization, aspect):
    row_w, row_h = macros[ROW_MACRO]["size"]
    side_w, side_h = macros[SIDE_MACRO]["size"]
    macro_area = rows * row_w * row_h + 2 * side_w * side_h
    tap_w, tap_h = macros[TAP_CELL]["size"]

    # Iterate, as the tap count follows the core size
    taps = 0.0
    for _ in range(5):
        core_area = (cell_area + macro_area + taps) / utilization
        width = math.sqrt(core_area / aspect)
        height = width * aspect
        segments = height / ROW_HEIGHT * (width / TAP_DISTANCE + 4)
        taps = segments * tap_w * tap_h

    width = snap(width, SITE_WIDTH)
    height = snap(core_area / width, ROW_HEIGHT)
    return width, height, macro_area, taps


def plan(width, height, rows, macros):
    row_w, row_h = macros[ROW_MACRO]["size"]
    side_w, side_h = macros[SIDE_MACRO]["size"]
    west, east, third = columns_for(rows)
    x0 = CORE_MARGIN
    y0 = CORE_MARGIN
    x1 = x0 + width
    y1 = y0 + height

    stack = max(len(west), len(east)) * row_h
    if stack + 2 * MACRO_HALO[1] > height:
        sys.exit(f"floorplan: a column of {stack:.1f} um does not fit a core {height:.1f} um tall")

    # Give each strip its least width, then share out the rest
    columns = 3 if third else 2
    free = width - columns * row_w
    shares = dict(STRIP_SHARE)
    least = {"west": MIN_STRIP, "channel": MIN_STRIP, "east": (1 if third else 2) * MIN_STRIP + side_w}
    if third:
        shares["channel"] = STRIP_SHARE["channel"] * (len(west) + len(east)) / rows
        shares["second channel"] = STRIP_SHARE["channel"] * len(third) / rows
        least["second channel"] = MIN_STRIP
    spare = free - sum(least.values())
    if spare < 0:
        sys.exit(f"floorplan: {free:.1f} um of free width is too little for the strips")
    total = sum(shares.values())
    strips = {name: least[name] + spare * shares[name] / total for name in shares}

    # Line up the column tops, with more of the spare height to the south
    top = snap_down(y1 - (height - stack) * 0.4, MACRO_Y_STEP)
    west_x = snap(x0 + strips["west"], SITE_WIDTH)
    east_x = snap(west_x + row_w + strips["channel"], SITE_WIDTH)
    placements = []
    for column, x, side in ((west, west_x, "east"), (east, east_x, "west")):
        for k, r in enumerate(column):
            y = snap_down(top - (k + 1) * row_h, MACRO_Y_STEP)
            placements.append((ROW_MACRO, f"u_row\\W*{r}\\W+u_ram\\W+u_macro", x, y, facing(macros[ROW_MACRO], side), r))
    strip_x0 = east_x + row_w
    if third:
        third_x = snap(east_x + row_w, SITE_WIDTH)
        for k, r in enumerate(third):
            y = snap_down(top - (k + 1) * row_h, MACRO_Y_STEP)
            placements.append((ROW_MACRO, f"u_row\\W*{r}\\W+u_ram\\W+u_macro", third_x, y, facing(macros[ROW_MACRO], "east"), r))
        strip_x0 = third_x + row_w

    # Put the list and report memories in the east strip, clear of the keep-out
    side_x = snap(x1 - MIN_STRIP - side_w, SITE_WIDTH)
    if side_x - strip_x0 < MIN_STRIP:
        sys.exit(f"floorplan: east strip too narrow for {SIDE_MACRO}")
    keepout_y0 = y1 + CORE_MARGIN - KEEPOUT
    list_y = snap_down(min(y0 + 0.70 * height - side_h / 2, keepout_y0 - MACRO_Y_STEP * 2 - side_h), MACRO_Y_STEP)
    report_y = snap_down(y0 + 0.40 * height - side_h / 2, MACRO_Y_STEP)
    orient = facing(macros[SIDE_MACRO], "west")
    placements.append((SIDE_MACRO, "u_list_ram\\W+u_macro", side_x, list_y, orient, None))
    placements.append((SIDE_MACRO, "u_report_ram\\W+u_macro", side_x, report_y, orient, None))
    return placements, strips


def write_fragments(width, height, placements, out_dir):
    die_w = round(width + 2 * CORE_MARGIN, 3)
    die_h = round(height + 2 * CORE_MARGIN, 3)
    keepout = (round(die_w - KEEPOUT, 3), round(die_h - KEEPOUT, 3), die_w, die_h)
    os.makedirs(out_dir, exist_ok=True)

    with open(os.path.join(out_dir, "outline.tcl"), "w") as out:
        out.write("# Outline\n")
        out.write(f"set die_area {{0 0 {die_w} {die_h}}}\n")
        out.write(f"set core_area {{{CORE_MARGIN} {CORE_MARGIN} {round(CORE_MARGIN + width, 3)} {round(CORE_MARGIN + height, 3)}}}\n")
        out.write(f"set keepout {{{keepout[0]} {keepout[1]} {keepout[2]} {keepout[3]}}}\n")
        out.write(f"set macro_halo {{{MACRO_HALO[0]} {MACRO_HALO[1]}}}\n")
        out.write(f"set tap_distance {TAP_DISTANCE}\n")

    with open(os.path.join(out_dir, "placement.tcl"), "w") as out:
        out.write("# Row memories, pins towards their channel\n")
        for master, pattern, x, y, orient, row in placements:
            if row is None:
                continue
            out.write(f"place_macro_matching {master} {{{pattern}}} {x:.3f} {y:.3f} {orient}\n")
        out.write("\n# List and report memories\n")
        for master, pattern, x, y, orient, row in placements:
            if row is None:
                out.write(f"place_macro_matching {master} {{{pattern}}} {x:.3f} {y:.3f} {orient}\n")
        out.write(f"check_macro_count {ROW_MACRO} {sum(1 for p in placements if p[5] is not None)}\n")
        out.write(f"check_macro_count {SIDE_MACRO} 2\n")

        west_lo = round(die_h * 0.25, 3)
        west_hi = round(die_h * 0.85, 3)
        east_lo = round(die_h * 0.25, 3)
        east_hi = round(keepout[1] - 2.0, 3)
        out.write("\n# Headers on the west edge\n")
        out.write(f"set_io_pin_constraint -region left:{west_lo}-{west_hi} -pin_names [port_names input hdr_*]\n")
        out.write("\n# Reports on the east edge, below the keep-out\n")
        out.write(f"set_io_pin_constraint -region right:{east_lo}-{east_hi} -pin_names [port_names any rpt_*]\n")
        out.write("\n# Ring, clocks, resets and test on the south edge\n")
        out.write(f"place_pin -pin_name [port_names input clk] -layer M5 -location {{{snap(die_w / 2, 0.048)} 0}} -force_to_die_boundary\n")
        out.write("set_io_pin_constraint -region bottom:* -pin_names [port_names any ring_* ring_clk rst_n ring_rst_n test_mode scan_en scan_in* scan_out*]\n")


parser = argparse.ArgumentParser(description="Derive the outline and write the macro and pin placement.")
parser.add_argument("--rows", type=int, default=int(os.environ.get("ROWS", "6")))
parser.add_argument("--cell-area", type=float, help="standard-cell area in um2; overrides --netlist")
parser.add_argument("--netlist", help="synthesized netlist whose cell area sizes the core")
parser.add_argument("--lef", action="append", default=[], help="LEF files with cell and macro sizes")
parser.add_argument("--utilization", type=float, default=0.52)
parser.add_argument("--aspect", type=float, default=1.5, help="core height over width")
parser.add_argument("--out-dir", default="build/flow")
args = parser.parse_args()

lefs = read_lef_macros(args.lef)
for needed in (ROW_MACRO, SIDE_MACRO, TAP_CELL):
    if needed not in lefs:
        sys.exit(f"floorplan: {needed} is in none of the LEF files")

if args.cell_area:
    cell_area = args.cell_area
    source = "given"
elif args.netlist:
    if not os.path.exists(args.netlist):
        sys.exit(f"floorplan: no netlist {args.netlist}")
    cell_area, counts = netlist_cells(args.netlist, lefs)
    source = f"netlist {args.netlist}"
    if counts.get(ROW_MACRO, 0) != args.rows:
        sys.exit(f"floorplan: netlist has {counts.get(ROW_MACRO, 0)} {ROW_MACRO}, ROWS is {args.rows}")
    if counts.get(SIDE_MACRO, 0) != 2:
        sys.exit(f"floorplan: netlist has {counts.get(SIDE_MACRO, 0)} {SIDE_MACRO}, expected 2")
else:
    cell_area = ESTIMATED_CELL_AREA
    source = "estimate"

width, height, macro_area, taps = outline(cell_area, args.rows, lefs, args.utilization, args.aspect)
placements, strips = plan(width, height, args.rows, lefs)
write_fragments(width, height, placements, args.out_dir)

print(f"floorplan: cell area {cell_area:.0f} um2 ({source}), macros {macro_area:.0f} um2, taps about {taps:.0f} um2")
print(f"floorplan: core {width:.3f} x {height:.3f} um, utilization {(cell_area + macro_area + taps) / (width * height) * 100:.1f}%")
print("floorplan: strips " + ", ".join(f"{k} {v:.1f} um" for k, v in strips.items()))
for master, pattern, x, y, orient, row in placements:
    print(f"floorplan: {master} {pattern} at {x:.3f} {y:.3f} {orient}")
