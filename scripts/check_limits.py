#!/usr/bin/env python3
"""Hold a layout database to the limits that sign-off does not measure: clock insertion, SLVT share, outline."""

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402

INSERTION_PS = 350.0
SLVT_SHARE = 0.32
SLVT = "SL"
TREE_STAGES = ("cts", "route", "hold")


def check_clock(check, facts, stage):
    insertion = facts["insertion_ps"]
    if stage not in TREE_STAGES:
        check.rule("core_clk insertion delay", False,
                   f"no clock tree yet: the {stage} database reads {insertion:.1f} ps at "
                   f"{facts['clock_sinks']} sinks, a clock-tree or routed database is needed")
        return
    check.rule("core_clk insertion delay", insertion <= INSERTION_PS,
               f"latest arrival {insertion:.1f} ps at {facts['latest_pin']} "
               f"(earliest {facts['earliest_ps']:.1f} ps, {facts['insertion_nominal_ps']:.1f} ps without OCV derates, "
               f"{facts['clock_sinks']} sinks, {facts['parasitics']} parasitics), limit {INSERTION_PS:.0f} ps")


def check_vt(check, facts):
    cells = facts["cells_by_vt"]
    area = facts["area_by_vt"]
    total = sum(cells.values())
    share = cells.get(SLVT, 0) / total if total else 1.0
    area_share = area.get(SLVT, 0.0) / sum(area.values()) if total else 1.0
    mix = ", ".join(f"{vt} {count}" for vt, count in sorted(cells.items()))
    check.rule("SLVT share of standard cells", total > 0 and share <= SLVT_SHARE,
               f"{100 * share:.2f}% of {total} cells ({mix}), {100 * area_share:.2f}% of their area, "
               f"limit {100 * SLVT_SHARE:.0f}%")


def check_die(check, facts):
    die = facts["die"]
    aspect = check_floorplan.height(die) / check_floorplan.width(die)
    check.rule("die aspect ratio", abs(aspect - check_floorplan.ASPECT_RATIO) <= check_floorplan.ASPECT_TOLERANCE,
               f"die {check_floorplan.width(die):.3f} x {check_floorplan.height(die):.3f} um, height/width {aspect:.3f}, "
               f"target {check_floorplan.ASPECT_RATIO}")
    core = facts["core"]
    used = facts["cell_area"] + facts["tap_area"] + facts["macro_area"]
    area = check_floorplan.width(core) * check_floorplan.height(core)
    print(f"note utilization now {100 * used / area:.1f}% of the core (cells {facts['cell_area']:.0f}, "
          f"taps {facts['tap_area']:.0f}, macros {facts['macro_area']:.0f} um2)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", required=True, help="stage of the database: place, cts, route or hold")
    parser.add_argument("--limits", required=True, help="facts of scripts/limits_facts.tcl")
    parser.add_argument("--floorplan", required=True, help="facts of the floorplan database (floorplan_facts.tcl)")
    parser.add_argument("--layout", required=True, help="facts of the same database as --limits (floorplan_facts.tcl)")
    args = parser.parse_args()

    check = check_floorplan.Checker()
    try:
        with open(args.limits) as handle:
            limits = json.load(handle)
        with open(args.floorplan) as handle:
            floorplan = json.load(handle)
        with open(args.layout) as handle:
            layout = json.load(handle)
        print(f"note {args.stage} database {limits['database']}")
        check_clock(check, limits, args.stage)
        check_vt(check, limits)

        # Starting utilization and core aspect at the floorplan, and the pins
        # where the floorplan check placed them, on the later database
        check_floorplan.check_outline(check, floorplan)
        check_die(check, layout)
        macros = check_floorplan.find_macros(check, layout)
        check_floorplan.check_ports(check, layout, macros)
    except (OSError, ValueError, KeyError, IndexError, TypeError, ZeroDivisionError) as error:
        check.rule("facts readable", False, f"{type(error).__name__}: {error}")
    print(f"check_limits: {check.failures} rules failed" if check.failures else "check_limits: all rules pass")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
