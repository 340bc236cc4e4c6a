#!/usr/bin/env python3
"""SRAM power of each revision from its sign-off power files, beside the specified figures, as RST tables."""

import argparse
import csv
import json
import sys
import tomllib

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_instances(path, macros):
    """{instance: (cell, internal, switching, leakage, total) in mW} of the SRAM instances in instances.tsv."""
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0] != COLUMNS:
        raise ValueError(f"{path}: header is not {' '.join(COLUMNS)}")
    found = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(COLUMNS):
            raise ValueError(f"{path}:{number}: {len(row)} fields")
        if row[1] in macros:
            try:
                found[row[0]] = (row[1], *(float(value) * 1e3 for value in row[2:]))
            except ValueError:
                raise ValueError(f"{path}:{number}: a power figure is not a number") from None
    if not found:
        raise ValueError(f"{path}: no instance of {', '.join(sorted(macros))}")
    return found


def read_figures(path):
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    for name in ("power_mw", "macro_power_mw", "workload_ns"):
        if not isinstance(figures.get(name), (int, float)):
            raise ValueError(f"{path}: no figure {name}")
    return figures


def core_period(path):
    with open(path) as handle:
        clocks = json.load(handle).get("clocks", [])
    periods = [clock.get("period_ns") for clock in clocks if clock.get("port") == "core_clk"]
    if len(periods) != 1 or not isinstance(periods[0], (int, float)):
        raise ValueError(f"{path}: no core_clk period")
    return periods[0]


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("LABEL", "SIGNOFF_DIR", "DESIGN_JSON"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.limits, "rb") as handle:
            specified = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        if not specified:
            raise ValueError(f"{args.limits}: no [power] macro_mw")
        lines = []
        summary = []
        for label, folder, design in args.run:
            figures = read_figures(f"{folder}/report.json")
            sram = read_instances(f"{folder}/power/instances.tsv", specified)
            period = core_period(design)
            view = sum(values[4] for values in sram.values())
            added = sum(specified[values[0]] for values in sram.values())

            # The report's macro power is the views' own plus the specified figure of each instance
            if abs(view + added - figures["macro_power_mw"]) > 0.01:
                raise ValueError(f"{label}: SRAM views {view:.3f} mW + specified {added:.3f} mW differ from the report's "
                                 f"macro power {figures['macro_power_mw']:.3f} mW")
            rows = []
            for instance, (cell, internal, switching, leakage, total) in sorted(sram.items()):
                rows.append([f"``{instance}``", cell, f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}", f"{total:.3f}",
                             f"{specified[cell]:.1f}", f"{total + specified[cell]:.2f}"])
            by_cell = {}
            for cell, internal, switching, leakage, total in sram.values():
                count, view_sum = by_cell.get(cell, (0, 0.0))
                by_cell[cell] = (count + 1, view_sum + total)
            for cell, (count, view_sum) in sorted(by_cell.items()):
                rows.append([f"{count} x {cell}", "", "", "", "", f"{view_sum:.2f}", f"{count * specified[cell]:.1f}",
                             f"{view_sum + count * specified[cell]:.2f}"])
            rows.append(["all ten", "", "", "", "", f"{view:.2f}", f"{added:.1f}", f"{view + added:.2f}"])
            lines += table(f"SRAM power in mW, {label} (core clock {1e3 / period:.0f} MHz)",
                           ["Instance", "Macro", "View, internal", "View, switching", "View, leakage", "View, total",
                            "Specified", "Counted"], rows)
            summary.append([label, f"{1e3 / period:.0f}", f"{figures['power_mw']:.1f}", f"{figures['macro_power_mw']:.1f}",
                            f"{view:.1f}", f"{added:.1f}", f"{figures['power_mw'] - figures['macro_power_mw']:.1f}"])
            print(f"{label}: power {figures['power_mw']:.2f} mW, SRAMs {figures['macro_power_mw']:.2f} mW "
                  f"= views {view:.2f} + specified {added:.2f}")
        lines = table("Power on the workload run in mW", ["Revision", "MHz", "Block", "SRAMs counted", "SRAM views",
                                                          "SRAMs specified", "Standard cells"], summary) + lines
    except (OSError, ValueError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"sram_power: {error}", file=sys.stderr)
        return 1

    with open(args.out, "w") as handle:
        handle.write(f".. Generated by scripts/sram_power.py (make sram-power) from the sign-off runs' power files\n\n")
        handle.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
