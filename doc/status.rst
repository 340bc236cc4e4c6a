Bosham-BAS status and open items
================================

This page holds what the README leaves out: where each revision comes
from, how the timing ECOs were made, the open items in full, and how run
time and memory are measured. The run records in ``runs/`` hold the
figures behind every sentence here.

The three revisions
-------------------

.. list-table::
   :header-rows: 1

   * - Revision
     - Core period
     - How it is made
     - Netlist SHA-256
     - Sign-off configuration
   * - Base, 820 MHz
     - 1219.5 ps
     - ``make finish``: the RTL frozen at ``0c4022d`` through the flow of
       ``3da93ec`` to GDS (run 06)
     - ``9642c912cf6aedf3b0e44a604ea4b0e027a0ef3c614d767976b2fdc9fc840f12``
     - ``signoff/bosham_bas.toml``
   * - ECO, 850 MHz
     - 1176.5 ps
     - ``make eco``: the timing ECO on the base (run 07); it changed no cell
     - the base's, byte for byte
     - ``signoff/bosham_bas_eco.toml``
   * - ECO, 1 GHz
     - 1000 ps
     - ``make eco-1ghz``: the timing ECO on the base (run 08); 907 changed
       instances
     - ``f52c28e15f75446b15590d8b86141db5069f2d4dac86c39ecdb81cc3b4c665dd``
     - ``signoff/bosham_bas_1ghz.toml``

Derivative D1 is a fourth layout and a hard macro of its own, not a
revision of the statement of work:

.. list-table::
   :header-rows: 1

   * - Layout
     - Core period
     - How it is made
     - Netlist SHA-256
     - Sign-off configuration
   * - Derivative D1
     - 1176.5 ps
     - ``make finish DERIVATIVE=d1``: the base's netlist, placement and
       clock tree on a new grid, with the trunk's second buffer in SLVT,
       routed and closed at 850 MHz (runs 12 and 14)
     - ``0ab9d9389ff40c772bf9363086056c08b153b7106689409854ff66323112d140``
       (release 2.0: ``5fb7615b1e45b3b4...``)
     - ``signoff/bosham_bas_d1.toml``

Release 3.0 adds revision 1 of the 850 MHz revision, made by a functional
ECO on that revision's routed layout. It is a stepping of the 850 MHz
revision, with the same outline, pins and period, and it reads 1 in ``ID``
bits 15:8:

.. list-table::
   :header-rows: 1

   * - Revision
     - Core period
     - How it is made
     - Netlist SHA-256
     - Sign-off configuration
   * - ECO, 850 MHz, revision 1
     - 1176.5 ps
     - ``make feco``: the patches of ``eco/feco`` on a copy of the frozen
       RTL, synthesized into a reference netlist, and the logic difference
       applied to the 850 MHz revision's routed database by the stages of
       ``f31bca8`` (run 16); 314 changed instances
     - ``d40fb9bd3d44d3214922e2425866c8599011e6733a7c909fd7cb27cbea1b0b6f``
       (reference netlist ``b0de3bef6a2cb8eb...``)
     - ``signoff/bosham_bas_feco.toml``

The ECO stage of commit ``4623305`` built both ECO databases. A clean
checkout of ``c809bf8`` rebuilds the three netlists and DEFs byte for byte,
and since that commit the GDS too, which is now written without dates
(run 09). A clean checkout of ``c0872f7`` gives the same files (run 11). The ``[frozen]`` start of
both ECO configurations is the base's routed database before fill: the
ECO fills the rows again, and sign-off refuses a start that equals the
final layout.

The timing ECOs
---------------

The timing ECO (``flow/eco.tcl``) times the frozen base on its extracted
wires at the new period, setup at SS and hold at FF, and repairs only what
fails, round by round, with at most 3% of the standard cells changed. The
round tables, with the flow's own figures, are in the run records.

- 850 MHz (run 07): the base already meets 1176.5 ps (+89.5 ps in the
  flow), so the one round changed no cell, and the two revisions share one
  layout. They differ only in the period that their views and constraints
  carry.
