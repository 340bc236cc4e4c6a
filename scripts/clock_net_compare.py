#!/usr/bin/env python3
"""Compare the core_clk tree of two finished layouts net by net: capacitance,
routed length by layer and region, and where the arrival at the registers
changes along the tree.

Each table is scripts/clock_net_table.tcl's output for one layout at one
corner; the DEFs are the finished layouts. Both layouts must hold the same
clock nets with the same drivers, or the script stops. A driver may have
another master, and is listed."""
import argparse
import collections
import re
import statistics
import sys

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def fail(message):
    print(f"clock_net_compare: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    nets = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(str(error))
    if not lines or not lines[0].startswith("corner\t"):
        fail(f"{path}: no corner line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if fields[0] == "net" and len(fields) == 9:
            _, name, driver, master, arrival_in, arrival_out, loads, pin_cap, wire_cap = fields
            nets[name] = {"driver": driver, "master": master, "in": arrival_in, "out": arrival_out,
                          "pin_cap": float(pin_cap), "wire_cap": float(wire_cap), "loads": {}}
        elif fields[0] == "load" and len(fields) == 4 and fields[1] in nets:
            nets[fields[1]]["loads"][fields[2]] = fields[3]
        else:
            fail(f"{path}:{number}: cannot read '{line[:80]}'")
    return lines[0].split("\t")[1], nets


def read_def(path, clock_nets):
    """Routed segments of the clock nets, and the SRAMs, M8 straps and units of the DEF."""
    segments = collections.defaultdict(list)
    macros = []
    straps = []
    units = None
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("SPECIALNETS"):
                section = "special"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components" and "fakeram" in line:
                match = re.search(r"- (\S+) (\S+) \+ FIXED \( (\d+) (\d+) \) (\S+)", line)
                if match:
                    macros.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4))))
            elif section == "special":
                match = re.search(r"(?:NEW|ROUTED) M8 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
                if match:
                    width, x0, y0 = int(match.group(1)), int(match.group(2)), int(match.group(3))
                    x1 = x0 if match.group(4) == "*" else int(match.group(4))
                    straps.append((min(x0, x1), y0 - width // 2, max(x0, x1), y0 + width // 2))
            elif section == "nets":
                if line.lstrip().startswith("- "):
                    net = line.split()[1]
                    net = net if net in clock_nets else None
                if net is None:
                    continue
                match = re.search(r"(?:ROUTED|NEW) (M\d) \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
                if match:
                    layer, x0, y0 = match.group(1), int(match.group(2)), int(match.group(3))
                    x1 = x0 if match.group(4) == "*" else int(match.group(4))
                    y1 = y0 if match.group(5) == "*" else int(match.group(5))
                    segments[net].append((layer, x0, y0, x1, y1))
    if units is None:
        fail(f"{path}: no UNITS line")
    return segments, macros, straps, units


def overlap(a0, a1, b0, b1):
    return max(0, min(a1, b1) - max(a0, b0))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", nargs=2, required=True, metavar=("TABLE", "DEF"))
    parser.add_argument("--other", nargs=2, required=True, metavar=("TABLE", "DEF"))
    parser.add_argument("--lef", action="append", default=[], help="LEF with the SRAMs' outlines")
    parser.add_argument("--top", type=int, default=15)
    parser.add_argument("--branch-level", type=int, default=3, help="tree level whose nets are the branches")
    args = parser.parse_args()

    sizes = {}
    for path in args.lef:
        try:
            text = open(path).read()
        except OSError as error:
            fail(str(error))
        for master, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE (\S+) BY (\S+) ;", text, re.M | re.S):
            sizes[master] = (float(width), float(height))
    corner_base, base = read_table(args.base[0])
    corner_other, other = read_table(args.other[0])
    if corner_base != corner_other:
        fail(f"corners differ: {corner_base} and {corner_other}")
    if set(base) != set(other):
        fail(f"clock nets differ: {len(set(base) ^ set(other))} not in both")
    resized = []
    for name in base:
        if base[name]["driver"] != other[name]["driver"]:
            fail(f"{name}: driver {base[name]['driver']} against {other[name]['driver']}")
        if base[name]["master"] != other[name]["master"]:
            resized.append(f"{base[name]['driver']}: {base[name]['master']} -> {other[name]['master']}")
        if set(base[name]["loads"]) != set(other[name]["loads"]):
            fail(f"{name}: loads differ")

    # Tree levels from the core_clk port
    parent = {}
    driver_net = {}
    for name, net in base.items():
        instance = net["driver"].rsplit("/", 1)[0]
        driver_net[instance] = name
        for pin in net["loads"]:
            parent[pin.rsplit("/", 1)[0]] = name

    def chain(name):
        nets = [name]
        while True:
            instance = base[nets[-1]]["driver"].rsplit("/", 1)[0]
            if instance not in parent:
                break
            nets.append(parent[instance])
            if len(nets) > 64:
                fail(f"{name}: no root within 64 levels")
        return list(reversed(nets))

    core = {name for name in base if chain(name)[0] == "core_clk"}
    level = {name: len(chain(name)) - 1 for name in core}

    # Registers of the mean: loads that drive no clock net, SRAM clock pins left out
    sinks = []
    for name in core:
        for pin in base[name]["loads"]:
            instance, pin_name = pin.rsplit("/", 1)
            if instance in driver_net or pin_name == "clk":
                continue
            if base[name]["loads"][pin] and other[name]["loads"][pin]:
                sinks.append((name, pin))

    def shift(name, key):
        return float(other[name][key]) - float(base[name][key])

    print(f"corner {corner_base}: {len(core)} core_clk nets, {len(sinks)} registers")
    for line in resized:
        print(f"resized {line}")
    mean_base = statistics.mean(float(base[n]["loads"][p]) for n, p in sinks)
    mean_other = statistics.mean(float(other[n]["loads"][p]) for n, p in sinks)
    print(f"mean register arrival: {mean_base:.1f} -> {mean_other:.1f} ps ({mean_other - mean_base:+.1f})")

    # Arrival shift along the tree: at each level's driver output, and the leaf
    print("\nArrival shift averaged over the registers, by tree level of the driver")
    print("level\tnets\tdriver output shift ps\tshare of the register shift ps")
    depth = max(level.values())
    previous = [0.0] * len(sinks)
    total = [float(other[n]["loads"][p]) - float(base[n]["loads"][p]) for n, p in sinks]
    rows = []
    for k in range(1, depth + 1):
        at = []
        for index, (name, pin) in enumerate(sinks):
            path = chain(name)
            if k < len(path):
                at.append(shift(path[k], "out"))
            else:
                at.append(total[index])
        step = statistics.mean(a - b for a, b in zip(at, previous))
        rows.append((k, sum(1 for n in core if level[n] == k), statistics.mean(at), step))
        previous = at
    for k, count, cumulative, step in rows:
        print(f"{k}\t{count}\t{cumulative:+.2f}\t{step:+.2f}")
    leaf = statistics.mean(t - p for t, p in zip(total, previous))
    print(f"leaf wire\t\t{statistics.mean(total):+.2f}\t{leaf:+.2f}")
    print(f"\nMean register arrival by branch (the nets of level {args.branch_level}), ps")
    print("branch\tregisters\tbase\tother\tshift")
    by_branch = collections.defaultdict(list)
    for index, (name, pin) in enumerate(sinks):
        path = chain(name)
        if len(path) > args.branch_level:
            by_branch[base[path[args.branch_level]]["driver"].rsplit("/", 1)[0]].append(index)
    for branch, members in sorted(by_branch.items()):
        before = statistics.mean(float(base[sinks[i][0]]["loads"][sinks[i][1]]) for i in members)
        after = statistics.mean(float(other[sinks[i][0]]["loads"][sinks[i][1]]) for i in members)
        print(f"{branch}\t{len(members)}\t{before:.1f}\t{after:.1f}\t{after - before:+.1f}")
    leaf_driver_in = statistics.mean(
        float(other[name]["in"]) - float(base[name]["in"]) for name, pin in sinks)
    print(f"\nupper levels (to the input of each register's leaf driver): {leaf_driver_in:+.2f} ps")
    print(f"leaf stage (leaf driver and leaf wire): {statistics.mean(total) - leaf_driver_in:+.2f} ps")

    # Capacitance and length
    seg_base, macros, straps_base, units = read_def(args.base[1], core)
    seg_other, macros_other, straps_other, units_other = read_def(args.other[1], core)
    if units != units_other:
        fail("DEF units differ")
    boxes = []
    for name, master, x, y in macros:
        if master not in sizes:
            fail(f"no LEF gives the size of {master}")
        width, height = sizes[master]
        boxes.append((x, y, x + round(width * units), y + round(height * units)))

    def lengths(segments, straps):
        table = collections.Counter()
        for layer, x0, y0, x1, y1 in segments:
            xa, xb, ya, yb = min(x0, x1), max(x0, x1), min(y0, y1), max(y0, y1)
            length = (xb - xa) + (yb - ya)
            table[layer] += length
            over_sram = 0
            for bx0, by0, bx1, by1 in boxes:
                if ya == yb and by0 <= ya <= by1:
                    over_sram += overlap(xa, xb, bx0, bx1)
                elif xa == xb and bx0 <= xa <= bx1:
                    over_sram += overlap(ya, yb, by0, by1)
            table[layer + " over SRAM"] += over_sram
            under = 0
            for sx0, sy0, sx1, sy1 in straps:
                if ya == yb and sy0 <= ya <= sy1:
                    under += overlap(xa, xb, sx0, sx1)
                elif xa == xb and sx0 <= xa <= sx1:
                    under += overlap(ya, yb, sy0, sy1)
            table[layer + " under M8"] += under
        return table

    print("\nClock wiring of core_clk, um (base -> other)")
    sum_base = collections.Counter()
    sum_other = collections.Counter()
    per_net = {}
    for name in core:
        a = lengths(seg_base[name], straps_base)
        b = lengths(seg_other[name], straps_other)
        per_net[name] = (a, b)
        sum_base.update(a)
        sum_other.update(b)
    for layer in LAYERS:
        if sum_base[layer] or sum_other[layer]:
            print(f"{layer}\t{sum_base[layer] / units:.1f} -> {sum_other[layer] / units:.1f}"
                  f"\tover SRAM {sum_base[layer + ' over SRAM'] / units:.1f} -> {sum_other[layer + ' over SRAM'] / units:.1f}"
                  f"\tunder M8 {sum_base[layer + ' under M8'] / units:.1f} -> {sum_other[layer + ' under M8'] / units:.1f}")
    total_length = (sum(sum_base[l] for l in LAYERS) / units, sum(sum_other[l] for l in LAYERS) / units)
    print(f"all\t{total_length[0]:.1f} -> {total_length[1]:.1f}")
    wire_base = sum(base[n]["wire_cap"] for n in core)
    wire_other = sum(other[n]["wire_cap"] for n in core)
    print(f"wire capacitance, fF\t{wire_base:.1f} -> {wire_other:.1f} ({100 * (wire_other / wire_base - 1):+.1f}%)")

    print("\nBy level: nets, wire capacitance fF, change")
    for k in range(1, depth + 1):
        names = [n for n in core if level[n] == k]
        cap_a = sum(base[n]["wire_cap"] for n in names)
        cap_b = sum(other[n]["wire_cap"] for n in names)
        print(f"{k}\t{len(names)}\t{cap_a:.1f} -> {cap_b:.1f}\t{cap_b - cap_a:+.1f}")

    print(f"\nThe {args.top} nets that gained most wire capacitance")
    print("net\tlevel\tloads\twire fF\tchange\tM6/M7 um\tover SRAM um\tunder M8 um (other)\tcentre um")
    ranked = sorted(core, key=lambda n: other[n]["wire_cap"] - base[n]["wire_cap"], reverse=True)
    for name in ranked[:args.top]:
        a, b = per_net[name]
        xs = [x for s in seg_other[name] for x in (s[1], s[3])]
        ys = [y for s in seg_other[name] for y in (s[2], s[4])]
        centre = f"{statistics.mean(xs) / units:.0f},{statistics.mean(ys) / units:.0f}" if xs else "-"
        print(f"{name}\t{level[name]}\t{len(base[name]['loads'])}\t{base[name]['wire_cap']:.2f}"
              f"\t{other[name]['wire_cap'] - base[name]['wire_cap']:+.2f}"
              f"\t{(b['M6'] + b['M7']) / units:.1f}\t{(b['M6 over SRAM'] + b['M7 over SRAM']) / units:.1f}"
              f"\t{(b['M6 under M8'] + b['M7 under M8']) / units:.1f}\t{centre}")


if __name__ == "__main__":
    main()
