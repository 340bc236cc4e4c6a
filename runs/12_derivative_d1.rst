Derivative D1: a grid for half the IR budget
============================================

D1 is a second hard macro from the 1.x netlist, with a stronger power grid
below the same M9 pins, closed at 850 MHz and held to 1.25% static drop per
rail at the chip's landing points (*Bosham-BAS specification*, section
Derivative D1). This run designed the grid, built D1 with
``make finish DERIVATIVE=d1``, and signed it off with
``make signoff-run-d1 SIGNOFF_FLAGS=--record``. The layout of this record is
D1 at ````98f2192`` (grid) on ``a117dcf`` (flow)``: netlist ``5fb7615b1e45b3b4...``, DEF
``35e81514aa97911f...``, GDS ``887f198aae9f4b4f...`` (SHA-256).

Where the 1.x drop went
-----------------------

At the landing, the 850 MHz revision drops 2.26% on VDD and 2.16% on VSS,
worst on the M4 supply stripes of bank 1's 64x28 window SRAM (run 10). A
third of that lies along the stripes themselves, which the 5.4 um M5
straps cross at two or three points, and most of the rest in the M5 to M8
straps between the SRAM and the nearest landing.

Grid candidates
---------------

We judged candidates with ``make ir-estimate`` on the placed database: the
layout tool's own power at a uniform activity of 0.1, each SRAM at its
view's power plus the specified, fed at the 105 VDD and 96 VSS landing
points of the D1 limits. Each candidate was built to placement in a scratch
folder with the overlay's figures changed, and estimated in about a minute.
The worst terminal is an SRAM's, in millivolts and percent of 0.7 V:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - 1.x grid, 1.x placement, 850 MHz constraints
     - 13.73 mV, 1.96%
     - 12.66 mV, 1.81%
   * - A: M8 pairs at 10.8, SRAM grid M5 1.08, M6 2.7, M7 5.4
     - 7.14 mV, 1.02%
     - 7.63 mV, 1.09%
   * - A with M8 at 7.2
     - 6.48 mV, 0.93%
     - 6.91 mV, 0.99%
   * - A with SRAM M6 at 1.35
     - 6.24 mV, 0.89%
     - 6.90 mV, 0.99%
   * - A with SRAM M7 at 2.7
     - 6.74 mV, 0.96%
     - 7.12 mV, 1.02%
   * - B: the three together
     - 5.38 mV, 0.77%
     - 5.42 mV, 0.77%
   * - B with SRAM M5 at 0.54
     - 4.94 mV, 0.71%
     - 5.11 mV, 0.73%
   * - B with SRAM M6 at 0.9
     - 5.21 mV, 0.74%
     - 5.29 mV, 0.76%
   * - B with SRAM M6 2.7 and M7 5.4
     - 6.01 mV, 0.86%
     - 6.22 mV, 0.89%
   * - B without SRAM M6 and M7
     - 9.74 mV, 1.39%
     - 9.73 mV, 1.39%
   * - C (D1): B with M8 2 um wide
     - 4.86 mV, 0.69%
     - 4.78 mV, 0.68%