- 1 GHz (run 08): 287 endpoints failed in round 0 (setup -87.0 ps, TNS
  -9,705.7 ps). Before the repair, the stage sorts them by unit
  (``flow/path_census.tcl``): the lanes' FCS XOR trees (155), the
  counters' 32-bit ripple carry chains (107) and the SRAM read into each
  bank's read-modify-write (21) make up nearly all of them. One setup round
  closed them with Vt swaps and resizing (counters 570 changes, lanes 289)
  and cost hold 2.5 ps, which left hold met, so the hold round never ran.
  Sign-off reads the layout 6.5 ps better on setup than the flow
  (+13.6 ps against +7.1 ps); the round's 10 ps setup margin was set for
  that difference.

Open items
----------

- **Revision 1's changed points come from random words.** The comparison
  of the 850 MHz layout with the reference netlist simulates both on
  random words, with each register bus at 0 to 15 in half of them. The
  first build, on uniform words, missed nine registers (the setup check's
  six and two state bits, and ``reg_rdata[8]`` of ``ID``), which sign-off's
  equivalence check then found (run 16). The edit rests on the formal
  points check (start and final differ at exactly the 657 listed points)
  and on the equivalence of the final netlist with the reference, not on
  the words. The idle values assume that the assembler's ``wait_valid``
  follows the banks' ``rd_valid``, which holds in the released block, and
  only help pair the nets.
- **Revision 1 relies on the teardown naming the right pair.** A teardown
  that names another pair clears the session's valid state but leaves its
  own pair's byte pointing at it. That pair's frames then carry an entry
  built from the cleared window row, and a later setup of the same number
  on another pair is accepted, so stale acknowledgements can return. A
  teardown of session 255 naming the owner's pair clears that pair's byte
  even when it holds another session, as specified. Both were found while
  the tests were written, and both are left to software (*Bosham-BAS
  interface*, section Commands).
- **Bench patches of release 3.0.** The unit-bench patches go beyond the
  ``ID`` and ``SESSION_CMD`` values: the command engine's bench answers
  the new check ports with a responder and gains monitors, and the map's
  bench follows the teardown rule. Each patch gives its reasons at its
  head. The released race cases of the ``commands`` run now tear session 5
  down first, so that the racing setup is accepted and stays a command
  that changes the frame (*Bosham-BAS design review*, row F2).
- **Release 3.0 is not yet released.** Revision 1's hand-off views of its
  final build and the release run over the five configurations remain
  (run 17).
