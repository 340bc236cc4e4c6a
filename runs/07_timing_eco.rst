Timing ECO to 850 MHz
=====================

The timing ECO (``make eco``, ``flow/eco.tcl``) ran on the frozen base of
run 06. It read the finished database, took the fillers out, extracted the
routed wires and timed them with the functional constraints at 1176.5 ps,
setup at the slow corner and hold at the fast one. Both were met, so the
round changed no cell, and the stage filled the rows again and wrote its
database, DEF, netlist and GDS::

    Clock tree: 788 nets and 786 cells kept as built
    Base: 56482 standard cells, at most 1694 may change
    Round 0 at 1176.5 ps: setup WNS 89.5 TNS 0.0, hold WNS 11.9 TNS 0.0
    Round 1: setup and hold are met at 1176.5 ps, so no cell is changed
    Changed instances: 0 of 56482 standard cells (0.00%), limit 1694

.. list-table::
   :header-rows: 1

   * - Round
     - Repair
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
     - Added
     - Removed
     - Resized
     - Moved
   * - 0
     - none (base)
     - +89.5
     - 0
     - +11.9
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 1
     - none, timing met
     - +89.5
     - 0
     - +11.9
     - 0
     - 0
     - 0
     - 0
     - 0

The ECO's DEF and netlist are byte for byte those of the base. ``make
eco-check`` passed every rule (core_clk insertion 251.1 ps latest at SS,
SLVT share 0.29%, the ten macros and 786 clock-tree cells in place, no
changed instance), and ``make equivalence-eco`` proved the ECO netlist
equal to the frozen base netlist, register by register with the scan
chains included.

Sign-off
--------

``signoff run signoff/bosham_bas_eco.toml --record -j 6`` on the ECO
database ended in 40 minutes with SIGNOFF PASS, both modes at SS, TT and FF
with the functional mode at 1176.5 ps. The frozen check compared the ECO
layout with the base's routed database before fill (sign-off refuses a
start equal to the final layout) and found no change in ports, pins, pin
order, outline, clock tree, logic or placement::

    PASS  frozen       7 of 7 items passed, 317 s
    PASS  lvs          7 of 7 items passed, 561 s
    PASS  slack        36 of 36 items passed, 726 s
    PASS  routing      6 of 6 items passed, 1411 s
    PASS  power        4 of 4 items passed, 1572 s
    PASS  gatesim      24 of 24 items passed, 1784 s
    PASS  ir           2 of 2 items passed, 1868 s
    PASS  mutants      2 of 2 items passed, 2385 s
    PASS  drc          3 of 3 items passed, 2389 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS bosham_bas_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Timing and IR drop of both revisions, from the two sign-off runs (run 06 for
the base):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 820 MHz (run 06)
     - ECO, 850 MHz
   * - Setup slack, func at SS
     - +139.7 ps
     - +96.7 ps, ``u_counters.g_lane_counter[26].count[0]`` to ``count[31]``
   * - Hold slack, func at FF
     - +11.5 ps
     - +11.5 ps
   * - Setup slack, scan shift at SS
     - +5,543 ps
     - +5,543 ps
   * - core_clk mean arrival and port skew at SS, clock skew, clock-pin slew at TT
     - 207.6, 12.9, 38.2, 23.0 ps
     - 207.6, 12.9, 38.2, 23.0 ps
   * - Static IR drop, VDD / VSS
     - 1.95% / 1.87%
     - 2.00% / 1.92% (14.0 mV at the 64x28 SRAM of bank 1)
   * - Power on the workload run
     - 55.3 mW (SRAMs 40.9 mW)
     - 56.6 mW (SRAMs 41.7 mW)
   * - Changed instances (frozen check)
     -
     - 0 added, 0 removed, 0 resized, 0 moved

Lines of the two sign-off reports (``report.json``), the base of run 06
first::

    base  setup/func/SS         0.13973 ns, u_counters.g_lane_counter[26].count[0]$_SDFF_PP0_/QN to ...count[31]$_SDFF_PP0_/D
    base  hold/func/FF          0.011534 ns, reg_write to u_reg_port.write_pin$_DFF_P_/D
    base  output_hold/func/FF   0.050801 ns, u_ba_asm.u_skid.out_data[27]$_SDFFE_PP0P_/QN to ba_tdata[27]
    base  setup/scan_shift/SS   5.543 ns, lane_tvalid[4] to u_lane[4].u_rx.pin_last[0]$_DFFE_PP_/D
    base  drop/VDD              1.951 % (at most 2.5), 13.7 mV at u_bank[1].u_window.u_ram (133.567, 148.944)
    base  drop/VSS              1.8701 % (at most 2.5), 13.1 mV at u_bank[1].u_window.u_ram (133.567, 148.56)
    eco   setup/func/SS         0.096734 ns, u_counters.g_lane_counter[26].count[0]$_SDFF_PP0_/QN to ...count[31]$_SDFF_PP0_/D
    eco   hold/func/FF          0.011534 ns, reg_write to u_reg_port.write_pin$_DFF_P_/D
    eco   output_hold/func/FF   0.050801 ns, u_ba_asm.u_skid.out_data[27]$_SDFFE_PP0P_/QN to ba_tdata[27]
    eco   setup/scan_shift/SS   5.543 ns, lane_tvalid[4] to u_lane[4].u_rx.pin_last[0]$_DFFE_PP_/D
    eco   drop/VDD              2.0031 % (at most 2.5), 14 mV at u_bank[1].u_window.u_ram (133.567, 148.944)
    eco   drop/VSS              1.9209 % (at most 2.5), 13.4 mV at u_bank[1].u_window.u_ram (133.567, 148.56)

Repair at a tighter period
--------------------------

To see the rounds change something, ``make eco-demo`` runs the same stage
at 1000 ps on the same base, where setup misses by 87.0 ps. One round of
setup repair closed it, with 832 cells resized, 2 buffers added and 25
resized cells moved by legalization, 859 changes in all (1.52% of the
base's cells), and hold stayed at +9.4 ps::

    Round 0 at 1000 ps: setup WNS -87.0 TNS -9705.7, hold WNS 11.9 TNS 0.0
    Round 1: 1990 nets touched, 1980 wires taken out
    Round 1 (setup): setup WNS 3.0 TNS 0.0, hold WNS 9.4 TNS 0.0, 859 changed (added 2, removed 0, resized 832, moved 25)
    Timing at 1000 ps: met after 1 repair rounds

On the base of run 05, the same demonstration at 950 ps closed a miss of
144.8 ps with 1,315 changes (2.19%), and with the change limit set to 1% the
stage stopped with "the ECO changed 1315 instances, over the limit of 600"
and wrote no database.

Not checked
-----------

Hold repair and a second round never ran, since the base meets hold at
every period tried. The demonstration databases were not signed off.