The first SRAM grid had a 2 um halo, which kept the core M5 straps out of a
band round each macro. The rows in that band lost their vias up (PDN-0242
on the rails east of bank 1's window SRAM), so the SRAM grid has no halo.
SRAM M7 at 1.35 um was refused by the grid generator (pitch at least
2.05 um for these straps).

B was signed off for power and drop alone on a routed layout (``signoff run
--only power,ir``): 1.21% on VDD and 1.20% on VSS, worst at bank 0's window
SRAM. That passes, but the estimate had read 0.77%, so we looked for the
rest. With M8 and M9 made ideal in the estimate, B fell to 1.95 mV
(0.28%): most of what is left lies in M8 and M9 between the SRAMs and the
landing points. M9 is frozen with the pins, so we widened M8 to 2 um, the
widest the technology allows, which gave C. Pricing M8 and M9 at 0.40 ohm a
square, sign-off's figure, in place of the extraction rules' 0.34 and 0.36
explains only 0.06% of the gap between estimate and sign-off. We did not
trace the rest, and the estimate serves only to rank grids.

The drop rebuild of run 10 (``make ir-layers``) did not serve on D1. It
first stopped at the SRAM grid's single-cut vias, which the grid places by
the technology LEF's names (VIA45), and reads them now. It then refused B's
sign-off run at two SRAM terminals of bank 0's 64x256 SRAM, 5 uV off against
a tolerance of 1.7 uV, so no split by layer of a D1 sign-off run is given.

Track cost
~~~~~~~~~~

The SRAM straps stand inside the footprints only, and M8 carries no signal.
Global routing of D1 against the base, resources and usage after the
congestion iterations:

.. list-table::
   :header-rows: 1

   * - Layer
     - Base resources
     - D1 resources
     - Base usage
     - D1 usage
   * - M2 to M4
     - 2,065,459
     - 2,065,372
     - 20.7%
     - 20.9%
   * - M5
     - 803,717
     - 717,864 (-10.7%)
     - 14.5%
     - 16.0%
   * - M6
     - 505,172
     - 438,547 (-13.2%)
     - 18.3%
     - 20.7%
   * - M7
     - 520,574
     - 464,265 (-10.8%)
     - 14.9%
     - 16.6%

The first global routes overflowed on 2,381 tracks against the base's
1,962, and both came out of the congestion iterations with none. No strap
was placed outside a footprint below M8, so none had its track cost traded
against its share of the drop.

Placement and clock tree
------------------------

The first D1 builds placed and built the tree at 850 MHz. The tree then
came out differently from 1.x's, and its mean ``core_clk`` arrival at the
registers, which the MAC neighbours are matched to, was far from 1.x's
204.3 ps at SS. The trials, with the flow's mean right after the tree, the
mean after the SRAM clock pins were hung on it, and the routed mean at SS:

.. list-table::
   :header-rows: 1

   * - Placement and tree
     - After the tree
     - After the SRAM pins
     - Routed
   * - 1.x (run 06)
     - 212.4
     - 216.0
     - 204.3
   * - 850 MHz, stock
     - 227.7
     -
     -
   * - 850 MHz, clusters of 20
     - 213.5
     - 235.6
     - 228.5
   * - 850 MHz, clusters of 16
     - 217.0
     - 220.2
     - 215.2
   * - 850 MHz, clusters of 12, 14, 24
     - 225.2, 222.4, 219.4
     - 226.2, 224.2, 226.0
     -
   * - 850 MHz, skew at most 40 ps
     - 234.1
     - 237.7
     -
   * - 820 MHz placement, 850 MHz tree
     - 217.6
     -
     - 216.4
   * - 820 MHz placement and tree
     - 212.4
     - 215.9
     - 211.4

At 850 MHz the builder made leaf clusters of up to 32 registers and one
level fewer, and hanging the SRAM clock pins on such a tree moved the mean
by up to 22 ps. With the base's constraints up to the tree, D1's placed
and clock-tree databases hold 1.x's cells and nets byte for byte (their
COMPONENTS and NETS sections), so D1 has 1.x's placement, chains and tree.
That is the flow now: ``TREE_SDC`` is the base's functional constraints
for floorplan, placement and tree, and routing, hold and finish read the
850 MHz ones.

The same tree arrives later once routed on D1's grid. Its clock wires are
as long as in 1.x (19.37 mm against 19.39 mm of routed clock net), and
without the SRAM M6 and M7 straps the routed mean was 208.9 ps, so the
rest comes from the denser M8 above the M7 clock wires. Trials on the 1.x
tree did not win it back: a wider trunk (0.32 um, 213.5 ps), clock
buffers of BUFx6f and up (211.0 ps) or BUFx8 and up (216.6 ps), clusters of
16 (224.6 ps), a 40 ps slew aim (219.4 ps), clock wires estimated as M6
(211.4 ps), clocks allowed on M5 (215.0 ps). The project check
(``make clock-arrival-check``) on the finished database:

::

   FAIL ss core_clk mean arrival 211.9 ps, matched 204.3 ps, +7.6 ps (at most 5)
   FAIL tt core_clk mean arrival 156.7 ps, matched 151.4 ps, +5.3 ps (at most 5)
   PASS ff core_clk mean arrival 126.7 ps, matched 122.6 ps, +4.1 ps (at most 5)
   clock arrival: 1 of 3 corners within 5 ps

D1 misses the 5 ps at SS and TT and holds it at FF, so the integration
notes give D1's figures and ask for the neighbours to be re-matched.
Sign-off's clock check, which averages the 1,389 port registers alone,
puts D1 7.1 / 5.9 / 5.1 ps after 1.x (214.7 / 162.2 / 133.3 ps against
207.6 / 156.3 / 128.2 ps in run 09's 850 MHz report), so by that average FF
is 0.1 ps over too.

Closure
-------

The flow's figures, 850 MHz at every stage from global routing on:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.x base (run 06, 850 MHz column)
     - D1
   * - Setup WNS at SS, hold stage
     - +89.5 ps
     - +89.1 ps
   * - Hold WNS at FF, hold stage
     - +11.8 ps
     - +11.5 ps
   * - Hold buffers: shift, user list, SRAM, lane, other, total
     - 422 / 11 / 159 / 749 / 1,099 / 2,440
     - 423 / 14 / 156 / 773 / 1,138 / 2,504
   * - Router markers
     - 0
     - 0
   * - Design area
     - 16,792 um2
     - 16,796 um2
   * - SLVT share
     - 0.29%
     - 0.29% (162 of 56,547 cells)
   * - Latest ``core_clk`` arrival at SS (``make limits-check``)
     - 251.1 ps
     - 259.1 ps

D1 adds 64 hold buffers (2.6%). The tree stage is 1.x's (1,574 buffers in
both), and the 64 come after it: 24 at global routing (491 against 467) and
40 on the extracted wires (439 against 399). Those stages repair at 850 MHz
in D1 and at 820 MHz in 1.x, on wires with more capacitance in D1, which we
take as the cause; the classes grew alike (lanes +24, others +39).

