#!/usr/bin/env python3
"""Differing points of an eqcheck sweep (search: points), from its JSON report, as plain lines.

Output lines are 'register INSTANCE WHAT' for a register's next state, and
'pin NAME' for an output port or a macro pin, which the caller tells apart.
Anything but a complete list of differing points fails: a point left
undecided, a truncated list, a refused job or a run out of budget.
"""

import argparse
import json
import re
import sys

SWEEP = re.compile(r"(\d+) compare points seem to differ and (\d+) are not decided")


def fail(message):
    sys.exit(f"eqcheck_points: FAIL {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
        verdict = report["verdict"]
        exit_code = report["exit_code"]
        reasons = report["reasons"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no readable report: {error}")

    if verdict == "EQUIVALENT" and exit_code == 0:
        objects = []
        print("eqcheck_points: equivalent, no point differs")
    elif exit_code == 2 and [reason["code"] for reason in reasons] == ["points-left"]:
        reason = reasons[0]
        sweep = SWEEP.search(reason.get("detail", ""))
        if not sweep:
            fail(f"sweep line not understood: {reason.get('detail')!r}")
        differing, undecided = int(sweep.group(1)), int(sweep.group(2))
        objects = reason["objects"]
        if undecided:
            fail(f"{undecided} points left undecided")
        if len(objects) != reason["objects_count"] or len(objects) != differing:
            fail(f"{len(objects)} points listed of {reason['objects_count']}, {differing} differing")
        print(f"eqcheck_points: {differing} points differ, none undecided")
    else:
        codes = ", ".join(reason["code"] for reason in reasons) or "none"
        fail(f"verdict {verdict} (exit {exit_code}, reasons {codes}), not a sweep of the points")

    lines = []
    for item in objects:
        state, _, name = item.partition(" ")
        if state != "differs" or not name:
            fail(f"point not understood: {item!r}")
        instance, colon, what = name.rpartition(":")
        if colon and re.fullmatch(r"\w+", what):
            lines.append(f"register {instance} {what}")
        else:
            lines.append(f"pin {name}")
    with open(args.output, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


if __name__ == "__main__":
    main()
