Bosham-BAS integration notes
============================

Bosham-BAS is delivered as one hard macro per radio, four per chip, in three
revisions with the same outline, pins, power grid, clock tree and abstract.
The base revision runs ``core_clk`` at 820 MHz (1219.5 ps) and is signed off
(run 06). The 850 MHz revision (1176.5 ps) comes from the timing ECO on the
base (run 07) and is signed off. The base already meets 850 MHz, so that ECO
changed no cell, and the two revisions share one layout: they differ only in
the period that their views and constraints carry. The 1 GHz revision
(1000 ps) comes from the same ECO on the same base (run 08). It resized or
swapped 880 cells, added 2 buffers and moved 25 cells, so its netlist,
parasitics and timing views are its own, and it is signed off (run 09).
Once the chip's landing on the supply pins is counted, though, its static
IR drop on VDD is 0.04% over the statement of work's 2.5% (section Power).
Derivative D1 is a separate hard macro for a later chip or stepping, with
the same outline, pins and landing and a stronger power grid, and it is not
one of these revisions (section Derivative D1). Release 3.0 adds revision
1 of the 850 MHz revision, which refuses a setup of a session that is still
valid (section Revision 1 of the 850 MHz revision). Release 3.1 makes the
same change on D1's layout (section Revision 1 of D1). Release 3.2 mends
all six layouts, whose lanes now read the standard A-MPDU delimiter, as
revisions 2 and 3 with the same floorplan, pins and abstracts (section
Release 3.2). A chip takes release 3.2's layouts. This page gives what the
chip integrator needs beyond *Bosham-BAS interface*.

Hand-off views
--------------

``make handoff`` builds the views of the three revisions, of D1 and of
both revisions 1 (``make handoff-base``, ``make handoff-eco``,
``make handoff-1ghz``, ``make handoff-d1``, ``make handoff-feco`` and
``make handoff-d1-feco`` build one; D1's are in section Derivative D1), and
those of release 3.2's six layouts (``make handoff-mend``, section Release
3.2).
Each revision is named by its database, and its GDS and netlist are taken
from beside it:

.. list-table::
   :header-rows: 1

   * - Revision
     - Core period
     - Database (make variable)
     - Views
   * - base
     - 1219.5 ps
     - ``build/bosham_bas/final/bosham_bas.odb`` (``HANDOFF_BASE_DB``)
     - ``build/bosham_bas/handoff/``
   * - ECO, 850 MHz
     - 1176.5 ps
     - ``build/bosham_bas/eco/bosham_bas.odb`` (``HANDOFF_ECO_DB``)
     - ``build/bosham_bas/handoff_eco/``
   * - ECO, 1 GHz
     - 1000 ps
     - ``build/bosham_bas/eco_1ghz/bosham_bas.odb`` (``HANDOFF_ECO1G_DB``)
     - ``build/bosham_bas/handoff_1ghz/``
   * - Revision 1 of the 850 MHz revision (release 3.0)
     - 1176.5 ps
     - ``build/feco/final/bosham_bas.odb`` (``HANDOFF_FECO_DB``)
     - ``build/feco/handoff/``
   * - Revision 1 of D1 (release 3.1)
     - 1176.5 ps
     - ``build/feco_d1/final/bosham_bas.odb`` (``HANDOFF_D1FECO_DB``)
     - ``build/feco_d1/handoff/``
   * - Release 3.2: revision 2 of the base, of the 850 MHz and 1 GHz
       revisions and of D1, revision 3 of the 850 MHz revision and of D1
     - the start's
     - ``build/mend_START/final/bosham_bas.odb`` (``HANDOFF_MBASE_DB``,
       ``HANDOFF_MECO_DB``, ``HANDOFF_MECO1G_DB``, ``HANDOFF_MD1_DB``,
       ``HANDOFF_MFECO_DB``, ``HANDOFF_MD1FECO_DB``)
     - ``build/mend_START/handoff/``, START being ``base``, ``eco``,
       ``1ghz``, ``d1``, ``feco`` or ``d1_feco``

A database is taken as it stands and never rebuilt. Only a missing one is
built, by ``make finish``, ``make eco``, ``make eco-1ghz``, ``make feco``,
``make feco DERIVATIVE=d1`` or ``make mend-layout-START``, and a database
named elsewhere through the variables is never built. Each folder holds:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``bosham_bas.gds``
     - copy of the revision's GDS
   * - Abstract
     - ``bosham_bas.lef``
     - signal pins on M4 and M5, supply straps on M9, every layer blocked over the die
   * - Timing, one file per corner
     - ``bosham_bas_ss.lib``, ``bosham_bas_tt.lib``, ``bosham_bas_ff.lib``
     - functional mode at the revision's period, with extracted wires
   * - Netlist
     - ``bosham_bas.v``
     - routed netlist without taps and fillers
   * - Parasitics
     - ``bosham_bas.spef``
     - one extraction with the platform's rules, which serves every corner
   * - Constraints, one file per mode and corner
     - ``bosham_bas_func_ss.sdc`` to ``bosham_bas_scan_shift_ff.sdc``
     - stand-alone copies of the two mode constraints at the revision's period

