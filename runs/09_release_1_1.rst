Release 1.1: the three revisions signed off on the corrected testbench
======================================================================

The testbench locked at release 1.0 counted its progress watchdog from
cycle 0 until the first transfer, so the ``sessions`` run, which sets up
256 sessions over the 200 MHz register port before its first PPDU, failed
at any core period of 1.0 ns or less (run 08). The locked testbench now
starts the count again when a PPDU is sent with none in flight (three lines
in ``send_ppdu``); the time-based watchdog, 3,000 us by default, still ends
a run that hangs during the set-up. This run records what that change
brought, and the release run of the three revisions.

What changed
------------

- ``tb/bosham_bas_tb.sv`` and ``tb/pending`` are the locked copies, and
  ``signoff lock`` passes. ``tb/pending`` holds the lock's one row ``*`` and
  no row of the 1 GHz configuration, so its bench, coverage, mutant and
  gate-level items run at 1.0 ns.
- The run 08 stand-ins are gone: ``make bench-1ghz``, ``make
  bench-1ghz-bad``, ``make gatesim-sessions-1ghz`` and the bench patch.
- ``make bench-bad`` (in CI) keeps the hang case on the project's bench as
  it stands: with every lane's ready held low
  (``tests/cases/bench/lane_never_ready.patch``) the workload run's first
  PPDU never moves, and the bench must end it with "no transfer for 30000
  cycles". It does, in 0.5 s of simulation.
- ``make signoff`` runs two sign-off configurations side by side, the third
  when one ends (below).
- ``scripts/def_to_gds.py`` writes the GDS without dates. The GDS of the
  three revisions had differed from a clean rebuild only in the library and
  structure dates (1,820 bytes of the base's 113 MB; every other record was
  the same). Now the whole file repeats.

Sign-off of the working tree
----------------------------

At commit ``c7a627e`` with the locked testbench and ``tb/pending`` copied
in (the content of ``30e83ad``), ``signoff run`` of the three
configurations, five jobs each. The first try ran the three side by side:
the kernel's out-of-memory killer stopped the 850 MHz run on the 47 GB
machine, with the three runs holding about 6.5 GB each and fifteen timing
jobs about 2.6 GB each. The base and 1 GHz runs went on to their end (52
minutes), the 850 MHz run was then started again alone (45 minutes), and
``make signoff`` now runs at most two at a time. The two side by side used
at most 28.1 GB of the machine's memory in 10-second samples, taken from
their eleventh minute on::

    SIGNOFF PASS bosham_bas: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bosham_bas_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bosham_bas_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

Record passed in all three (19 of 19, 20 of 20 and 20 of 20), so no
recorded figure moved and ``runs/signoff.csv`` is not renewed. The bench's
unrecorded extremes are the same in the three configurations: latency 18
to 51 cycles, latency under contention 108 to 122, 3 cycles a bank update,
1 cycle a word. The 51-cycle maximum is the one that run 05 gave; the
other extremes were not written down before, so whether they moved is not
known.

For the 1 GHz configuration this is the first time that its bench,
coverage and mutants ran at 1.0 ns, and each passed with the base's
figures:

- bench: 16 of 16 items, all 12 runs, ``sessions`` included;
- coverage: lines 99.796% (979 of 981), branches 99.751% (401 of 402), the
  same lines left as in the base (``rtl/bas_lane_rx.sv`` 404 and 405);
- mutants: 29 of 30 caught (96.7%, at least 85%), control 20 of 20 (at
  least 70%); the same survivor as in the base, the part-select bounds
  compare at ``rtl/bas_lane_rx.sv`` line 618 (``u_lane[3]``);
- gatesim: 24 of 24 items, the synthesized and the ECO netlists at 1.0 ns.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of
``c809bf8`` with the locked copy beside it, under GNU time, with an empty
home folder. It took 1 h 30 min 31 s, and the largest single process
reached a resident set of 10.1 GB; the machine's used memory, sampled every
10 s, peaked at 32.8 GB. CI ran beside it for 9 minutes of that (below).
The first try of this run, at ``6321d5d``, was stopped after its rebuild,
when its GDS was found to differ from the working tree's in the dates
alone; ``c809bf8`` writes the GDS without them.

