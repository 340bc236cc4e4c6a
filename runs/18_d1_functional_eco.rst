Run 18: revision 1 of derivative D1
====================================

This run made revision 1 of D1 for release 3.1: release 3.0's functional
change (a setup of a valid session is refused, the teardown is guarded, the
outcome reads back in ``SESSION_CMD``, ``ID`` bits 15:8 read 1) carried onto
D1's signed-off routed layout (*Bosham-BAS specification*, section Release
3.1). The patches, the patched RTL and bench and the reference netlist are
release 3.0's, unchanged. The layout was made with the stage scripts of ``10e239d``
in one build folder beside every other layout, and signed off with
``--record`` under ``signoff/bosham_bas_d1_feco.toml`` (output in
``build/signoff/bosham_bas_d1_feco``). The release run of 3.1, over all six
configurations, is run 19.

One start for every rule
------------------------

The functional ECO's stages were written for the 850 MHz revision, and its
start was named in four places. We gave them one start setting
(``FECO_START`` in ``flow/feco.mk``): with ``DERIVATIVE=d1`` it is D1's
finished database, DEF and netlist in ``build/bosham_bas_d1/final``, with
the parasitics that D1's hold stage extracted from the same wires. The
patch stage, the comparison that finds the edit, the project's checks and
the change count all take their files from it, and each of them first runs
``scripts/check_feco_start.py``. That check refuses a start whose folder
stamp names the other layout or another stage, or lacks one of its files.
``make feco-start-check-bad`` gives the 850 MHz start to the D1 rules::

    FAIL start of derivative d1: build/feco_start_bad/eco/final/inputs.sha256 names no derivative

Revision 1 of D1 builds into ``build/feco_d1`` (edit, patch, global-route
trial, route, repair, final, checks, hand-off views). Only the patched
source copy and the reference synthesis in ``build/feco`` are shared, and
both are read as they are. The stage stamps carry ``derivative d1``, and
the stages read D1's settings overlay.

Two shared stage scripts changed. D1's SRAM straps use the technology
LEF's fixed vias, which the frozen-facts procedure could not name
(``invalid command name "NULL"`` in the first patch run), and the route
stage now reports the touched nets at global route. Both are inputs of
revision 1 of the 850 MHz revision, which was therefore built again in the
same folder: its netlist, DEF and GDS kept run 16's SHA-256
(``d40fb9bd...``, ``b9663ef6...``, ``939a8c6d...``), and its checks
passed. D1 as released was rebuilt with run 14's netlist, DEF and GDS
(``0ab9d938...``, ``905f903d...``, ``3cbbb01f...``).

The edit
--------

D1's netlist differs from the 850 MHz revision's in its 2,480 hold
buffers and its SLVT trunk buffer (its chains keep the 1.x order), so ``make feco-diff
DERIVATIVE=d1`` compared D1's start with the reference netlist afresh. The
trial, before any layout::

    [ 36.2 s] 657 changed points, 6 new registers
    [ 39.2 s] 210 cells to add, 115 pins to move
    [ 39.7 s] 81 cells to remove
    [ 42.4 s] the patched start equals the reference at all 12771 points on new words

That is 291 changes before any repair, against the budget of 565 (1% of
D1's 56,523 standard cells, taps and fillers aside). The points found on
random words equal ``eco/feco/points.txt``, and the formal sweep of
``make feco-checks DERIVATIVE=d1`` decides it on the final netlist: 657
points differ, none is undecided, and the list is release 3.0's.

Layout
------

The patch placed the 210 new cells with every start cell locked, at most
2.98 um from their targets (0.50 um on average), and rewired 121 start
pins. No start cell moved. The six registers took existing ``core_clk``
leaf nets below their RTL's clock gate and joined the nearest chains of
D1's own order:

.. list-table::
   :header-rows: 1

   * - Chain
     - D1
     - Revision 1 of D1
     - New flops (position from ``scan_in``)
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

The 850 MHz revision's ECO put ``check_req[2]`` and ``check_req[3]`` both
on chain 10; here ``check_req[2]`` lands nearer a flop of chain 8.

D1's grid is denser from M5 to M7 inside the SRAM footprints, and the new
cells sit beside the command engine, map copy A's pins and the bank
channels, so ``make feco-route-global DERIVATIVE=d1`` routed the 523
touched nets globally and stopped there. The router refuses a global route
with overflow, and this one had none. 87 of the nets span an SRAM or the
5 um beside it:

.. list-table:: Global route of the touched nets (um)
   :header-rows: 1

   * - Nets
     - Count
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Total
   * - all touched
     - 523
     - 1414.2
     - 4527.5
     - 3312.3
     - 2398.0
     - 2441.9
     - 2443.6
     - 16537.4
   * - over or beside an SRAM
     - 87
     - 229.7
     - 1439.2
     - 640.7
     - 878.4
     - 472.5
     - 854.4
     - 4515.0

Detailed routing then ended with no router marker and no wiring fault.

Repair
------

Rounds on extracted wires at 1176.5 ps, setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - Round
     - Repair
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
     - Added
     - Removed
     - Resized
     - Moved
     - Changed
   * - 0
     - patch
     - +88.7 / 0.0
     - -15.5 / -39.5
     - 210
     - 81
     - 0
     - 0
     - 291
   * - 1
     - electrical and hold
     - +88.7 / 0.0
     - +11.9 / 0.0
     - 225
     - 81
     - 5
     - 2
     - 313

Round 0 left 65 pins over their slew or load limit, and round 1 cleared
them with the hold repair, touching 44 nets. The whole change is 313 of
56,523 cells (0.55%), of which the command engine took 118, the map 79,
the top level 62, the banks 39, the assembler 12, the register port 2 and
a lane 1 (a moved cell).

.. figure:: ../doc/images/feco_d1_changes.png

   Revision 1 of D1 with the cells that its ECO added (by unit), resized
   and removed, over the final DEF (``make image-feco DERIVATIVE=d1``).

Sign-off
--------

::

    PASS  frozen       8 of 8 items passed, 193 s
            note: clock_tree: frozen.except allows 6 changes
    PASS  ir           2 of 2 items passed, 595 s
            note: static, with ideal supplies: VDD at the 105 points of power.sources; VSS at the 96 points of power.sources
    PASS  mutants      2 of 2 items passed, 812 s
    PASS  rtl          7 of 7 items passed, 821 s
    SIGNOFF PASS bosham_bas_d1_feco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The rtl check compared the final netlist with the patched sources, equiv
with the reference netlist (11,201 registers, 116 outputs and 1,358 macro
inputs proved), and frozen with D1's routed DEF (no change to ports, pins,
pin order, outline, clock tree, M8 or M9, the six registers excepted). As
in every revision, two counter bits rest on 20,000 random cycles in the rtl
check. The run took 15 minutes at 8 jobs.

