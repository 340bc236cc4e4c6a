#!/usr/bin/env python3
"""Table of a layout's scan chains for the integration notes, from the chain
file that the scan-shift check traces out of the routed netlist
(scripts/scan_chains.py --json): chain, length, first and last flop. With
--compare, each chain's order is also compared with another layout's. A
missing or malformed file, a chain without flops, or chains that do not
count up from 0 fail. With --added as well, a chain that holds the other
layout's flops in their order plus new ones is shown with the count of new
flops, which are listed on the output."""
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


def added_flops(chain, other_chain):
    """Flops new to the chain, or None when it lost a flop or changed the order of those it kept."""
    old = set(other_chain["flops"])
    new = set(chain["flops"])
    if not old <= new:
        return None
    kept = [flop for flop in chain["flops"] if flop in old]
    if kept != other_chain["flops"]:
        return None
    return [flop for flop in chain["flops"] if flop not in old]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="chain file of the layout")
    parser.add_argument("--compare", help="chain file of another layout")
    parser.add_argument("--compare-label", default="1.x")
    parser.add_argument("--added", action="store_true", help="count and list the flops new to each chain")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()
    if args.added and not args.compare:
        parser.error("--added needs --compare")
    chains = read_chains(args.chains)
    other = read_chains(args.compare) if args.compare else None
    header = ["Chain", "Length", "First flop (at scan_in)", "Last flop (at scan_out)"]
    if other is not None:
        header.append(f"Order as {args.compare_label}")
    lines = [".. list-table::", "   :header-rows: 1", ""]
    rows = [header]
    same = 0
    grown = []
    for chain in chains:
        row = [str(chain["index"]), f"{chain['length']:,}", f"``{chain['flops'][0]}``", f"``{chain['flops'][-1]}``"]
        if other is not None:
            match = chain["index"] < len(other) and other[chain["index"]]["flops"] == chain["flops"]
            same += match
            verdict = "same" if match else "differs"
            if args.added and not match and chain["index"] < len(other):
                added = added_flops(chain, other[chain["index"]])
                if added:
                    verdict = f"{len(added)} flop{'s' if len(added) != 1 else ''} added, order kept"
                    grown.append((chain, other[chain["index"]], added))
            row.append(verdict)
        rows.append(row)
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    total = sum(chain["length"] for chain in chains)
    print(f"scan_chain_table: {len(chains)} chains, {total} flops" +
          (f", {same} in the same order as {args.compare_label}" if other is not None else ""))
    if args.added:
        if len(other) != len(chains):
            print(f"scan_chain_table: {len(chains)} chains against {len(other)} in {args.compare_label}")
        for chain, other_chain, added in grown:
            print(f"chain {chain['index']}: {other_chain['length']} -> {chain['length']} flops, added {', '.join(added)}")


if __name__ == "__main__":
    main()
