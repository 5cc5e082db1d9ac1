#!/usr/bin/env python3
# Start state probe of a netlist

import argparse
import pathlib
import re
import sys

KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(DFF|SDF)")
Q_FLOP = re.compile(r"^DFF[HL]Qx")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")


def read_netlist(path, top):
    """Ports, flops with their output pin, and macros of the top module."""
    ports, flops, macros = [], [], []
    inside = False
    for line in path.read_text().splitlines():
        if not inside:
            inside = re.match(rf"^\s*module\s+{re.escape(top)}\b", line) is not None
            continue
        if re.match(r"^\s*endmodule\b", line):
            break
        port = PORT.match(line)
        if port:
            width = abs(int(port.group(2)) - int(port.group(3))) + 1 if port.group(2) else 1
            ports.append((port.group(1), port.group(4), width))
            continue
        instance = INSTANCE.match(line)
        if not instance or instance.group(1) in ("module", "wire", "assign", "input", "output"):
            continue
        cell, name = instance.groups()
        if KIT_CELL.search(cell) and FLOP.match(cell):
            flops.append((name, "Q" if Q_FLOP.match(cell) else "QN"))
        elif not KIT_CELL.search(cell):
            macros.append(name)
    if not inside:
        sys.exit(f"start_probe: no module {top} in {path}")
    return ports, flops, macros


def reference(name):
    return f"dut.{name} " if name.startswith("\\") else f"dut.{name}"


def write_probe(out, top, ports, flops, macros):
    lines = ["// Start state probe", "", "`timescale 1ns/1ps", "", "module saturation_start;", ""]
    lines.append(f"  wire [{len(flops) - 1}:0] flops;")
    lines.append(f"  {top} dut (")
    connections = [f"    .{name}({width}'b0)" if direction == "input" else f"    .{name}()"
                   for direction, name, width in ports]
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    # Read the data of every flop, inverted where the cell has QN alone
    for index, (name, pin) in enumerate(flops):
        invert = "~" if pin == "QN" else ""
        lines.append(f"  assign flops[{index}] = {invert}{reference(name)}.{pin};")
    lines.append("")

    lines.append("""  initial begin
    string start;
    int ones, zeros, unknown;
    bit good;
    logic value;
    if (!$value$plusargs("start=%s", start)) start = "x";

    // Look before any clock edge
    #1;
    for (int i = 0; i < $bits(flops); i++) begin
      if (flops[i] === 1'b1) ones++;
      else if (flops[i] === 1'b0) zeros++;
      else unknown++;
    end
    $display("start: %0d flops, %0d ones, %0d zeros, %0d unknown", $bits(flops), ones, zeros, unknown);
    if (start == "x") good = unknown == $bits(flops);
    else if (start == "ones") good = ones == $bits(flops);
    else good = unknown == 0 && ones > 0 && zeros > 0;
    if (!good) $display("start: the flops do not hold the start %s", start);
""")
    if macros:
        lines.append("    // Count word 0 of every macro, shown but not judged")
        lines.append("    ones = 0;")
        lines.append("    zeros = 0;")
        lines.append("    unknown = 0;")
        for name in macros:
            lines.append(f"    for (int i = 0; i < $bits({reference(name)}.mem[0]); i++) begin")
            lines.append(f"      value = {reference(name)}.mem[0][i];")
            lines.append("      if (value === 1'b1) ones++;")
            lines.append("      else if (value === 1'b0) zeros++;")
            lines.append("      else unknown++;")
            lines.append("    end")
        lines.append(f'    $display("start: word 0 of {len(macros)} macros, %0d ones, %0d zeros, %0d unknown", ones, zeros, unknown);')
    lines.append("""    if (good) $display("START PASS");
    else $display("START FAIL");
    $finish;
  end

endmodule""")
    out.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write a testbench that reads every register of a netlist at time 1 ns")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--top", default="sketch_engine")
    args = parser.parse_args()
    ports, flops, macros = read_netlist(args.netlist, args.top)
    if not flops:
        sys.exit(f"start_probe: no flops in {args.top} of {args.netlist}")
    write_probe(args.out, args.top, ports, flops, macros)
    print(f"start_probe: {len(flops)} flops and {len(macros)} macros of {args.top} in {args.out}")


if __name__ == "__main__":
    main()
