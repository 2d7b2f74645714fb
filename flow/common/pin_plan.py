#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import pathlib
import re
import sys
import textwrap
import tomllib

INTERFACES = {
    "dtof_lane": [
        ("ev_*", "events"),
        ("upd0_*", "updates, even bins"),
        ("upd1_*", "updates, odd bins"),
        ("rd_*", "histogram reads"),
        ("rsp_*", "read responses"),
        ("skew_ld_*", "skew load"),
        ("skew_wb_*", "skew write-back"),
        ("tpl_*", "template"),
        ("ctl_*", "control"),
        ("sts_*", "status"),
        ("lane_id", "lane number"),
        ("scan_*", "scan"),
        ("clk", "clock"),
        ("rst_n", "reset"),
        ("VDD", "supply"),
        ("VSS", "supply"),
    ],
    "dtof_top": [
        ("ev0_*", "event stream 0"),
        ("ev1_*", "event stream 1"),
        ("ev2_*", "event stream 2"),
        ("ev3_*", "event stream 3"),
        ("cmd_*", "commands"),
        ("hist_*", "histograms"),
        ("scan_*", "scan"),
        ("clk", "clock"),
        ("rst_n", "reset"),
        ("VDD", "supply"),
        ("VSS", "supply"),
    ],
}
EDGES = ["north", "east", "south", "west", "core"]
MODES = ["func", "shift"]


