#!/usr/bin/env python3
# Counter saturation scenario

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from sketch_model import COUNT_MAX, Sketch, pack_report  # noqa: E402

EPOCH_LENGTH = 2_200_000
THRESHOLD = 1000
KEYS = (0x0A000001, 0xC0A80101)
MAX_REPORTS = 16

# Cycles of each epoch kept free of headers for the scan, the close and the bench's guard
SPARE_CYCLES = 20_000

# Headers of each key in each epoch, in order
# Each key passes 2^20 - 1 in one epoch and stays far below it in the others. The
# first decode sees one saturated count as last and the other as prior, and the
# second sees the saturated last of the first as its prior.
EPOCH_COUNTS = (
    (1_060_000, 30_000),
    (20_000, 1_060_000),
    (5_000, 40_000),
)


def main():
    parser = argparse.ArgumentParser(description="write the saturation bench's scenario and expected reports")
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--rows", type=int, default=6, help="row count of the design under test")
    args = parser.parse_args()
    rows = args.rows

    # Refuse a plan that does not saturate or does not fit in its epoch
    for epoch, counts in enumerate(EPOCH_COUNTS):
        if 2 * sum(counts) > EPOCH_LENGTH - SPARE_CYCLES:
            sys.exit(f"scenario: epoch {epoch} holds {sum(counts)} headers, too many for {EPOCH_LENGTH} cycles")
    for k in range(len(KEYS)):
        if max(counts[k] for counts in EPOCH_COUNTS) <= COUNT_MAX:
            sys.exit(f"scenario: key {KEYS[k]:08x} never passes {COUNT_MAX}")

    # Refuse keys that share a bucket in a row, because each would hide the other's change
    sketch = Sketch(rows=rows, threshold=THRESHOLD, epoch_length=EPOCH_LENGTH)
    places = [sketch.locate(key) for key in KEYS]
    for r in range(rows):
        if places[0][r] == places[1][r]:
            sys.exit(f"scenario: keys {KEYS[0]:08x} and {KEYS[1]:08x} share a bucket in row {r}")

    # Apply the headers and close every epoch
    reports = []
    for counts in EPOCH_COUNTS:
        for key, count in zip(KEYS, counts):
            sketch.update(key, count)
        sketch.close()
        reports.extend(sketch.reports[len(reports):])
    if not reports or len(reports) > MAX_REPORTS:
        sys.exit(f"scenario: the model gives {len(reports)} reports, expected 1 to {MAX_REPORTS}")

    # Write one 64-bit hex word a line
    lines = [
        "// Counter saturation scenario, written by tests/saturation/scenario.py",
        "// epoch length, threshold, key 0, key 1, epoch count, the headers of key 0 and key 1 in each",
        "// epoch, the candidates of the last decode, the report count, then each report",
        f"{EPOCH_LENGTH:016x}",
        f"{THRESHOLD:016x}",
        f"{KEYS[0]:016x}",
        f"{KEYS[1]:016x}",
        f"{len(EPOCH_COUNTS):016x}",
    ]
    for counts in EPOCH_COUNTS:
        lines += [f"{count:016x}" for count in counts]
    lines.append(f"{sketch.candidates:016x}")
    lines.append(f"{len(reports):016x}")
    for epoch, change, key in reports:
        lines.append(f"{pack_report(epoch, change, key):016x}")
        print(f"scenario: expect epoch {epoch} key {key:08x} change {change}")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print(f"scenario: {len(EPOCH_COUNTS)} epochs of {EPOCH_LENGTH} cycles, {len(reports)} reports, "
          f"{sketch.candidates} candidates, written to {args.output}")


if __name__ == "__main__":
    main()
