#!/usr/bin/env python3
"""Summarise a drop estimate (flow/ir_estimate.tcl): for each supply net the
worst terminal of all, of the SRAMs and of the standard cells, in mV and in
percent of 0.7 V. It fails on a missing or empty voltage file, a line that
does not parse, or a net without terminals."""
import argparse
import csv
import os
import sys

SUPPLY = 0.7


def fail(message):
    print(f"ir_estimate_summary: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    args = parser.parse_args()
    for net, nominal in (("VDD", SUPPLY), ("VSS", 0.0)):
        path = os.path.join(args.dir, f"{net}.voltage.csv")
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"missing or empty {path}")
        worst = {"all": None, "SRAM": None, "cell": None}
        count = 0
        with open(path) as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header is None or header[-1].strip() != "Voltage":
                fail(f"{path}: unexpected header {header}")
            for row in reader:
                if len(row) != 6:
                    fail(f"{path}: line {reader.line_num} has {len(row)} fields")
                try:
                    volts = float(row[5])
                    x, y = float(row[3]), float(row[4])
                except ValueError:
                    fail(f"{path}: line {reader.line_num} holds a value that is not a number")
                drop = abs(nominal - volts)
                kind = "SRAM" if "u_ram" in row[0] else "cell"
                count += 1
                for key in ("all", kind):
                    if worst[key] is None or drop > worst[key][0]:
                        worst[key] = (drop, row[0], x, y)
        if count == 0:
            fail(f"{path}: no terminals")
        for key in ("all", "SRAM", "cell"):
            if worst[key] is None:
                fail(f"{path}: no {key} terminal")
            drop, name, x, y = worst[key]
            print(f"{net} worst {key:4s} {1e3 * drop:7.3f} mV {100 * drop / SUPPLY:5.2f} %  {name} ({x:.2f}, {y:.2f})")


if __name__ == "__main__":
    main()
