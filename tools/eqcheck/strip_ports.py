#!/usr/bin/env python3
"""Copy a netlist with top-level outputs turned into plain wires."""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: strip_ports.py NETLIST TOP PORT...")
    netlist, top, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(netlist) as source:
        text = source.read()

    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"strip_ports.py: module {top} not found in {netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"strip_ports.py: {', '.join(missing)} not among the ports of {top}")
    kept = ", ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]

    # Declare each removed output as a wire, so that its drivers stay connected
    for port in ports:
        body, count = re.subn(r"\boutput\b(\s*(?:\[[^\]]*\]\s*)?)\\?" + re.escape(port) + r"(\s*;)",
                              r"wire\1" + port + r"\2", body, count=1)
        if count != 1:
            sys.exit(f"strip_ports.py: no output declaration of {port}")

    sys.stdout.write(text[:header.start()] + f"module {top}({kept});" + body + text[body_end:])


if __name__ == "__main__":
    main()
