Timing ECO at 850 MHz on the signed-off base
============================================

The timing ECO (``make eco``, ``flow/eco.tcl``) ran on a copy of the
signed-off base, the finished database of run 04 that run 05 signed off at
820 MHz. It timed that database at 1176.5 ps on extracted wires, setup at
the slow corner and hold at the fast one, found both met, and changed no
cell::

    Round 0 at 1176.5 ps: setup WNS 81.7 TNS 0.0, hold WNS 5.3 TNS 0.0
    Round 1: setup and hold are met at 1176.5 ps, so no cell is changed
    Changed instances: 0 of 60055 standard cells (0.00%), limit 1801

.. list-table::
   :header-rows: 1

   * - Round
     - Repair
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
     - Changed cells
   * - 0
     - none (base)
     - +81.7
     - 0.0
     - +5.3
     - 0.0
     - 0
   * - 1
     - none, timing met
     - +81.7
     - 0.0
     - +5.3
     - 0.0
     - 0

The stage still went through fill and the write steps, and its DEF and
netlist are byte for byte those of the base. ``make eco-check`` passed every
rule (core_clk insertion 248.9 ps at SS, SLVT share 0.19%, the ten macros
and 786 clock-tree cells in place, no changed instance), and
``make equivalence-eco`` proved the netlist equal to the base netlist,
register by register with scan included.

Sign-off's lock, design and slack checks passed on it with
``signoff/bosham_bas_eco.toml``: setup +90.4 ps and hold +8.1 ps at
850 MHz, the figures of run 04. The flow reads hold 2.8 ps lower than
sign-off at the same end. The frozen check could not run, because the ECO's
DEF equals the start DEF and sign-off refuses to compare a layout with
itself. With the base's routed DEF before fill as the start it passed all
seven items, with no changed cell.

Repair at a tighter period
--------------------------

To see the rounds change something, ``make eco-demo`` ran the same stage at
1000 ps, where the base misses setup by 94.8 ps at 259 ends. One round of
setup repair closed it, with 562 cells resized (423 of them to SLVT) and 10
buffers that the setup repair added to keep hold where its faster cells cut
into it. Legalization moved 15 of the resized cells by a few sites, the
router rerouted 1,366 nets to no marker, and hold was not repaired because
it never failed.

.. list-table::
   :header-rows: 1

   * - Round
     - Repair
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Added
     - Resized
     - Moved
     - Changed
   * - 0
     - none (base)
     - -94.8
     - -7,652.5
     - +5.3
     - 0
     - 0
     - 0
     - 0
   * - 1
     - setup
     - +3.6
     - 0.0
     - +5.3
     - 10
     - 556
     - 15
     - 581

The demo database passed ``make eco-check`` (0.97% changed, SLVT 0.97%)
and ``make equivalence-eco``. Sign-off's frozen check on it counted the same
581 changes (``eco_changed_share`` 0.0097) and passed ports, pins, pin
order, outline, clock tree and logic, but failed placement on the 15 moved
cells. At 950 ps one round closed a miss of 144.8 ps with 1,315 changes
(2.19%), and the same run with the change limit set to 1% stopped with
"the ECO changed 1315 instances, over the limit of 600" and wrote no
database.

Not checked
-----------

Hold repair and a second round never ran, since the base meets hold at
every period. DRC and LVS of the ECO's GDS, and a whole sign-off with the
ECO configuration, were not run. The stage ran on the copy of the base, not
on a base rebuilt by ``make finish``.
