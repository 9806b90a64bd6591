"""Splits the trunk wiring off M6/M7 of two databases of one run by what the
trunk pass did with each net, and finds whose fence openings each segment
off M6/M7 runs through.

Reads the files that runs/trials/trunk_loss.tcl writes for the trunk pass's
database (--pass) and for a later one (--later), and the trunk pass's router
report (--drc). A net named in a violation of that report went to the main
route: 'fence only' when every violation naming it is against the fence's
obstructions alone, else 'real'. The fence openings are the trunk pins grown
by the trunk pass's margins (flow/scripts/clock_trunk_session.tcl).
"""
import argparse
import collections
import re

MARGINS = {"M2": 100, "M3": 100, "M4": 150, "M5": 300}  # nm


def clean(name):
    return name.replace("\\", "")


def load_nets(path):
    nets = {}
    with open(path) as stream:
        for line in stream:
            name, upper, lower, segments = line.rstrip("\n").split("\t")
            parsed = []
            for segment in filter(None, segments.split(",")):
                layer, *box = segment.split()
                parsed.append((layer, *map(int, box)))
            nets[clean(name)] = (int(upper), int(lower), parsed)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pass", dest="trunk_pass", required=True)
    parser.add_argument("--later", required=True)
    parser.add_argument("--drc", required=True)
    args = parser.parse_args()

    handed, real = set(), set()
    text = open(args.drc).read()
    violations = re.findall(r"violation type: .*\n\s*srcs:(.*)\n", text)
    if not violations:
        raise SystemExit(f"no violation read from {args.drc}")
    for sources in violations:
        nets = [clean(n) for n in re.findall(r"net:(\S+)", sources)]
        signal = [n for n in nets if n not in ("VDD", "VSS")]
        handed.update(signal)
        if "obstruction" not in sources or len(nets) > 1:
            real.update(signal)

    before = load_nets(args.trunk_pass)
    after = load_nets(args.later)
    if set(before) != set(after):
        raise SystemExit("the two databases have different trunk nets")

    totals = collections.defaultdict(lambda: [0, 0, 0, 0])
    for name in before:
        kind = "real" if name in real else "fence only" if name in handed else "kept"
        totals[kind][0] += 1
        totals[kind][1] += before[name][1]
        totals[kind][2] += after[name][1]
        totals[kind][3] += 1 if after[name][1] > before[name][1] else 0
    print("nets by what the trunk pass did | nets | off M6/M7 after the pass (um) | later (um) | nets that lost more")
    for kind in ("kept", "fence only", "real"):
        count, pass_off, later_off, grew = totals[kind]
        print(f"{kind} | {count} | {pass_off / 1000:.1f} | {later_off / 1000:.1f} | {grew}")

    # whose openings the pass's segments off M6/M7 run through
    pins = collections.defaultdict(list)
    grid = collections.defaultdict(list)
    with open(args.trunk_pass + ".pins") as stream:
        for line in stream:
            net, leaf, inst, master, *box = line.rstrip("\n").split("\t")
            net = clean(net)
            if net in before:
                pin = (net, *map(int, box))
                pins[net].append(pin)
                for gx in range((pin[1] - 400) // 2000, (pin[3] + 400) // 2000 + 1):
                    for gy in range((pin[2] - 400) // 2000, (pin[4] + 400) // 2000 + 1):
                        grid[gx, gy].append(pin)
    through = collections.Counter()
    segments = collections.Counter()
    for name, (_, _, parsed) in before.items():
        for layer, x1, y1, x2, y2 in parsed:
            margin = MARGINS.get(layer, 0)
            near = set()
            for gx in range(x1 // 2000 - 1, x2 // 2000 + 2):
                for gy in range(y1 // 2000 - 1, y2 // 2000 + 2):
                    near.update(grid.get((gx, gy), []))
            hits = [p for p in near if p[3] + margin >= x1 and p[1] - margin <= x2
                    and p[4] + margin >= y1 and p[2] - margin <= y2]
            own = any(p[0] == name for p in hits)
            other = any(p[0] != name for p in hits)
            kind = {(True, True): "own and other nets' openings", (True, False): "own openings only",
                    (False, True): "other nets' openings only", (False, False): "no opening"}[own, other]
            through[kind] += max(x2 - x1, y2 - y1)
            segments[kind] += 1
    print("segments off M6/M7 after the pass | segments | um")
    for kind, length in sorted(through.items()):
        print(f"{kind} | {segments[kind]} | {length / 1000:.1f}")

    # nearest other pin of the same net, for nets with wiring off M6/M7
    gaps = collections.Counter()
    for name, (_, lower, _) in before.items():
        if lower == 0:
            continue
        centres = [((p[1] + p[3]) / 2, (p[2] + p[4]) / 2) for p in pins[name]]
        gap = min((abs(a[0] - b[0]) + abs(a[1] - b[1]) for i, a in enumerate(centres)
                   for b in centres[i + 1:]), default=0)
        for limit in (1000, 2000, 3000, 5000, 10 ** 9):
            if gap < limit:
                gaps[limit] += lower
                break
    print("closest two pins of the net (Manhattan) | um off M6/M7 after the pass")
    for limit in sorted(gaps):
        label = "any" if limit == 10 ** 9 else f"under {limit / 1000:g} um"
        print(f"{label} | {gaps[limit] / 1000:.1f}")


if __name__ == "__main__":
    main()