``make d1-checks``: limits (insertion delay, SLVT share), scan shift through
the placed and routed netlists (16 chains, 16 passed each), the floorplan
rules and the routed netlist's equivalence to the RTL passed; the clock
arrival failed as above.

Sign-off
--------

``make signoff-run-d1 SIGNOFF_FLAGS=--record``, with six jobs, beside the
two power and drop runs below:

::

   SIGNOFF PASS bosham_bas_d1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   setup/func/SS        +96.1 ps  u_counters.g_lane_counter[26].count[0] to .count[31]
   hold/func/FF         +10.3 ps  reg_rst_n to u_reg_port.rst_local_n
   drop/VDD             1.11 % (at most 1.25), 7.79 mV at u_bank[1].u_window.u_ram (133.567, 148.944)
   drop/VSS             1.09 % (at most 1.25), 7.60 mV at u_bank[0].u_window.u_ram (83.887, 148.56)
   port_skew/func/SS    12.9 ps, port-register mean 214.7 ps (1.x 207.6)
   port_skew/func/FF    10.5 ps, port-register mean 133.3 ps (1.x 128.2)
   frozen               ports, pins, pin_order, outline of the base: 4 of 4
   power_mw             56.605
   goals                3 cycles a bank update, 1 a beat, 51 of latency, die 32,477 um2
   coverage / mutants   99.796% lines, 99.751% branches; 29 of 30, 20 of 20
   drc                  passed on 72 of 357 windows, SRAMs as black boxes

``runs/signoff.csv`` now holds D1's figures.

The drop at other feeds and powers
----------------------------------

``make ir-landing-d1`` lands D1 every 86.4 um, and
``make signoff-d1-1ghz-ir`` runs its layout at the 1 GHz workload's power,
both with ``--only``:

.. list-table::
   :header-rows: 1

   * - Run
     - Power
     - VDD
     - VSS
   * - Sign-off, landed every 43.2 um, 850 MHz workload
     - 56.6 mW
     - 1.11% (7.79 mV), pass
     - 1.09%, pass
   * - Landed every 86.4 um (``--only ir``, against 1.x's 2.5%)
     - 56.6 mW
     - 1.54% (10.8 mV)
     - 2.48% (17.4 mV)
   * - Landed every 43.2 um, 1 GHz workload (``--only power,ir``)
     - 63.0 mW
     - 1.2557% (8.79 mV), fails the 1.25%
     - 1.2319% (8.62 mV), pass

Every worst point is a 64x28 window SRAM's terminal: bank 1's at 850 MHz
on VDD and at 1 GHz on VDD, bank 0's otherwise. The drop map of the
sign-off run's VDD (``make ir-map``, ``doc/images/ir_drop_d1_landing.png``)
shows the four window SRAMs as the only points over 4 mV.

.. image:: ../doc/images/ir_drop_d1_landing.png

The 1 GHz census (``make census-1ghz`` and ``make census-1ghz
DERIVATIVE=d1``) on the clock-tree databases is the same for both, since
D1's tree stage is 1.x's: 287 failing endpoints, worst -82.8 ps, bank 1's
window SRAM read -14.8 ps. On the routed wires, the worst SRAM read of each
SRAM at 1000 ps:

.. list-table::
   :header-rows: 1

   * - SRAM
     - 1.x base
     - D1
   * - Bank 0 window / bitmap
     - -27.5 / +514.9 ps
     - -28.9 / +511.2 ps
   * - Bank 1 window / bitmap
     - -9.4 / +516.2 ps
     - -10.8 / +517.6 ps
   * - Bank 2 window / bitmap
     - -14.0 / +345.8 ps
     - -12.7 / +347.9 ps
   * - Bank 3 window / bitmap
     - +11.7 / +372.4 ps
     - +15.1 / +375.0 ps

The grid took 1.4 ps from bank 1's window read, whose margin at 1 GHz was
+13.6 ps in sign-off after the 1.x ECO (run 08). Both layouts here are
before any 1 GHz ECO (worst -87.0 ps in 1.x and -87.4 ps in D1).

D1 beside 1.x in one checkout
-----------------------------

This checkout held the 1.x build of release 1.2's run. D1 was then built
many times in ``build/bosham_bas_d1``, and ``make finish eco eco-1ghz``
afterwards ran no stage. The 1.x netlists, DEFs and GDS files of the three
revisions kept their SHA-256, and the 39 hand-off files of the three 1.x
folders matched release 1.2's list. D1's placed database equals 1.x's in
its cells and nets, while its stamps carry ``derivative d1`` and its own
files, and every D1 stage ran in its own folder.

What is open
------------

- The clock arrival: D1 is 7.6 / 5.3 / 4.1 ps later than 1.x at SS / TT / FF.
- The drop split of a D1 sign-off run by layer, which the rebuild refused
  at two SRAM terminals.
- The estimate reads well under sign-off on D1's grid, and the cause of
  most of the gap was not traced.
