Derivative D1: clock arrival matched to 1.x
===========================================

Release 2.0 left D1's mean ``core_clk`` arrival 7.6 / 5.3 / 4.1 ps later
than 1.x's at SS / TT / FF, over the 5 ps that the MAC neighbours can take
(*Bosham-BAS specification*, section Derivative D1). This run measured
where the delay comes from, tried the levers that the measurement pointed
at, and closed the gap with one tree buffer. It also fixed the drop rebuild
for D1's grid. The layout of this record is D1 at ``de48617``, built
with ``make finish DERIVATIVE=d1`` in a clone of that commit and signed off
with ``make signoff-run-d1 SIGNOFF_FLAGS=--record``.

Trials were built from the grid to the hold stage in scratch folders with
the same stage scripts, and timed on the hold stage's database with its
extracted parasitics. That gives the same means as the finished database
(211.9 ps at SS for D1 in 2.0 either way).

Where the delay is
------------------

The 1.x and D1 trees have the same cells and nets, so ``make
clock-nets-d1`` compares them net by net (``scripts/clock_net_table.tcl``
at each corner, ``scripts/clock_net_compare.py``). Averaged over the
11,069 registers of the mean, D1's extra arrival builds up along the tree
like this:

.. list-table:: Arrival shift of D1 (2.0) against 1.x, by tree level, ps
   :header-rows: 1

   * - Level of the driver
     - Nets
     - SS
     - FF
   * - 1, root buffer and trunk (``clknet_0_core_clk``)
     - 1
     - +1.87
     - +0.68
   * - 2, the trunk's second buffer (``clkbuf_1_0__f_core_clk``)
     - 1
     - +3.55
     - +2.16
   * - 3, the five branch buffers
     - 5
     - +1.46
     - +1.02
   * - 4 to 7
     - 768
     - +0.67
     - +0.30
   * - Leaf wires
     -
     - 0.00
     - 0.00
   * - Total
     - 776
     - +7.55
     - +4.16

The top three levels carry 6.9 of the 7.6 ps at SS and 3.9 of 4.2 at FF.
Up to the input of each register's leaf buffer the shift is +7.44 ps at
SS, and the leaf stage (leaf buffer and leaf wire) adds only +0.11 ps. The
five branches moved alike (+7.0 to +7.9 ps at SS).

The clock wires are as long as in 1.x (19,111 against 19,100 um of
``core_clk``), but their wire capacitance grew by 50 fF (+1.7%), and most
where it counts. The trunk (level 1) went from 20.2 to 26.8 fF. Its driver
is at the south edge and its load in the middle of the block, 112 um of
M6 and M7 away. Split by the extracted parasitics, its capacitance to
ground grew from 19.75 to 24.20 fF and its coupling to signal nets from
0.44 to 2.65 fF. The routed trunk shows why. In 1.x it runs west along the
south edge and north on M7 at x = 74.4 um, over bank 2's bitmap SRAM. In
D1 the SRAM grid's M6 and M7 straps fill that footprint, so the router
takes it north through the bank channel at x = 104.1 um, among the
channel's signals and under the denser M8, and west at y = 70.5 um. 74 of
its 112 um now lie under an M8 strap. The level 2 and 3 nets, in the logic
band, gained 1.8 and 3.8 fF, all under the denser M8.

