#!/usr/bin/env python3
# Decode budget of a full heavy-bucket list

import random
import sys
import time

from sketch_model import QUERY_CYCLES, SCAN_CYCLES, Sketch, mix

BUDGET = 250000
THRESHOLD = 1000
SEEDS = tuple(range(1, 11))
MISSED_ROWS = (6, 8)

# Rows, list entries, lanes and role. Only the checked ones set the exit status.
CONFIGURATIONS = (
    (4, 32, 16, "not accepted"),
    (5, 32, 16, "checked"),
    (6, 32, 16, "checked"),
    (7, 32, 16, "checked"),
    (8, 32, 16, "checked"),
    (4, 16, 16, "checked"),
    (6, 32, 8, "lane comparison"),
    (6, 32, 32, "lane comparison"),
    (5, 32, 8, "lane comparison"),
)

METHOD = f"""\
List: keys are drawn from random.Random(seed).getrandbits(32), duplicates skipped, until every row
holds at least ENTRIES distinct buckets of the drawn keys. Each key gets {THRESHOLD} packets in one epoch
and none in the epoch before (threshold {THRESHOLD}), after a warm-up close. The model's own scan then
lists the heavy buckets in index order, so a row with more distinct buckets keeps its lowest ENTRIES
and drops the rest. A candidate is true when it is a drawn key. Reports are the candidates that the
point query confirms. A drawn key is missed when it is not a candidate, because a full row dropped
one of its buckets.
Cycles: load is one list read a cycle. Search is test + descend + return + emit steps of the
enumeration. Queries take one idle slot in 32 (64 cycles), the scan 256 idle slots (16,384 cycles).
The total adds scan, load, search and queries as if none overlapped, and is held to {BUDGET:,} cycles."""


def run_one(rows, entries, lanes, seed):
    sketch = Sketch(rows=rows, threshold=THRESHOLD, lanes=lanes, list_entries=entries)
    rng = random.Random(seed)

    # Draw keys until every row is full
    keys = []
    seen = set()
    buckets = [set() for _ in range(rows)]
    while min(len(row) for row in buckets) < entries:
        key = rng.getrandbits(32)
        if key in seen:
            continue
        seen.add(key)
        keys.append(key)
        for r, (word, lane) in enumerate(sketch.locate(key)):
            buckets[r].add(word * 4 + lane)

    # Warm up, count one epoch, close and scan
    sketch.close()
    for key in keys:
        sketch.update(key, THRESHOLD)
    sketch.close(complete=False)
    sketch.finish_scan()
    candidates = sketch.decode.candidates if sketch.decode else []
    cycles = sketch.last_cycles
    reports = sketch.finish_decode()

    # Classify candidates
    planted = {mix(key) for key in keys}
    true_count = sum(1 for mixed in candidates if mixed in planted)
    query_cycles = len(candidates) * QUERY_CYCLES
    total = SCAN_CYCLES + cycles.load + cycles.search + query_cycles
    return {
        "keys": len(keys),
        "dropped": sketch.list_dropped,
        "true": true_count,
        "missed": len(keys) - true_count,
        "false": len(candidates) - true_count,
        "reports": len(reports),
        "load": cycles.load,
        "search": cycles.search,
        "queries": query_cycles,
        "total": total,
    }


def span(results, field):
    values = [result[field] for result in results]
    low, high = min(values), max(values)
    return f"{low:,}" if low == high else f"{low:,}-{high:,}"


def main():
    start = time.time()
    print("Decode budget run")
    print(METHOD)
    print(f"Seeds: {', '.join(str(seed) for seed in SEEDS)}")
    print()
    header = (f"{'rows':>4} {'list':>4} {'lanes':>5} {'seed':>4} {'keys':>4} {'drop':>4} {'true':>4} "
              f"{'false':>6} {'rpts':>5} {'load':>5} {'search':>7} {'queries':>7} {'scan':>6} {'total':>7}")
    print(header)

    # Run every configuration and seed
    summary = []
    for rows, entries, lanes, role in CONFIGURATIONS:
        results = []
        for seed in SEEDS:
            result = run_one(rows, entries, lanes, seed)
            results.append(result)
            print(f"{rows:>4} {entries:>4} {lanes:>5} {seed:>4} {result['keys']:>4} {result['dropped']:>4} "
                  f"{result['true']:>4} {result['false']:>6} {result['reports']:>5} {result['load']:>5} {result['search']:>7} "
                  f"{result['queries']:>7} {SCAN_CYCLES:>6} {result['total']:>7}", flush=True)
        worst = max(result["total"] for result in results)
        summary.append((rows, entries, lanes, role, results, worst))

    # Summarize against the budget
    print()
    print(f"Summary over {len(SEEDS)} seeds, budget {BUDGET:,} cycles")
    print(f"{'rows':>4} {'list':>4} {'lanes':>5} {'true':>7} {'false':>11} {'reports':>11} {'search':>15} "
          f"{'queries':>15} {'worst total':>11} {'margin':>8}  verdict")
    failed = []
    for rows, entries, lanes, role, results, worst in summary:
        meets = worst <= BUDGET
        if role == "checked" and not meets:
            failed.append((rows, entries, lanes))
        verdict = ("meets" if meets else "misses") + f" ({role})"
        print(f"{rows:>4} {entries:>4} {lanes:>5} {span(results, 'true'):>7} {span(results, 'false'):>11} "
              f"{span(results, 'reports'):>11} {span(results, 'search'):>15} {span(results, 'queries'):>15} "
              f"{worst:>11,} {BUDGET - worst:>8,}  {verdict}")

    # List missed true keys by seed
    print()
    print(f"Missed true keys with full lists of 32 entries and 16 lanes, rows {' and '.join(str(rows) for rows in MISSED_ROWS)}")
    print(f"{'rows':>4} {'seed':>4} {'keys':>4} {'true':>4} {'missed':>6} {'drop':>4} {'false':>6}")
    for rows, entries, lanes, role, results, worst in summary:
        if rows not in MISSED_ROWS or entries != 32 or lanes != 16:
            continue
        for seed, result in zip(SEEDS, results):
            print(f"{rows:>4} {seed:>4} {result['keys']:>4} {result['true']:>4} {result['missed']:>6} "
                  f"{result['dropped']:>4} {result['false']:>6}")
        print(f"{rows:>4} {'all':>4} {span(results, 'keys'):>4} {span(results, 'true'):>4} {span(results, 'missed'):>6} "
              f"{span(results, 'dropped'):>4} {span(results, 'false'):>6}")
    print(f"Run time {time.time() - start:.1f} s")

    if failed:
        for rows, entries, lanes in failed:
            print(f"FAIL: rows {rows}, {entries} entries, {lanes} lanes misses the budget")
        return 1
    print("PASS: every checked configuration decodes a full list within the budget")
    return 0


if __name__ == "__main__":
    sys.exit(main())
