#!/usr/bin/env python3
"""Global-route length of a set of nets by layer, from a wire-length report."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="per-net report with a header line of layer columns")
    parser.add_argument("--nets", help="file of net names to total apart from the rest")
    args = parser.parse_args()

    with open(args.report) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("tool net total_wl"):
        sys.exit(f"global_route_layers: {args.report}: no header line")
    header = lines[0].split()
    layers = [name[:-3] for name in header if name.endswith("_wl") and name != "total_wl"]
    first_layer = header.index(layers[0] + "_wl")

    lengths = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != len(header) or fields[0] != "grt:":
            sys.exit(f"global_route_layers: {args.report}:{number}: line not understood: {line}")
        lengths[fields[1]] = [float(value) for value in fields[first_layer:]]
    if not lengths:
        sys.exit(f"global_route_layers: {args.report}: no nets")

    groups = [("all touched nets", sorted(lengths))]
    if args.nets:
        with open(args.nets) as handle:
            chosen = [name for name in handle.read().split() if name]
        missing = [name for name in chosen if name not in lengths]
        if missing:
            sys.exit(f"global_route_layers: {len(missing)} nets of {args.nets} not in the report, e.g. {missing[:3]}")
        groups.append(("nets over or beside an SRAM", chosen))

    used = [index for index, _ in enumerate(layers) if any(values[index] for values in lengths.values())]
    print("%-30s %6s" % ("Global route, um", "nets") + "".join("%9s" % layers[index] for index in used) + "%10s" % "total")
    for label, names in groups:
        totals = [sum(lengths[name][index] for name in names) for index in range(len(layers))]
        print("%-30s %6d" % (label, len(names)) + "".join("%9.1f" % totals[index] for index in used)
              + "%10.1f" % sum(totals))


if __name__ == "__main__":
    main()
