#!/usr/bin/env python3
"""Changed layers between two routed DEFs of one block"""
import argparse
import collections
import re
import sys


# Read the routing of every net, a set of shapes for each layer
def read_routing(path):
    shapes = collections.defaultdict(set)
    section = None
    net = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] == "-":
                net = statement[1]
                text = " ".join(statement)
                for segment in re.split(r"\b(?:NEW|ROUTED|FIXED|COVER|SHIELD)\b", text)[1:]:
                    tokens = segment.split()
                    if not tokens:
                        continue
                    layer = tokens[0]
                    shapes[layer].add((section, net, " ".join(tokens[1:]).rstrip(" ;+")))
            statement = []
    if not shapes:
        sys.exit(f"changed_layers: no routing read from {path}")
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    arguments = parser.parse_args()

    base = read_routing(arguments.base)
    changed = read_routing(arguments.changed)
    print(f"changed_layers: {arguments.base} against {arguments.changed}")
    differing = []
    for layer in sorted(set(base) | set(changed), key=lambda name: (name[0], int(re.sub(r"\D", "", name) or 0))):
        removed = base[layer] - changed[layer]
        added = changed[layer] - base[layer]
        nets = {entry[1] for entry in removed | added}
        state = "changed" if removed or added else "same"
        if removed or added:
            differing.append(layer)
        print(f"changed_layers: {layer:4s} {state:8s} {len(removed):6d} shapes removed, {len(added):6d} added, {len(nets)} nets")
    print(f"changed_layers: {len(differing)} routing layers differ: {' '.join(differing) if differing else 'none'}")


if __name__ == "__main__":
    main()
