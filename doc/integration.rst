Bosham-BAS integration notes
============================

Bosham-BAS is delivered as one hard macro per radio, four per chip. This page
lists what the chip integrator needs beyond the interface description.

Hand-off views
--------------

``make handoff`` builds the views from the finished layout database
(``build/bosham_bas/final/bosham_bas.odb``) into ``build/bosham_bas/handoff/``.
It takes that database as it stands and never reruns a layout stage. Only a
missing database is built first.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``bosham_bas.gds``
     - copy of the final GDS
   * - Abstract
     - ``bosham_bas.lef``
     - signal pins on M4 and M5, supply straps on M9, every layer blocked over the die
   * - Timing, one file per corner
     - ``bosham_bas_ss.lib``, ``bosham_bas_tt.lib``, ``bosham_bas_ff.lib``
     - functional mode at 820 MHz, with extracted wires
   * - Netlist
     - ``bosham_bas.v``
     - routed netlist without taps and fillers
   * - Parasitics
     - ``bosham_bas.spef``
     - one extraction with the platform's rules, which serves every corner
   * - Constraints
     - ``bosham_bas_func.sdc``, ``bosham_bas_scan_shift.sdc``
     - copies of the two mode constraints

The timing views are written from the functional constraints, one corner per
session, because with several corners loaded every view would get the slow
corner's clock-to-output and hide hold misses at the chip level. The
driving-cell line is left out of those constraints, so that the port driver
is not counted into every arc and then again by the chip. The cells take
their SS, TT or FF library with the corner. The SRAMs have a typical view
only, which the constraints derate by 10% at every corner.

``scan_en`` has no timing arc in any view. Both mode constraints hold it by
case analysis, so the chip must treat it as a static test pin.

The mode constraints source the sign-off tool's ``/opt/signoff/sdc.tcl`` for
the port budgets (``at_mean_arrival``), and need it wherever they are read.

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

The rule ends by checking the views, and writes the result to
``build/bosham_bas/handoff_work/check.txt``. Every port of the netlist must
have a LEF pin on its edge, each Liberty view must read back with every port
and with arcs on every port but ``scan_en``, and the TT and FF views must
give a smaller clock-to-output than the SS view on every output.

Clocks and resets
-----------------

``core_clk`` must be balanced with the receive and transmit MAC blocks that
drive the lanes and take the block-ack stream. The block's insertion delay is
at most 350 ps at the slow corner, and the port registers sit within 30 ps of
the mean arrival. ``reg_clk`` is asynchronous to ``core_clk``; the only
crossing is inside the block, through two-flop synchronizers.

Both resets must be synchronized to their clocks outside the block.
``core_rst_n`` must also reset the receive front end, the user-list source and
the transmit framer, because it is the ARESETn of the three streams. The
register host must be reset with ``reg_rst_n``.

Port budgets
------------

The outside logic may use the shares of the core period that the
specification gives (lanes 45.05%, user list 39.95%, block-ack stream
50.15%, the rest 50%); the block meets its part from the mean clock arrival
at its port registers. The register port has 2.0 ns of its 5 ns period on
each side.

Power
-----

Supply pins are on M9. The block's own static IR drop is held under 2.5% of
the supply, so the chip's grid must keep its share of the drop above the
block's pins within the chip's total budget.

Scan
----

There are 16 chains, 15 on ``core_clk`` and chain 15 on ``reg_clk``. The chain
outputs invert (SDFH flops have only a QN output). In scan shift both clock
ports take the 100 MHz shift clock and ``scan_en`` is high.