def fail(message):
    sys.exit(f"pin_plan: {message}")


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and design and section):
        fail(f"{path} has no UNITS, DIEAREA, DESIGN or PINS section")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    pins = []
    for entry in re.split(r"^\s+- ", section.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        shapes = []
        # a pin holds one or more ports, each with its layer shapes and one placement
        for port in re.split(r"\+ PORT", entry)[1:]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                fail(f"pin {name} is not placed")
            x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
            if place.group(3) != "N":
                fail(f"pin {name} has orientation {place.group(3)}, which this script does not turn")
            for layer, *box in re.findall(
                    r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x0, y0, x1, y1 = (int(value) / scale for value in box)
                shapes.append((layer, x + x0, y + y0, x + x1, y + y1))
        if not shapes:
            fail(f"pin {name} has no shape")
        pins.append({"name": name, "direction": direction.group(1).lower() if direction else "inout",
                     "shapes": shapes})
    return design.group(1), die, pins


def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    tolerance = 0.01
    if y1 >= die[3] - tolerance:
        return "north", (x0 + x1) / 2
    if y0 <= die[1] + tolerance:
        return "south", (x0 + x1) / 2
    if x1 >= die[2] - tolerance:
        return "east", (y0 + y1) / 2
    if x0 <= die[0] + tolerance:
        return "west", (y0 + y1) / 2
    return "core", (x0 + x1) / 2


def read_config(path, root):
    config = tomllib.loads(pathlib.Path(path).read_text())
    entries = []
    clocks = []
    for include in [config.get("include")] if isinstance(config.get("include"), str) else config.get("include", []):
        included = tomllib.loads((root / include).read_text())
        entries += included.get("timing", {}).get("port", [])
        clocks += included.get("timing", {}).get("clock", [])
    entries += config.get("timing", {}).get("port", [])
    clocks += config.get("timing", {}).get("clock", [])
    periods = {}
    for mode in MODES:
        for clock in clocks:
            if clock.get("name") in ("clk", "*") and mode in clock.get("modes", MODES):
                periods[mode] = clock["period_ns"]
                break
        if mode not in periods:
            fail(f"{path} gives no clock period for mode {mode}")
    return entries, periods


# Every entry that names the port and the mode binds, and a later one can only
# tighten an earlier one, so the largest outside delay applies.
def budget(entries, port, direction, mode):
    key = "input_ns" if direction == "input" else "output_ns"
    found = [entry for entry in entries if fnmatch.fnmatchcase(port, entry["name"])
             and mode in entry.get("modes", MODES) and key in entry]
    if not found:
        return None, "", ""
    entry = max(found, key=lambda entry: entry[key][1])
    return entry[key], entry.get("driver", ""), entry.get("load_ff", "")


def group_name(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def interface_of(design, port):
    for pattern, interface in INTERFACES[design]:
        if fnmatch.fnmatchcase(port, pattern):
            return interface
    fail(f"port {port} of {design} belongs to no interface")


def ports_of(design, die, pins, entries):
    groups = {}
    for pin in pins:
        base, bit = group_name(pin["name"])
        group = groups.setdefault(base, {"bits": [], "direction": pin["direction"], "places": []})
        if bit is not None:
            group["bits"].append(bit)
        for shape in pin["shapes"]:
            edge, position = edge_of(shape, die)
            group["places"].append((edge, shape[0], position))

    ports = []
    for base, group in groups.items():
        bits = group["bits"]
        name = f"{base}[{max(bits)}:{min(bits)}]" if bits else base
        edges = sorted({edge for edge, _, _ in group["places"]}, key=EDGES.index)
        layers = sorted({layer for _, layer, _ in group["places"]})
        positions = [position for _, _, position in group["places"]]
        budgets = {}
        for mode in MODES:
            if base in ("clk", "VDD", "VSS") or group["direction"] == "inout":
                budgets[mode] = (None, "", "")
            else:
                budgets[mode] = budget(entries, pin_name(base, bits), group["direction"], mode)
        ports.append({
            "name": name, "base": base, "width": len(bits) or 1, "direction": group["direction"],
            "interface": interface_of(design, base), "edges": edges, "layers": layers,
            "low": min(positions), "high": max(positions), "count": len(positions), "budgets": budgets,
        })
    ports.sort(key=lambda port: (port["interface"] == "supply", EDGES.index(port["edges"][0]),
                                 -port["high"] if port["edges"][0] in ("east", "west") else port["low"]))
    return ports


def pin_name(base, bits):
    return f"{base}[{min(bits)}]" if bits else base


def budget_text(port, mode):
    value, _, _ = port["budgets"][mode]
    if port["base"] == "clk":
        return "clock"
    if port["base"] == "rst_n" and value is None:
        return "asynchronous"
    if port["interface"] == "supply":
        return ""
    return "none" if value is None else f"{value[1]:.1f}"


def position_text(port):
    if port["low"] == port["high"]:
        return f"{port['low']:.2f}"
    return f"{port['low']:.2f} to {port['high']:.2f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def placements(top_def, design):
    text = pathlib.Path(top_def).read_text()
    found = re.findall(rf"^\s+- (\S+) {design} .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M)
    if not found:
        fail(f"{top_def} places no instance of {design}")
    return sorted(found)


# where each edge of the R0 outline lands in a placed instance
def turned(edge, orientation):
    turns = {
        "N": {}, "FN": {"east": "west", "west": "east"}, "FS": {"north": "south", "south": "north"},
        "S": {"north": "south", "south": "north", "east": "west", "west": "east"},
    }
    return turns[orientation].get(edge, edge)


def write_rst(path, design, die, ports, source, config, periods, top_def):
    orientation_names = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
    title = f"Pins of {design}"
    text = [
        f"This table is generated by flow/common/pin_plan.py from the routed DEF of {design} "
        f"({pathlib.Path(source).name}) and the port budgets of {config} with the limits that it includes. "
        "It is rewritten by ``make handoff`` and should not be edited by hand.",
        f"The outline is {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, and the edges are those of the "
        "unturned (R0) outline. A position is the centre of a pin in um from the lower left corner, taken "
        "along its edge, or the x range of the straps for a supply pin inside the outline.",
        f"A budget is the outside share of the period ({periods['func']:.1f} ns in func, "
        f"{periods['shift']:.1f} ns in shift), set as the maximum input or output delay from the mean clock "
        "arrival at the registers. The hold side of every budget is 0 ns.",
    ]
    lines = [title, "=" * len(title), ""]
    for paragraph in text:
        lines += textwrap.wrap(paragraph, 78) + [""]
    header = ["port", "dir", "interface", "edge", "layer", "pins", "position (um)",
              "func (ns)", "shift (ns)"]
    rows = []
    for port in ports:
        rows.append([f"``{port['name']}``", {"input": "in", "output": "out"}.get(port["direction"], "inout"),
                     port["interface"], ", ".join(port["edges"]), ", ".join(port["layers"]), port["count"],
                     position_text(port), budget_text(port, "func"), budget_text(port, "shift")])
    lines += [table(header, rows), ""]

    if top_def:
        lines += ["Placements", "-" * len("Placements"), "",
                  f"The edges of the outline face these sides of the die in each placement of {design}.", ""]
        rows = []
        for name, x, y, orientation in placements(top_def, design):
            rows.append([f"``{name}``", orientation_names.get(orientation, orientation)]
                        + [turned(edge, orientation) for edge in ("north", "east", "south", "west")])
        lines += [table(["instance", "orientation", "north", "east", "south", "west"], rows), ""]
    pathlib.Path(path).write_text("\n".join(lines))


def write_budgets(path, design, ports, config, periods):
    with open(path, "w", newline="") as stream:
        stream.write(f"# generated by flow/common/pin_plan.py from {config}\n")
        writer = csv.writer(stream)
        writer.writerow(["design", "port", "direction", "interface", "mode", "period_ns",
                         "outside_max_ns", "outside_min_ns", "inside_ns", "driver", "load_ff"])
        for port in ports:
            if port["interface"] in ("supply", "clock"):
                continue
            for mode in MODES:
                value, driver, load = port["budgets"][mode]
                if value is None:
                    writer.writerow([design, port["name"], port["direction"], port["interface"], mode,
                                     periods[mode], "", "", "", driver, load])
                    continue
                writer.writerow([design, port["name"], port["direction"], port["interface"], mode,
                                 periods[mode], f"{value[1]:.2f}", f"{value[0]:.2f}",
                                 f"{periods[mode] - value[1]:.2f}", driver, load])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration of the level")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--budgets")
    parser.add_argument("--top-def", help="DEF of the level that places this one")
    parser.add_argument("--root", default=".")
    arguments = parser.parse_args()

    root = pathlib.Path(arguments.root)
    design, die, pins = read_def(arguments.def_file)
    if design not in INTERFACES:
        fail(f"no interfaces known for {design}")
    entries, periods = read_config(root / arguments.config, root)
    ports = ports_of(design, die, pins, entries)

    missing = [port["name"] for port in ports if port["interface"] not in ("supply", "clock", "reset")
               and any(port["budgets"][mode][0] is None for mode in MODES)]
    if missing:
        fail(f"no budget for {', '.join(missing)} in {arguments.config}")
    for supply in ("VDD", "VSS"):
        if supply not in [port["base"] for port in ports]:
            fail(f"{design} has no {supply} pin")

    write_rst(arguments.rst, design, die, ports, arguments.def_file, arguments.config, periods,
              arguments.top_def)
    if arguments.budgets:
        write_budgets(arguments.budgets, design, ports, arguments.config, periods)
    print(f"pin_plan: {design}, {len(pins)} pins in {len(ports)} ports, {arguments.rst}")


if __name__ == "__main__":
    main()
