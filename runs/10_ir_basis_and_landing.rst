IR drop basis: SRAM power and the chip's landing on the M9 pins
===============================================================

The integration notes of release 1.1 told the chip what the block leaves of
the 2.5% IR budget, from the sign-off's drop figures. Two things behind
those figures were stated wrongly or not at all: the SRAM power that they
count, and the feed, which sign-off takes over the whole length of the M9
supply pins. This run measures both on the layouts of release 1.1, which
are not changed. The sign-off figures quoted here are those of the
working-tree sign-off runs of run 09, whose layouts are byte for byte
release 1.1's.

SRAM power
----------

Sign-off adds ``power.macro_mw`` (the specified 3.0, 0.6 and 1.5 mW) to each
SRAM instance's own power from its view. The platform's views of the three
macros are the same placeholder: 1.345 pJ on each clock edge, rising and
falling, and 128.9 uW of leakage, whatever the size. The SRAM clocks run
every cycle on the workload run, so each SRAM draws 2.69 pJ a cycle from
its view alone. ``make sram-power`` reads each revision's per-instance
power file and refuses a run whose views and specified figures do not add
up to the report's macro power. All three added up to within 0.01 mW:

.. include:: tables/sram_power.rst

At 1 GHz the 64x28 window SRAM of bank 1, where every drop below is worst,
counts 2.83 + 0.6 = 3.4 mW against its specified 0.6 mW.

The landing
-----------

The chip can reach the M9 pins only from the Pad layer above them, which
runs across them. We chose Pad straps over the M8 straps of the same net,
so that each V9 landing sits on the block's V8 array, and alternating
between the rails, one strap over each VDD/VSS pair of M8 straps, because
the two M8 straps of a pair are only 3.2 um apart. Each rail then lands
every 43.2 um: VDD at y = 9.36 + 43.2k (k = 0 to 4), VSS at the VSS strap
just below each midpoint (y = 27.76 + 43.2k, k = 0 to 3). At twice the
pitch, VDD lands at 9.36, 95.76 and 182.16 um and VSS at 49.36 and
135.76 um. ``scripts/landing_sources.py`` writes these points from each
revision's DEF into ``signoff/landing/`` (``make landing-configs``), as
configurations that include the revision's own and add only
``power.sources``. A landing covers 4.8 um of the pin (three 1.6 um
squares), since the Pad layer's 20% minimum density asks for straps of at
least 4.32 um at this pitch.

``make ir-landing`` ran the six configurations with ``signoff run --only
ir``, each in its own ``--out``, six side by side at two jobs each, in
about 20 minutes. The 43.2 um runs of the base and 850 MHz revision passed
their ir check, and the other four failed it: a drop over the limit is the
measurement here, not an error. ``make ir-landing-table`` checks that
every instance's power in each landing run equals that of the sign-off run
(the per-instance files were identical) and that the IR logs give the same
total power, and then tabulates:

.. include:: tables/ir_landing.rst

The IR lines of each run (``ir/VDD.log`` and ``ir/VSS.log``), in short:

.. include:: tables/ir_landing_excerpt.txt
   :literal:

The same six runs with each landing only as wide as the pin (1.6 x 1.6 um;
``make landing-configs LANDING_LENGTH=1.6``) gave the same figures
(``tables/ir_landing_pin_width.rst``). Eight of their twelve voltage files
are byte for byte those of the 4.8 um runs, and the other four differ at no
more than six terminals by 1 uV, the files' last digit. The solver joins
the pin to the grid below only at its V8 arrays, so a landing longer than
the crossing feeds the same node.

Where the drop goes
-------------------

``scripts/ir_layers.py`` rebuilds the voltage of every node from the
sign-off's segment file (``ir/NET.current.csv``, currents without
direction) and the grid's geometry in the DEF and LEFs. Each resistor is
the solver's: sheet resistance times length over the width of the shape
across the piece, and a via's cut resistance over its cuts (a V5 cut of
24 x 288 nm counts as eight in the technology LEF). Starting from the
sources at the supply, it settles nodes in order of voltage, since every
other node is fed by a neighbour at a higher voltage on VDD (lower on
VSS). It then checks the result against the sign-off's own voltage file.
On the 1 GHz landing run:

::

   validation: 518047 cell terminals within 1.47 uV (mean 0.30 uV), 10 SRAM terminals within 1.56 uV,
     at most 0.73 of the tolerance (0.05 % of the drop + 0.6 uV), largest loop residual 3.35 uV
   worst drop rebuilt 17.7966 mV, log 1.78e-02 V (2.54 %)
   worst terminal u_bank\[1\].u_window.u_ram VDD (133.567, 148.944): 17.798 mV, 2.54 %
   worst standard cell terminal FILLER_546_2608 VDD (143.046, 149.850): 7.586 mV, 1.08 %
   path from the worst node: M4 4.08 um, M5 2.62 um, M6 7.93 um, M7 14.67 um, M8 5.76 um,
     vias V4 1, V5 1, V6 1, V7 1, V8 1

The drop along the steepest path from the worst point back to a landing,
by part of the grid (``tables/ir_layers_1ghz_land43_VDD.rst`` and
``_VSS.rst``):

.. list-table:: 1 GHz revision, landed every 43.2 um, in mV
   :header-rows: 1

   * - Part
     - VDD
     - VSS
   * - SRAM M4 pins and their V4
     - 5.558
     - 5.804
   * - M5 straps
     - 3.324
     - 4.199
   * - V5
     - 0.155
     - 0.292
   * - M6 straps
     - 1.517
     - 1.759
   * - V6
     - 0.082
     - 0.232
   * - M7 straps
     - 4.949
     - 3.259
   * - V7
     - 0.158
     - 0.373
   * - M8 straps
     - 1.908
     - 0.842
   * - V8
     - 0.146
     - 0.248
   * - M9 pins
     - 0
     - 0
   * - Total
     - 17.797
     - 17.009

The worst point is on the SRAM's M4 supply pins, stripes 0.096 um wide
across the 14.6 um macro that the M5 straps (5.4 um pitch) pick up at only
two or three points each. The other eight cases rebuilt (both rails of the
base and 1 GHz fed over the whole pins, and of the base and 850 MHz
revision landed) put the worst point at the same pins, with 28% to 38% of
the drop on them and 59% to 69% in the M5 to M8 straps. The split among
M5, M6, M7 and M8 moves from case to case, because parallel straps stand at
nearly the same voltage and the path takes one of them.

The picture of the integration notes (``doc/images/ir_drop_1ghz_landing.png``,
``make ir-map``) is the VDD drop of the 1 GHz landing run.

Checks of the analysis
----------------------

``make power-tables-bad`` and ``make ir-layers-bad`` (both in CI) show the
table scripts refusing a report whose SRAM power does not add up and a
landing run whose power moved, and the rebuild refusing a truncated line, a
missing column, an empty file, a current that is not a number, a missing
log and a voltage that is not a number. Once, by hand, the rebuild was run
with the M6 sheet resistance changed from 0.38 to 0.40 ohm in a copy of the
run's script, and it failed with 396,187 terminals outside the tolerance.
The failure for a node that no source reaches has never been seen, since no
test layout has such a node.

What stays open
---------------

At the landing that the chip can provide, the 1 GHz revision drops 2.54% of
VDD, over the 2.5% before the chip's grid adds anything, and leaves the chip
0.07% of VSS. The grid is frozen with the layout, so nothing was changed.
At twice the pitch every revision is over. All figures carry the SRAM
views' extra power, and the solver takes each landing as an ideal source.
