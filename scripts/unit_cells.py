#!/usr/bin/env python3
"""Standard cells of a flat ASAP7 netlist, by top-level unit."""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


# Cells are grouped by the first level of their instance name (u_lane[3].u_rx.x under u_lane), so the
# netlist must carry the hierarchy in its names
def unit_of(name):
    name = name.lstrip("\\")
    head = re.split(r"[./]", name, maxsplit=1)[0]
    if head == name or not head.startswith("u_"):
        return "top level"
    return re.sub(r"\[\d+\]$", "", head)


def kind_of(cell):
    if cell.startswith(("DFF", "SDF")):
        return "registers"
    if cell.startswith(("BUF", "HB")):
        return "buffers"
    if cell.startswith("INV"):
        return "inverters"
    if cell.startswith("TIE"):
        return "ties"
    if cell.startswith("ICG"):
        return "clock gates"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--macro", action="append", default=[], help="cell name of a macro")
    parser.add_argument("--tap", action="append", default=[], help="prefix of tap, fill or decap cells to skip")
    args = parser.parse_args()

    counts = defaultdict(lambda: defaultdict(int))
    copies = defaultdict(set)
    macros = defaultdict(int)
    with open(args.netlist) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell, name = match.groups()
            if cell in args.macro:
                macros[cell] += 1
                continue
            if not cell.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R")):
                continue
            if any(cell.startswith(prefix) for prefix in args.tap):
                continue
            unit = unit_of(name)
            head = name.lstrip("\\").split(".", 1)[0].split("/", 1)[0]
            copies[unit].add(head)
            row = counts[unit]
            row["cells"] += 1
            row[kind_of(cell)] += 1
            if cell.endswith("_SL"):
                row["slvt"] += 1

    if not counts:
        sys.exit(f"{args.netlist}: no standard cell found")

    columns = ["cells", "registers", "logic", "inverters", "buffers", "clock gates", "ties", "slvt"]
    total = defaultdict(int)
    print("unit\tcopies\t" + "\t".join(columns) + "\tcells per copy")
    for unit in sorted(counts, key=lambda name: (name == "top level", name)):
        row = counts[unit]
        for column in columns:
            total[column] += row[column]
        number = len(copies[unit]) if unit != "top level" else 1
        values = "\t".join(str(row[column]) for column in columns)
        print(f"{unit}\t{number}\t{values}\t{row['cells'] // number}")
    values = "\t".join(str(total[column]) for column in columns)
    print(f"total\t-\t{values}\t-")
    print(f"slvt share\t{100.0 * total['slvt'] / total['cells']:.1f}%")
    for cell in sorted(macros):
        print(f"macro {cell}\t{macros[cell]}")


if __name__ == "__main__":
    main()
