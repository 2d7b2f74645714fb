#!/usr/bin/env python3
# usage: clock_summary.py LEVEL BUILD LANE_REPORT

import json
import os
import sys

SPREAD = 0.75
LANE_OFFSET = 0.20
TRUNK_RATIO = 1.3
SRAM_TRANSITION = 0.40
LANE_HOLD = 0.02

level, build, report = sys.argv[1:4]
failures = 0
opened = 0

# rows of signoff/pending keyed clock_LEVEL.ITEM hold a known miss open
root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
pending = set()
with open(os.path.join(root, "signoff", "pending")) as handle:
    for line in handle:
        fields = line.split()
        if fields and not fields[0].startswith("#") and fields[0].startswith(f"clock_{level}."):
            pending.add(fields[0].split(".", 1)[1])


def judge(name, ok, detail, computed=True):
    global failures, opened
    if ok and name in pending:
        print(f"FAIL  {name}: met, but listed in signoff/pending: {detail}")
        failures += 1
    elif not ok and computed and name in pending:
        print(f"OPEN  {name}: {detail}")
        opened += 1
    else:
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            failures += 1


def lines(name, key):
    path = os.path.join(build, name)
    if not os.path.exists(path):
        return []
    with open(path) as handle:
        return [line.split() for line in handle if line.startswith(key + " ")]


# clock tree cells and their power
tree = {fields[1]: (int(fields[2]), float(fields[3])) for fields in lines("power.txt", "tree")}
if "all" in tree:
    with open(os.path.join(build, "power.txt")) as handle:
        print("".join(line for line in handle if not line.startswith("tree ")))
    count, power = tree.pop("all")
    sizes = ", ".join(f"{size} {tree[size][0]}" for size in tree)
    judge("tree_power", True, f"{power:.2f} mW in {count} clock tree cells at tt in the workload ({sizes})")
else:
    judge("tree_power", False, "no clock tree power", computed=False)

# trunk nets: length along the routing to the farthest load against its Manhattan distance
trunks = []
for fields in lines("tree.log", "trunk"):
    net, driver, loads, length, reach, route, load = fields[1:8]
    trunks.append((net, driver, int(loads), float(length), float(reach), float(route), load))
if not trunks:
    judge("trunk_ratio", False, "no clock trunk nets found", computed=False)
else:
    unrouted = [trunk for trunk in trunks if trunk[4] > 0 and trunk[5] <= 0]
    ratios = sorted(((trunk[5] / trunk[4], trunk) for trunk in trunks if trunk[4] > 0 and trunk[5] > 0),
                    reverse=True)
    over = [item for item in ratios if item[0] > TRUNK_RATIO]
    print(f"trunk nets {len(trunks)}, worst by routed length to the farthest load over its Manhattan distance:")
    for ratio, (net, driver, loads, length, reach, route, load) in ratios[:12]:
        print(f"  {ratio:5.2f}  {net}  {route:.1f} um routed, {reach:.1f} um Manhattan to {load}"
              f" ({loads} loads, {length:.1f} um of wire)")
    if level == "top":
        if unrouted:
            judge("trunk_ratio", False, f"{len(unrouted)} trunk nets have no route to their farthest load, "
                  f"first {unrouted[0][0]}", computed=False)
        else:
            worst = ratios[0]
            judge("trunk_ratio", not over, f"{len(over)} of {len(trunks)} trunk nets above {TRUNK_RATIO}, "
                  f"worst {worst[0]:.2f} ({worst[1][0]})")

if level == "top":
    # register clock arrivals at ss and ff, the top's own and each lane's
    arrivals = {}
    for corner in ("slow", "fast"):
        for fields in lines(f"timing_{corner}.log", "arrival"):
            arrivals[corner, fields[2]] = fields[3:]
    top = arrivals.get(("slow", "top"))
    if top:
        count, low, mean, high, first, last = top
        judge("register_spread", float(high) - float(low) <= SPREAD,
              f"{float(high) - float(low):.3f} ns at ss over {count} register clock pins of the top, "
              f"{low} ns ({first}) to {high} ns ({last})")
    else:
        judge("register_spread", False, "no arrivals at the top's registers", computed=False)
    flops = arrivals.get(("slow", "flops"))
    if flops:
        print(f"flip-flops of the top alone: {flops[0]} pins, {flops[1]} to {flops[3]} ns, mean {flops[2]} ns at ss")
    lanes = sorted({owner for corner, owner in arrivals if owner.startswith("u_lane")})
    for corner, view in (("slow", "ss"), ("fast", "ff")):
        reference = arrivals.get((corner, "top"))
        if not reference or len(lanes) != 4 or any((corner, lane) not in arrivals for lane in lanes):
            judge(f"lane_offset_{view}", False, f"arrivals missing at {view}", computed=False)
            continue
        offsets = {lane: float(arrivals[corner, lane][2]) - float(reference[2]) for lane in lanes}
        worst = max(offsets, key=lambda lane: abs(offsets[lane]))
        text = ", ".join(f"{lane} {arrivals[corner, lane][2]} ns ({offsets[lane]:+.3f})" for lane in lanes)
        judge(f"lane_offset_{view}", all(abs(value) <= LANE_OFFSET for value in offsets.values()),
              f"mean register arrival, top {reference[2]} ns, {text}, worst {worst}")

    # transitions at the SRAM inputs
    slews = [(float(fields[3]), fields[2]) for fields in lines("timing_slow.log", "transition")]
    if slews:
        slews.sort(reverse=True)
        over = [slew for slew in slews if slew[0] > SRAM_TRANSITION]
        for slew, pin in slews[:5]:
            print(f"  {slew:.3f} ns  {pin}")
        judge("sram_transition", not over, f"{slews[0][0]:.3f} ns at {slews[0][1]}, {len(over)} of "
              f"{len(slews)} SRAM input pins above {SRAM_TRANSITION} ns at ss")
    else:
        judge("sram_transition", False, "no transitions at the SRAM pins", computed=False)

if level == "lane":
    try:
        with open(report) as handle:
            hold = float(json.load(handle)["figures"]["hold_slack_ns"])
        judge("lane_hold", hold >= LANE_HOLD, f"{hold:+.3f} ns at the lane's sign-off ({report})")
    except (OSError, KeyError, ValueError, TypeError) as error:
        judge("lane_hold", False, f"can't read the hold slack from {report} ({error})", computed=False)

if failures:
    print(f"CLOCK FAIL: {failures} missed or not computed")
elif opened:
    print(f"CLOCK OPEN: {opened} missed, each listed in signoff/pending")
else:
    print("CLOCK PASS")