The nets that gained most, with where they run in D1 (the bank channels
lie between the bitmap SRAMs, x = 91 to 126 um; bank 1's is the north
one, bank 3's the south one):

.. list-table:: Clock nets of D1 (2.0) with the largest gain in wire capacitance
   :header-rows: 1

   * - Net
     - Level
     - 1.x, fF
     - Gain, fF
     - M6 and M7, of it under M8, um
     - Where
   * - ``clknet_0_core_clk`` (trunk)
     - 1
     - 20.2
     - +6.7
     - 112, 74
     - south bank channel, then the logic band
   * - ``clknet_2_0__f_core_clk``
     - 3
     - 40.0
     - +2.2
     - 319, 164
     - logic band, centre (93, 81)
   * - ``clknet_1_0__f_core_clk``
     - 2
     - 18.0
     - +1.8
     - 147, 101
     - logic band, centre (76, 89)
   * - ``clknet_3_2_0_core_clk``
     - 4
     - 11.4
     - +1.3
     - 89, 59
     - west of the north map SRAM
   * - ``clknet_2_1__f_u_lane_0__u_rx__0630_``
     - 5
     - 9.1
     - +1.2
     - 72, 49
     - lane band, west
   * - ``u_bank\[2\].u_pipe._0024_``
     - 5
     - 7.8
     - +1.2
     - 55, 39
     - south bank channel
   * - ``clknet_2_1__f_u_ba_asm__0292_``
     - 5
     - 14.0
     - +1.1
     - 101, 56
     - east logic band, south of bank 1's channel

No net of the top levels runs over an SRAM in D1, and none in bank 1's
channel; the clock wires over SRAM footprints fell from 102 to 17 um,
because the SRAM straps now fill them.

The two split trials separate the SRAM grid from the M8 change:

- T1 keeps D1's SRAM grid but puts 1.x's M8 pitch everywhere outside the
  SRAM footprints. The M8 rows between the 1.x rows stay only over the
  footprints, stretched to the nearest M9 strap of their net where none
  crosses them (a window SRAM is 14.6 um wide, under the 21.6 um pitch of
  one net's M9), since the SRAM grid connects up only at M8. Without that,
  bank 0's window SRAM lost its VSS connection in ``check_power_grid``.
- T2 has 1.x's SRAM grid (M5 pick-up only) with D1's M8.

Both pass ``check_power_grid`` on both nets.

.. list-table:: Mean arrival at SS / TT / FF, ps: flow's mean over every register, and over the 1,364 port registers
   :header-rows: 1

   * - Layout
     - Every register
     - Port registers
     - Trunk, fF
     - Drop at the landing, VDD / VSS (sign-off)
   * - 1.x base
     - 204.3 / 151.4 / 122.6
     - 199.9 / 148.4 / 120.2
     - 20.2
     - 2.26% / 2.16% (run 10)
   * - D1, release 2.0
     - 211.9 / 156.7 / 126.7
     - 207.4 / 153.7 / 124.5
     - 26.8
     - 1.1133% / 1.0857%
   * - T1: D1's SRAM grid, 1.x's M8 outside the footprints
     - 208.2 / 154.2 / 124.7
     - 203.8 / 151.2 / 122.5
     - 24.7
     - 1.8577% / 1.7601%
   * - T2: 1.x's SRAM grid, D1's M8
     - 208.5 / 154.3 / 124.9
     - 204.0 / 151.3 / 122.6
     - 22.4
     - 1.9871% / 1.8810%

Each change alone costs about half of the 7.6 ps at SS, and they overlap.
Either trial also gives up most of D1's drop (1.86% and 1.99% on VDD
against 1.11%), so neither change can simply be undone.
In T2 the trunk takes the 1.x route over the SRAM again and gains only the
M8's 2.2 fF, and the rest of T2's delay lies in levels 2 and 3 under the
dense M8 (+1.4 and +1.6 ps). In T1 the trunk keeps D1's channel route
(24.7 fF), which costs +3.5 ps in levels 1 and 2, and the levels below
gain almost nothing. So the cause is the trunk and the two levels below
it: the SRAM straps move the trunk into the channel, and the dense M8
loads the trunk and the upper branches wherever they run. The run 12
trial without the SRAM M6 and M7 straps (208.9 ps) matches T2.

Levers
------

M8 where the drop needs it. Two grids kept the rows between the 1.x rows
only over and beside the SRAM rows, with the cut rows' vias taken off and
the same stretching as T1. T3 cut them across the logic band
(y = 58 to 140 um) and over the south bank channel where the trunk runs.
T5 cut only the south half of that (y = 58 to 95 um, and the channel).
Each was signed off for power and drop alone at both workloads
(``signoff run ... --only power,ir`` with its own ``--out``):

.. list-table:: M8 candidates, routed, against D1 in 2.0
   :header-rows: 1

   * - Grid
     - SS / TT / FF, every register (ps)
     - 850 MHz, VDD / VSS
     - 1 GHz workload, VDD / VSS
   * - D1, release 2.0
     - 211.9 / 156.7 / 126.7
     - 1.1133% / 1.0857%
     - 1.2557% / 1.2319%
   * - T3: 1.x pitch across the logic band and the south channel
     - 208.4 / 154.3 / 124.9
     - 1.1260% / 1.0997%
     - 1.2700% / 1.2476%
   * - T5: 1.x pitch across the south half of the band and the channel
     - 209.4 / 155.0 / 125.4
     - 1.1137% / 1.0859%
     - 1.2560% / 1.2320%

T3 wins 3.5 ps at SS, but its drop at the 1 GHz workload rises by 0.1 mV
at bank 1's window SRAM. T5 keeps the north half's rows and wins 2.5 ps,
and still ends 0.0003% worse on both rails at 1 GHz (8.79 mV either way at
three digits). Release 2.1 allows no 1 GHz drop above 2.0's, so neither
grid was taken: D1's grid stays as it is.

The clock wires. T4 gave the trunk twice its spacing on M6 and M7
(0.144 um in place of 0.072 um), aimed at the 2.2 fF of coupling it gained
in the channel. It came out at 211.4 / 156.6 / 126.8 ps, 0.5 ps earlier
at SS and 0.1 ps later at FF, so it was not taken. Neither the grid nor
the routing settings changed, so D1's global routing in 2.1 is 2.0's to
the track:

.. list-table:: Global routing after the congestion iterations, resources / usage / overflow
   :header-rows: 1

   * - Layer
     - 1.x base
     - D1, 2.0 (run 12)
     - D1, 2.1
   * - M2
     - 583,344 / 12.96% / 0
     - 583,322 / 13.10% / 0
     - 583,322 / 13.10% / 0
   * - M3
     - 848,216 / 22.70% / 0
     - 848,191 / 22.89% / 0
     - 848,191 / 22.89% / 0
   * - M4
     - 633,899 / 26.60% / 0
     - 633,859 / 26.79% / 0
     - 633,859 / 26.79% / 0
   * - M5
     - 803,717 / 14.47% / 0
     - 717,864 / 16.05% / 0
     - 717,864 / 16.05% / 0
   * - M6
     - 505,172 / 18.31% / 0
     - 438,547 / 20.66% / 0
     - 438,547 / 20.66% / 0
   * - M7
     - 520,574 / 14.85% / 0
     - 464,265 / 16.55% / 0
     - 464,265 / 16.55% / 0
   * - First routes' overflow, all layers
     - 1,962 tracks
     - 2,381 tracks
     - 2,381 tracks

The tree. The trunk's second buffer, ``clkbuf_1_0__f_core_clk``, drives
the five branch buffers and through them all 11,069 registers and the
SRAM clock buffers, which hang on ungated branches. Levels 1 and 2 are a
single chain, so a change there moves every register alike, unlike a
change in the branches (hanging the SRAM clock pins moved the mean by up
to 22 ps, run 12). Both chain buffers are already BUFx16f, the largest of
the tree's list, and BUFx24 is slower into this load (+2.6 ps at SS as
the second buffer, by timing the 2.0 database with the cell replaced). The
SLVT twin, BUFx16f_ASAP7_75t_SL, has the same footprint and pins and is
faster. Timed the same way on the 2.0 database, it moved the SS / FF mean
by -6.8 / -2.1 ps as the second buffer and by -5.4 / -1.4 ps as the root.
The second buffer answers more of the trunk's extra load and leaves every
corner positive and within 2 ps, so D1 takes it there.

