#!/usr/bin/env python3
"""Utilization of a placed or routed layout."""

import argparse
import glob
import os
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
SPARE = re.compile(r"^spare_")
PARTS = ("cells", "spares", "taps", "macros")


class UtilizationError(Exception):
    pass


def platform_lefs():
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    paths = sorted(glob.glob(os.path.join(platform, "lef/asap7sc7p5t_28_*_1x_*.lef")))
    paths += [os.path.join(platform, "lef", f"{name}.lef") for name in ("fakeram7_256x256", "fakeram_256x64")]
    return paths


def read_lefs(paths):
    """Sizes and classes of the masters, and the sizes of the sites."""
    masters = {}
    sites = {}
    for path in paths:
        if not os.path.exists(path):
            raise UtilizationError(f"no LEF {path}")
        name = site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "class": ""}
                elif words[0] == "SITE" and not name:
                    site = words[1]
                elif site and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif site and words[0] == "END" and words[1:] == [site]:
                    site = None
                elif name and words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = words[1].rstrip(";")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
    return masters, sites


def read_def(path):
    """Units, rows and components (name, master) of a DEF."""
    if not os.path.exists(path):
        raise UtilizationError(f"no DEF {path}")
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise UtilizationError(f"{path} has no UNITS line")
    dbu = float(units.group(1))

    rows = []
    for match in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y = int(match.group(3)) / dbu, int(match.group(4)) / dbu
        rows.append((match.group(2), x, y, x + int(match.group(6)) * int(match.group(8)) / dbu))
    if not rows:
        raise UtilizationError(f"{path} has no rows")

    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise UtilizationError(f"{path} has no COMPONENTS section")
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise UtilizationError(f"{path}: unread component line '{' '.join(words[:4])}'")
        components.append((words[1].replace("\\", ""), words[2]))
    if len(components) != int(section.group(1)):
        raise UtilizationError(f"{path}: {len(components)} components read, the section declares {section.group(1)}")
    return rows, components


def measure(def_path, lef_paths):
    """Areas in um2 by part, with the core area and the cell counts."""
    masters, sites = read_lefs(lef_paths)
    rows, components = read_def(def_path)

    heights = set()
    for site, x0, y, x1 in rows:
        if site not in sites:
            raise UtilizationError(f"site {site} of the rows is in none of the LEF files")
        heights.add(sites[site][1])
    top = max(y for site, x0, y, x1 in rows)
    core = (min(r[1] for r in rows), min(r[2] for r in rows), max(r[3] for r in rows), top + max(heights))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    areas = dict.fromkeys(PARTS, 0.0)
    counts = dict.fromkeys(PARTS + ("fill",), 0)
    missing = set()
    for name, master in components:
        if master not in masters or not masters[master]["size"]:
            missing.add(master)
            continue
        if FILL.match(master):
            counts["fill"] += 1
            continue
        width, height = masters[master]["size"]
        if masters[master]["class"] == "BLOCK":
            part = "macros"
        elif TAP.match(master):
            part = "taps"
        elif SPARE.match(name):
            part = "spares"
        else:
            part = "cells"
        areas[part] += width * height
        counts[part] += 1
    if missing:
        raise UtilizationError(f"{len(missing)} masters are in none of the LEF files, first {sorted(missing)[0]}")
    return {"core": core, "core_area": core_area, "areas": areas, "counts": counts,
            "utilization": 100 * sum(areas.values()) / core_area}


def main():
    parser = argparse.ArgumentParser(description="Measure standard cells, taps, spares and macros over the core of a DEF.")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--lef", action="append", help="LEF files; default the platform's cells and memories")
    args = parser.parse_args()

    try:
        result = measure(args.def_path, args.lef or platform_lefs())
    except (UtilizationError, OSError, ValueError) as error:
        print(f"utilization: FAILED, {error}")
        return 1

    x0, y0, x1, y1 = result["core"]
    print(f"utilization: {args.def_path}")
    print(f"utilization: core {x1 - x0:.3f} x {y1 - y0:.3f} um, {result['core_area']:.0f} um2")
    for part in PARTS:
        area = result["areas"][part]
        print(f"utilization: {part:<7} {result['counts'][part]:7d} instances {area:9.1f} um2 {100 * area / result['core_area']:5.1f}%")
    print(f"utilization: fill    {result['counts']['fill']:7d} instances, not counted")
    print(f"utilization: total {sum(result['areas'].values()):.1f} um2, {result['utilization']:.1f}% of the core")
    return 0


if __name__ == "__main__":
    sys.exit(main())