The timing views are written from the functional constraints, one corner per
session, because with several corners loaded every view would get the slow
corner's clock-to-output and hide hold misses at the chip level. The
driving-cell line is left out of those constraints, so that the port driver
is not counted into every arc and then again by the chip. The cells take
their SS, TT or FF library with the corner. The SRAMs have a typical view
only, whose delays and setup and hold checks the constraints derate by 10%
at every corner. A view carries no
clock period, so the base's and the 850 MHz revision's views of their one
database are the same file, and the period reaches the chip through the
constraints. The 1 GHz revision's views come from its own database.

The rule ends by checking the views, and writes the result to
``check.txt`` in ``handoff_work/`` (``handoff_eco_work/`` and
``handoff_1ghz_work/`` for the ECO revisions). Every
port of the netlist must have a LEF pin on its edge, each Liberty view must
read back with every port and with arcs on every port but ``scan_en``, the
TT and FF views must give a smaller clock-to-output than the SS view on
every output, and each view's session must have run at the revision's core
period.

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

The mode constraints in ``constraints/`` count the port budgets from the mean
clock arrival at the registers, through the sign-off tool's budget procedures
in ``/opt/signoff/sdc.tcl``, which a chip team does not have. The hand-off
copies read no other file. Each names the register whose clock arrival is
nearest the mean as the reference pin, and sets the core period to the
revision's number. The rest is the mode file line for line, for example::

    set core_period 1176.5
    set core_outside [list -clock core_clk -reference_pin [get_pins {u_lane[5].u_rx.touch_session[0][56]$_DFF_P_/CLK}]]

The register nearest the mean is another one at each corner, and a different
reference changes the clock pessimism removed on a port path by up to 7 ps,
so there is one copy per corner. Time the SS corner with
``bosham_bas_func_ss.sdc``, and so on.

``make handoff`` runs ``make handoff-sdc-check`` on every copy
(``scripts/check_handoff_sdc.py``, result in ``sdc_check.txt``). It reads the
copy with the revision's netlist and parasitics in a session that refuses to
read any other file, and compares the worst setup and hold slack of each port
group (lanes, user list, block-ack stream, register port, resets, test pins
and the whole block) with those under the mode file, read as sign-off reads
it, one corner a session. A difference above 0.5 ps fails, and so does a
copy that contains ``source`` or names ``/opt/signoff``. On the run 05
database, and on a copy of it standing in for the ECO database, all 84 pairs
of each revision agreed exactly. Those were the runs of the check's
development; ``make handoff`` runs it again on the databases it delivers.
On the run 08 database of the 1 GHz revision, its 84 pairs also agreed
exactly (largest difference 0.000 ps).
``make handoff-sdc-check-bad`` sees it fail on a copy whose user-list budget
is 10 ps larger (setup 344.651 ps against 354.651 ps) and on the mode file
itself, whose session also stops at its ``source`` line.

Pins
~~~~

The pins stand on the die edge of their interface:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - ``lane_*``, in lane order from the north
   * - East
     - ``ul_*`` and ``ba_*``, between the bank rows
   * - South
     - ``reg_*``, and ``core_clk`` with ``core_rst_n`` in the bank channel
   * - North
     - ``scan_*``

Clocks
------

The receive and transmit MAC blocks that drive the lanes and take the
block-ack stream must clock their port registers at the block's mean
arrival of ``core_clk``, corner by corner. The port budgets count from that
mean, and the block's port registers sit within 30 ps of it (12.9 ps in
run 06). ``reg_clk`` is asynchronous to ``core_clk``, and the only crossing is
inside the block, through two-flop synchronizers.

The insertion delay below comes from ``make integration-figures``
(``scripts/clock_latency.tcl``), which runs ``report_clock_latency`` on the
finished database with its extracted parasitics under the functional
constraints, one corner a session. Earliest and latest are the early and
late arrivals at register clock pins with the 5% derates, and mean is the
arrival that the budgets count from. The figures are from the run 06
database, from the 850 MHz database built on it, which gave the same figures
to the tenth of a picosecond since that ECO changed no cell, and from the
1 GHz database of run 08. That ECO resized registers too, which changes the
load on some clock pins, and it moved no clock-tree cell. Its latest
arrival moved by 0.2 ps at SS and by 0.1 ps at TT and FF:

.. list-table:: Clock insertion delay in ps, earliest / mean / latest
   :header-rows: 1

   * - Revision
     - Clock
     - SS
     - TT
     - FF
   * - base and 850 MHz
     - ``core_clk``
     - 176.7 / 204.3 / 251.1
     - 130.0 / 151.4 / 185.4
     - 103.5 / 122.6 / 151.1
   * - 1 GHz
     - ``core_clk``
     - 176.7 / 204.3 / 250.9
     - 130.0 / 151.4 / 185.5
     - 103.5 / 122.6 / 151.2
   * - all three
     - ``reg_clk``
     - 75.0 / 82.4 / 90.1
     - 53.4 / 59.1 / 64.6
     - 41.8 / 46.4 / 50.8

``make integration-figures`` writes this table for each revision to
``build/bosham_bas/handoff_work/integration_figures.rst``, and is rerun
when a database changes.

Resets
------