The resize is a flow stage of its own (``flow/4_tree_size.tcl``,
``make tree DERIVATIVE=d1``) between the clock tree and routing, with the
instance in D1's settings. Routing and both hold repairs come after it,
so hold and port skew are repaired and checked on the resized tree. The
clock-tree database is still 1.x's, and the stage's log lists the change
and each branch's mean before and after on placement estimates::

   Resized clkbuf_1_0__f_core_clk: BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL
   Branch clkbuf_leaf_0_core_clk: 2905 registers, slow 205.6 ps (-7.2), fast 127.9 ps (-2.4)
   Branch clkbuf_leaf_1_core_clk: 3023 registers, slow 205.3 ps (-7.1), fast 130.2 ps (-2.5)
   Branch clkbuf_leaf_2_core_clk: 978 registers, slow 204.7 ps (-7.2), fast 125.7 ps (-2.4)
   Branch clkbuf_2_0__f_core_clk: 1907 registers, slow 225.4 ps (-7.2), fast 139.3 ps (-2.4)
   Branch clkbuf_leaf_3_core_clk: 2256 registers, slow 205.2 ps (-7.2), fast 129.1 ps (-2.4)

On the finished layouts, each branch against D1 in 2.0:

.. list-table:: Mean register arrival by branch, 2.0 to 2.1, ps
   :header-rows: 1

   * - Branch
     - Registers
     - SS
     - FF
   * - ``clkbuf_2_0__f_core_clk``
     - 1,907
     - 228.6 to 221.2 (-7.3)
     - 135.6 to 132.9 (-2.7)
   * - ``clkbuf_leaf_0_core_clk``
     - 2,905
     - 208.5 to 201.6 (-6.9)
     - 123.9 to 121.7 (-2.2)
   * - ``clkbuf_leaf_1_core_clk``
     - 3,023
     - 207.5 to 200.5 (-7.0)
     - 126.0 to 123.6 (-2.4)
   * - ``clkbuf_leaf_2_core_clk``
     - 978
     - 206.0 to 199.2 (-6.9)
     - 121.0 to 118.8 (-2.2)
   * - ``clkbuf_leaf_3_core_clk``
     - 2,256
     - 210.6 to 203.7 (-6.9)
     - 126.4 to 124.1 (-2.3)

