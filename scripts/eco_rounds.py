#!/usr/bin/env python3
"""Turn the rounds of the timing ECO (rounds.csv) into an RST table."""

import argparse
import csv
import sys

COLUMNS = [
    ("round", "Round"),
    ("action", "Repair"),
    ("setup_wns_ps", "Setup WNS (ps)"),
    ("setup_tns_ps", "Setup TNS (ps)"),
    ("hold_wns_ps", "Hold WNS (ps)"),
    ("hold_tns_ps", "Hold TNS (ps)"),
    ("added", "Added"),
    ("removed", "Removed"),
    ("resized", "Resized"),
    ("moved", "Moved"),
    ("changed", "Changed"),
]
SIGNED = {"setup_wns_ps", "hold_wns_ps"}
ACTIONS = {"base": "none (base)", "none": "none, timing met"}


def cell(key, value):
    if key in SIGNED:
        return f"{float(value):+.1f}"
    if key.endswith("_ps"):
        return f"{float(value):.1f}"
    if key == "action":
        return ACTIONS.get(value, value.replace("+", " and "))
    if key == "round":
        return value
    return f"{int(value):,}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv", help="rounds.csv of the ECO stage")
    parser.add_argument("-o", "--output", help="RST file (default: standard output)")
    args = parser.parse_args()

    with open(args.csv, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"{args.csv}: no rounds")
    missing = [key for key, _ in COLUMNS if key not in rows[0]]
    if missing:
        sys.exit(f"{args.csv}: no column {', '.join(missing)}")

    lines = [".. list-table::", "   :header-rows: 1", ""]
    for index, (_, title) in enumerate(COLUMNS):
        lines.append(f"   {'*' if index == 0 else ' '} - {title}")
    for row in rows:
        for index, (key, _) in enumerate(COLUMNS):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell(key, row[key])}")
    text = "\n".join(lines) + "\n"

    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
