#!/usr/bin/env python3
# usage: summary.py TOP_LIMITS SIGNOFF_FOLDER RUN_FOLDER TEST...

import json
import os
import re
import sys
import tomllib

LEVELS = ["top", "u_lane0", "u_lane1", "u_lane2", "u_lane3"]


def fail(message):
    print(f"POWER FAIL: {message}")
    sys.exit(1)


def read_log(path):
    figures = {"units": {}, "macros": []}
    done = False
    last = "no output"
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] != ["power:"]:
                    continue
                last = line.strip()
                if fields[1:] == ["done"]:
                    done = True
                elif fields[1] == "standard" and len(fields) == 3:
                    figures["standard"] = float(fields[2])
                elif fields[1] == "unit" and len(fields) == 4:
                    figures["units"][fields[2]] = float(fields[3])
                elif fields[1] == "macro" and len(fields) == 5:
                    figures["macros"].append((fields[2], fields[3], float(fields[4])))
    except (OSError, ValueError) as error:
        fail(f"can't read {path} ({error})")
    if not done or "standard" not in figures:
        fail(f"{path} did not finish ({last[:200]})")
    return figures


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).rjust(width) if i else str(cell).ljust(width)
                               for i, (cell, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    if len(sys.argv) < 5:
        fail("usage: summary.py TOP_LIMITS SIGNOFF_FOLDER RUN_FOLDER TEST...")
    config, signoff, folder, tests = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(config, "rb") as handle:
        extra = tomllib.load(handle).get("power", {}).get("macro_mw", {})

    for test in tests:
        levels = {level: read_log(os.path.join(folder, f"{test}.{level}.log")) for level in LEVELS}
        srams = [macro for macro in levels["top"]["macros"] if macro[1].startswith("sky130_sram")]
        lanes = [macro for macro in levels["top"]["macros"] if macro[1] == "dtof_lane"]
        if len(srams) != 5 or len(lanes) != 4:
            fail(f"{test}: {len(srams)} SRAMs and {len(lanes)} lanes at the top")
        missing = sorted({cell for _, cell, _ in srams if cell not in extra})
        if missing:
            fail(f"no per-instance SRAM power in {config} for {', '.join(missing)}")

        lane_sum = sum(levels[level]["standard"] for level in LEVELS[1:])
        top_own = levels["top"]["standard"]
        sram_liberty = sum(watts for _, _, watts in srams)
        sram_total = sram_liberty + sum(extra[cell] for _, cell, _ in srams)
        rows = [[f"{level}, standard cells", f"{levels[level]['standard']:.2f}"] for level in LEVELS[1:]]
        rows.append(["top's own standard cells", f"{top_own:.2f}"])
        rows.append(["block standard cells", f"{lane_sum + top_own:.2f}"])
        rows.append(["SRAMs (estimate)", f"{sram_total:.2f}"])
        rows.append(["total", f"{lane_sum + top_own + sram_total:.2f}"])
        print(f"{test}")
        print()
        print(table(["part", "mW"], rows))
        print()
        print(f"The SRAMs' figure is an estimate: their typical view gives {sram_liberty:.2f} mW with this "
              f"activity, and the specification adds a fixed power for each instance.")
        print()

        rows = [[unit, f"{watts:.2f}"] for unit, watts in sorted(levels["top"]["units"].items())]
        print(table(["top unit", "mW"], rows))
        print()
        names = sorted({unit for level in LEVELS[1:] for unit in levels[level]["units"]})
        rows = [[unit] + [f"{levels[level]['units'].get(unit, 0.0):.2f}" for level in LEVELS[1:]] for unit in names]
        print(table(["lane unit"] + LEVELS[1:], rows))
        print()

        # sign-off's own figures come from the workload test
        if test == "workload":
            figures = {}
            for design in ("dtof_lane", "dtof_top"):
                path = os.path.join(signoff, design, "report.json")
                try:
                    with open(path) as handle:
                        figures[design] = json.load(handle)["figures"]
                except (OSError, KeyError, ValueError):
                    figures = {}
                    break
            if figures:
                lane = figures["dtof_lane"]["power_mw"]
                top = figures["dtof_top"]["power_mw"] - figures["dtof_top"]["macro_power_mw"]
                rows = [["lane (u_lane0)", f"{lane:.2f}", f"{levels['u_lane0']['standard']:.2f}",
                         f"{levels['u_lane0']['standard'] - lane:+.2f}"],
                        ["top's own cells", f"{top:.2f}", f"{top_own:.2f}", f"{top_own - top:+.2f}"],
                        ["block standard cells", f"{4 * lane + top:.2f}", f"{lane_sum + top_own:.2f}",
                         f"{lane_sum + top_own - 4 * lane - top:+.2f}"]]
                print(table(["against sign-off", "sign-off", "this run", "difference"], rows))
                print()
            else:
                print("sign-off's report can't be read, so the workload figures are not compared")
                print()
    print("POWER PASS")


if __name__ == "__main__":
    main()