The branches moved within 0.4 ps of each other at SS and 0.5 ps at FF.
The trials of run 12 that rebuilt the whole tree came out later because
the builder then made new leaf clusters and levels, and the SRAM clock
pins landed on other branches. This stage keeps every cluster, every
branch and every SRAM hang point of the 1.x tree and speeds up only the
chain above them.

Result
------

``make clock-arrival-check`` on the finished database::

   PASS ss core_clk mean arrival 204.9 ps, matched 204.3 ps, +0.6 ps (at most 5)
   PASS ss core_clk port-register mean 200.5 ps, matched 199.9 ps, +0.6 ps (at most 5)
        ss port registers: 1,364 in both, sign-off's clock check counts 1,389
   PASS tt core_clk mean arrival 152.6 ps, matched 151.4 ps, +1.2 ps (at most 5)
   PASS tt core_clk port-register mean 149.7 ps, matched 148.4 ps, +1.3 ps (at most 5)
        tt port registers: 1,364 in both, sign-off's clock check counts 1,389
   PASS ff core_clk mean arrival 124.4 ps, matched 122.6 ps, +1.8 ps (at most 5)
   PASS ff core_clk port-register mean 122.2 ps, matched 120.2 ps, +2.0 ps (at most 5)
        ff port registers: 1,364 in both, sign-off's clock check counts 1,389
   clock arrival: 3 of 3 corners within 5 ps by both means

.. list-table:: D1's figures, 2.0 (run 12) and 2.1 (this run)
   :header-rows: 1

   * - Figure
     - 1.x base
     - D1, 2.0
     - D1, 2.1
   * - Mean arrival, every register, SS / TT / FF (ps)
     - 204.3 / 151.4 / 122.6
     - 211.9 / 156.7 / 126.7
     - 204.9 / 152.6 / 124.4
   * - Mean arrival, port registers, SS / TT / FF (ps)
     - 199.9 / 148.4 / 120.2
     - 207.4 / 153.7 / 124.5
     - 200.5 / 149.7 / 122.2
   * - Setup WNS at SS, hold stage, 850 MHz (ps)
     - +89.5 (run 06)
     - +89.1
     - +88.7
   * - Hold WNS at FF, hold stage (ps)
     - +11.8
     - +11.5
     - +11.7
   * - Hold buffers: shift, user list, SRAM, lane, other, total
     - 422 / 11 / 159 / 749 / 1,099 / 2,440
     - 423 / 14 / 156 / 773 / 1,138 / 2,504
     - 424 / 12 / 156 / 750 / 1,138 / 2,480
   * - Router markers
     - 0
     - 0
     - 0
   * - Design area (um2)
     - 16,792
     - 16,796
     - 16,794
   * - SLVT cells
     - 0.29%
     - 162 (0.29%)
     - 163 (0.29%)

The tree stage adds no buffer (1,574 in all three). D1 now adds 40 hold
buffers to 1.x's where 2.0 added 64: 474 at global routing (491 in 2.0)
and 432 on the extracted wires (439), the lanes' class 23 fewer. The
second buffer moved the branches by slightly different amounts (within
0.4 ps at SS, above), which moves borderline lane hold paths across the
repair margin. We did not trace it path by path.

The port registers are found by the clock latency script itself: a
register of the mean is a port register when a path from an input port
ends at it or a path from it reaches an output port, with the clock and
scan ports left out. It counts 1,364 in both layouts, where sign-off's
clock check counts 1,389 by its own rule. The check compares D1 with the
1.x base's logs made by the same script, not with sign-off's figures.

Sign-off
--------

