#!/usr/bin/env python3
"""Copy of an extraction in which the nets of the input ports have no resistance, for hold timing."""

import argparse
import sys

# Resistance of the input wires, in ohms, small enough to give no delay
RESISTANCE = "0.001"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef", help="extraction of the block")
    parser.add_argument("out", help="copy to write")
    options = parser.parse_args()

    section = None
    input_net = False
    nets = 0
    resistors = 0
    with open(options.spef) as source, open(options.out, "w") as copy:
        for line in source:
            fields = line.split()
            if line.startswith("*D_NET"):
                section = "net"
                input_net = False
            elif section == "net" and line.startswith("*P ") and len(fields) > 2 and fields[2] == "I":
                if not input_net:
                    nets += 1
                input_net = True
            elif line.startswith("*RES"):
                section = "resistors"
            elif line.startswith("*END"):
                section = None
            elif section == "resistors" and input_net and len(fields) == 4:
                line = " ".join(fields[:3] + [RESISTANCE]) + "\n"
                resistors += 1
            copy.write(line)
    if nets == 0:
        sys.exit(f"hold_parasitics: no net of an input port in {options.spef}")
    print(f"hold_parasitics: {resistors} resistors of {nets} input nets set to {RESISTANCE} ohm in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
