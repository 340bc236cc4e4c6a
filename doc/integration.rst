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
This page gives what the chip integrator needs beyond *Bosham-BAS
interface*.

Hand-off views
--------------

``make handoff`` builds the views of the three revisions (``make handoff-base``,
``make handoff-eco`` and ``make handoff-1ghz`` build one). Each revision is named by its database,
and its GDS and netlist are taken from beside it:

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

A database is taken as it stands and never rebuilt. Only a missing one is
built, by ``make finish``, ``make eco`` or ``make eco-1ghz``, and a database named elsewhere
through the variables is never built. Each folder holds:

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
only, which the constraints derate by 10% at every corner. A view carries no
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

Either reset can be asserted alone. The receive front end, the user-list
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

Supply pins are on M9. The chip's grid adds its own static drop to the
block's, at the block's pins, and the statement of work allows 2.5% of the
supply on each rail for the sum, so the chip's grid has what the block
leaves:

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's drop (run 06)
     - Left for the chip's grid
   * - VDD
     - 1.95% (13.7 mV)
     - 0.55%
   * - VSS
     - 1.87% (13.1 mV)
     - 0.63%

The block's figures hold with the SRAMs at their specified power (3.0 mW per
64x256, 0.6 mW per 64x28 and 1.5 mW per 256x64), and the worst point is at
the 64x28 SRAM of bank 1. At 850 MHz the same layout draws more current,
and its drop is 2.00% on VDD and 1.92% on VSS (run 07), which leaves the
chip's grid 0.50% and 0.58%. The 1 GHz revision draws 63.0 mW on the
workload run (45.7 mW of it the SRAMs), and its drop is 2.26% on VDD and
2.17% on VSS, again worst at the 64x28 SRAM of bank 1 (run 08). That leaves
the chip's grid only 0.24% and 0.33%:

.. list-table::
   :header-rows: 1

   * - Revision
     - Power (workload run)
     - Block's drop, VDD / VSS
     - Left for the chip's grid, VDD / VSS
   * - base, 820 MHz (run 06)
     - 55.3 mW
     - 1.95% / 1.87%
     - 0.55% / 0.63%
   * - 850 MHz (run 07)
     - 56.6 mW
     - 2.00% / 1.92%
     - 0.50% / 0.58%
   * - 1 GHz (run 08)
     - 63.0 mW
     - 2.26% / 2.17%
     - 0.24% / 0.33%
