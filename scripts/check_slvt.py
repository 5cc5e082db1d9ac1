#!/usr/bin/env python3
# SLVT share of instances

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def main():
    parser = argparse.ArgumentParser(description="Check the SLVT share of the standard-cell instances in a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=28.0, help="greatest SLVT share in percent")
    args = parser.parse_args()

    counts = {"L": 0, "R": 0, "SL": 0}
    in_components = False
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if not in_components or len(words) < 3 or words[0] != "-":
                continue
            match = FLAVOR.search(words[2])
            if match and not PHYSICAL.match(words[2]):
                counts[match.group(1)] += 1

    total = sum(counts.values())
    if total == 0:
        print(f"check_slvt: FAIL, no standard cells in {args.def_file}")
        return 1
    for flavor, count in counts.items():
        print(f"check_slvt: {flavor:2s} {count:7d} instances, {100.0 * count / total:5.1f}%")
    share = 100.0 * counts["SL"] / total
    if share > args.limit:
        print(f"check_slvt: FAIL, SLVT is {share:.1f}% of {total} instances, over {args.limit:.0f}%")
        return 1
    print(f"check_slvt: pass, SLVT is {share:.1f}% of {total} instances, limit {args.limit:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
