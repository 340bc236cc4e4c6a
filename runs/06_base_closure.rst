Closure of the base: hold buffers, and a fresh sign-off
=======================================================

Run 05 signed off the base with 6,102 hold buffers on 50,779 synthesized
cells. We split them by class with ``scripts/hold_classes.tcl`` (now
``make hold-classes``) on the routed database of run 05, following each chain of
hold buffers to the pins it feeds, and then took the buffers out in the same
session to see what each class needed::

    Hold buffers: 6102 in 4667 chains
      shift        4196 buffers,  3773 ends
      user_list      24 buffers,    17 ends
      sram          136 buffers,    67 ends
      lane          672 buffers,   292 ends
      other        1074 buffers,   724 ends
    All flop-to-flop shift hops: 11092, 6392 within one clock leaf

Shift hops
----------

Two causes added up. The chains were stitched at placement by location
alone, so 4,700 of the 11,092 flop-to-flop hops crossed from one clock leaf
to another and carried the skew between them (up to 24 ps). And the flow
repaired every end to 15 ps of hold margin, while a hop within one leaf has
only 10 to 15 ps of its own (clock-to-QN at the fast corner against the SI
hold time and the 8 ps uncertainty). With the buffers taken out, 2,484 of the
3,773 buffered shift ends still had 10 ps or more.

The fix is in two parts. Once the tree is built, ``flow/scan_order.tcl``
stitches the chains again so that each chain takes whole leaf groups, cut by
x into fifteen chains of 724 to 749 flops (738 at most when stitched by
location, so a shift takes 1.5% longer), and
crosses between leaves only where a group ends: 631 crossings in all. The
hold margin before routing drops from 15 to 10 ps, and a new stage
(``flow/5_hold.tcl``) repairs the ends that detailed routing leaves under
9 ps on the extracted wires. It legalizes only the new buffers and routes
again only the nets that they split (399 buffers, 798 nets, no router
markers).

We judged each part at the clock-tree stage first, then after routing. All
runs below start from the same placed database::

    variant                        tree: hold buffers  setup 820  hold   routed: buffers  setup 820/850  hold
    placement order, margin 15     5,263               +107.4     +14.3  6,102            +124.7 / +81.7  +7.5
    placement order, margin 10     2,884               +107.4     +9.6   not routed
    leaf order, margin 15          1,977               +136.7     +14.3  2,839            +133.3 / +90.3  +11.7
    leaf order, margin 10          1,522               +136.7     +9.6   2,440            +132.5 / +89.5  +11.8

The last row is the flow now. We also tried ordering the flops within each
leaf group by nearest neighbour, which cut the scan wire from 32.0 mm to
21.7 mm. With that order the setup repair at the tree restructured the
block counters' carry chains (3,629 remapped gates) and lost 47 ps (routed
+85.2 / +42.2 ps). Running that repair only where a path misses its margin
gave +95.8 / +52.8 ps. Both kept 37 ps less setup at 850 MHz than the
y-ordered groups, so the database below keeps the y order and its longer
scan wire (32.0 mm against 19.5 mm at run 05).

Functional ends
---------------

We read the worst ends before changing anything, and left the functional
classes as they are, because their causes lie in the constraints, the SRAM
views and the RTL's clock gates rather than in the flow:

- Lane and user-list inputs (749 and 11 buffers, and most of the user-list
  ends counted under other). The port budgets count from the mean register
  arrival, and the capture registers sit behind their unit's clock gate,
  about 24 ps later (``lane_tdata[37]`` is captured at 133.0 ps at the fast
  corner against a reference at 109.3 ps). With the 8 ps uncertainty and
  the hold time, each input needs about 20 ps more than its port buffer
  gives.
- SRAM inputs (159 buffers, and the ends behind an inverter counted under
  other). The SRAM views ask 50 ps of hold at every pin, and the write data
  comes from registers clocked before the SRAM's own leaf.

Sign-off
--------

``signoff run signoff/bosham_bas.toml --record -j 6`` on this database ended
in 45 minutes with SIGNOFF PASS::

    PASS  equiv        6 of 6 items passed, 449 s
    PASS  lvs          7 of 7 items passed, 605 s
    PASS  slack        36 of 36 items passed, 833 s
    PASS  routing      6 of 6 items passed, 1588 s
    PASS  power        4 of 4 items passed, 1784 s
    PASS  gatesim      24 of 24 items passed, 1956 s
    PASS  ir           2 of 2 items passed, 2099 s
    PASS  mutants      2 of 2 items passed, 2684 s
    PASS  drc          3 of 3 items passed, 2708 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS bosham_bas: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed on the same database: ``make limits-check``
(core_clk insertion 251.1 ps latest at SS, SLVT 0.29%, outline 1.249),
``make scan-sim`` (16 chains shifted through the routed netlist),
``make xprop``, ``make floorplan-check`` and ``make equivalence-final``
(the routed netlist equivalent to the RTL).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 06
   * - Hold buffers: shift, user list, lane, SRAM, other, total
     - 4,196 / 24 / 672 / 136 / 1,074 / 6,102
     - 422 / 11 / 749 / 159 / 1,099 / 2,440
   * - Hold slack at FF, sign-off
     - +8.1 ps
     - +11.5 ps
   * - Setup slack at SS, 820 MHz, sign-off
     - +133.4 ps
     - +139.7 ps
   * - Setup slack at SS, 850 MHz
     - +90.4 ps (sign-off slack check, run 04)
     - +89.5 ps (flow, ECO round 0)
   * - Standard cells, taps and fillers aside
     - 60,055
     - 56,482
   * - Port skew at SS, clock skew
     - 13.2 ps, 36.7 ps
     - 12.9 ps, 38.2 ps
   * - core_clk insertion at SS, mean / latest
     - 206.5 / 249 ps
     - 207.6 / 251.1 ps
   * - Power on the workload run
     - 55.25 mW
     - 55.28 mW
   * - Wire length, of which scan hops
     - 402.3 mm, 19.5 mm
     - 417.3 mm, 32.0 mm
   * - Static IR drop, VDD
     - 1.95%
     - 1.95%

Power did not fall. The removed buffers are the smallest drive and sit on
flops that toggle rarely in the workload, and the leaf-ordered chains add
12.5 mm of scan wire that switches with the same flops. The gain is in area
(cell area 8,972 to 8,702 um2, routed utilization 55.2% to 54.3%) and in the
hold margin, which went up by 3.4 ps.

This database is the frozen start of the timing ECO. Its netlist
``build/bosham_bas/final/bosham_bas.v`` has SHA-256
``9642c912cf6aedf3b0e44a604ea4b0e027a0ef3c614d767976b2fdc9fc840f12``, and
``make finish`` at commit ``3da93ec`` (RTL at ``0c4022d``) rebuilds it byte
for byte: a second build in another folder gave the same netlist and DEF.

Not checked
-----------

Power was measured on the kept database only, not on the variants. The DRC
ran on the windows that the tool chooses. The SRAMs remain black boxes in
DRC and LVS with typical-only timing.
