#!/usr/bin/env python3
"""Sketch engine outline, macro and pin placement."""

import argparse
import os
import re
import sys

# Core of each row count, width by height, with the margin on each side. Each
# is fixed from the routed area of a full pass at 52%, and the floorplan check
# compares the layout with the specification's table of that row count, so a
# change here goes there too.
CORES = {6: (191.9, 287.9), 8: (321.7, 214.5)}
CORE_MARGIN = 1.08

# Macro origins sit on multiples of 2.16 um in y, so that rows (0.27 um) and
# the M4 tracks of the macro pins (0.048 um) both stay in step.
MACRO_Y_STEP = 2.16
PIN_STEP = 0.048
KEEPOUT = 24.0
# Row pieces beside a macro under 14 um get no tap, so every strip beside a
# macro column is kept wider than that.
MIN_STRIP = 16.2
MACRO_HALO = (2.16, 1.08)
TAP_CELL = "TAPCELL_ASAP7_75t_L"
TAP_DISTANCE = 25.0
SITE = "asap7sc7p5t"

ROW_MACRO = "fakeram7_256x256"
SIDE_MACRO = "fakeram_256x64"

# Share of the free width, beyond the least, given to each strip, from the
# cell counts of the units planned there (front end, row updates, decode).
# Trial placements with a narrower west strip lost 10 to 30 ps.
STRIP_SHARE = {"west": 0.20, "channel": 0.33, "east": 0.47}

# Wide plan of eight rows: two pairs of columns, each pair facing its own
# channel of four row units, with the decode side in a strip between the pairs
# and the report queue in the east strip. The strips that hold a 256x64 macro
# have their least width already, so the spare goes to the front end and the
# row channels, in the share of the head's plan.
WIDE_PAIRS = (((0, 1), (2, 3)), ((4, 5), (6, 7)))
WIDE_STRIP_SHARE = {"west": 0.25, "first channel": 0.35, "decode": 0.05, "second channel": 0.35, "east": 0.0}


def snap(value, step):
    return round(round(value / step) * step, 3)


def snap_down(value, step):
    return round(int(value / step + 1e-6) * step, 3)


def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        name = None
        pin = None
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and not name:
                    site = words[1]
                elif site and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif site and words[0] == "END" and words[1:] == [site]:
                    site = None
                elif words[0] == "MACRO":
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
    return macros, sites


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


def netlist_macros(path, macros):
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) in (ROW_MACRO, SIDE_MACRO):
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def columns_for(rows):
    if not 4 <= rows <= 8:
        sys.exit(f"floorplan: ROWS={rows} is outside 4 to 8")
    west = [0, 1] if rows == 4 else [0, 1, 2]
    east = list(range(len(west), min(rows, len(west) + 3)))
    third = list(range(len(west) + len(east), rows))
    return west, east, third


def outline(site, core_size):
    site_width, row_height = site
    sites = round(core_size[0] / site_width)
    rows = round(core_size[1] / row_height)
    width = round(sites * site_width, 3)
    height = round(rows * row_height, 3)
    core = (CORE_MARGIN, CORE_MARGIN, round(CORE_MARGIN + width, 3), round(CORE_MARGIN + height, 3))
    die = (0.0, 0.0, round(width + 2 * CORE_MARGIN, 3), round(height + 2 * CORE_MARGIN, 3))
    return die, core, sites, rows


def plan(die, core, rows, macros, site_width):
    row_w, row_h = macros[ROW_MACRO]["size"]
    side_w, side_h = macros[SIDE_MACRO]["size"]
    west, east, third = columns_for(rows)
    x0, y0, x1, y1 = core
    width = x1 - x0
    height = y1 - y0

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
    west_x = snap(x0 + strips["west"], site_width)
    east_x = snap(west_x + row_w + strips["channel"], site_width)
    placements = []
    for column, x, side in ((west, west_x, "east"), (east, east_x, "west")):
        for k, r in enumerate(column):
            y = snap_down(top - (k + 1) * row_h, MACRO_Y_STEP)
            placements.append((ROW_MACRO, f"u_row\\W*{r}\\W+u_ram\\W+u_macro", x, y, facing(macros[ROW_MACRO], side), r))
    strip_x0 = east_x + row_w
    if third:
        third_x = snap(east_x + row_w, site_width)
        for k, r in enumerate(third):
            y = snap_down(top - (k + 1) * row_h, MACRO_Y_STEP)
            placements.append((ROW_MACRO, f"u_row\\W*{r}\\W+u_ram\\W+u_macro", third_x, y, facing(macros[ROW_MACRO], "east"), r))
        strip_x0 = third_x + row_w

    # Put the list and report memories in the east strip, clear of the keep-out
    side_x = snap(x1 - MIN_STRIP - side_w, site_width)
    if side_x - strip_x0 < MIN_STRIP:
        sys.exit(f"floorplan: east strip too narrow for {SIDE_MACRO}")
    keepout_y0 = die[3] - KEEPOUT
    list_y = snap_down(min(y0 + 0.70 * height - side_h / 2, keepout_y0 - MACRO_Y_STEP * 2 - side_h), MACRO_Y_STEP)
    report_y = snap_down(y0 + 0.40 * height - side_h / 2, MACRO_Y_STEP)
    orient = facing(macros[SIDE_MACRO], "west")
    placements.append((SIDE_MACRO, "u_list_ram\\W+u_macro", side_x, list_y, orient, None))
    placements.append((SIDE_MACRO, "u_report_ram\\W+u_macro", side_x, report_y, orient, None))
    return placements, strips


