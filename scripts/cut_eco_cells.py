#!/usr/bin/env python3
"""Cut the start and final cell lists of a functional ECO down to a small case.

The case keeps the header, the first 380 cells that the ECO left as they
were, the first cell that it removed, the first 40 clock-tree cells, every
macro, and two registers that it added, so that 3 of 421 standard cells
change.
"""

import argparse
import sys

UNCHANGED = 380
CLOCK = 40


def read(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("name\tmaster\tkind"):
        sys.exit(f"cut_eco_cells: {path}: no header line")
    rows = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"cut_eco_cells: {path}: line not understood: {line}")
        rows[fields[0]] = fields
    return lines[0], rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--added", nargs=2, required=True, help="names of the two added registers")
    parser.add_argument("--out", required=True, help="folder for start_cells.tsv and final_cells.tsv")
    args = parser.parse_args()

    header, start = read(args.start)
    _, final = read(args.final)
    unchanged = [name for name, row in start.items() if row[2] == "cell" and final.get(name) == row][:UNCHANGED]
    removed = [name for name, row in start.items() if row[2] == "cell" and name not in final][:1]
    clock = [name for name, row in start.items() if row[2] == "clock" and final.get(name) == row][:CLOCK]
    macros = [name for name, row in start.items() if row[2] == "macro"]
    missing = [name for name in args.added if name in start or name not in final]
    if len(unchanged) < UNCHANGED or not removed or len(clock) < CLOCK or not macros or missing:
        sys.exit("cut_eco_cells: the lists do not hold the cells that the case needs")

    kept = unchanged + removed + clock + macros
    with open(f"{args.out}/start_cells.tsv", "w") as handle:
        handle.write("\n".join([header] + ["\t".join(start[name]) for name in kept]) + "\n")
    kept = unchanged + clock + macros
    with open(f"{args.out}/final_cells.tsv", "w") as handle:
        handle.write("\n".join([header] + ["\t".join(final[name]) for name in kept]
                               + ["\t".join(final[name]) for name in args.added]) + "\n")


if __name__ == "__main__":
    main()
