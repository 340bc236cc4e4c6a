Clock tree and routing
======================

This run takes the placed block through the new stages: ``make cts``,
``make route`` and ``make finish``. The RTL changed twice while we worked,
so the tries below ran on two netlists. The first tries used the netlist of
run 01 (SHA-256 ``e7a88b1f…``, 51,717 cells) in ``build/h_be``. The run that
was signed off used ``9be3bcdd…`` (50,725 cells, 11,195 flops), built by
``make finish`` from a checkout with the RTL of that time. Timing from the
flow is on the router's own extraction, at the slow corner for setup and the
fast corner for hold. The SRAM views are typical only and derated by 10%,
so every path through an SRAM is an estimate.

The tree
--------

The SRAM clock pins are taken off before the tree is built. The builder
puts its root buffer on the core_clk pin at the south edge, and the root's
net runs north on M7 and then west on M6, about 120 um, to the first branch
in the middle band. That net is the trunk. Every clock net above the leaves is
routed on M6 and M7. After the tree each SRAM gets a BUFx4 leaf at its clock
pin, fed from whichever ungated branch brings it nearest the mean register
arrival. The constraints are then read again with the tree built, so that
the port delays count from that mean, and setup is repaired at the slow and
hold at the fast corner.

First tries
-----------

The first route ended with eight markers, all on M4 where two SRAMs touch:
each map copy against its bitmap, and each window stacked on its bitmap::

    Violations left: 7 Metal Spacing on M4, 1 Short on M4.
    [WARNING DRT-9957] 4 pair(s) of macros abut, and their pins or obstructions meet or are too near

``drt::check_drc`` found 220 more between the macros' M4 supply rails and
the neighbouring obstruction. The floorplan now keeps 96 nm (two M4
pitches) between neighbouring SRAMs, which the floorplan check still counts
as flush.

The trunk's rule of twice the width was not kept anywhere::

    [INFO DRT-9922] 112 um of the wire of nets with a non-default rule are written as TAPER.

ASAP7's width table on M6 and M7 allows 32 nm and then 160 nm, so 64 nm is
not a legal width and the router fell back to the minimum. The trunk now
takes 160 nm on M6 and M7 and twice the spacing on M2 to M5, and only about
1 um next to the pins stays tapered.

With a hold margin of 10 ps the routed block missed hold by 4.8 ps on the
user-list inputs at the fast corner. The input delay counts from the mean
register (114 ps there), the capture flop sits 24 ps later, and the input
has only its port buffer::

    ul_ta[43] (in)                     115.2
    u_user_list.in_ta[43]$_DFF_P_/D    144.3   data arrival
    library hold time                  149.1   data required
                                        -4.8   slack (VIOLATED)

Both repairs now keep 15 ps of hold in hand.

Result
------

Global routing starts with 3,888 tracks of overflow and ends with none,
and detailed routing closes with no marker. Sign-off passes every check
that was run (``signoff run … --only
slack,electrical,clocks,parasitics,placement,routing``)::

    PASS  placement    4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    figures: setup_slack_ns=0.094431 hold_slack_ns=0.011755

.. list-table::
   :header-rows: 1

   * - Figure
     - First try (e7a88b1f)
     - Run 02 (9be3bcdd)
   * - Setup WNS at 820 MHz, placed / routed (ps)
     - +94.7 / +115.2
     - +110.1 / +86.4 (sign-off +94.4)
   * - Setup WNS at 850 MHz, placed / routed (ps)
     - +51.7 / +72.2
     - +67.1 / +43.4
   * - Setup TNS at 820 and 850 MHz (ps)
     - 0
     - 0
   * - Hold WNS at the fast corner, routed (ps)
     - -0.7
     - +11.2 (sign-off +11.8)
   * - Global-route overflow, first routes / final (tracks)
     - 5,908 / 0
     - 3,888 / 0
   * - Router markers
     - 8
     - 0
   * - Trunk at its rule's width
     - none of 112 um
     - all but 1 um
   * - Design area, with SRAMs and taps (um2)
     - 16,969
     - 17,066
   * - SLVT share of standard cells
     - 0.2%
     - 1.2%
   * - core_clk latency at the slow corner, mean / latest (ps)
     -
     - 205 / 240
   * - Skew, port skew, clock-pin slew at typical (sign-off)
     -
     - 31 ps, 14 ps, 23 ps

The latest register sits 240 ps behind the clock pin at the slow corner with
the 5% late derate, well inside the specification's 350 ps. The core_clk
tree holds 682 buffers, the ten SRAM leaves included. Hold repair added
6,053 buffers, and 3,938 of them sit on scan inputs: the chains run flop to
flop without logic, so the fast corner's clock-to-output alone does not
cover the hold time, the 8 ps of uncertainty and the margin. Only 73 drive
SRAM pins.

The worst setup path at 850 MHz is still a lane's CRC, from ``pad_bytes``
to ``fcs[19]`` through 20 cells of logic, at +43.4 ps.

Not checked
-----------

Sign-off ran only the six checks above. DRC and LVS of the GDS, IR drop,
power, the equivalence of the routed netlist and the scan simulation were
not run. The GDS was streamed (139 cells, the three SRAMs as empty black
boxes) but not read by the decks. The 850 MHz figures are the flow's own.
