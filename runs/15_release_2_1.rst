Release 2.1: the four configurations from a clean checkout
==========================================================

Release 2.1 changes derivative D1's tree by one buffer, so that its clock
arrival matches 1.x's, and adds the checks and analysis of run 14. The
three 1.x revisions keep their layouts. The release commit is ``0481d84``.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of
``0481d84``, with the locked copy beside it, an empty home folder and its
own ``build/``, under GNU time. It took 1 h 46 min 43 s, and the largest
single process reached a resident set of 10.4 GB. The machine's used
memory, sampled every 10 s, peaked at 34.5 GB, at a time when D1's two
drop runs at twice the landing pitch (run 14) ran beside it in another
clone, as they did for its first 35 minutes.

The rebuild took about 9 minutes: the 1.x base, its two ECOs, then D1, in
one checkout. The synthesized netlist and the three 1.x netlists, DEFs and
GDS files have the SHA-256 of release 1.2's build (10 of 10), and D1's
netlist, DEF and GDS those of run 14's build (``0ab9d9389ff40c77...``,
``905f903d5c887a89...``, ``3cbbb01f1c790cfa...``). D1 is built from the
same synthesized netlist (``d8cfa2dfd9750171...``). The sign-off runs, two
side by side at five jobs each, D1 beside the 1 GHz run, then the base
beside the 850 MHz one::

    SIGNOFF PASS bosham_bas_d1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bosham_bas_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bosham_bas: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bosham_bas_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Lock and record passed in all four, D1's record against the figures of
run 14 (19 of 19).

The project's checks then ran one layout after another and all passed.
For the base: limits (insertion delay 251.1 ps latest, SLVT 0.29%), scan
shift on the placed and routed netlists, the four-state reset run, the
floorplan and the routed netlist's equivalence with the RTL. For each ECO
revision: its ECO check (the 850 MHz one changes 0 of 56,482 cells),
equivalence with the base netlist and scan shift.
For D1 (``make d1-checks``): limits (insertion delay 250.9 ps latest, SLVT
0.29% of 56,523 cells), scan shift on the placed and routed netlists
(16 of 16 each), the floorplan, equivalence of its routed netlist with the
RTL, and the clock arrival::

    PASS ss core_clk mean arrival 204.9 ps, matched 204.3 ps, +0.6 ps (at most 5)
    PASS ss core_clk port-register mean 200.5 ps, matched 199.9 ps, +0.6 ps (at most 5)
    PASS tt core_clk mean arrival 152.6 ps, matched 151.4 ps, +1.2 ps (at most 5)
    PASS tt core_clk port-register mean 149.7 ps, matched 148.4 ps, +1.3 ps (at most 5)
    PASS ff core_clk mean arrival 124.4 ps, matched 122.6 ps, +1.8 ps (at most 5)
    PASS ff core_clk port-register mean 122.2 ps, matched 120.2 ps, +2.0 ps (at most 5)

``make`` ended with ``signoff: exit 0``.

Hand-off views
--------------

``make handoff`` in the same clone then built the views of all four
layouts, in 7 min 32 s. Every folder's checks passed (the views against
the netlist and LEF, and the stand-alone SDCs against the mode files, 84
pairs each). The 39 files of the three 1.x folders (13 each) have the
SHA-256 of release 1.2's. D1's folder holds its 13 views and the chain
file, and the chain table found D1's 16 chains in the 1.x order.

What was not run
----------------

The landing runs of run 10, and D1's landings at twice the pitch and at the
1 GHz workload's power (run 14), are not part of ``make signoff`` and were
not repeated here. CI passed on a clean clone of ``0481d84`` before this
run (16 of 16 steps, 9 min 00 s), and again on the final commit.
