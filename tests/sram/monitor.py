#!/usr/bin/env python3
# usage: monitor.py TOP_NETLIST MONITOR_SV
# The read data registers are found from each SRAM's dout1 pins, through
# buffers and inverters, so the monitor follows the netlist as built.

import re
import sys

PASS_THROUGH = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|clkinvlp|bufinv|bufbuf|"
                          r"dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
SRAM = re.compile(r"sky130_sram_\w+$")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*(\S+)\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)


def fail(message):
    print(f"error: {message}")
    sys.exit(1)


def nets_of(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [net.strip() for net in expression[1:-1].split(",")]
    return [expression]


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text.split(";", 1)[1].rsplit("endmodule", 1)[0]
    instances = {}
    for statement in body.split(";"):
        found = INSTANCE.match(statement)
        if not found or found.group(1) in ("input", "output", "inout", "wire", "assign", "reg"):
            continue
        cell, name, pins = found.groups()
        instances[name.strip()] = (cell, {pin: nets_of(net) for pin, net in CONNECTION.findall(pins)})
    return instances


def main():
    if len(sys.argv) != 3:
        fail("usage: monitor.py TOP_NETLIST MONITOR_SV")
    instances = read_netlist(sys.argv[1])

    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if len(nets) == 1 and nets[0]:
                loads.setdefault(nets[0], []).append((name, pin))

    srams = sorted(name for name, (cell, _) in instances.items() if SRAM.match(cell))
    if not srams:
        fail("no SRAM in the netlist")

    registers = []
    for index, sram in enumerate(srams):
        bits = instances[sram][1].get("dout1")
        if not bits:
            fail(f"{sram} has no dout1 connection")
        found = 0
        for bit, net in enumerate(reversed(bits)):
            waiting = [net]
            while waiting:
                net = waiting.pop()
                for name, pin in loads.get(net, []):
                    cell, pins = instances[name]
                    if PASS_THROUGH.match(cell):
                        if pin == "A":
                            waiting += [pins[out][0] for out in ("X", "Y") if out in pins]
                    elif "CLK" in pins and pin == "D":
                        registers.append((index, sram, bit, name, "DE" in pins, "SCE" in pins))
                        found += 1
                    else:
                        fail(f"{sram} dout1[{bit}] reaches {cell} {name} pin {pin}, which the monitor can't judge")
        if not found:
            fail(f"no register captures the read data of {sram}")

    lines = [
        "`timescale 1ns/1ps",
        "",
        "module sram_read_monitor;",
        "",
        f"    localparam int SRAMS = {len(srams)};",
        "    localparam int ERROR_LIMIT = 10;",
        "",
        "    int loads [SRAMS];",
        "    int unknown;",
        "    logic armed;",
        "",
        "    initial begin",
        "        foreach (loads[index]) loads[index] = 0;",
        "        unknown = 0;",
        "        armed = 1'b0;",
        "        wait (dtof_tb.started);",
        "        @(posedge dtof_tb.rst_n);",
        "        armed = 1'b1;",
        "    end",
        "",
        "    task automatic check(input int sram, input string name, input logic d, input logic enable,",
        "                         input logic scan);",
        "        if (!armed)",
        "            return;",
        "        // icarus can give $isunknown of a concatenation as 1 for known bits",
        "        if ((^{enable, scan}) === 1'bx) begin",
        "            unknown++;",
        "            $display(\"SRAM READ: %t, %s, load enable unknown\", $realtime, name);",
        "        end else if (enable && !scan) begin",
        "            loads[sram]++;",
        "            if (d !== 1'b0 && d !== 1'b1) begin",
        "                unknown++;",
        "                $display(\"SRAM READ: %t, %s, captures %b\", $realtime, name, d);",
        "            end",
        "        end",
        "        if (unknown >= ERROR_LIMIT) begin",
        "            $display(\"SRAM READ: stopped after %0d unknown captures\", unknown);",
        "            report();",
        "            $finish;",
        "        end",
        "    endtask",
        "",
        "    function automatic void report();",
    ]
    for index, sram in enumerate(srams):
        lines.append(f"        $display(\"SRAM READ: {display(sram)}, %0d loads\", loads[{index}]);")
    lines += [
        "        $display(\"SRAM READ: %0d unknown of all loads\", unknown);",
        "    endfunction",
        "",
        "    final report();",
        "",
        "    // one block for each register, sampled at its own clock pin",
    ]
    for index, sram, bit, name, has_enable, has_scan in registers:
        pin = f"dtof_tb.dut.{name} " if name.startswith("\\") else f"dtof_tb.dut.{name}"
        enable = f"{pin}.DE" if has_enable else "1'b1"
        scan = f"{pin}.SCE" if has_scan else "1'b0"
        label = f"{display(sram)} dout1[{bit}] at {display(name)}"
        lines.append(f"    always @(posedge {pin}.CLK) check({index}, \"{label}\", {pin}.D, {enable}, {scan});")
    lines += ["", "endmodule", ""]

    with open(sys.argv[2], "w") as out:
        out.write("\n".join(lines))
    for index, sram in enumerate(srams):
        count = sum(1 for register in registers if register[0] == index)
        print(f"{display(sram)}: {count} read data registers")


def display(name):
    return name.lstrip("\\").replace("\\", "\\\\").replace('"', '\\"')


if __name__ == "__main__":
    main()
