#!/usr/bin/env python3
# usage: wrap.py TOP_NETLIST RENAMED_NETLIST WRAPPER
# Verilator can update a zero-delay netlist's outputs before the bench's
# always block samples them at the same clock edge. The wrapper keeps the name
# dtof_top and delays every port except clk by 0.1 ns, so the bench sees the
# values of before the edge and the netlist takes its inputs from then.

import re
import sys

DELAY = "0.1"


def main():
    if len(sys.argv) != 4:
        sys.exit("wrap: usage: wrap.py TOP_NETLIST RENAMED_NETLIST WRAPPER")
    with open(sys.argv[1]) as handle:
        text = handle.read()

    header = re.search(r"^module dtof_top\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not header:
        sys.exit("wrap: no module dtof_top in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    ports = {}
    for direction, width, declared in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);",
                                                 header.group(2), re.M):
        for name in declared.split(","):
            ports[name.strip()] = (direction, width)
    missing = [name for name in names if name not in ports]
    if missing or "clk" not in ports:
        sys.exit(f"wrap: ports without a declaration: {missing or ['clk']}")

    with open(sys.argv[2], "w") as handle:
        handle.write(text[:header.start()] + "module dtof_top_netlist (" + text[header.start(1):])

    lines = ["`timescale 1ns/1ps", "", f"module dtof_top ({', '.join(names)});"]
    for name in names:
        direction, width = ports[name]
        lines.append(f"    {direction} {width + ' ' if width else ''}{name};")
    lines.append("")
    for name in names:
        direction, width = ports[name]
        if name != "clk":
            lines.append(f"    wire {width + ' ' if width else ''}{name}_netlist;")
    lines.append("")
    for name in names:
        direction, _ = ports[name]
        if name == "clk":
            continue
        if direction == "input":
            lines.append(f"    assign #{DELAY} {name}_netlist = {name};")
        else:
            lines.append(f"    assign #{DELAY} {name} = {name}_netlist;")
    lines.append("")
    connections = [f".{name}({name if name == 'clk' else name + '_netlist'})" for name in names]
    lines.append("    dtof_top_netlist netlist (" + ", ".join(connections) + ");")
    lines.append("endmodule")
    with open(sys.argv[3], "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