Both resets are active low and come already synchronized by the SoC's reset
controller. Each must be asserted and released synchronously to its own
clock, with that clock running, because every register in the block has a
synchronous reset. The constraints leave the outside logic half of the
reset's clock period, counted from the mean clock arrival.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Resets
     - While it is low
   * - ``core_rst_n``
     - ``core_clk``
     - the core: lanes, user lists, sessions, banks, frame assembly,
       counters, AP address and duration; also ARESETn of the three streams
     - the register port still answers ``STATUS`` and ``ID``, and any other
       access waits for the core
   * - ``reg_rst_n``
     - ``reg_clk``
     - the register port alone
     - the core keeps receiving and sending block acks

Either reset can be asserted alone, and may be as short as one cycle of its
own clock. The receive front end, the user-list
source and the transmit framer must be held in ``core_rst_n`` too, since it
is the streams' ARESETn. ``lane_tready``, ``ul_ready`` and ``ba_tvalid`` fall
within two cycles of it, and stay low for 256 cycles after its release while
the core clears its tables (``STATUS.core_ready`` then rises). The register
host must be reset with ``reg_rst_n`` and hold ``reg_req`` low until it is
released. The first ``reg_ack`` comes no sooner than three ``reg_clk``
cycles after the release.

Test pins
---------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Clock ports
   * - Functional
     - 0
     - ``core_clk`` at 820 MHz, 850 MHz or 1 GHz, ``reg_clk`` at 200 MHz
   * - Scan shift
     - 1
     - both at the 100 MHz shift clock

Both mode constraints hold ``scan_en`` constant by case analysis, so no
Liberty view has an arc on it and the chip's timing never checks it. The
chip must treat it as a static pin. It must be at 1 before the first shift
clock edge and stay there until after the last, and change only while both
clocks are stopped.

There are 16 chains, 15 on ``core_clk`` and chain 15 on ``reg_clk``. The
chain outputs invert (SDFH flops have only a QN output).

Port budgets
------------

The outside logic may use the shares of the core period that the
specification gives (lanes 45.05%, user list 39.95%, block-ack stream
50.15%, the rest 50%), and the block meets its part from the mean clock
arrival at its port registers. The register port has 2.0 ns of its 5 ns
period on each side.

Power
-----

The block has one supply pair, VDD at 0.7 V and VSS. Its supply pins are
its M9 straps, 1.6 um wide and as tall as the die (y = 2.151 to 198.729 um):

.. list-table::
   :header-rows: 1

   * - Rail
     - M9 pins, centre x (um)
     - M8 straps below, centre y (um)
   * - VDD
     - 7 pins, 9.36 + 21.6k (k = 0 to 6)
     - 9.36 + 21.6k (k = 0 to 8)
   * - VSS
     - 8 pins, 6.16 + 21.6k (k = 0 to 7)
     - 6.16 + 21.6k (k = 0 to 8)

The statement of work allows 2.5% of the supply per rail for the static IR
drop, and the chip's grid and package add their own drop to the block's, so
the 2.5% is shared. The block's part is its drop from the points where the
chip lands on its pins.

Where the chip lands
~~~~~~~~~~~~~~~~~~~~

The chip must land on every M9 pin of a rail at the rows below, with a
strap of that rail on the Pad layer across the pins and a V9 array over the
pin where it crosses the M8 strap of the same net:

.. list-table::
   :header-rows: 1

   * - Rail
     - Landing rows, y (um)
     - Pitch along the pin
     - Landings
   * - VDD
     - 9.36, 52.56, 95.76, 138.96, 182.16
     - 43.2 um
     - 35 (5 on each of 7 pins)
   * - VSS
     - 27.76, 70.96, 114.16, 157.36
     - 43.2 um
     - 32 (4 on each of 8 pins)

The Pad layer is the only layer above M9, and it runs across the pins, so
one strap lands on every pin of its net along a row. A landing over an M8
strap of the same net feeds the block's V8 array there directly. The VDD
and VSS M8 straps run in pairs 3.2 um apart, so a strap of each rail over
every pair would leave two Pad straps at most 1.2 um wide with 2 um between
them, narrower than the pins. The straps therefore alternate, one rail's
over each pair, and each rail lands every 43.2 um. At that pitch the Pad
layer's 20% minimum density asks for straps of 4.32 um or more, and the
measurements below take landings over 4.8 um of each pin. A landing only as
wide as the pin (1.6 x 1.6 um) gave the same voltages within 1 uV,
because the pin reaches the grid below only through the V8 array at the
crossing (run 10).

Drop at the landing
~~~~~~~~~~~~~~~~~~~

The sign-off figure feeds each rail over the whole length of its pins.
Landed at the rows above, the same layouts drop more, and at twice the
pitch (86.4 um, every fourth M8 strap) every revision exceeds the 2.5% on
its own. The power is the sign-off runs' own. Every figure is in percent
of 0.7 V (run 10):

