#!/usr/bin/env python3
"""Check a layout's clock arrival at its registers, corner by corner, against
the layout that the MAC neighbours are matched to.

Each log is one corner's output of scripts/clock_latency.tcl on a finished
database, with the lines 'corner NAME', 'mean CLOCK PS' (every register of
the clock) and 'port CLOCK PS COUNT' (the registers at the ports). Both
means of a corner must lie within the tolerance of the matched layout's, and
both layouts must count the same port registers. A missing or unreadable
log, a log of another corner, or a figure missing or given twice fails."""
import argparse
import re
import sys


def pairs(values, what):
    result = {}
    for value in values:
        key, sep, rest = value.partition("=")
        if not sep or not key or not rest:
            raise ValueError(f"{what} '{value}' is not CORNER=PATH")
        result[key] = rest
    return result


def figures(path, corner, clock):
    """(mean over every register, mean over the port registers, port register count) of one log."""
    text = open(path).read()
    named = re.findall(r"^corner (\S+)$", text, re.M)
    if named != [corner]:
        raise ValueError(f"{path} names corner(s) {named}")
    means = re.findall(rf"^mean {re.escape(clock)} (\S+)$", text, re.M)
    ports = re.findall(rf"^port {re.escape(clock)} (\S+) (\S+)$", text, re.M)
    if len(means) != 1 or len(ports) != 1:
        raise ValueError(f"{path} has {len(means)} mean and {len(ports)} port lines for {clock}")
    return float(means[0]), float(ports[0][0]), int(ports[0][1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--matched", action="append", required=True, help="CORNER=PATH, the matched layout's log")
    parser.add_argument("--log", action="append", required=True, help="CORNER=PATH, the checked layout's log")
    parser.add_argument("--tolerance", type=float, required=True, help="ps either side")
    parser.add_argument("--signoff-count", type=int, help="port registers that sign-off's clock check counts, printed beside")
    args = parser.parse_args()
    try:
        matched = pairs(args.matched, "matched log")
        logs = pairs(args.log, "log")
    except ValueError as error:
        print(f"FAIL {error}")
        sys.exit(1)
    if set(matched) != set(logs):
        print(f"FAIL corners: matched {sorted(matched)}, checked {sorted(logs)}")
        sys.exit(1)
    failed = 0
    for corner in matched:
        try:
            reference = figures(matched[corner], corner, args.clock)
            checked = figures(logs[corner], corner, args.clock)
        except (OSError, ValueError) as error:
            print(f"FAIL {corner}: {error}")
            failed += 1
            continue
        bad = 0
        for what, ref, mean in (("mean arrival", reference[0], checked[0]),
                                ("port-register mean", reference[1], checked[1])):
            gap = mean - ref
            verdict = "PASS" if abs(gap) <= args.tolerance else "FAIL"
            bad += verdict == "FAIL"
            print(f"{verdict} {corner} {args.clock} {what} {mean:.1f} ps, matched {ref:.1f} ps, "
                  f"{gap:+.1f} ps (at most {args.tolerance:g})")
        beside = f", sign-off's clock check counts {args.signoff_count:,}" if args.signoff_count else ""
        if reference[2] != checked[2]:
            print(f"FAIL {corner} port registers: {checked[2]:,} against {reference[2]:,} in the matched layout")
            bad += 1
        else:
            print(f"     {corner} port registers: {checked[2]:,} in both{beside}")
        failed += bad > 0
    print(f"clock arrival: {len(matched) - failed} of {len(matched)} corners within {args.tolerance:g} ps by both means")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
