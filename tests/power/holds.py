#!/usr/bin/env python3
# usage: holds.py SIGNOFF_DESIGN_FOLDER

import csv
import json
import os
import re
import sys

# no byte-code cache in the repository
sys.dont_write_bytecode = True
from breakdown import table

folder = sys.argv[1]

with open(os.path.join(folder, "report.json")) as handle:
    figures = json.load(handle)["figures"]
cycles = round(figures["workload_ns"] / figures["period_ns"])

# duty of every enable pin: the share of time the net is high
duty = {}
pattern = re.compile(r'^set "::so::activity\((.*)\.DE\)" \{(\S+) (\S+)\}$')
with open(os.path.join(folder, "activity", "activity.tcl")) as handle:
    for line in handle:
        match = pattern.match(line.strip())
        if match:
            duty[match.group(1).replace("\\", "")] = float(match.group(3))
if not duty:
    sys.exit("holds: no enable pins in the activity")


# u_crossbar/g_lane[2].u_rd_buffer/ring[7]$_DFFE_PP_ is ring of u_crossbar/g_lane[*].u_rd_buffer
def group_of(name):
    path, _, register = name.rpartition("/")
    register = re.sub(r"(\[\d+\])*\$.*$", "", register)
    return re.sub(r"\[\d+\]", "[*]", path) or "(top level)", register


groups = {}
with open(os.path.join(folder, "power", "instances.tsv")) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        cell = row["cell"]
        if not re.search(r"__s?e?dfx|__s?e?dfr", cell):
            continue
        group = groups.setdefault(group_of(row["instance"]), {"flops": 0, "enabled": 0, "watts": 0.0, "low": []})
        group["flops"] += 1
        group["watts"] += float(row["total_w"])
        if "edf" in cell:
            key = row["instance"].replace("/", ".")
            if key not in duty:
                sys.exit(f"holds: no activity at {row['instance']}/DE")
            group["enabled"] += 1
            group["low"].append(1.0 - duty[key])

rows = []
for (unit, register), group in sorted(groups.items(), key=lambda item: -item[1]["watts"]):
    if not group["enabled"]:
        continue
    low = group["low"]
    mean = sum(low) / len(low)
    rows.append([unit, register, group["flops"], group["enabled"], f"{group['watts'] * 1e3:.3f}",
                 f"{100 * mean:.1f}", f"{100 * min(low):.1f} to {100 * max(low):.1f}", round(mean * cycles)])
print(f"workload of {cycles} cycles")
print()
print(table(["unit", "register", "flops", "enable flops", "mW", "enable low %", "range %", "cycles held"], rows))
plain = sum(group["flops"] for group in groups.values() if not group["enabled"])
print()
print(f"{plain} flops in groups without an enable flop are left out")
