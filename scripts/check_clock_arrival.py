#!/usr/bin/env python3
"""Check a layout's mean clock arrival at its registers, corner by corner,
against the figures that the MAC neighbours are matched to.

Each log is one corner's output of scripts/clock_latency.tcl, with the lines
'corner NAME' and 'mean CLOCK PS'. A corner whose mean lies more than the
tolerance from its reference fails, and so does a missing or unreadable log,
a log of another corner, or a log with no mean or more than one."""
import argparse
import re
import sys


def pairs(values, what):
    result = {}
    for value in values:
        key, sep, rest = value.partition("=")
        if not sep or not key or not rest:
            print(f"FAIL {what} '{value}' is not CORNER=VALUE")
            sys.exit(1)
        result[key] = rest
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--ref", action="append", required=True, help="CORNER=PS, the matched mean")
    parser.add_argument("--log", action="append", required=True, help="CORNER=PATH")
    parser.add_argument("--tolerance", type=float, required=True, help="ps either side")
    args = parser.parse_args()
    refs = pairs(args.ref, "reference")
    logs = pairs(args.log, "log")
    failed = 0
    if set(refs) != set(logs):
        print(f"FAIL corners: references {sorted(refs)}, logs {sorted(logs)}")
        sys.exit(1)
    for corner in refs:
        try:
            ref = float(refs[corner])
        except ValueError:
            print(f"FAIL {corner}: reference '{refs[corner]}' is not a number")
            failed += 1
            continue
        try:
            text = open(logs[corner]).read()
        except OSError as error:
            print(f"FAIL {corner}: {error}")
            failed += 1
            continue
        named = re.findall(r"^corner (\S+)$", text, re.M)
        means = re.findall(rf"^mean {re.escape(args.clock)} (\S+)$", text, re.M)
        if named != [corner]:
            print(f"FAIL {corner}: {logs[corner]} names corner(s) {named}")
            failed += 1
            continue
        if len(means) != 1:
            print(f"FAIL {corner}: {logs[corner]} has {len(means)} mean lines for {args.clock}")
            failed += 1
            continue
        try:
            mean = float(means[0])
        except ValueError:
            print(f"FAIL {corner}: mean '{means[0]}' is not a number")
            failed += 1
            continue
        gap = mean - ref
        verdict = "PASS" if abs(gap) <= args.tolerance else "FAIL"
        if verdict == "FAIL":
            failed += 1
        print(f"{verdict} {corner} {args.clock} mean arrival {mean:.1f} ps, matched {ref:.1f} ps, "
              f"{gap:+.1f} ps (at most {args.tolerance:g})")
    print(f"clock arrival: {len(refs) - failed} of {len(refs)} corners within {args.tolerance:g} ps")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
