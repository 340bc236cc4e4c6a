#!/usr/bin/env python3
"""Changed instances of an ECO by unit and kind, from the cell lists of scripts/eco_facts.tcl, as an RST table.

A unit is an instance name's first part with its index taken out, as in the
path census of the ECO stage; cells at the top level (the repair's own
buffers among them) are counted as "top". A resized cell is also told apart
by how: a threshold-voltage swap of the same cell, or another size. As in
the ECO stage's count, a cell both resized and moved counts once for each.
"""

import argparse
import csv
import re
import sys

VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def read_cells(path):
    """{name: (master, kind, x, y, orientation)} of one list."""
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "master" not in rows[0]:
        raise ValueError(f"{path}: no cell rows")
    return {row["name"]: (row["master"], row["kind"], row["x"], row["y"], row["orient"]) for row in rows}


def unit(name):
    parts = name.replace("\\", "").split(".")
    return "top" if len(parts) == 1 else re.sub(r"\[\d+\]", "[*]", parts[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()
    try:
        base = read_cells(args.base)
        eco = read_cells(args.eco)
    except (OSError, ValueError, KeyError) as error:
        print(f"eco_unit_changes: {error}", file=sys.stderr)
        return 1

    kinds = ["added", "removed", "Vt swapped", "resized", "moved"]
    counts = {}

    def count(name, kind):
        counts.setdefault(unit(name), dict.fromkeys(kinds, 0))[kind] += 1

    for name, (master, _, *place) in eco.items():
        if name not in base:
            count(name, "added")
            continue
        old_master, _, *old_place = base[name]
        if master != old_master:
            same_cell = VT.sub("", master) == VT.sub("", old_master)
            count(name, "Vt swapped" if same_cell else "resized")
        if place != old_place:
            count(name, "moved")
    for name in base:
        if name not in eco:
            count(name, "removed")

    header = ["Unit"] + [kind.capitalize() for kind in kinds] + ["Changed"]
    lines = [".. list-table::", "   :header-rows: 1", ""]
    lines.append("   * - " + "\n     - ".join(header))
    totals = dict.fromkeys(kinds, 0)
    for name in sorted(counts, key=lambda key: -sum(counts[key].values())):
        row = counts[name]
        for kind in kinds:
            totals[kind] += row[kind]
        lines.append("   * - " + "\n     - ".join([name] + [str(row[kind]) for kind in kinds] + [str(sum(row.values()))]))
    lines.append("   * - " + "\n     - ".join(["all"] + [str(totals[kind]) for kind in kinds] + [str(sum(totals.values()))]))
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
