#!/usr/bin/env python3
"""Cut a routed DEF down to a small case for the supply-wire check.

The cut keeps the header lines up to the VIAS section, the whole VIAS
section, and in SPECIALNETS each net's first wire and the first three
shapes of every layer, width, shape type and via.
"""

import argparse
import collections
import re
import sys

KEEP = 3


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--title", required=True, help="first comment line of the cut")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    with open(args.def_file) as handle:
        lines = handle.read().splitlines()
    out = [f"# {args.title}"]
    section = "header"
    seen = collections.Counter()
    for line in lines:
        if section == "header":
            if line.startswith("VIAS "):
                section = "vias"
                out.append(line)
            elif re.match(r"^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA) ", line):
                out.append(line)
            continue
        if section == "vias":
            out.append(line)
            if line.startswith("END VIAS"):
                section = "between"
            continue
        if section == "between":
            if line.startswith("SPECIALNETS "):
                section = "nets"
                out.append(line)
            continue
        if section == "nets":
            stripped = line.strip()
            if line.startswith("END SPECIALNETS"):
                out.append(line)
                section = "done"
            elif stripped.startswith("- "):
                seen.clear()
                out.append(line)
            elif stripped.startswith("+ USE") or stripped == ";":
                out.append(line)
            elif stripped.startswith("+ ROUTED") or stripped.startswith("NEW "):
                tokens = stripped.split()
                if tokens[0] == "+":
                    tokens = tokens[1:]
                last = tokens[-1] if tokens[-1] != ";" else tokens[-2]
                via = last if not last.endswith(")") else "wire"
                key = (tokens[1], tokens[2], tokens[5], via)
                if seen[key] < KEEP or tokens[0] == "ROUTED":
                    seen[key] += 1
                    out.append(line.rstrip(" ;"))
                if stripped.endswith(";"):
                    out[-1] += " ;"
            else:
                sys.exit(f"cut_supply_def: line not understood: {line}")
    if section != "done":
        sys.exit(f"cut_supply_def: {args.def_file}: no complete SPECIALNETS section")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out + ["END DESIGN"]) + "\n")


if __name__ == "__main__":
    main()