.. list-table:: Revision 1 of D1 against D1 (run 14)
   :header-rows: 1

   * - Figure
     - D1 (run 14)
     - Revision 1 of D1
   * - Setup slack, SS
     - +96.8 ps
     - +95.6 ps
   * - Hold slack, FF
     - +10.3 ps
     - +10.3 ps
   * - Port-register skew, SS
     - 12.5 ps
     - 12.3 ps
   * - Insertion delay, latest at SS
     - 250.9 ps
     - 251.3 ps
   * - SLVT share
     - 0.29%
     - 0.29% (164 of 56,667)
   * - Drop at the landing, VDD / VSS (limit 1.25%)
     - 1.1133% / 1.0857%
     - 1.1134% / 1.0859%
   * - Power
     - 56.60 mW
     - 56.63 mW
   * - Cell area
     - 8,703.3 um2
     - 8,720.6 um2
   * - Wire length
     - 417,310 um
     - 424,636 um
   * - Changed share (goal 1%)
     - not applicable
     - 0.554%
   * - Lines / branches covered
     - 99.80% / 99.76%
     - 99.80% / 99.76%
   * - Mutants, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20

Project checks
--------------

``make feco-checks DERIVATIVE=d1`` passed every check against D1's start:
the 657 points, D1's supply wires on M1 to M7 (104,193 shapes equal), the
10 macros in place, the 786 clock-tree cells unchanged, insertion 251.3 ps,
SLVT 0.29%, scan shift through all 16 chains of the final netlist, and the
final netlist equivalent to the reference. The supply-wire check first
refused D1's start, because D1's SRAM straps use fixed vias of the
technology LEF that no DEF defines. It now reads them from the LEF, and a
via that neither defines is a bad case.

The clock arrival is judged against the 1.x base's own logs, with the
shift from D1's start beside it (mean over every register / over the 1,364
port registers, ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Revision 1 of D1
     - Against 1.x (limit 5)
     - Against D1's start
   * - SS
     - 205.2 / 200.9
     - +0.9 / +1.0
     - +0.3 / +0.4
   * - TT
     - 152.8 / 149.9
     - +1.4 / +1.5
     - +0.2 / +0.2
   * - FF
     - 124.5 / 122.4
     - +1.9 / +2.2
     - +0.1 / +0.2

Its bad case sets a start 3 ps late and a final 5.5 ps late at every
corner. The final passes against the start and fails against the base.

Drop at twice the pitch and at the 1 GHz workload
-------------------------------------------------

These ran on revision 1 of D1's folder into folders of their own
(``make ir-landing-d1-feco`` and ``make signoff-d1-feco-1ghz-ir``), so
run 14's outputs stay as they were. The 1 GHz workload needs the patched
design description at 1.0 ns (``design_feco_1ghz.json``).

.. list-table:: Static drop, VDD / VSS
   :header-rows: 1

   * - Feed and workload
     - D1 (run 14)
     - Revision 1 of D1
   * - landing every 43.2 um, 850 MHz
     - 1.1133% / 1.0857%
     - 1.1134% / 1.0859%
   * - landing every 43.2 um, 1 GHz
     - 1.2557% / 1.2317%
     - 1.2556% / 1.2316%
   * - landing every 86.4 um, 850 MHz
     - 1.539% / 2.484%
     - 1.5393% / 2.4846%
   * - landing every 86.4 um, 1 GHz
     - 1.742% / 2.769%
     - 1.7414% / 2.7684%

At the 1 GHz workload VDD stays over 1.25%, as it is for D1; neither has a
1 GHz revision.

Hand-off views
--------------

``make handoff`` builds revision 1 of D1's views in
``build/feco_d1/handoff`` beside the others, and the hand-off checks
passed. ``make handoff-d1-feco-lef`` compared its abstract with D1's::

    PASS no differences

The chain file is issued again, with the table above.

Final files of this build: netlist ``5a219c1e31361776...``, DEF
``859201e42d2b657b...``, GDS ``5e5cb300e6190bab...``.

What was not done
-----------------

The global-route trial judges overflow and the nets' lengths by layer, not
the capacity left in each channel. The start check tells the two starts
apart by their stamps, not by their content, and it does not tell the
850 MHz revision's ECO stage from the 1 GHz revision's, which share a
script. The points and equivalence bad cases of revision 1 of D1 run on the
small netlists shared with revision 1 of the 850 MHz revision.
