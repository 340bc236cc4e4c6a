Release 1.2: release run and hand-off views against release 1.1
================================================================

Release 1.2 changes documents and the IR analysis of run 10. It also
changes the ``Makefile`` (two new includes and two CI steps) and
``.ci/run``, and ``make signoff`` reads the ``Makefile``, so we repeated the
release run of run 09 from a clean checkout instead of letting run 09
stand for the layouts. No file of the RTL, constraints, flow, ECO stage or
sign-off configurations changed between release 1.1 (``c809bf8``) and
release 1.2 (``c0872f7``).

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of
``c0872f7``, with the locked copy beside it, an empty home folder and
``build/`` on an empty folder, under GNU time. It took 1 h 54 min 50 s,
and the largest single process reached a resident set of 10.1 GB. For the
first 19 minutes, and again for 13 minutes near the end, a second clean
clone rebuilt the layouts and hand-off views beside it (below), so the
time is not comparable with run 09's 1 h 30 min. The machine's used
memory, sampled every 10 s, peaked at 34.2 GB.

The rebuild gave the three layouts byte for byte as in run 09, with the
same SHA-256 for netlist, DEF and GDS, and the routed databases too. The
sign-off runs, two side by side at five jobs each, the 850 MHz run when
the 1 GHz one ended::

    SIGNOFF PASS bosham_bas_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bosham_bas: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bosham_bas_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Lock and record passed in all three (record 20 of 20 in each), and every
figure in the three reports that run 09 quotes came out the same: setup
+139.73, +96.73 and +13.58 ps, hold +11.53, +11.53 and +9.68 ps, IR drop
1.95% / 1.87%, 2.00% / 1.92% and 2.26% / 2.17%, power 55.28, 56.58 and
62.97 mW. The project's checks then passed as in run 09: limits
(insertion delay 251.1 ps latest, SLVT 0.29%), scan shift on the placed
and routed netlists, the four-state reset run (48 of 48), the floorplan,
equivalence of the routed netlist with the RTL, and for each ECO revision
its ECO check (850 MHz: 0 changed; 1 GHz: 907 changed, 1.61%),
equivalence with the base netlist and scan shift through all 16 chains.
``make`` ended with ``signoff: exit 0``.

Hand-off views
--------------

Two more clean clones ran ``make finish eco eco-1ghz handoff``, one of
``c809bf8`` (release 1.1) and one of ``c0872f7``, each with its own
``build/``. The three hand-off folders hold 13 files each (GDS, LEF,
netlist, SPEF, Liberty at SS, TT and FF, and the function and scan-shift
SDCs at each corner). All 39 files of release 1.2 have the SHA-256 of
release 1.1's. Some of them:

.. list-table::
   :header-rows: 1

   * - File
     - Base and 850 MHz
     - 1 GHz
   * - ``bosham_bas.lef``
     - ``ffef041d8bd096fc...``
     - ``ffef041d8bd096fc...``
   * - ``bosham_bas.spef``
     - ``f88d19e74c9f77af...``
     - ``6c20f0367fa673a3...``
   * - ``bosham_bas_ss.lib``
     - ``f07f735de2d31389...``
     - ``02ba5f381fea5fbc...``
   * - ``bosham_bas_ff.lib``
     - ``32f8d4f4576ca6d0...``
     - ``bb083bd733ab7548...``

The base and 850 MHz views differ only in their function-mode SDCs,
which carry the period, since the two revisions share one layout. The rebuild and views took 18 min 38 s for
release 1.1 and 13 min 27 s for release 1.2.

What was not run
----------------

The landing runs of run 10 were not repeated here: they read the same
layouts and add only ``power.sources``. CI ran on its own afterwards
(README).