``make signoff-run-d1 SIGNOFF_FLAGS=--record`` in the clone, with eight
jobs, took 33 minutes::

   SIGNOFF PASS bosham_bas_d1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   setup/func/SS        +96.8 ps  u_counters.g_lane_counter[26].count[0] to .count[31]
   hold/func/FF         +10.3 ps  reg_rst_n to u_reg_port.rst_local_n
   drop/VDD             1.1133 % (at most 1.25), 7.79 mV at u_bank[1].u_window.u_ram (133.567, 148.944)
   drop/VSS             1.0857 % (at most 1.25), 7.6 mV at u_bank[0].u_window.u_ram (83.887, 148.56)
   port_skew/func/SS    12.5 ps, port-register mean 207.4 ps (1.x 207.6, run 09)
   port_skew/func/FF    10.5 ps, port-register mean 130.6 ps (1.x 128.2, run 09)
   power_mw             56.603
   goals                3 cycles a bank update, 1 a beat, 51 of latency, die 32,477 um2
   coverage / mutants   99.796% lines, 99.751% branches; 29 of 30, 20 of 20
   drc                  passed on 72 of 357 windows, SRAMs as black boxes

``runs/signoff.csv`` now holds D1's figures of this run. By sign-off's
own port registers, D1 is now -0.2 / +1.3 / +2.4 ps from 1.x's figures of
run 09 at SS / TT / FF (207.4 / 157.6 / 130.6 ps), where it was +7.1 /
+5.9 / +5.1 ps in 2.0. The drop is 2.0's to the fourth digit, since the
grid is unchanged. ``make d1-checks`` (limits, scan shift through the
placed and routed netlists, floorplan, equivalence of the routed netlist,
clock arrival) all passed: latest ``core_clk`` arrival 250.9 ps at SS against the 350 ps limit, SLVT 0.29% of 56,523 cells, 16 of 16 chains shifted through both netlists, and the routed netlist equivalent to the RTL.

The drop at the other feeds and powers, with ``--only`` and their own
output folders:

.. list-table:: D1's static drop, percent of 0.7 V
   :header-rows: 1

   * - Run
     - Power
     - VDD
     - VSS
   * - Sign-off, landed every 43.2 um, 850 MHz workload
     - 56.6 mW
     - 1.1133% (7.79 mV), pass
     - 1.0857% (7.60 mV), pass
   * - Landed every 43.2 um, 1 GHz workload (``make signoff-d1-1ghz-ir``)
     - 63.0 mW
     - 1.2557% (8.79 mV), over the 1.25% as in 2.0
     - 1.2317% (8.62 mV), 2.0: 1.2319%
   * - Landed every 86.4 um, 850 MHz workload (``make ir-landing-d1``)
     - 56.6 mW
     - 1.539% (10.8 mV), 2.0: 1.54%
     - 2.484% (17.4 mV), 2.0: 2.48%
   * - Landed every 86.4 um, 1 GHz workload (``make ir-landing-d1``)
     - 63.0 mW
     - 1.7423% (12.2 mV); not run in 2.0
     - 2.7687% (19.4 mV), over the 1.x bar of 2.5%; not run in 2.0

Every worst point is a window SRAM's terminal, bank 1's at the landing on
VDD and bank 0's otherwise. Landed every 86.4 um, the runs are read
against the 1.x limits' 2.5% only for the table (``make ir-landing-d1``
takes a failure there as a figure, not an error).

The 1 GHz census after the sized tree and on the routed wires
(``make census-1ghz DERIVATIVE=d1``): after the tree it is 2.0's (287
failing endpoints, worst -82.8 ps, bank 1's window read -14.8 ps). On the
routed wires the worst is -87.8 ps (2.0: -87.4), and the window reads of
banks 0 to 3 are -27.9 / -10.2 / -10.7 / +13.9 ps (2.0: -28.9 / -10.8 /
-12.7 / +15.1). Bank 1's window read, which limits a 1 GHz grade, is
-10.2 ps against -9.4 ps in the 1.x base.

The drop split by layer
-----------------------

``make ir-layers`` refused D1's sign-off run at two terminals of bank 0's
64x256 SRAM. The drop solver hangs an SRAM's one terminal from the node of
every M4 supply pin and draws the macro's current there, so all pins of a
macro are tied together. On D1 the five lowest of the 61 pins of the bank 0
and bank 1 bitmap SRAMs lie beside the window SRAMs, where the grid is
weaker, and the other pins feed them through the terminal; they hand
current back to the grid (up to 24 uA a pin). The rebuild took every node
as a sink, found no consistent voltage at those pins, and put them 25 to
45 uV high. It now ties an SRAM's pins as the solver does, solves once
with the pins at one voltage and once more with each tie's drop, and
checks that each SRAM's pins draw its power. The tolerance is unchanged,
and ``make ir-layers-bad`` still refuses every damaged file. On D1's 2.0
sign-off run, the base, the 1 GHz revision, D1 at 1 GHz and D1 at
86.4 um it passes within 0.81 of the tolerance. On the 1.x runs the SRAM
terminals' error rose from 1.33 to 2.06 uV, inside their tolerance of
about 7.6 uV.

