#!/usr/bin/env python3
# usage: activity.py SAIF SCOPE PERIOD_NS OUT
# Writes the toggles per clock period and the share of time at 1 of every port
# of the instance at SCOPE and of every pin of the cells right below it, one
# "name activity duty" line each. OpenSTA's read_saif can't take this file,
# because it stops at the slashes of the flattened names (u_readout/_345_).

import re
import sys

SCALE = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
ENTRY = re.compile(r"^\((\S+) \(T0 \d+\) \(T1 (\d+)\) .*\(TC (\d+)\)\)$")


def main():
    if len(sys.argv) != 5:
        sys.exit("activity: usage: activity.py SAIF SCOPE PERIOD_NS OUT")
    path, scope, period = sys.argv[1], sys.argv[2].split("/"), float(sys.argv[3]) * 1e3
    duration = unit = None
    blocks = []
    stack = []
    found = False
    written = 0
    with open(path) as source, open(sys.argv[4], "w") as target:
        for line in source:
            line = line.strip()
            if line == ")":
                if not blocks:
                    sys.exit(f"activity: unbalanced parentheses in {path}")
                if blocks.pop() == "INSTANCE":
                    stack.pop()
            elif line.startswith("(INSTANCE "):
                blocks.append("INSTANCE")
                stack.append(line.split(None, 1)[1])
                found = found or stack == scope
            elif line in ("(NET", "(SAIFILE"):
                blocks.append(line[1:])
            elif line.startswith("(TIMESCALE"):
                number, name = re.match(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", line).groups()
                unit = int(number) * SCALE[name]
            elif line.startswith("(DURATION"):
                duration = float(line[len("(DURATION"):].strip(" )")) * unit
            elif blocks[-1:] == ["NET"]:
                if stack[:len(scope)] != scope or len(stack) > len(scope) + 1:
                    continue
                match = ENTRY.match(line)
                if not match:
                    sys.exit(f"activity: can't read '{line}' in {path}")
                name, high, toggles = match.group(1).replace("\\", ""), int(match.group(2)), int(match.group(3))
                if len(stack) > len(scope):
                    name = f"{stack[-1]}/{name}"
                target.write(f"{name} {toggles * period / duration:.6g} {high * unit / duration:.6g}\n")
                written += 1
    if blocks or not found or not written or not duration:
        sys.exit(f"activity: no complete instance {'/'.join(scope)} in {path}")
    print(f"activity: {written} nets of {'/'.join(scope)} over {duration / 1e3:.0f} ns")


if __name__ == "__main__":
    main()