.. list-table::
   :header-rows: 1

   * - Revision
     - Rail
     - Power, workload run
     - Drop, fed over the whole pins (sign-off)
     - Drop, landed every 43.2 um
     - Drop, landed every 86.4 um
     - Left for the chip above the landings
   * - Base, 820 MHz
     - VDD
     - 55.3 mW
     - 1.95%
     - 2.20%
     - 2.94%
     - 0.30%
   * - Base, 820 MHz
     - VSS
     - 55.3 mW
     - 1.87%
     - 2.10%
     - 3.30%
     - 0.40%
   * - ECO, 850 MHz
     - VDD
     - 56.6 mW
     - 2.00%
     - 2.26%
     - 3.02%
     - 0.24%
   * - ECO, 850 MHz
     - VSS
     - 56.6 mW
     - 1.92%
     - 2.16%
     - 3.38%
     - 0.34%
   * - ECO, 1 GHz
     - VDD
     - 63.0 mW
     - 2.26%
     - 2.54%
     - 3.39%
     - none (0.04% over)
   * - ECO, 1 GHz
     - VSS
     - 63.0 mW
     - 2.17%
     - 2.43%
     - 3.76%
     - 0.07%

The last column is what the chip's grid and package may drop between the
supply and the landing points. At 1 GHz the block alone takes 2.54% of VDD
at the landing, so that revision is over the statement of work's 2.5%
before the chip adds anything. This is open, and no layout is changed for
it in this release.

Every figure is worst at the same place: the M4 supply pins of the 64x28
window SRAM of bank 1 (``u_bank[1].u_window.u_ram``, x = 133.6 um,
y = 149 um). Standard cells see less. The worst standard-cell terminal at
1 GHz, landed every 43.2 um, is at 1.08% on VDD and 1.23% on VSS.

.. image:: images/ir_drop_1ghz_landing.png
   :alt: VDD drop of the 1 GHz revision over the die, landed every 43.2 um

The picture (``make ir-map``) shows the VDD drop of the 1 GHz revision
landed every 43.2 um. The squares are the landings, the SRAMs take the
colour of their supply pins, and the cross marks the worst point.

Where the drop goes
~~~~~~~~~~~~~~~~~~~

``make ir-layers`` rebuilds the voltage of every node of the grid from the
sign-off's segment currents, and agrees with the sign-off's own voltages
within 1.5 uV at every cell terminal. Along the path from the worst point
back to its landing, the 1 GHz drop splits as follows (run 10):

.. list-table::
   :header-rows: 1

   * - Part of the grid
     - VDD, mV
     - VSS, mV
   * - SRAM M4 supply pins
     - 5.56 (31%)
     - 5.80 (34%)
   * - M5 straps
     - 3.32
     - 4.20
   * - M6 straps
     - 1.52
     - 1.76
   * - M7 straps
     - 4.95
     - 3.26
   * - M8 straps
     - 1.91
     - 0.84
   * - Vias V5 to V8
     - 0.54
     - 1.15
   * - M9 pins
     - 0
     - 0
   * - Total
     - 17.80 (2.54%)
     - 17.01 (2.43%)

The SRAM's supply pins are M4 stripes 0.096 um wide across the macro, and
the M5 straps at a 5.4 um pitch pick each of them up at only two or three
points, so a third of the drop lies along the pins themselves. The rest
builds up in the M5 to M8 straps that carry the current of the bank's two
SRAMs from the nearest landing (11 um away for VDD, 4 um for VSS). How it
divides between M5, M6, M7 and M8 changes from one run to the next, since
parallel straps stand at nearly the same voltage and the path takes one of
them. Over ten rebuilt cases (both rails of the base and the 1 GHz
revision fed over the whole pins, and of all three revisions landed every
43.2 um) the SRAM pins take 28% to 38% of the drop and the M5 to M8 straps
together 59% to 69%. Moving
the feed from the whole pins to the landings adds 2.0 mV on VDD at 1 GHz
(15.80 to 17.80 mV), which is the drop along the M9 pins and M8 straps
between landings.

SRAM power in these figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The statement of work estimates the SRAMs at 3.0 mW per 64x256, 0.6 mW per
64x28 and 1.5 mW per 256x64, 17.4 mW for the ten. The sign-off adds that
figure to each SRAM's own power from its view, and the SRAM views of the
platform are placeholders. Each charges 1.345 pJ on each clock edge, rising
and falling, and leaks 128.9 uW, whatever the macro's size, and the SRAM
clocks run every cycle. So every SRAM counts 2.3 to 2.8 mW above its
specified figure (run 10):

.. list-table::
   :header-rows: 1

   * - Revision
     - SRAMs counted
     - From the views
     - Specified
     - Block's power
   * - Base, 820 MHz
     - 40.9 mW (2.34 mW a macro from its view)
     - 23.5 mW
     - 17.4 mW
     - 55.3 mW
   * - ECO, 850 MHz
     - 41.7 mW (2.43 mW a macro)
     - 24.3 mW
     - 17.4 mW
     - 56.6 mW
   * - ECO, 1 GHz
     - 45.7 mW (2.83 mW a macro)
     - 28.3 mW
     - 17.4 mW
     - 63.0 mW

The 64x28 SRAM at the worst point counts 3.4 mW at 1 GHz against its
specified 0.6 mW. Every drop on this page therefore rests on SRAM currents
above the specified estimates, and is an upper bound on the SRAM side until
the SRAMs have real views. The hand-off's Liberty views carry the same SRAM
views.

Derivative D1
-------------

D1 (``bosham_bas_d1``) is a hard macro of its own, for a later chip or
stepping. It is not the statement of work's 850 MHz revision, which stays
the ECO revision above. D1 is built from the same synthesized netlist, with
the same outline, macro placement, signal pins and M9 supply pins as 1.x,
so the chip's floorplan, pin abstract and Pad-layer landing are unchanged.
Below M9 its grid is stronger (*Bosham-BAS specification*, section
Derivative D1), and it is routed and signed off at 850 MHz
(1176.5 ps, run 12). Its GDS names its top cell ``bosham_bas``, as 1.x's
do, so a chip uses D1 in place of 1.x and not beside it.

