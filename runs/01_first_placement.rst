First placement
===============

This run takes the first full synthesis (51,717 cells, netlist SHA-256
``e7a88b1f…``) through ``make place``: floorplan, scan swap, power grid,
global placement, scan stitching, repair and detailed placement. The RTL of
the map, assembler, commands, counters and register port was still
uncommitted in the working tree when the netlist was made, so the run is
not reproducible from a checkout of this commit alone. Clocks are ideal and
wires are estimated from the placement, so every timing figure is an
estimate. The SRAMs have typical views only, derated by 10%.

Floorplan
---------

The cells take 8,168 um2 at scan size (11,200 flops as SDFH) and the SRAMs
7,980 um2. At 52% that is 31,053 um2, and at a height of 1.25 times the
width the core is 157.6 x 197.1 um (2,919 sites by 730 rows), within a die
of 161.9 x 201.4 um. With the 3,793 taps and endcaps the floorplan is 52.3%
full. The floorplan check passes every rule (``make floorplan-check``).

RVT in the repairs
------------------

The first try of the placement left 17,525 cells on RVT, although synthesis
had used none. Timing-driven placement sizes the cells, and with RVT among
the readable libraries it took the slower cells wherever a path had slack.
The worst path was the same lane CRC path in both tries, but ran through
RVT cells in the first::

    rebuffer5238/Y (BUFx3_ASAP7_75t_R)     73.8  139.8
    u_lane[4].u_rx._3534_/Y (XNOR2x2_ASAP7_75t_R)   64.6  792.8
    u_lane[4].u_rx.fcs[19]$_DFFE_PP_/D   slack 67.6

The plan has LVT as the base and SLVT for repair, and RVT is read only for
the port driver that the constraints name. ``flow/settings.tcl`` now bars
RVT from the repairs. The rerun keeps every cell on LVT but 67 on SLVT:

.. list-table::
   :header-rows: 1

   * - Figure
     - RVT allowed
     - RVT barred
   * - WNS at 820 MHz (ps)
     - +67.6
     - +94.7
   * - WNS at 850 MHz (ps)
     - +24.6
     - +51.7
   * - TNS at 820 and 850 MHz (ps)
     - 0
     - 0
   * - Hold WNS, ideal clocks (ps)
     - +20.2
     - +21.0
   * - Cells on RVT / SLVT
     - 17,525 / 1,056
     - 0 / 67
   * - Design area (um2, with SRAMs and taps)
     - 16,624
     - 16,507

Placed result
-------------

The placed block holds 54,536 standard cells besides the taps (8,417 um2)
and is 53.1% full. Port buffers added 570 cells and repair three more,
legalization moved no cell further than 18.2 um, and no slew, capacitance
or fanout limit is broken. The worst setup path at both periods is the CRC
of a lane, from the pad byte count to ``fcs[19]``, which is logic rather
than wire (1,066 ps of arrival through 20 cells). The block counters follow at
+95 ps. The scan_en tree ends on 74 scan pins at its widest net, and the 16
chains hold 738 or 739 flops each on core_clk and 126 on reg_clk.

The picture (``doc/images/placed.png``) shows the units where the floorplan
puts them: lanes in the west band, spilling into the middle band for want of
room, map logic against the map pins, each bank's logic in its channel,
crossbar and counters in the middle, and the assembler beside the ul and ba
pins. The congestion estimate (``make congestion-image``) is 20 to 50% over
the logic, with narrow streaks near 90% along the map pin edges and down the
east side of the bank channels, where the bitmap read data run north and
south to the assembler.

Not checked
-----------

The early sign-off (``signoff run --early`` on the placed DEF) passed lock,
taps (54,536 of 54,536 cells on a row within reach of a tap), exceptions,
constrained and sdc, with 47,866 timed endpoints, for SIGNOFF PARTIAL.

Clock tree, routing and global-route congestion were not run, hold was read
with ideal clocks and only at the slow corner, and the IR drop of the grid
was not analysed. The equivalence of the placed netlist was left to the
synthesis rules (``make equivalence``).