- **D1 at the 1 GHz workload.** D1 has no 1 GHz revision, but its grid
  drops 1.2557% on VDD and 1.2317% on VSS at the landing at that
  workload's power, just over the 1.25% on VDD (run 14). Two grids that cut M8 back from the
  clock trunk (to bring D1's arrival back at its cause) raised that figure
  and were not taken.
- **D1's drop estimate.** ``make ir-estimate`` reads well under sign-off on
  D1's grid. Most of the gap is where the SRAM current enters the grid and
  the resistance of M8 and M9, but about 1.2 mV on VDD is untraced, and the
  error varies from grid to grid, so two choices of run 12 could have been
  ranked the other way (run 14).

- **SRAM views are estimates.** Timing through the SRAMs rests on their
  typical-only views derated by 10%. At 1 GHz the worst setup path is the
  SRAM read of bank 1, with 13.6 ps to spare. For power, sign-off adds the
  specified figures (17.4 mW for the ten) to what the placeholder views
  charge, 2.34 mW a macro at 820 MHz and 2.83 mW at 1 GHz whatever its
  size, so the SRAMs count 40.9, 41.7 and 45.7 mW in the three revisions
  and every IR figure is an upper bound on the SRAM side (run 10).
- **IR drop at the chip's landing.** Sign-off feeds the supply over the
  whole length of the M9 pins. The chip must land on them every 43.2 um
  (*Bosham-BAS integration notes*, section Power), and there the drop is
  2.20% / 2.10% in the base, 2.26% / 2.16% at 850 MHz and 2.54% / 2.43% at
  1 GHz (VDD / VSS, run 10). The 1 GHz revision is 0.04% over the 2.5% on
  VDD before the chip's own grid, and leaves the chip 0.07% on VSS. The
  worst point is on the M4 supply pins of bank 1's 64x28 window SRAM:
  about a third of the drop lies along those pins, and the rest in the M5
  to M8 straps from the landings. The grid is frozen, so no layout changes
  for it. At twice the landing pitch every revision is over (2.94% to
  3.76%). Derivative D1 picks the SRAM pins up at more points and adds M5
  to M8 over and beside the SRAMs, and drops 1.11% / 1.09%
  at the landing at 850 MHz (run 14).
- **One mutant survives**: a part-select bounds compare in a lane's TID
  compare that is true for every input. The tool's proof timed out on it,
  so it counts as a survivor; the bars pass in all three configurations
  (run 09).
- **Hold buffers.** Hold repair still adds 2,440 buffers (2,480 in D1,
  the extra 40 from its repair at 850 MHz on the routed wires, run 14). Shift hops take
  422 of them since the chains follow the clock tree (run 06). Most of the
  rest serve the lane and user-list inputs, whose capture registers sit
  behind their unit's clock gate, about 24 ps after the mean arrival that
  the port budgets count from, and the SRAM inputs, whose views ask 50 ps
  of hold.
- **Margins at the limit.** The ten-lane latency run reaches exactly 64
  cycles (``tests/run_lanes10.sh``), and the assembler sustains exactly the
  read rate that 12-byte entries need.
- **Scan enable.** ``scan_en`` has no arc in the Liberty views, because
  both mode constraints hold it constant; *Bosham-BAS integration notes*
  says what the chip must hold it to.
- **DRC and LVS coverage.** DRC ran on the windows that the tool chooses
  for a die of this size, and the SRAMs are black boxes in DRC and LVS.
- **Uncovered lines.** ``rtl/bas_lane_rx.sv`` marks an MPDU as cut when a
  beat inside it has bytes missing; the bench never sends such a beat,
  since the interface allows a short beat only with ``tlast`` (run 05).

Closed in release 1.1: the 1 GHz revision's bench, coverage, mutant and
gate-level items, which the testbench locked at release 1.0 failed at
1.0 ns on its watchdog (run 08), now run on the corrected testbench and
pass (run 09).

Release 1.2 (``c0872f7``) changes documents and the IR analysis only. It
corrects the basis of the IR figures (the SRAM power and the feed), gives
the landing that the chip must provide, and lists the 1 GHz overrun above
(run 10). Its layouts and its 39 hand-off files are release 1.1's byte for
byte, and its release run passed for all three revisions (run 11).

Release 2.0 (``52f3d28``) adds derivative D1 (run 12). Its release run
signed off the four configurations from a clean checkout, with the 1.x
layouts and hand-off files byte for byte those of release 1.2 and D1's
those of run 12, and every project check passed but D1's clock arrival
(run 13).

Release 3.0 is commit ``21b1abe``: the five configurations SIGNOFF PASS with
``--release`` from a clean checkout, the 1.x and D1 layouts and hand-off
files unchanged from release 2.1 (run 17). Run 16 made revision 1 of the 850 MHz
revision by a functional ECO on its routed layout (231 cells added, 81
removed, 2 resized), proved its points and its equivalence with the
patched RTL's reference netlist, and left the clock arrival within
0.4 ps. Its sign-off with ``--record`` gave SIGNOFF PASS (29 checks,
+94.9 ps of setup, +11.5 ps of hold).

Release 2.1 (``0481d84``) matches D1's clock arrival to 1.x's with the SLVT
flavour of the trunk's second clock buffer, and splits D1's drop by layer
(run 14). Its release run signed off the four configurations from a clean
checkout with every project check passing, the 1.x layouts and hand-off
files byte for byte those of release 1.2 and D1's those of run 14
(run 15).

Run time and memory
-------------------

Run time and memory are measured with GNU time around ``make``, on this
project's 15-core, 47 GB machine; they vary from machine to machine and
with the other load on it. The maximum resident set is that of the largest
single process. Figures:

- ``make signoff SIGNOFF_FLAGS=--release`` of the three revisions and D1
  from a clean checkout of ``0481d84`` (run 15): 1 h 46 min 43 s, largest
  process 10.4 GB, used memory at most 34.5 GB with two drop runs of D1
  beside it for its first 35 minutes. The rebuild took about 9 minutes,
  and ``make handoff`` afterwards 7 min 32 s.
- ``make signoff SIGNOFF_FLAGS=--release`` of the three revisions and D1
  from a clean checkout of ``52f3d28`` (run 13): 1 h 47 min 02 s, largest
  process 10.6 GB, used memory at most 36.7 GB, nothing else beside it. The
  rebuild of the four layouts took about 8 minutes, and ``make handoff``
  afterwards 7 min 07 s.
- ``make signoff SIGNOFF_FLAGS=--release`` of the three revisions from a
  clean checkout of ``c0872f7`` (run 11): 1 h 54 min 50 s, largest process
  10.1 GB, used memory at most 34.2 GB. Two rebuilds of the layouts and
  hand-off views in other clones ran beside it for 32 of those minutes.
- ``make signoff SIGNOFF_FLAGS=--release`` of the three revisions from a
  clean checkout of ``c809bf8`` (run 09): 1 h 30 min 31 s, largest process
  10.1 GB, used memory at most 32.8 GB in 10-second samples. The rebuild
  of the three layouts took about 5 minutes, and the three sign-off runs,
  two side by side, most of the rest. CI ran beside it for 9 minutes.
- The same run at ``71e4cea``, three sign-off runs side by side (run 08):
  56 min 16 s, largest process 9.3 GB. Three side by side later ran the
  machine out of memory (run 09), so ``make signoff`` now runs two.
- Release 1.0, two revisions, from a clean checkout of ``d874041``:
  35 min 46 s, largest process 11.7 GB.
- The sign-off of revision 1 alone with ``--record`` (run 16): 25 min 47 s
  under GNU time, on a build made beforehand. The sign-off of the first
  build took 21 min 39 s before it failed.
- ``.ci/run`` on a clean clone of ``bb17c6a``: 9 min 37 s, 16 of 16 steps.
- ``.ci/run`` on a clean clone of ``0481d84``: 9 min 00 s, 16 of 16 steps.
- ``.ci/run`` on a clean clone of ``b940995``: 9 min 34 s, 16 of 16 steps.
- ``.ci/run`` on a clean clone of ``690dda7``: 12 min 13 s, 16 of 16 steps,
  beside a sign-off run and two drop runs.
- ``.ci/run`` on a clean clone of ``047569c``: 10 min 38 s, 15 of 15 steps.
- ``.ci/run`` on a clean clone of ``c809bf8``: 9 min 19 s (run 09).

The README picture
------------------

``make image-readme`` draws ``doc/images/routed_block.png`` from the
signed-off routed DEF of run 06: standard cells coloured by unit, the ten
SRAMs outlined, and the port pins as ticks on the die edge, drawn far
larger than they are. Wires are not drawn. The lanes form the west band
next to their pins, the map copies and the four banks' SRAMs stand in rows
along the north and south edges with the bank logic in the channels
between them, the counters and crossbar fill the middle, and the assembler
lies in the east next to the user-list and block-ack pins.

``make image-feco`` draws ``doc/images/feco_changes.png`` from revision 1's
final DEF and the cell lists of ``make feco-eco-check``: every standard
cell as a grey density, the ten SRAMs, and the cells that the functional
ECO added (coloured by unit), resized and removed (at their start places)
as marks far larger than the cells (run 16).