def plan_wide(die, core, macros, site_width):
    row_w, row_h = macros[ROW_MACRO]["size"]
    side_w, side_h = macros[SIDE_MACRO]["size"]
    x0, y0, x1, y1 = core
    width = x1 - x0
    height = y1 - y0

    stack = 2 * row_h
    if stack + 2 * MACRO_HALO[1] > height:
        sys.exit(f"floorplan: a column of {stack:.1f} um does not fit a core {height:.1f} um tall")

    # Give each strip its least width, then share out the rest
    side_strip = 2 * MIN_STRIP + side_w
    least = {"west": MIN_STRIP, "first channel": MIN_STRIP, "decode": side_strip,
             "second channel": MIN_STRIP, "east": side_strip}
    free = width - 4 * row_w
    spare = free - sum(least.values())
    if spare < 0:
        sys.exit(f"floorplan: {free:.1f} um of free width is too little for the strips, {sum(least.values()):.1f} needed")
    strips = {name: least[name] + spare * WIDE_STRIP_SHARE[name] for name in least}

    # Line up the column tops, with more of the spare height to the south
    top = snap_down(y1 - (height - stack) * 0.4, MACRO_Y_STEP)
    first_x = snap(x0 + strips["west"], site_width)
    xs = [first_x, snap(first_x + row_w + strips["first channel"], site_width)]
    decode_x0 = xs[1] + row_w
    xs.append(snap(decode_x0 + strips["decode"], site_width))
    xs.append(snap(xs[2] + row_w + strips["second channel"], site_width))
    placements = []
    columns = [column for pair in WIDE_PAIRS for column in pair]
    for index, (column, x) in enumerate(zip(columns, xs)):
        side = "east" if index % 2 == 0 else "west"
        for k, r in enumerate(column):
            y = snap_down(top - (k + 1) * row_h, MACRO_Y_STEP)
            placements.append((ROW_MACRO, f"u_row\\W*{r}\\W+u_ram\\W+u_macro", x, y, facing(macros[ROW_MACRO], side), r))

    # Put the list memory in the middle of the decode strip
    list_x = snap(decode_x0 + (xs[2] - decode_x0 - side_w) / 2, site_width)
    if min(list_x - decode_x0, xs[2] - list_x - side_w) < MIN_STRIP - site_width:
        sys.exit(f"floorplan: decode strip too narrow for {SIDE_MACRO}")
    list_y = snap_down(y0 + 0.5 * height - side_h / 2, MACRO_Y_STEP)

    # Put the report memory in the east strip, clear of the keep-out
    report_x = snap(x1 - MIN_STRIP - side_w, site_width)
    if report_x - (xs[3] + row_w) < MIN_STRIP - site_width:
        sys.exit(f"floorplan: east strip too narrow for {SIDE_MACRO}")
    keepout_y0 = die[3] - KEEPOUT
    report_y = snap_down(min(y0 + 0.40 * height - side_h / 2, keepout_y0 - MACRO_Y_STEP * 2 - side_h), MACRO_Y_STEP)
    orient = facing(macros[SIDE_MACRO], "west")
    placements.append((SIDE_MACRO, "u_list_ram\\W+u_macro", list_x, list_y, orient, None))
    placements.append((SIDE_MACRO, "u_report_ram\\W+u_macro", report_x, report_y, orient, None))
    return placements, strips


def write_outline(die, core, path):
    with open(path, "w") as out:
        out.write("# Outline\n")
        out.write("set die_area {%s}\n" % " ".join(f"{v:.3f}" for v in die))
        out.write("set core_area {%s}\n" % " ".join(f"{v:.3f}" for v in core))