The rebuild took about 5 minutes, and every file of the three layouts
came out byte for byte as in the working tree, from which runs 06, 07 and
08 were signed off (their DEFs and netlists; the GDS now without dates):

.. list-table::
   :header-rows: 1

   * - Revision
     - Netlist SHA-256
     - DEF SHA-256
     - GDS SHA-256
   * - Base and 850 MHz
     - ``9642c912cf6aedf3...``
     - ``1583797c4aad0568...``
     - ``8d0be0d480166ff0...``
   * - 1 GHz
     - ``f52c28e15f75446b...``
     - ``759c561620266847...``
     - ``dcc5845ff01171b4...``

The sign-off runs, two side by side at five jobs each, the 850 MHz run
when the 1 GHz one ended::

    SIGNOFF PASS bosham_bas: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bosham_bas_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bosham_bas_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Lock and record passed in all three (record 19 of 19, 20 of 20, 20 of 20),
with every figure as in the working-tree runs above. Then every project
check passed: for the base, limits (insertion delay 251.1 ps latest,
SLVT 0.29%), scan shift on the placed and routed netlists, the four-state
reset run, floorplan and equivalence of the routed netlist with the RTL;
for each ECO revision, its ECO check (850 MHz: 0 changed; 1 GHz: 907
changed, 1.61%, insertion 250.9 ps, SLVT 1.61%), equivalence with the base
netlist and scan shift through all 16 chains. ``make`` ended with
``signoff: exit 0``.

The 1 GHz report of the release run (``report.json``), in short::

    verdict PASS, release true
    slack     setup/func/SS      0.013575 ns (at least 0), u_bank[1].u_window.u_ram/rd_out[0] to u_bank[1].u_pipe.shift_q[2]$_DFF_P_/D
    slack     hold/func/FF       0.009682 ns (at least 0), u_counters.g_lane_counter[6].count[0]$_SDFF_PP0_/QN to u_counters.g_lane_counter[15].count[4]$_SDFF_PP0_/SI
    slack     setup/scan_shift/SS 5.5444 ns (at least 0), lane_tvalid[4] to u_lane[4].u_rx.pin_last[0]$_DFFE_PP_/D
       note: paths that touch fakeram7_64x256, fakeram7_64x28, fakeram_256x64 are estimates: the timing views are typical only
    ir        drop/VDD           2.2579 % (at most 2.5), 15.8 mV at u_bank[1].u_window.u_ram (133.567, 148.944)
    ir        drop/VSS           2.1681 % (at most 2.5), 15.2 mV at u_bank[1].u_window.u_ram (133.567, 148.56)
    bench     run/test=*         12 of 12 runs BENCH PASS, sessions included
    bench     clock/core_clk     period_ns is 1.0; the runs applied 1.0 ns
    bench     figures            latency 18 to 51 cycles, under contention 108 to 122, bank update 3, 1 cycle a word
    coverage  lines              99.796 % (at least 90), 979 of 981 covered; not rtl/bas_lane_rx.sv:404, rtl/bas_lane_rx.sv:405
    coverage  branches           99.751 % (at least 90), 401 of 402 covered; not rtl/bas_lane_rx.sv:404 (if)
    mutants   all                96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
    mutants   control            100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
       note: survivor 21 (all): rtl/bas_lane_rx.sv:618: bit 1 of 'touch_session_next[run_tag][8*tid +: 8] = lookup_session_q' stuck at 0

The bench lines of twelve runs and the bench figures are summed up here
into one line each; the other lines are the report's as written.

CI on a clean clone of ``c809bf8`` (``.ci/run``, the README's test
command) passed 13 of 13 steps in 9 min 19 s, ``make bench-bad``
included, while the release run's 850 MHz sign-off ran beside it.

In the same checkout, ``make handoff handoff-sdc-check`` then wrote and
checked the hand-off views of the three revisions in 5 min 34 s: every
rule of the view check passed for each (LEF pins and supplies, Liberty
per corner with FF and TT clock-to-output below SS), and the stand-alone
SDCs gave the same 84 port-group slacks as the mode files in each
revision (largest difference 0.000 ps).

Not checked
-----------

- The hang case stops the lanes' ready. A block that stops elsewhere (the
  assembler's output, a bank) is caught by the same watchdog, but no bad
  case here shows it.
- The working-tree runs and the release run are on one machine; run time
  and memory on another are not known.