.. list-table:: Drop by layer from the worst node to the landing, mV
   :header-rows: 1

   * - Group
     - 1.x 850 MHz, VDD (run 10's landing)
     - D1, VDD
     - D1, VSS
   * - Worst node
     - M4 of bank 1's window SRAM (133.567, 150.864)
     - M4 of bank 1's window SRAM (133.567, 151.632)
     - M4 of bank 0's window SRAM (83.887, 150.480)
   * - M9 straps
     - 0.000
     - 0.750
     - 2.478
   * - M8 straps and V8
     - 1.853
     - 1.400
     - 1.530
   * - M7 straps and V7
     - 4.693
     - 0.228
     - 0.202
   * - M6 straps and V6
     - 1.403
     - 0.738
     - 1.418
   * - M5 straps and V5
     - 3.473
     - 2.067
     - 0.240
   * - SRAM M4 pins and their V4
     - 4.410
     - 2.609
     - 1.731
   * - Total
     - 15.833 (2.26%)
     - 7.792 (1.11%)
     - 7.599 (1.09%)

``make ir-layers`` on this run's sign-off (D1 at ``de48617``) rebuilt it
within 0.78 of the tolerance on VDD and 0.72 on VSS. D1's grid took the
1.x drop out of M7 and most of it out of M5 and the SRAM pins. On VDD
what is left lies in the SRAM pins, M5 over the window SRAMs and M8; on
VSS the largest part lies in M9 and M8 between the window SRAM and the
landing, the rest in M6 and the SRAM pins.

The estimate against sign-off
-----------------------------

``make ir-estimate`` read 0.69% where sign-off reads 1.11% on D1. We
re-solved the rebuilt sign-off grid with one input of the estimate at a
time (scratch scripts, not project code). Power is not the cause (the
estimate has 58.3 mW against 56.6, which moves the worst point by
0.02 mV), nor the sources, which are the same 105 VDD and 96 VSS landing
points. Pricing M8 and M9 at the extraction rules' 0.336 and 0.356 ohm a
square in place of sign-off's 0.401 takes 0.36 mV (VDD) and 0.62 mV (VSS)
off D1's worst point. Most of the gap is where the SRAM current enters:
the estimate draws it at every node along the M4 pins, and sign-off at
each pin's centre node, through the pin. Spreading it alone takes 1.43 /
2.13 mV off, and the SRAM pins' share at the worst point falls from 2.61
to 0.35 mV on VDD. With both, the re-solve is within 0.15 mV of the
estimate on VSS. On VDD about 1.2 mV is left that we did not trace.

The error is not the same for every candidate. We ran the drop solver
script that sign-off writes for a run on each candidate's placed layout
(outside the sign-off command, in a scratch folder; these are not
sign-off results). Sign-off over estimate ranged from 1.32 (the grid
without SRAM M6 and M7 straps) to 1.71, against 1.18 on 1.x. Two choices
of run 12 could be misranked:

- First candidate with M8 at 7.2 against SRAM M6 at 1.35: the estimate
  preferred the M6 change (6.24 against 6.48 mV on VDD), the solver
  prefers M8 at 7.2 (10.04 against 10.67 mV). Both went into D1, so D1 is
  unaffected.
- D1 (M8 2 um wide) against the second candidate with SRAM M5 at 0.54: the
  estimate ranked D1 first (4.91 against 4.94 mV on VDD), the solver ranks
  M5 at 0.54 first (7.62 against 7.81 mV), by 0.03%. D1 with SRAM M5 at
  0.54 was never built.

The other candidates keep their order.

What is open
------------

- The M8 candidates were refused on the 1 GHz bound alone; D1's drop at
  1 GHz stays over 1.25% on VDD as in 2.0.
- The lanes' 23 fewer hold buffers were not traced path by path.
- About 1.2 mV of the estimate's VDD gap is untraced, and the rebuild's
  tie resistance (1 mOhm, the solver's value as the script takes it) fits
  D1 best at about 2 mOhm.
- D1 with SRAM M5 at 0.54, which the solver ranks 0.03% better, was not
  built.
