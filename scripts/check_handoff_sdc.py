#!/usr/bin/env python3
"""Hold each hand-off SDC copy to the mode constraints it was made from: no outside file, and the same port slack."""

import argparse
import re
import sys
from pathlib import Path

GROUPS = ["lane", "user_list", "block_ack", "register", "resets", "test", "all"]
SIDES = ["setup", "hold"]
OUTSIDE = re.compile(r"\bsource\b|/opt/signoff|\bat_mean_arrival\b|\bmean_clock_arrival\b")


def read_slack(path):
    """{group: (setup, hold)} from scripts/sdc_port_slack.tcl; None where a group has no timed port."""
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] not in GROUPS:
                raise ValueError(f"{path}:{number}: unread line {line.strip()!r}")
            table[fields[0]] = tuple(None if value == "none" else float(value) for value in fields[2:])
    missing = [group for group in GROUPS if group not in table]
    if missing:
        raise ValueError(f"{path}: no line for {', '.join(missing)}")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--sdc", nargs="+", required=True, help="hand-off copies, named TOP_MODE_CORNER.sdc")
    parser.add_argument("--slack", required=True, help="folder of MODE_CORNER_original.tsv and MODE_CORNER_handoff.tsv")
    parser.add_argument("--tolerance", type=float, required=True, help="largest slack difference in ps")
    args = parser.parse_args()

    failures = 0

    def rule(name, ok, detail=""):
        nonlocal failures
        print(f"{'ok  ' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}")
        failures += not ok

    print(f"{'copy':16} {'group':10} {'side':5} {'original':>10} {'copy':>10} {'diff':>6}")
    rows = []
    for sdc in args.sdc:
        path = Path(sdc)
        match = re.fullmatch(rf"{re.escape(args.top)}_(\w+)\.sdc", path.name)
        if not match:
            rule(f"{path.name} named TOP_MODE_CORNER.sdc", False)
            continue
        key = match.group(1)
        try:
            text = path.read_text()
            original = read_slack(Path(args.slack) / f"{key}_original.tsv")
            copy = read_slack(Path(args.slack) / f"{key}_handoff.tsv")
        except (OSError, ValueError) as error:
            rule(f"{key} readable", False, f"{type(error).__name__}: {error}")
            continue

        outside = sorted({hit.group(0) for hit in OUTSIDE.finditer(text)})
        rule(f"{key} reads no other file", not outside, f"names {', '.join(outside)}" if outside else f"{path}")

        for group in GROUPS:
            for index, side in enumerate(SIDES):
                before, after = original[group][index], copy[group][index]
                if before is None or after is None:
                    rule(f"{key} {group} {side}", False, f"no timed port (original {before}, copy {after})")
                    continue
                difference = after - before
                rows.append((key, group, side, before, after, difference))
                print(f"{key:16} {group:10} {side:5} {before:10.3f} {after:10.3f} {difference:+6.3f}")
                if abs(difference) > args.tolerance:
                    rule(f"{key} {group} {side}", False,
                         f"{after:.3f} ps against {before:.3f} ps, {difference:+.3f} beyond {args.tolerance} ps")

    if rows:
        worst = max(rows, key=lambda row: abs(row[5]))
        rule(f"{len(rows)} group slacks within {args.tolerance} ps", all(abs(row[5]) <= args.tolerance for row in rows),
             f"largest difference {worst[5]:+.3f} ps ({worst[0]} {worst[1]} {worst[2]})")
    else:
        rule("group slacks compared", False, "none")
    print(f"check_handoff_sdc: {failures} rules failed" if failures else "check_handoff_sdc: all rules pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
