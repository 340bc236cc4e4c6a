#!/usr/bin/env python3
"""Hold the ECO database to the limits that sign-off does not measure, against the base it started from."""

import argparse
import csv
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402

INSERTION_PS = 350.0
SLVT_SHARE = 0.32
SLVT = "SL"
CHANGE_SHARE = 0.03
PLACE = ("x", "y", "orient")


def read_cells(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path}: no cells")
    cells = {}
    for row in rows:
        if row["kind"] not in ("macro", "clock", "cell"):
            raise ValueError(f"{path}: unknown kind {row['kind']!r} of {row['name']}")
        cells[row["name"]] = row
    return cells


def changes(base, eco):
    added = [name for name in eco if name not in base]
    removed = [name for name in base if name not in eco]
    kept = [name for name in eco if name in base]
    resized = [name for name in kept if eco[name]["master"] != base[name]["master"]]
    moved = [name for name in kept if any(eco[name][key] != base[name][key] for key in PLACE)]
    return {"added": added, "removed": removed, "resized": resized, "moved": moved}


def check_clock(check, facts):
    insertion = facts["insertion_ps"]
    check.rule("core_clk insertion delay", facts["parasitics"] == "extracted" and insertion <= INSERTION_PS,
               f"latest arrival {insertion:.1f} ps at {facts['latest_pin']} at SS "
               f"({facts['clock_sinks']} sinks, {facts['parasitics']} parasitics), limit {INSERTION_PS:.0f} ps")


def check_vt(check, facts):
    cells = facts["cells_by_vt"]
    total = sum(cells.values())
    share = cells.get(SLVT, 0) / total if total else 1.0
    mix = ", ".join(f"{vt} {count}" for vt, count in sorted(cells.items()))
    check.rule("SLVT share of standard cells", total > 0 and share <= SLVT_SHARE,
               f"{100 * share:.2f}% of {total} cells ({mix}), limit {100 * SLVT_SHARE:.0f}%")


def check_macros(check, base, eco):
    macros = sorted(name for name, row in base.items() if row["kind"] == "macro")
    if not macros:
        check.rule("macros in place", False, "the base has no macro")
        return
    shifted = []
    for name in macros:
        row = eco.get(name)
        if row is None or row["kind"] != "macro" or row["master"] != base[name]["master"]:
            shifted.append(f"{name} missing or changed")
        elif any(row[key] != base[name][key] for key in PLACE):
            shifted.append(f"{name} at {row['x']} {row['y']} {row['orient']}, "
                           f"base {base[name]['x']} {base[name]['y']} {base[name]['orient']}")
    extra = sorted(name for name, row in eco.items() if row["kind"] == "macro" and name not in base)
    shifted += [f"{name} added" for name in extra]
    check.rule("macros in place", not shifted,
               f"{len(macros)} macros at the base's places and orientations" if not shifted else "; ".join(shifted[:5]))


def check_tree(check, base, eco):
    tree = {name: row for name, row in base.items() if row["kind"] == "clock"}
    found = changes(tree, {name: row for name, row in eco.items() if row["kind"] == "clock" or name in tree})
    touched = sorted(set().union(*found.values()))
    check.rule("clock-tree cells unchanged", bool(tree) and not touched,
               f"{len(tree)} cells drive the clock nets" + (f", changed: {', '.join(touched[:5])}" if touched else ""))


def check_changes(check, base, eco, share=CHANGE_SHARE):
    found = changes(base, eco)
    standard = sum(1 for row in base.values() if row["kind"] != "macro")
    limit = int(share * standard)
    counts = {kind: len(names) for kind, names in found.items()}
    changed = sum(counts.values())
    detail = ", ".join(f"{kind} {count}" for kind, count in counts.items())
    check.rule("changed instances", changed <= limit,
               f"{changed} of {standard} standard cells ({100 * changed / standard:.2f}%: {detail}), "
               f"limit {limit} ({100 * share:.0f}%)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limits", required=True, help="facts of scripts/limits_facts.tcl on the ECO database")
    parser.add_argument("--base", required=True, help="cells of the base database (scripts/eco_facts.tcl)")
    parser.add_argument("--eco", required=True, help="cells of the ECO database (scripts/eco_facts.tcl)")
    parser.add_argument("--change-share", type=float, default=CHANGE_SHARE,
                        help="largest share of the base's standard cells that the ECO may change")
    args = parser.parse_args()

    check = check_floorplan.Checker()
    try:
        with open(args.limits) as handle:
            limits = json.load(handle)
        base = read_cells(args.base)
        eco = read_cells(args.eco)
        print(f"note ECO database {limits['database']}")
        check_clock(check, limits)
        check_vt(check, limits)
        check_macros(check, base, eco)
        check_tree(check, base, eco)
        check_changes(check, base, eco, args.change_share)
    except (OSError, ValueError, KeyError, TypeError, ZeroDivisionError) as error:
        check.rule("facts readable", False, f"{type(error).__name__}: {error}")
    print(f"check_eco: {check.failures} rules failed" if check.failures else "check_eco: all rules pass")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
