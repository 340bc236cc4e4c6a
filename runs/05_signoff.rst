Sign-off of the base revision
=============================

This is the first whole sign-off run of the block, on the routed base of run
04 (netlist ``d8cfa2df…``, RTL at commit ``0c4022d``), with both modes and
the slow, typical and fast corners::

    signoff run signoff/bosham_bas.toml -j 6 --record --out build/signoff/bosham_bas

It ended with the verdict SIGNOFF PASS after about 40 minutes: 28 checks
passed, and frozen, antenna (the kit has no antenna rules), rebuilt, levels,
faults and record (the first record) had nothing to judge. The figures went
into ``runs/signoff.csv``. Lines from the run::

    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS bosham_bas: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of all modes and corners
     - +133.4 ps (func, SS)
   * - Hold slack, worst of all modes and corners
     - +8.1 ps (func, FF)
   * - Clock latency, skew, port skew, clock-pin slew at typical
     - 206.5 ps, 36.7 ps, 13.2 ps, 24.0 ps
   * - Static IR drop
     - 1.95% on VDD (13.7 mV), 1.87% on VSS, at the 64x28 SRAM of bank 1
   * - Power on the workload run
     - 55.2 mW, of which the SRAMs at their specified figures 40.9 mW
   * - Lines and branches covered
     - 99.8% and 99.75%
   * - Mutants caught
     - 29 of 30, and 20 of 20 in control logic
   * - Core and die
     - 157.356 x 196.56 um (30,930 um2), die 161.676 x 200.88 um (32,477 um2)
   * - Utilization, routed
     - 55.2%
   * - Synthesized cells
     - 50,779 (50,762 logic cells)
   * - DRC
     - 0 markers beyond the 41,857 of the rules that stock blocks also break,
       on 72 of the die's 357 windows
   * - Bench figures
     - 3.0 cycles per update, 1.0 cycle per beat, latency 51 cycles at most

The one mutant left alive changes the bounds check of a part-select in a
lane's TID compare, which is true for every input; the tool's proof ran out
of time on it, so it counts as a survivor rather than as equivalent. The
uncovered lines (``rtl/bas_lane_rx.sv`` 404 and 405) mark an MPDU as cut when
a beat inside it has bytes missing; the bench never sends such a beat, since
the interface allows a short beat only with ``tlast``.

Not checked here: the SRAMs are black boxes in DRC and LVS and have typical
timing views only, derated by 10%, so their timing is an estimate. DRC ran
on a fifth of the die's windows, as the tool chooses for a die of this size.
The 850 MHz revision has not been signed off; the slack check alone at
850 MHz on this database reads +90.4 ps (run 04).
