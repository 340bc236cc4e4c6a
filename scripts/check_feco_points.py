#!/usr/bin/env python3
"""Compare the points at which two netlists differ with the list committed beside the patch.

The found points come from the equivalence sweep ('register INSTANCE WHAT' or
'pin NAME' a line), the listed ones from scripts/eco_patch.py ('register KEY
PIN', 'macro INSTANCE PIN' or 'port NAME'). A register counts once, whichever
of its pins changed, since the sweep gives one next-state point a register.
A pin is an output port of the netlist or a pin of one of its macros. Every
differing point must be listed, and every listed point must differ.
"""

import argparse
import collections
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402
from eco_patch import read_verilog, register_key  # noqa: E402

KINDS = ("register", "macro", "port")


def read_listed(path):
    points = set()
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "register" and len(fields) == 3:
            points.add(("register", fields[1]))
        elif fields[0] == "macro" and len(fields) == 3:
            points.add(("macro", fields[1], fields[2]))
        elif fields[0] == "port" and len(fields) == 2:
            points.add(("port", fields[1]))
        else:
            raise ValueError(f"{path}:{number}: line not understood: {line!r}")
    return points


def read_found(path, netlist, macros):
    ports = set(netlist.ports_out)
    points = set()
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "register":
            points.add(("register", register_key(fields[1])))
            continue
        if len(fields) != 2 or fields[0] != "pin":
            raise ValueError(f"{path}:{number}: line not understood: {line.strip()!r}")
        name = fields[1]
        instance, _, pin = name.rpartition(".")
        if name in ports:
            points.add(("port", name))
        elif netlist.cells.get(instance) in macros:
            points.add(("macro", instance, pin))
        else:
            raise ValueError(f"{path}:{number}: {name} is neither an output port nor a macro pin")
    return points


def counts(points):
    found = collections.Counter(point[0] for point in points)
    return ", ".join(f"{kind} {found[kind]}" for kind in KINDS)


def named(points):
    return " ".join(" ".join(point) for point in sorted(points))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--found", required=True, help="differing points of the sweep")
    parser.add_argument("--listed", required=True, help="points committed beside the patch")
    parser.add_argument("--netlist", required=True, help="the netlist whose ports and macros the pins name")
    parser.add_argument("--macro", action="append", required=True, help="macro master")
    parser.add_argument("--show", type=int, default=20, help="points named in a failure")
    args = parser.parse_args()

    check = check_floorplan.Checker()
    try:
        listed = read_listed(args.listed)
        found = read_found(args.found, read_verilog(args.netlist), set(args.macro))
    except (OSError, ValueError) as error:
        check.rule("points readable", False, f"{type(error).__name__}: {error}")
    else:
        print(f"note {len(found)} points differ ({counts(found)})")
        print(f"note {len(listed)} points listed ({counts(listed)})")
        unlisted = found - listed
        still = listed - found
        check.rule("every differing point is listed", not unlisted,
                   f"{len(found)} differ" if not unlisted else
                   f"{len(unlisted)} not listed: {named(list(sorted(unlisted))[:args.show])}")
        check.rule("every listed point differs", not still,
                   f"{len(listed)} listed" if not still else
                   f"{len(still)} do not differ: {named(list(sorted(still))[:args.show])}")
    print(f"check_feco_points: {check.failures} rules failed" if check.failures else "check_feco_points: all rules pass")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
