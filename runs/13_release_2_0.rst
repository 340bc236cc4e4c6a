Release 2.0: the four configurations from a clean checkout
==========================================================

Release 2.0 adds derivative D1 (run 12) beside the three 1.x revisions,
which keep their layouts. The release commit is ``52f3d28``.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of
``52f3d28``, with the locked copy beside it, an empty home folder and its
own ``build/``, under GNU time. It took 1 h 47 min 02 s, and the largest single
process reached a resident set of 10.6 GB. The machine's used memory,
sampled every 10 s, peaked at 36.7 GB. Nothing else ran beside it.

The rebuild took about 8 minutes: the 1.x base, its two ECOs, then D1, in
one checkout. The three 1.x netlists, DEFs and GDS files have the SHA-256
of release 1.2's build (9 of 9), and D1's netlist, DEF and GDS those of
run 12 (``5fb7615b1e45b3b4...``, ``35e81514aa97911f...``,
``887f198aae9f4b4f...``). The sign-off runs, two side by side at five jobs
each, D1 beside the 1 GHz run, then the base beside the 850 MHz one::

    SIGNOFF PASS bosham_bas_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bosham_bas_d1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bosham_bas_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bosham_bas: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Lock and record passed in all four, D1's record against the figures of
run 12 (19 of 19). D1's report gives setup +96.1 ps at SS, hold +10.3 ps at
FF, drop 1.1133% on VDD and 1.0857% on VSS at the landing (at most 1.25%),
power 56.6 mW, and the port budgets, clocks, electrical limits, routing,
DRC on the tool's windows, LVS, bench, coverage, mutants and gate-level runs
all passed. It is not the statement of work's 850 MHz revision, which
passed as ``bosham_bas_eco`` beside it.

The project's checks then ran one layout after another. For the base: limits (insertion delay 251.1 ps
latest, SLVT 0.29%), scan shift on the placed and routed netlists (16 of 16
chains each), the four-state reset run (48 of 48), the floorplan and the
routed netlist's equivalence with the RTL. For each ECO revision: its ECO
check, equivalence with the base netlist and scan shift (16 of 16). For D1
(``make d1-checks``): limits (insertion delay 259.1 ps latest, SLVT 0.29%),
scan shift on the placed and routed netlists (16 of 16 each), the
floorplan and equivalence of its routed netlist with the RTL passed, and
the clock-arrival check failed as in run 12 (+7.6, +5.3 and +4.1 ps at SS,
TT and FF against at most 5). ``make`` therefore ended with
``signoff: exit 1``, on that check alone.

Hand-off views
--------------

``make handoff`` in the same clone then built the views of all four
layouts, in 7 min 07 s. Every folder's checks passed (the views against
the netlist and LEF, the stand-alone SDCs against the mode files, 84 pairs
each). The 39 files of the three 1.x folders (13 each) have the SHA-256 of
release 1.2's, and the 14 files of D1's folder (the 13 views and the chain
file) those of run 12's build. The chain table found D1's 16 chains in the
1.x order, flop for flop.

What was not run
----------------

The landing runs of run 10 and D1's landing at twice the pitch and at the
1 GHz workload's power (run 12) are not part of ``make signoff`` and were
not repeated here. CI ran on a clean clone of ``690dda7`` (run 12's flow and
checks) and again on the final commit, not beside this run.