``make handoff`` builds D1's views with the others (``make handoff-d1`` for
D1 alone), in the 1.x format, from ``build/bosham_bas_d1/final/bosham_bas.odb``
(``HANDOFF_D1_DB``) into ``build/bosham_bas_d1/handoff/``, with the check
results in ``build/bosham_bas_d1/handoff_work/``. The folder also holds
``bosham_bas_scan_chains.json``, D1's chains as traced from its routed
netlist.

Landing and drop
~~~~~~~~~~~~~~~~

The chip lands on D1 exactly as on 1.x, at the rows of section Power. D1's
sign-off feeds each rail only at those landing points and holds the drop to
1.25% per rail, half of the statement of work's 2.5%, so the chip's grid
and package may drop the other 1.25% between the supply and the landing
points. Every figure is in percent of 0.7 V:

.. list-table::
   :header-rows: 1

   * - Workload
     - Rail
     - Power
     - Drop, landed every 43.2 um (sign-off)
     - Drop, landed every 86.4 um
     - Left for the chip above the landings
   * - 850 MHz
     - VDD
     - 56.6 mW
     - 1.11%
     - 1.54%
     - 1.39%
   * - 850 MHz
     - VSS
     - 56.6 mW
     - 1.09%
     - 2.48%
     - 1.41%
   * - 1 GHz, for reference
     - VDD
     - 63.0 mW
     - 1.26% (1.2557%, over)
     - 1.74%
     - 1.24%
   * - 1 GHz, for reference
     - VSS
     - 63.0 mW
     - 1.23%
     - 2.77%
     - 1.27%

The drop is worst on the M4 supply pins of the 64x28 window SRAMs, as in
1.x (bank 1's on VDD, bank 0's on VSS). The worst standard-cell terminal is
at 0.55% on either rail (run 14). The map gives D1's VDD drop at
850 MHz, landed every 43.2 um (run 12, ``make ir-map``; the grid and the
figures are unchanged since):

.. image:: images/ir_drop_d1_landing.png

D1 has no 1 GHz revision. The 1 GHz rows only show what its grid would
leave a later one: on VDD it is 0.006% over the block's 1.25%, and the
chip would have 1.24% above the landings. The landing every 43.2 um is
required. At twice the pitch D1 drops 1.54% on VDD and 2.48% on VSS, far
over its share, and 1.74% / 2.77% at the 1 GHz workload (run 14). The SRAM power basis is that of 1.x above, so these
figures too are upper bounds on the SRAM side.

Clock arrival
~~~~~~~~~~~~~

The MAC neighbours of a chip that uses D1 stay matched to 1.x's figures.
D1 has the 1.x clock tree with one buffer in its SLVT flavour, the trunk's
second buffer, which makes up for the capacitance that D1's grid adds to
the trunk (*Bosham-BAS specification*, section Derivative D1). Its
``core_clk`` arrival is within 2 ps of 1.x's mean at every corner:

.. list-table:: Clock insertion delay of ``core_clk`` in ps, earliest / mean / latest
   :header-rows: 1

   * - Layout
     - SS
     - TT
     - FF
   * - 1.x (run 06)
     - 176.7 / 204.3 / 251.1
     - 130.0 / 151.4 / 185.4
     - 103.5 / 122.6 / 151.1
   * - D1 (run 14)
     - 177.1 / 204.9 / 250.9
     - 130.9 / 152.6 / 185.8
     - 105.0 / 124.4 / 151.5

The project's check (``make clock-arrival-check``) holds D1 within 5 ps of
the 1.x base at each corner by two means, both from the same script on
both databases: over every register, and over the 1,364 registers at the
ports, which the port budgets concern. Sign-off's clock check finds 1,389
port registers by a rule of its own.

.. list-table:: D1's mean ``core_clk`` arrival against 1.x's, ps (run 14)
   :header-rows: 1

   * - Corner
     - Every register
     - Port registers
   * - SS
     - +0.6
     - +0.6
   * - TT
     - +1.2
     - +1.3
   * - FF
     - +1.8
     - +2.0

So the neighbours need no re-matching. ``reg_clk`` has the 1.x tree
(76.4 / 84.0 / 91.8 ps at SS).

Scan chains
~~~~~~~~~~~

D1 has 16 chains, 15 on ``core_clk`` and chain 15 on ``reg_clk``, with
inverting outputs, as 1.x. Its placement is 1.x's, so every chain holds the
same flops in the same order as 1.x's, and 1.x's test patterns apply. The
full order is ``bosham_bas_scan_chains.json`` in D1's hand-off folder
(``make handoff-d1-chains``):