def write_placement(die, placements, path):
    die_w = die[2] - die[0]
    die_h = die[3] - die[1]
    keepout = (round(die[2] - KEEPOUT, 3), round(die[3] - KEEPOUT, 3), die[2], die[3])

    with open(path, "w") as out:
        out.write("# Keep-out, halos and taps\n")
        out.write("set keepout {%s}\n" % " ".join(f"{v:.3f}" for v in keepout))
        out.write(f"set macro_halo {{{MACRO_HALO[0]} {MACRO_HALO[1]}}}\n")
        out.write(f"set tap_distance {TAP_DISTANCE}\n")

        out.write("\n# Row memories, pins towards their channel\n")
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

        west_lo = round(die[1] + die_h * 0.25, 3)
        west_hi = round(die[1] + die_h * 0.85, 3)
        east_lo = round(die[1] + die_h * 0.25, 3)
        east_hi = round(keepout[1] - 2.0, 3)
        clock_x = snap(die[0] + die_w / 2, PIN_STEP)
        out.write("\n# Headers on the west edge\n")
        out.write(f"set_io_pin_constraint -region left:{west_lo}-{west_hi} -pin_names [port_names input hdr_*]\n")
        out.write("\n# Reports on the east edge, below the keep-out\n")
        out.write(f"set_io_pin_constraint -region right:{east_lo}-{east_hi} -pin_names [port_names any rpt_*]\n")
        out.write("\n# Ring, clocks, resets and test on the south edge\n")
        out.write(f"place_pin -pin_name [port_names input clk] -layer M5 -location {{{clock_x} {die[1]}}} -force_to_die_boundary\n")
        out.write("set_io_pin_constraint -region bottom:* -pin_names [port_names any ring_* ring_clk rst_n ring_rst_n test_mode scan_en scan_in* scan_out*]\n")


def box(text):
    values = [float(v) for v in text.split()]
    if len(values) != 4:
        raise argparse.ArgumentTypeError(f"'{text}' is not four numbers")
    return tuple(values)


parser = argparse.ArgumentParser(description="Write the frozen outline, or the macro and pin placement on a floorplan.")
parser.add_argument("step", choices=("outline", "placement"))
parser.add_argument("--die", type=box, help="die box of the floorplan in um, 'x0 y0 x1 y1' (placement)")
parser.add_argument("--core", type=box, help="core box of the floorplan in um (placement)")
parser.add_argument("--rows", type=int, default=int(os.environ.get("ROWS", "6")))
parser.add_argument("--netlist", help="netlist whose memories are counted against ROWS")
parser.add_argument("--lef", action="append", default=[], help="LEF files with sites, cell and macro sizes")
parser.add_argument("--out-dir", default="build/flow")
args = parser.parse_args()

lefs, sites = read_lefs(args.lef)
for needed in (ROW_MACRO, SIDE_MACRO, TAP_CELL):
    if needed not in lefs:
        sys.exit(f"floorplan: {needed} is in none of the LEF files")
if SITE not in sites:
    sys.exit(f"floorplan: site {SITE} is in none of the LEF files")
os.makedirs(args.out_dir, exist_ok=True)

if args.step == "outline":
    if args.rows not in CORES:
        sys.exit(f"floorplan: no outline for ROWS={args.rows}")
    core_size = CORES[args.rows]
    die, core, site_count, row_count = outline(sites[SITE], core_size)
    write_outline(die, core, os.path.join(args.out_dir, "outline.tcl"))
    die_w, die_h = die[2] - die[0], die[3] - die[1]
    print(f"floorplan: core of {args.rows} rows {core_size[0]} x {core_size[1]} um, on the grid "
          f"{core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um ({site_count} sites, {row_count} rows)")
    print(f"floorplan: die {die_w:.3f} x {die_h:.3f} um, {die_w * die_h:.0f} um2, height over width {die_h / die_w:.3f}")
    sys.exit(0)

if not args.die or not args.core:
    sys.exit("floorplan: the placement step needs --die and --core from the floorplan")
if args.netlist:
    if not os.path.exists(args.netlist):
        sys.exit(f"floorplan: no netlist {args.netlist}")
    counts = netlist_macros(args.netlist, lefs)
    if counts.get(ROW_MACRO, 0) != args.rows:
        sys.exit(f"floorplan: netlist has {counts.get(ROW_MACRO, 0)} {ROW_MACRO}, ROWS is {args.rows}")
    if counts.get(SIDE_MACRO, 0) != 2:
        sys.exit(f"floorplan: netlist has {counts.get(SIDE_MACRO, 0)} {SIDE_MACRO}, expected 2")

if args.rows == 8:
    placements, strips = plan_wide(args.die, args.core, lefs, sites[SITE][0])
else:
    placements, strips = plan(args.die, args.core, args.rows, lefs, sites[SITE][0])
write_placement(args.die, placements, os.path.join(args.out_dir, "placement.tcl"))
print("floorplan: strips " + ", ".join(f"{k} {v:.1f} um" for k, v in strips.items()))
for master, pattern, x, y, orient, row in placements:
    print(f"floorplan: {master} {pattern} at {x:.3f} {y:.3f} {orient}")
