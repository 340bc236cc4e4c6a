#!/usr/bin/env python3
"""IR drop of each revision fed over its whole M9 pins and at the chip's landing points, as an RST table and log excerpts."""

import argparse
import json
import re
import sys

NETS = ["VDD", "VSS"]
BUDGET_PCT = 2.5


def read_run(folder):
    """{net: (drop %, drop mV, place)} and the notes of a run's ir check, from its report.json."""
    with open(f"{folder}/report.json") as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir", {})
    if check.get("status") not in ("pass", "fail"):
        raise ValueError(f"{folder}: the ir check did not run ({check.get('status')})")
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        figures = re.match(r"([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", item.get("text", ""))
        if match and figures:
            drops[match.group(1)] = (float(figures.group(1)), float(figures.group(2)),
                                     f"{figures.group(3)} ({figures.group(4)}, {figures.group(5)})")
        elif match:
            raise ValueError(f"{folder}: unreadable ir item {item.get('name')}: {item.get('text')}")
    if sorted(drops) != NETS:
        raise ValueError(f"{folder}: ir items for {', '.join(sorted(drops)) or 'no net'}, not {', '.join(NETS)}")
    return drops, check.get("notes", [])


def block_power(folder):
    """The run's power_mw figure."""
    with open(f"{folder}/report.json") as handle:
        power = json.load(handle).get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)):
        raise ValueError(f"{folder}: no power_mw figure")
    return power


def instance_power(folder):
    """{instance: total W} from the run's power/instances.tsv."""
    with open(f"{folder}/power/instances.tsv") as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle]
    if not rows or rows[0][:1] != ["instance"] or "total_w" not in rows[0]:
        raise ValueError(f"{folder}/power/instances.tsv: no header with instance and total_w")
    column = rows[0].index("total_w")
    try:
        return {row[0]: float(row[column]) for row in rows[1:]}
    except (IndexError, ValueError):
        raise ValueError(f"{folder}/power/instances.tsv: a row without a total") from None


def log_lines(folder, net):
    with open(f"{folder}/ir/{net}.log") as handle:
        text = handle.read()
    lines = [line for line in text.splitlines() if re.match(r"(Total power|Worstcase voltage|Worstcase IR drop|Percentage drop)\s*:", line)]
    if len(lines) != 4:
        raise ValueError(f"{folder}/ir/{net}.log: no IR report lines")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--revision", nargs=2, action="append", required=True, metavar=("LABEL", "SIGNOFF_DIR"))
    parser.add_argument("--landing", nargs=3, action="append", required=True, metavar=("LABEL", "PITCH_UM", "RUN_DIR"))
    parser.add_argument("--table", required=True)
    parser.add_argument("--caption", default="Static IR drop by feed")
    parser.add_argument("--excerpt", required=True)
    args = parser.parse_args()

    pitches = sorted({float(pitch) for _, pitch, _ in args.landing})
    rows = []
    excerpt = []
    try:
        for label, folder in args.revision:
            power = block_power(folder)
            full, _ = read_run(folder)
            own = instance_power(folder)
            landed = {}
            for other, pitch, run in args.landing:
                if other != label:
                    continue
                drops, notes = read_run(run)

                # The landing configuration adds only sources, so every instance must draw what it drew in sign-off
                moved = [name for name, watts in instance_power(run).items() if abs(watts - own.get(name, -1.0)) > 1e-12]
                if moved or len(instance_power(run)) != len(own):
                    raise ValueError(f"{run}: the power of {len(moved)} instances differs from {folder}, e.g. {moved[:3]}")
                landed[float(pitch)] = drops
                excerpt.append(f"{run}: every instance's power as in {folder} ({power:.2f} mW); {'; '.join(notes)}")
                for net in NETS:
                    lines = log_lines(run, net)
                    if lines[0] != log_lines(folder, net)[0]:
                        raise ValueError(f"{run}: {net} {lines[0]}, the sign-off run {log_lines(folder, net)[0]}")
                    excerpt += [f"  {net}: {line}" for line in lines]
                    excerpt.append(f"  {net}: worst at {drops[net][2]}")
            if sorted(landed) != pitches:
                raise ValueError(f"{label}: landing runs at {sorted(landed)} um, not {pitches}")
            for net in NETS:
                cells = [label, net, f"{power:.1f}", f"{full[net][0]:.2f}"]
                cells += [f"{landed[pitch][net][0]:.2f}" for pitch in pitches]
                left = BUDGET_PCT - landed[pitches[0]][net][0]
                cells.append(f"{left:.2f}" if left >= 0 else f"over by {-left:.2f}")
                rows.append(cells)
    except (OSError, ValueError, json.JSONDecodeError) as error:
        print(f"ir_landing: {error}", file=sys.stderr)
        return 1

    header = ["Revision", "Rail", "Power, mW", "Drop, whole pins, %"]
    header += [f"Drop, landing every {pitch:g} um, %" for pitch in pitches]
    header.append(f"Left of {BUDGET_PCT}% at {pitches[0]:g} um, %")
    lines = [".. Generated by scripts/ir_landing.py (make ir-landing-table) from the sign-off and landing runs", "",
             f".. list-table:: {args.caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    with open(args.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.excerpt, "w") as handle:
        handle.write("Generated by scripts/ir_landing.py (make ir-landing-table)\n")
        handle.write("\n".join(excerpt) + "\n")
    for row in rows:
        print("  ".join(row))
    return 0


if __name__ == "__main__":
    sys.exit(main())