.. list-table::
   :header-rows: 1

   * - Chain
     - Length
     - First flop (at scan_in)
     - Last flop (at scan_out)
     - Order as 1.x
   * - 0
     - 740
     - ``u_lane[1].u_rx.pin_keep[0][0]$_DFFE_PP_``
     - ``u_lane[1].u_rx.fcs[12]$_DFFE_PP_``
     - same
   * - 1
     - 748
     - ``u_lane[0].u_rx.pin_data[0][27]$_DFFE_PP_``
     - ``u_lane[0].u_rx.pin_data[1][28]$_DFFE_PP_``
     - same
   * - 2
     - 739
     - ``u_lane[0].u_rx.pin_data[1][8]$_DFFE_PP_``
     - ``u_lane[0].u_rx.fcs_prev[2]$_DFFE_PP_``
     - same
   * - 3
     - 740
     - ``u_lane[0].u_rx.fcs[19]$_DFFE_PP_``
     - ``u_lane[0].u_rx.fcs[31]$_DFFE_PP_``
     - same
   * - 4
     - 732
     - ``u_map.g_copy[0].ce$_SDFF_PP0_``
     - ``u_lane[0].u_rx.run_ta[45]$_DFFE_PP_``
     - same
   * - 5
     - 738
     - ``u_lane[3].u_rx.fcs[13]$_DFFE_PP_``
     - ``u_lane[0].u_rx.v_check$_SDFF_PP0_``
     - same
   * - 6
     - 749
     - ``u_lane[0].u_rx.queue_sn[3][0]$_DFFE_PP_``
     - ``u_lane[0].u_rx.touch_session[1][36]$_DFF_P_``
     - same
   * - 7
     - 736
     - ``u_lane[0].u_rx.touch_session[0][35]$_DFF_P_``
     - ``u_lane[0].u_rx.touch_session[0][55]$_DFF_P_``
     - same
   * - 8
     - 735
     - ``u_lane[0].u_rx.touch_session[1][49]$_DFF_P_``
     - ``u_lane[0].u_rx.touch_session[1][15]$_DFF_P_``
     - same
   * - 9
     - 724
     - ``u_bank[0].u_pipe.win_wdata_q[15]$_DFF_P_``
     - ``u_bank[0].u_pipe.bitmap_q[251]$_DFF_P_``
     - same
   * - 10
     - 741
     - ``u_bank[0].u_pipe.bitmap_q[93]$_DFF_P_``
     - ``u_bank[0].u_pipe.bitmap_q[223]$_DFF_P_``
     - same
   * - 11
     - 748
     - ``u_bank[0].u_pipe.bitmap_q[212]$_DFF_P_``
     - ``u_bank[0].u_pipe.bitmap_q[254]$_DFF_P_``
     - same
   * - 12
     - 743
     - ``u_bank[1].u_pipe.bitmap_q[237]$_DFF_P_``
     - ``u_bank[1].u_pipe.bitmap_q[109]$_DFF_P_``
     - same
   * - 13
     - 728
     - ``u_bank[1].u_pipe.bitmap_q[208]$_DFF_P_``
     - ``u_bank[1].u_pipe.bitmap_q[249]$_DFF_P_``
     - same
   * - 14
     - 728
     - ``u_ba_asm.u_packer.slot[1][119]$_DFFE_PP_``
     - ``u_ba_asm.u_packer.slot[1][243]$_DFFE_PP_``
     - same
   * - 15
     - 126
     - ``u_reg_port.x_wdata[12]$_DFFE_PP_``
     - ``u_reg_port.reg_rdata[12]$_SDFFE_PP0P_``
     - same

Revision 1 of the 850 MHz revision
----------------------------------

Release 3.0 adds a stepping of the 850 MHz revision that checks session
commands (*Bosham-BAS specification*, section Release 3.0). It is made by
an ECO on the 850 MHz revision's signed-off routed layout, runs at the
same 1176.5 ps and reads 1 in ``ID`` bits 15:8. The base, the 1 GHz
revision and D1 do not carry the change and read 0 there.

What the chip sees
~~~~~~~~~~~~~~~~~~

The pins, the streams, the resets and every register but ``ID`` and
``SESSION_CMD`` behave as before. The differences are in *Bosham-BAS
interface*, section Commands:

- A setup of a session whose valid bit is set is refused. Nothing is
  written, and ``reg_ack`` rises as for a command that ran.
- A teardown clears the named pair's map byte only when that byte holds
  the session torn down, and for session 255 only when the owner register
  names the pair. It always clears the session's valid state.
- ``SESSION_CMD`` reads back the outcome of the last setup or teardown:
  bit 0 is 1 when a setup was refused, and 0 after a teardown, an accepted
  setup or a core reset.
- ``ID`` bits 15:8 carry the revision.

A checked setup takes a few more core cycles than before. A PPDU that has
not started is held off meanwhile, as it is for any command.

The driver must stay correct on every revision. It reads ``ID`` once at
start-up, tears a session down, naming its own (station, TID) pair, before
it reuses the session number or the pair, and on revision 1 reads
``SESSION_CMD`` after each setup. Bit 0 set there means that the session
was still valid and that nothing changed. On 1.x and D1 the same setup
would have taken effect and left the earlier pair's map byte pointing at
the new session. Revision 1 does not catch a teardown that names the wrong
pair: the session becomes invalid, but its pair's byte still points at it,
and a later setup of that number on another pair is accepted.

All layers change
~~~~~~~~~~~~~~~~~

