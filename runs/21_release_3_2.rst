Run 21: sign-off of release 3.2 from a clean checkout
=====================================================

This run signed off release 3.2's six layouts (run 20) from a clean clone
of ``f4384ae`` on this machine. ``make signoff`` rebuilt every layout from
an empty build folder, the starts from ``constraints/freeze`` and the six
mended layouts by ``make mend``, and ran the project's checks. The whole
sign-off of the six configurations then ran with ``--record`` on that
build, two side by side.

A first try failed
------------------

The release run was started as ``make signoff SIGNOFF_FLAGS="--release
--record"`` at 07:18 UTC, so that one run would give the release bars and
the new record. The build, the mend and the project's checks ran to the
end (08:18), but sign-off refused the pair of flags in each of the six
configurations::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The six runs with ``--record`` alone were then started at 08:00 beside
those checks, with five jobs each. Used memory reached 48,063 MiB, and the
kernel ended the first four sign-off runs one by one (out of memory). They
were started again at 09:29 with nothing beside them and four jobs each,
and ended at 11:38 (2 h 09 min 22 s under GNU time, largest process
11,373,292 KiB, used memory at most 33,704 MiB in 20-second samples). No
run with ``--release`` was made for release 3.2, since it needs the record
that this run wrote, and it would have ended past the session.

The build
---------

The build ran at 07:18 to 08:18 UTC beside CI and the hand-off views of
the working build. Every project check of ``make signoff`` passed, the
start checks of the base, both timing ECOs, D1 and both revisions 1 and
the six mended layouts' own checks among them (``mend-checks: exit 0``,
12 equivalence proofs with ``EQUIVALENT``). The mended layouts have the
SHA-256 of run 20's build, netlist, DEF and GDS alike, and so have both
reference netlists (``d5548a6c...`` and ``1cd39157...``).

Sign-off
--------

::

    SIGNOFF PASS bosham_bas_d1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bosham_bas_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bosham_bas_feco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bosham_bas_d1_feco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bosham_bas: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bosham_bas_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check is not applicable in a run that writes the record
(``runs/signoff.csv``, committed with this record). From each run's
``report.json``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup / hold (ps)
     - Port skew (ps)
     - Drop VDD / VSS
     - Power (mW)
     - Changed share
   * - ``bosham_bas``
     - +139.7 / +11.4
     - 12.9
     - 1.951% / 1.870%
     - 55.3
     - 0.798%
   * - ``bosham_bas_eco``
     - +96.7 / +11.4
     - 12.9
     - 2.003% / 1.921%
     - 56.6
     - 0.798%
   * - ``bosham_bas_feco``
     - +94.9 / +11.5
     - 12.8
     - 2.003% / 1.921%
     - 56.6
     - 0.766%
   * - ``bosham_bas_1ghz``
     - +13.6 / +9.7
     - 12.9
     - 2.258% / 2.168%
     - 63.0
     - 0.898%
   * - ``bosham_bas_d1``
     - +96.8 / +10.9
     - 12.5
     - 1.1133% / 1.0857% at the landing
     - 56.6
     - 0.798%
   * - ``bosham_bas_d1_feco``
     - +95.6 / +11.3
     - 12.3
     - 1.1134% / 1.0859% at the landing
     - 56.6
     - 0.766%

Every configuration has 99.80% line coverage, 99.75% branch coverage
(99.76% on revision 3), 29 of 30 mutants and 20 of 20 control mutants
caught, a bank update every 3.0 cycles, 1.0 cycle a frame beat and a worst
bench latency of 51 cycles. The changed share is sign-off's own count
against the start, under its 1% goal.

Hand-off views
--------------

``make handoff-mend`` built the views of the six layouts in the working
build (run 20's, byte for byte this run's) in 12 min 43 s beside this
run's build, exit 0: 13 files each, 228 check lines passed and none
failed, and every abstract equal to its start's (``PASS no differences``,
six times). They were not built again in the clean clone.

CI
--

``.ci/run`` on a clean clone of ``f4384ae`` passed 28 of 28 steps in
18 min 33 s, beside this run's build.
