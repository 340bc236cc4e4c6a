#!/usr/bin/env python3
"""Copy two flat netlists, each given the registers that only the other has, as unloaded stubs.

A register comparison that pairs registers by name needs the same registers on
both sides. A stub has the master and clock net of the register it stands for,
its other inputs tied low and its outputs on new wires that nothing reads, so
its data pin differs from the other side's wherever the register is new, and
nothing else changes.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
CLOCK_PINS = {"CLK"}
OUTPUT_PINS = {"Q", "QN", "GCLK"}
INPUT_PINS = {"D", "SE", "SI", "ENA", "RESETN", "SETN"}


def registers(text):
    found = {}
    for master, name, connections in INSTANCE.findall(text):
        pins = dict(CONNECTION.findall(connections))
        if not CLOCK_PINS & set(pins):
            continue
        unknown = set(pins) - CLOCK_PINS - OUTPUT_PINS - INPUT_PINS
        if unknown:
            raise ValueError(f"register {name} ({master}) has pins {sorted(unknown)} of unknown direction")
        found[name] = (master, pins)
    return found


def stubs(missing, prefix):
    wires = []
    cells = []
    for index, (name, (master, pins)) in enumerate(sorted(missing.items())):
        connections = []
        for pin, net in sorted(pins.items()):
            if pin in CLOCK_PINS:
                connections.append(f".{pin}({net})")
            elif pin in OUTPUT_PINS:
                wire = f"{prefix}_{index}_{pin}"
                wires.append(f" wire {wire};")
                connections.append(f".{pin}({wire})")
            else:
                connections.append(f".{pin}(1'b0)")
        cells.append(f" {master} {name} ({', '.join(connections)});")
    return wires + cells


def with_stubs(text, lines):
    if not lines:
        return text
    end = text.rindex("endmodule")
    return text[:end] + "\n".join(lines) + "\n" + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("golden")
    parser.add_argument("candidate")
    parser.add_argument("--out", nargs=2, required=True, metavar=("GOLDEN", "CANDIDATE"))
    parser.add_argument("--prefix", default="paired_stub")
    args = parser.parse_args()

    golden_text = open(args.golden).read()
    candidate_text = open(args.candidate).read()
    if golden_text.count("endmodule") != 1 or candidate_text.count("endmodule") != 1:
        sys.exit("stub_registers: each netlist must hold exactly one module")
    try:
        golden = registers(golden_text)
        candidate = registers(candidate_text)
    except ValueError as error:
        sys.exit(f"stub_registers: {error}")
    if args.prefix in golden_text or args.prefix in candidate_text:
        sys.exit(f"stub_registers: the prefix {args.prefix} is already taken")

    only_candidate = {name: cell for name, cell in candidate.items() if name not in golden}
    only_golden = {name: cell for name, cell in golden.items() if name not in candidate}
    for side, missing in (("golden", only_candidate), ("candidate", only_golden)):
        names = ", ".join(name.lstrip("\\") for name in sorted(missing)) or "none"
        print(f"stub_registers: {len(missing)} stubs into the {side}: {names}")
    open(args.out[0], "w").write(with_stubs(golden_text, stubs(only_candidate, args.prefix)))
    open(args.out[1], "w").write(with_stubs(candidate_text, stubs(only_golden, args.prefix)))
    print(f"stub_registers: {len(golden)} and {len(candidate)} registers before, "
          f"{len(golden) + len(only_candidate)} on each side after")


if __name__ == "__main__":
    main()