The 1.x layout holds no spare cells, so revision 1 changes every layer up
to M7: 231 cells are added, 81 removed and 2 resized, and 524 nets are
routed again (run 16). A metal-only change would have needed spare cells,
and spare flops on the clock tree and the scan chains, placed before the
850 MHz revision was routed. Revision 1 therefore needs a full mask set,
not only metal masks. The outline, the pins, the macros, the clock tree's
cells and the supply wiring on M1 to M9 are the 850 MHz revision's.

Hand-off views
~~~~~~~~~~~~~~

``make handoff-feco`` builds the views of revision 1 in
``build/feco/handoff/``, in the format of the other revisions, from
``build/feco/final/bosham_bas.odb``, with the check results in
``build/feco/handoff_work/``. Its timing views, netlist and parasitics are
its own. Its abstract is the 850 MHz revision's: ``make handoff-feco-lef``
compares the two pin by pin and shape by shape, and found no difference
(``PASS no differences``, run 16, on the views of the final build),
so the chip's floorplan and routing need no change.

The mean ``core_clk`` arrival moves by less than half a picosecond against
the 850 MHz revision, so the MAC neighbours stay matched (run 16):

.. list-table:: Mean ``core_clk`` arrival of revision 1, ps
   :header-rows: 1

   * - Registers
     - SS
     - TT
     - FF
   * - all
     - 204.7 (+0.4)
     - 151.7 (+0.3)
     - 122.8 (+0.2)
   * - the 1,364 port registers
     - 200.3 (+0.4)
     - 148.6 (+0.2)
     - 120.4 (+0.2)

Scan chains
~~~~~~~~~~~

Revision 1 has the 16 chains of 1.x with 11,201 flops, six more than 1.x.
The six new registers of the setup check joined three chains, and every
other chain holds the same flops in the same order as 1.x's. First and
last flops and the inversion of every chain are unchanged. Test patterns
must still be generated again, since the logic changed too.
``make handoff-feco-chains`` writes the chain file and a table against the
850 MHz revision:

.. list-table::
   :header-rows: 1

   * - Chain
     - Length in 1.x
     - Length in revision 1
     - New flops (position from ``scan_in``, counted from 1)
   * - 9
     - 724
     - 726
     - ``u_cmd.check_busy`` (152), ``u_cmd.check_req[0]`` (590)
   * - 10
     - 741
     - 743
     - ``u_cmd.check_req[2]`` (199), ``u_cmd.check_req[3]`` (205)
   * - 11
     - 748
     - 750
     - ``u_cmd.check_req[1]`` (158), ``u_cmd.refused`` (540)

These are the chains of run 16's final build, traced from its routed
netlist by ``make feco-checks``.

Revision 1 of D1
----------------

Release 3.1 makes the change of revision 1 of the 850 MHz revision on D1
(*Bosham-BAS specification*, section Release 3.1). It is made by an ECO on
D1's signed-off routed layout, runs at 1176.5 ps and reads 1 in ``ID``
bits 15:8. A chip that takes D1 for its grid uses revision 1 of D1 in its
place, with the same floorplan, abstract and landing.

What the chip sees
~~~~~~~~~~~~~~~~~~

Revision 1 of D1 behaves exactly as revision 1 of the 850 MHz revision
(section Revision 1 of the 850 MHz revision, What the chip sees). Its
patches and reference netlist are release 3.0's. The driver rules stay the
same: read ``ID`` once at start-up, tear a session down before its number
or its pair is reused, and on a revision that reads 1 in ``ID`` bits 15:8
read ``SESSION_CMD`` after each setup. The field names the function, so
both revisions 1 read 1 there. The base, the 850 MHz revision, the 1 GHz
revision and D1 as released still read 0.

Grid, landing and clock
~~~~~~~~~~~~~~~~~~~~~~~

The ECO keeps D1's supply wiring on every layer, and the chip lands on
revision 1 of D1 as on D1, every 43.2 um at the rows of section Power. Its
sign-off holds each rail to 1.25% at those points and drops 1.1134% on VDD
and 1.0859% on VSS (run 18), against D1's 1.1133% and 1.0857% (run 14).
The chip's grid and package keep their own 1.25%.

The clock tree's cells are D1's, and the six new registers hang on
existing leaf nets. The MAC neighbours therefore stay matched to 1.x's
figures. ``make feco-checks DERIVATIVE=d1`` holds the mean ``core_clk``
arrival within 5 ps of the 1.x base at every corner, over every register
and over the 1,364 port registers, and reports the shift from D1 beside it:

.. list-table:: Mean ``core_clk`` arrival of revision 1 of D1, ps (run 18)
   :header-rows: 1

   * - Corner
     - Every register
     - Against 1.x
     - From D1
     - Port registers
     - Against 1.x
     - From D1
   * - SS
     - 205.2
     - +0.9
     - +0.3
     - 200.9
     - +1.0
     - +0.4
   * - TT
     - 152.8
     - +1.4
     - +0.2
     - 149.9
     - +1.5
     - +0.2
   * - FF
     - 124.5
     - +1.9
     - +0.1
     - 122.4
     - +2.2
     - +0.2

All layers change
~~~~~~~~~~~~~~~~~

