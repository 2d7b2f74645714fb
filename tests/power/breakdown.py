#!/usr/bin/env python3
# usage: breakdown.py INSTANCES CLASSES
# INSTANCES is sign-off's power/instances.tsv and CLASSES the clock network
# that tests/layout/clock_tree.tcl finds in the same database.

import csv
import re
import sys
from collections import defaultdict

GROUPS = ["flops", "clock tree, clkbuf_16", "clock tree, other cells", "clock gates", "SRAMs",
          "other logic"]


def fail(message):
    print(f"breakdown: {message}")
    sys.exit(1)


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [str(cell).rjust(width) if i else str(cell).ljust(width)
                 for i, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(watts):
    return f"{watts * 1e3:.2f}"


def main():
    if len(sys.argv) != 3:
        fail("usage: breakdown.py INSTANCES CLASSES")

    classes = {}
    try:
        with open(sys.argv[2]) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                # the database escapes brackets, the power report does not
                classes[row["instance"].replace("\\", "")] = (row["class"], int(row["depth"]))
        with open(sys.argv[1]) as handle:
            instances = list(csv.DictReader(handle, delimiter="\t"))
    except (OSError, KeyError, ValueError) as error:
        fail(f"can't read the inputs ({error})")
    if not instances or not classes:
        fail("no instances or no clock network")

    # groups
    group_power = defaultdict(float)
    group_count = defaultdict(int)
    unit_power = defaultdict(lambda: defaultdict(float))
    tree = defaultdict(lambda: [0, 0.0])
    tree_depth = defaultdict(lambda: defaultdict(int))
    found = set()
    total = 0.0
    for row in instances:
        name = row["instance"]
        cell = row["cell"]
        try:
            watts = float(row["total_w"])
        except ValueError:
            fail(f"unreadable power of {name}: {row['total_w']}")
        kind, depth = classes.get(name, ("other", 0))
        if name in classes:
            found.add(name)
        if cell.startswith("sky130_sram"):
            group = "SRAMs"
        elif not cell.startswith("sky130_fd_sc_hd__"):
            group = None
        elif kind == "register":
            group = "flops"
        elif kind == "gate":
            group = "clock gates"
        elif kind == "tree":
            group = "clock tree, clkbuf_16" if cell.endswith("clkbuf_16") else "clock tree, other cells"
            size = cell.replace("sky130_fd_sc_hd__", "")
            tree[size][0] += 1
            tree[size][1] += watts
            tree_depth[depth][size] += 1
        else:
            group = "other logic"
        if group is None:
            continue
        group_power[group] += watts
        group_count[group] += 1
        if group != "SRAMs":
            total += watts
        parts = name.split("/")
        unit = parts[0] if len(parts) > 1 else "(top level)"
        unit_power[unit][group] += watts
        if len(parts) > 2:
            unit_power["/".join(parts[:2])][group] += watts
    missing = [name for name, (kind, _) in classes.items()
               if kind in ("register", "gate", "tree") and name not in found]
    if missing:
        fail(f"{len(missing)} cells of the clock network have no power, first {missing[:3]}")

    print(f"standard cells {total * 1e3:.2f} mW")
    print()
    rows = [[group, group_count[group], mw(group_power[group])] for group in GROUPS if group_count[group]]
    print(table(["group", "cells", "mW"], rows))
    print()

    # units, with the units' own sub-units below them
    header = ["unit", "flops", "clock tree", "clock gates", "other logic", "total"]
    rows = []
    for unit in sorted(unit_power, key=lambda name: (name.split("/")[0] == "(top level)", name)):
        power = unit_power[unit]
        clock = power["clock tree, clkbuf_16"] + power["clock tree, other cells"]
        rows.append([unit, mw(power["flops"]), mw(clock), mw(power["clock gates"]), mw(power["other logic"]),
                     mw(sum(value for key, value in power.items() if key != "SRAMs"))])
    print(table(header, rows))
    print()

    # clock tree cells by size
    def order(size):
        match = re.match(r"(\D+?)_?(\d+)$", size)
        return (match.group(1), int(match.group(2))) if match else (size, 0)
    rows = [[size, tree[size][0], mw(tree[size][1])] for size in sorted(tree, key=order)]
    rows.append(["all", sum(item[0] for item in tree.values()), mw(sum(item[1] for item in tree.values()))])
    print(table(["clock tree cell", "count", "mW"], rows))
    print()
    sizes = sorted({size for depth in tree_depth.values() for size in depth}, key=order)
    rows = [[depth] + [tree_depth[depth].get(size, "") for size in sizes] for depth in sorted(tree_depth)]
    print(table(["depth"] + sizes, rows))
    for size in sorted(tree, key=order):
        print(f"tree {size} {tree[size][0]} {tree[size][1] * 1e3:.4f}")
    print(f"tree all {sum(item[0] for item in tree.values())} {sum(item[1] for item in tree.values()) * 1e3:.4f}")


if __name__ == "__main__":
    main()
