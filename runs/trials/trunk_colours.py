"""Passes that per-net fence openings would need: trunk nets whose pin
openings overlap at a given margin may not share a pass. Reads the .pins
table of runs/trials/trunk_loss.tcl and colours the conflict graph greedily,
largest degree first."""
import argparse
import collections

parser = argparse.ArgumentParser()
parser.add_argument("pins")
parser.add_argument("--margins", default="0.3,0.15,0.1",
                    help="opening margins in um, each either round or as XxY (across and along M5)")
args = parser.parse_args()

pins = collections.defaultdict(list)
with open(args.pins) as stream:
    for line in stream:
        net, leaf, _inst, _master, *box = line.rstrip("\n").split("\t")
        if leaf == "0":
            pins[net].append(tuple(int(value) for value in box))

for margin_text in args.margins.split(","):
    across_um, _, along_um = margin_text.partition("x")
    margin_x = round(float(across_um) * 1000)
    margin_y = round(float(along_um or across_um) * 1000)
    cell = 2000
    grid = collections.defaultdict(set)
    windows = {}
    for net, boxes in pins.items():
        windows[net] = [(x1 - margin_x, y1 - margin_y, x2 + margin_x, y2 + margin_y) for x1, y1, x2, y2 in boxes]
        for x1, y1, x2, y2 in windows[net]:
            for gx in range(x1 // cell, x2 // cell + 1):
                for gy in range(y1 // cell, y2 // cell + 1):
                    grid[gx, gy].add(net)

    conflicts = collections.defaultdict(set)
    for members in grid.values():
        members = sorted(members)
        for i, first in enumerate(members):
            for second in members[i + 1:]:
                if second in conflicts[first]:
                    continue
                if any(a < C and A < c and b < D and B < d
                       for a, b, c, d in windows[first] for A, B, C, D in windows[second]):
                    conflicts[first].add(second)
                    conflicts[second].add(first)

    colour = {}
    for net in sorted(pins, key=lambda net: (-len(conflicts[net]), net)):
        used = {colour[other] for other in conflicts[net] if other in colour}
        colour[net] = next(value for value in range(len(pins)) if value not in used)
    sizes = collections.Counter(colour.values())
    edges = sum(len(others) for others in conflicts.values()) // 2
    print(f"margin {margin_text} um: {len(pins)} nets, {edges} overlapping pairs, "
          f"{len(sizes)} passes ({', '.join(str(sizes[value]) for value in sorted(sizes))} nets)")