D1 holds no spare cells either, so revision 1 of D1 changes every layer up
to M7: 225 cells are added, 81 removed, 5 resized and 2 moved, and 523
nets are routed again (run 18). It needs a full mask set. The outline, the
pins, the macros, the clock tree's cells and the supply wiring on M1 to M9
are D1's.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` builds the views of revision 1 of D1 with the others
(``make handoff-d1-feco`` for this revision alone), in the format of the
other revisions, from ``build/feco_d1/final/bosham_bas.odb`` into
``build/feco_d1/handoff/``, with the check results in
``build/feco_d1/handoff_work/``. The folder holds the GDS, the abstract,
the Liberty views at SS, TT and FF, the netlist, the parasitics, the
constraints per mode and corner, and the scan chain file. Its timing views,
netlist and parasitics are its own. Its abstract is D1's:
``make handoff-d1-feco-lef`` compares the two and found no difference
(``PASS no differences``, run 18).

Drop at twice the pitch and at 1 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO moves D1's drop by less than 0.002% in every case that section
Derivative D1 gives, each run on revision 1 of D1's layout with outputs of
its own. The 1 GHz workload's power is 62.94 mW, and at the landing pitch
VDD stays just over the block's 1.25%, as in D1. In percent of 0.7 V,
VDD / VSS:

.. list-table::
   :header-rows: 1

   * - Workload
     - Landed every
     - Revision 1 of D1 (run 18)
     - D1 (run 14)
   * - 850 MHz (sign-off)
     - 43.2 um
     - 1.1134% / 1.0859%
     - 1.1133% / 1.0857%
   * - 1 GHz
     - 43.2 um
     - 1.2556% / 1.2316%
     - 1.2557% / 1.2317%
   * - 850 MHz
     - 86.4 um
     - 1.5393% / 2.4846%
     - 1.539% / 2.484%
   * - 1 GHz
     - 86.4 um
     - 1.7414% / 2.7684%
     - 1.742% / 2.769%

Scan chains
~~~~~~~~~~~

Revision 1 of D1 has D1's 16 chains with six more flops. The new registers
joined chains 8 to 11, those nearest where they were placed among D1's
cells, and every chain keeps D1's order. The other 12 chains are D1's
unchanged. Chain 9 takes the same two flops at the same positions as in
revision 1 of the 850 MHz revision, but chains 8, 10 and 11 differ, so that
revision's test patterns do not apply, and patterns must be generated for
this netlist.
``make handoff-d1-feco-chains`` writes the chain file and a table against
D1:

.. list-table::
   :header-rows: 1

   * - Chain
     - Length in D1
     - Length in revision 1 of D1
     - New flops (position from ``scan_in``, counted from 1)
   * - 8
     - 735
     - 736
     - ``u_cmd.check_req[2]`` (404)
   * - 9
     - 724
     - 726
     - ``u_cmd.check_busy`` (152), ``u_cmd.check_req[0]`` (590)
   * - 10
     - 741
     - 742
     - ``u_cmd.check_req[3]`` (204)
   * - 11
     - 748
     - 750
     - ``u_cmd.check_req[1]`` (168), ``u_cmd.refused`` (540)

Release 3.2
-----------

Release 3.2 mends every released layout (*Bosham-BAS specification*,
section Release 3.2). Each mended layout takes the place of its start with
the same floorplan, pins, abstract, grid, landing and clock tree, so the
chip's floorplan and the matching of its MAC neighbours stay as they are.

What the chip sees
~~~~~~~~~~~~~~~~~~

The lanes read the A-MPDU delimiter of IEEE Std 802.11-2020 (*Bosham-BAS
interface*, section A-MPDU subframe). The receive front end must send the
delimiters as it receives them from the air. ``ID`` bits 15:8 read 2 on
the base, the 850 MHz and 1 GHz revisions and D1, and 3 on the two
revisions that check a setup; what each revision does is in the revision
table of *Bosham-BAS interface*, section Registers. A driver reads ``ID``
once at start-up, and where bit 0 of the revision is set it reads
``SESSION_CMD`` after each setup (*Bosham-BAS interface*, section
Commands).

Timing
~~~~~~

The mode files now derate the SRAMs' setup and hold checks by 10%, as
they derate the SRAMs' delays, and every hand-off view and stand-alone
constraint file is written from them. Each layout was repaired and signed
off under the derated checks (run 21). The block's ports keep their
budgets.

Abstract, grid and clock
~~~~~~~~~~~~~~~~~~~~~~~~

The change adds, removes and resizes cells in the lanes and the register
port and routes their nets again on M1 to M7 (434 to 507 changed cells of
about 56,500, run 20). It needs a full mask set. The outline, pins,
macros, clock tree's cells and supply wiring on every layer are the
start's, and so is each abstract (``PASS no differences`` against the
start's abstract for all six). The mean ``core_clk`` arrival of every
mended layout is within 0.1 ps of its start's at SS, TT and FF, over every
register and over the port registers (run 20), so the figures of sections
Clocks and Derivative D1 hold.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` builds the views of the six mended layouts with the
others (``make handoff-mend``, or ``make handoff-mend-base`` and so on for
one), each in ``build/mend_START/handoff/`` with its check results in
``build/mend_START/handoff_work/``: GDS, abstract, Liberty at SS, TT and
FF, netlist, parasitics and the constraints per mode and corner.
``make handoff-lef-MBASE`` and its five siblings compare each abstract with
its start's. The scan chains are the start's, since no register is added
or removed, and each layout's own checks shift every chain.
