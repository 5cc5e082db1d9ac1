#!/usr/bin/env python3
# Mix and row hash test vectors

import pathlib
import random

from sketch_model import DEFAULT_MASKS, DEFAULT_MIX_KEYS, mix, row_index

SEED = 1
RANDOM_KEYS = 64
EDGE_KEYS = (0x00000000, 0x00000001, 0x7FFFFFFF, 0x80000000, 0xFFFFFFFF)
OUTPUT = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "mix_vectors.txt"


def main():
    rng = random.Random(SEED)
    keys = list(EDGE_KEYS) + [rng.getrandbits(32) for _ in range(RANDOM_KEYS)]
    fields = 2 + len(DEFAULT_MASKS)

    # Write the header and one vector a line
    lines = [
        "// Mix and row hash vectors, written by model/make_vectors.py",
        "// Regenerate from the repository root with: python3 model/make_vectors.py",
        f"// MIX_KEY0 {DEFAULT_MIX_KEYS[0]:08x}, MIX_KEY1 {DEFAULT_MIX_KEYS[1]:08x}, reset hash masks of rows 0 to 7",
        f"// {len(keys)} vectors of {fields} hex words each, {len(keys) * fields} words in all:",
        "// key, mixed key, bucket index of row 0, row 1, ... row 7",
        f"// Random keys from Python random.Random({SEED}) follow {len(EDGE_KEYS)} edge keys",
    ]
    for key in keys:
        mixed = mix(key)
        indices = " ".join(f"{row_index(mixed, masks):03x}" for masks in DEFAULT_MASKS)
        lines.append(f"{key:08x} {mixed:08x} {indices}")
    OUTPUT.parent.mkdir(parents=True, exist_ok=True)
    OUTPUT.write_text("\n".join(lines) + "\n")
    print(f"wrote {len(keys)} vectors to {OUTPUT}")


if __name__ == "__main__":
    main()
