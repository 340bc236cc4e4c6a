#!/usr/bin/env python3
"""Clock insertion delay of each revision and corner, from the clock latency sessions, as an RST table."""

import argparse
import os
import re
import sys

CLOCKS = ["core_clk", "reg_clk"]


def read_log(path):
    """Database, and {clock: (earliest, mean, latest)} of the rising edge from report_clock_latency and the mean arrival."""
    with open(path) as handle:
        text = handle.read()
    database = re.search(r"^read (\S+\.odb)\b", text, re.M)
    if not database:
        raise ValueError(f"{path}: no database read")
    figures = {}
    for clock in CLOCKS:
        block = re.search(rf"^Clock {clock}\n(.*?)(?=^Clock |\Z)", text, re.S | re.M)
        if not block:
            raise ValueError(f"{path}: no report for {clock}")
        rise = re.search(r"rise -> rise\n(.*?)^\s+(\S+)\s+(\S+)\s+latency$", block.group(1), re.S | re.M)
        mean = re.search(rf"^mean {clock} (\S+)$", text, re.M)
        if not rise or not mean:
            raise ValueError(f"{path}: no rising latency or mean for {clock}")
        figures[clock] = (float(rise.group(2)), float(mean.group(1)), float(rise.group(3)))
    return os.path.relpath(database.group(1)), figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log", nargs=4, action="append", required=True, metavar=("REVISION", "PERIOD_PS", "CORNER", "LOG"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    corners = []
    cells = {}
    databases = {}
    try:
        for revision, period, corner, path in args.log:
            label = f"{revision.lower()} ({float(period):g} ps)"
            database, figures = read_log(path)
            databases.setdefault(label, set()).add(database)
            corners += [corner] if corner not in corners else []
            for clock, values in figures.items():
                cells.setdefault((label, clock), {})[corner] = " / ".join(f"{value:.1f}" for value in values)
    except (OSError, ValueError) as error:
        print(f"integration_figures: {error}", file=sys.stderr)
        return 1

    lines = [".. list-table:: Clock insertion delay in ps, earliest / mean / latest",
             "   :header-rows: 1", "", "   * - Revision", "     - Clock"]
    lines += [f"     - {corner.upper()}" for corner in corners]
    for label, clock in sorted(cells, key=lambda key: CLOCKS.index(key[1])):
        missing = [corner for corner in corners if corner not in cells[(label, clock)]]
        if missing:
            print(f"integration_figures: no {clock} figures for {label} at {', '.join(missing)}", file=sys.stderr)
            return 1
        lines += [f"   * - {label}", f"     - ``{clock}``"]
        lines += [f"     - {cells[(label, clock)][corner]}" for corner in corners]
    lines.append("")
    for label, names in databases.items():
        lines.append(f"{label}: ``{'``, ``'.join(sorted(names))}``")
        lines.append("")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
