Release 3.1: the six configurations from a clean checkout
=========================================================

Release 3.1 adds revision 1 of derivative D1, made by the functional ECO
of run 18 on D1's routed layout, beside the base, the two timing-ECO
revisions, D1 and revision 1 of the 850 MHz revision, whose layouts stay as
released. The release commit is ``4dbbf78``.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of
``4dbbf78``, with the locked copy beside it, an empty home folder and its
own ``build/``, under GNU time, with nothing else on the machine. It
started at 20:20 UTC and ended at 21:41 UTC: 1 h 20 min 54 s. The largest
single process reached a resident set of 11,575,308 KiB (11.0 GiB). The
machine's used memory, sampled every 20 s with ``free -m``, peaked at
35,226 MiB (34.4 GiB), while the first pair of sign-off runs was in its
power and drop checks.

The rebuild of the six layouts took about 8 minutes, the base first and
revision 1 of D1 last. The sign-off runs, two side by side at five jobs
each, in the order that ``make signoff`` starts them (the end time is that
of each run's ``report.json``)::

    20:52 SIGNOFF PASS bosham_bas_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    20:53 SIGNOFF PASS bosham_bas_d1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    21:15 SIGNOFF PASS bosham_bas_feco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    21:16 SIGNOFF PASS bosham_bas_d1_feco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    21:36 SIGNOFF PASS bosham_bas: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    21:37 SIGNOFF PASS bosham_bas_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

So three pairs took 25, 23 and 22 minutes. Lock and record passed in all
six. Revision 1 of D1 read, from its ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19 (release)
     - Run 18 (``--record``)
   * - Setup slack, SS
     - +95.6 ps
     - +95.6 ps
   * - Hold slack, FF
     - +10.3 ps
     - +10.3 ps
   * - Port skew
     - 12.3 ps
     - 12.3 ps
   * - Static drop at the landing
     - 1.1134%
     - 1.1134%
   * - Changed share
     - 0.554% (225 added, 81 removed, 5 resized, 2 moved)
     - 0.554%
   * - Line and branch coverage
     - 99.80% / 99.76%
     - 99.80% / 99.76%
   * - Mutants killed (all / control)
     - 96.7% / 100% (29 of 30, 20 of 20)
     - the same

The project's checks then ran one layout after another and all passed,
those of the 1.x revisions, D1 and revision 1 of the 850 MHz revision as in
run 17, and for revision 1 of D1 (``make feco-checks DERIVATIVE=d1``)::

    PASS start of derivative d1: build/bosham_bas_d1/final/bosham_bas (.odb, .def, .v, parasitics build/bosham_bas_d1/hold/bosham_bas.spef), written by flow/6_finish.tcl
    ok   every differing point is listed: 657 differ
    ok   every listed point differs: 657 listed
    check_supply_wires: PASS, 104193 shapes of VDD and VSS equal on 13 layers
    ok   core_clk insertion delay: latest arrival 251.3 ps at ... at SS (11085 sinks, extracted parasitics), limit 350 ps
    ok   SLVT share of standard cells: 0.29% of 56667 cells (L 56503, SL 164), limit 32%
    ok   macros in place: 10 macros at the base's places and orientations
    ok   clock-tree cells unchanged: 786 cells drive the clock nets
    ok   changed instances: 313 of 56523 standard cells (0.55%: added 225, removed 81, resized 5, moved 2), limit 565 (1%)
    clock arrival: 3 of 3 corners within 5 ps by both means      (against 1.x: +0.9 to +2.2 ps)
    clock arrival: 3 of 3 corners within 5 ps by both means      (against D1: +0.1 to +0.4 ps)
    eqcheck build/feco_d1/final/bosham_bas.v against build/feco/synth/bosham_bas.v: exit 0
    feco-checks: exit 0
    signoff: exit 0

Scan shift passed on all 16 chains of revision 1 of D1's final netlist.
``make`` ended with ``signoff: exit 0`` (file ``exit.txt`` of the run:
0).

The layouts
-----------

Every netlist, DEF and GDS of the release run has the SHA-256 of the
build that each was signed off from: the synthesized netlist
``d8cfa2df...``, the base ``9642c912...``, D1 ``0ab9d938...`` /
``905f903d...`` / ``3cbbb01f...`` (run 14), revision 1 of the 850 MHz
revision ``d40fb9bd...`` / ``b9663ef6...`` / ``939a8c6d...`` (run 16) and
revision 1 of D1 ``5a219c1e...`` / ``859201e4...`` / ``5e5cb300...`` (run
18).

Release 3.0 rebuilt
-------------------

Release 3.0 (``21b1abe``) was built again on the same machine in a clean
clone of its own after the release run (``make finish eco eco-1ghz
finish-d1 feco handoff``, exit 0). Its 83 files, the synthesized netlist,
the netlist, DEF and GDS of the base, both timing ECOs, D1 and revision 1
of the 850 MHz revision, and the hand-off folders of those five layouts
(13 files each for the 1.x revisions, 17 for D1 and for revision 1),
were read with ``sha256sum`` and checked against the release clone's with
``sha256sum -c``: 83 of 83 equal. Release 3.1 thus changes none of the
five earlier layouts or their views.

Both revisions 1 in either order (design review row G2)
---------------------------------------------------------

In a third clean clone of ``4dbbf78``, ``make finish eco finish-d1``, then
``make feco DERIVATIVE=d1``, then ``make feco`` built revision 1 of D1
before revision 1 of the 850 MHz revision, the opposite order to
``make signoff``'s. Both starts passed their start check, and each
revision's netlist, DEF and GDS have its own run's SHA-256 (the six
values above). Run 18 had built them in ``make signoff``'s order and then
the 850 MHz revision again after D1's.

Hand-off views
--------------

``make handoff`` in the release clone then built the views of all six
layouts, in 6 min 34 s (GNU time), exit 0. Revision 1 of D1's folder holds
14 files (GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF, six SDC files
for the two modes at three corners, and the scan chains).
``make handoff-d1-feco-lef`` found its abstract equal to D1's (``PASS no
differences``: the same size, 575 pins with 588 shapes, and 13 obstruction
shapes on 13 layers), and its chain table keeps D1's order on every chain,
with the six new registers added to chains 8 to 11 (1, 2, 1 and 2 flops),
as in run 18. The Liberty
views are written one corner a session (``flow/7_timing_model.tcl``), so
the fast view carries the fast corner's delays.

CI
--

``.ci/run`` on a clean clone of ``7cf0f24`` (this record's commit, whose
code is ``4dbbf78``'s) passed 25 of 25 steps in 7 min 01 s.

What was not run
----------------

The extra drop runs of revision 1 of D1 (twice the landing pitch and the
1 GHz workload, run 18) and the other landing runs (runs 10, 14 and 16)
are not part of ``make signoff`` and were not repeated here. A first
release run, started in an earlier session from ``0005e18`` (the same
code; later commits changed documents), had signed off four of the six
configurations when that session ended and its processes with it; its
outputs were not kept, and nothing here comes from it. The commits after
``4dbbf78`` change documents and run records only.
