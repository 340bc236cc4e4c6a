#!/usr/bin/env python3
"""Table of a layout's scan chains for the integration notes, from the chain
file that the scan-shift check traces out of the routed netlist
(scripts/scan_chains.py --json): chain, length, first and last flop. With
--compare, each chain's order is also compared with another layout's. A
missing or malformed file, a chain without flops, or chains that do not
count up from 0 fail."""
import argparse
import json
import sys


def fail(message):
    print(f"scan_chain_table: {message}", file=sys.stderr)
    sys.exit(1)


def read_chains(path):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        fail(f"{path}: {error}")
    chains = data.get("chains") if isinstance(data, dict) else None
    if not chains:
        fail(f"{path}: no chains")
    for number, chain in enumerate(chains):
        if chain.get("index") != number:
            fail(f"{path}: chain {number} has index {chain.get('index')}")
        flops = chain.get("flops")
        if not flops or chain.get("length") != len(flops):
            fail(f"{path}: chain {number} has no flops or a length that does not count them")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="chain file of the layout")
    parser.add_argument("--compare", help="chain file of another layout")
    parser.add_argument("--compare-label", default="1.x")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()
    chains = read_chains(args.chains)
    other = read_chains(args.compare) if args.compare else None
    header = ["Chain", "Length", "First flop (at scan_in)", "Last flop (at scan_out)"]
    if other is not None:
        header.append(f"Order as {args.compare_label}")
    lines = [".. list-table::", "   :header-rows: 1", ""]
    rows = [header]
    same = 0
    for chain in chains:
        row = [str(chain["index"]), f"{chain['length']:,}", f"``{chain['flops'][0]}``", f"``{chain['flops'][-1]}``"]
        if other is not None:
            match = chain["index"] < len(other) and other[chain["index"]]["flops"] == chain["flops"]
            same += match
            row.append("same" if match else "differs")
        rows.append(row)
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    total = sum(chain["length"] for chain in chains)
    print(f"scan_chain_table: {len(chains)} chains, {total} flops" +
          (f", {same} in the same order as {args.compare_label}" if other is not None else ""))


if __name__ == "__main__":
    main()
