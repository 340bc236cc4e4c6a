Bosham-BAS status and open items
================================

This page holds what the README leaves out: where each revision comes
from, how the timing ECOs were made, the open items in full, the releases,
how run time and memory are measured, the make targets and the pictures.
The run records in ``runs/`` hold the figures behind every sentence here.

The three revisions
-------------------

Release 3.2 carries standard delimiters and the SRAM check derate into
every layout of this section by a functional ECO, and the sign-off
configurations named here now sign off those mended layouts, revisions 2
and 3 (section Release 3.2). The layouts below are their starts, built from
the constraints as at netlist freeze.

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

A setup of a session that is still valid used to rewrite the session while
the map byte of its earlier (station, TID) pair still pointed at it, so the
frame acknowledged MPDUs of the new pair that never arrived. Revision 1
refuses such a setup, clears a map byte at a teardown only when it holds
the session torn down, reads the outcome back in ``SESSION_CMD`` and
carries revision 1 in ``ID`` bits 15:8. The 1.x layout holds no spare
cells, so the change uses every layer. It added 231 cells, removed 81 and
resized 2 (0.56% of 56,482, limit 1%) and routed 524 nets again, with the
outline, pins, macros, clock-tree cells and supply wiring unchanged. The
final netlist is equivalent to the patched RTL's reference netlist, it
differs from the 850 MHz revision at exactly the 657 listed points, and the
mean clock arrival moved by 0.4 ps at most. Its sign-off with ``--record``
gave SIGNOFF PASS (29 checks) with +94.9 ps of setup and +11.5 ps of hold
(run 16). The base, the 1 GHz revision and D1 do not carry the change, and
the frozen RTL stays as it is (the patches are in ``eco/feco``).

Release 3.1 adds revision 1 of D1, the same functional change made by the
same stages on D1's routed layout, with D1's outline, pins, grid, landing
and period, and 1 in ``ID`` bits 15:8:

.. list-table::
   :header-rows: 1

   * - Revision
     - Core period
     - How it is made
     - Netlist SHA-256
     - Sign-off configuration
   * - D1, 850 MHz, revision 1
     - 1176.5 ps
     - ``make feco DERIVATIVE=d1``: the edit found afresh between D1's
       finished database and release 3.0's reference netlist, applied by
       the stages of ``10e239d`` (run 18); 313 changed instances
     - ``5a219c1e31361776b592c04c97eb0148bf4113774a0aa63e39488ed3a9ea38db``
       (reference netlist ``b0de3bef6a2cb8eb...``)
     - ``signoff/bosham_bas_d1_feco.toml``

Revision 1 of D1 added 225 cells, removed 81, resized 5 and moved 2 (0.55%
of D1's 56,523, limit 1%) and routed 523 nets again, with no overflow at
global route. Its changed points are release 3.0's 657, proved by the
equivalence checker, and its final netlist is equivalent to the reference.
D1's supply wires, macros and clock-tree cells are unchanged, the six new
registers joined chains 8 to 11 of D1's order, and the mean clock arrival
stays within 2.2 ps of 1.x (0.4 ps from D1). Its sign-off with
``--record`` gave SIGNOFF PASS (29 checks) with +95.6 ps of setup,
+10.3 ps of hold and 1.11% / 1.09% of drop at the landing (run 18). The
functional ECO's rules take their start from one setting and refuse a
start of the other layout, and each revision builds in its own folder
(``build/feco``, ``build/feco_d1``).

The ECO stage of commit ``4623305`` built both ECO databases. A clean
checkout of ``c809bf8`` rebuilds the three netlists and DEFs byte for byte,
and since that commit the GDS too, which is now written without dates
(run 09). A clean checkout of ``c0872f7`` gives the same files (run 11).
D1 is built by the flow of ``0481d84`` (runs 14 and 15). The ``[frozen]`` start of
both ECO configurations is the base's routed database before fill: the
ECO fills the rows again, and sign-off refuses a start that equals the
final layout.

Release 3.2
-----------

Release 3.2 carries standard delimiters and the SRAM check derate into every
released layout by a functional ECO of its routed layout (*Bosham-BAS
specification*, section Release 3.2). The mended base, 850 MHz and 1 GHz
revisions and D1 are revision 2 (``ID`` bits 15:8 read 2), and the mended
revisions 1 are revision 3 (``ID`` reads 3). Each keeps its start's outline,
pins, period, grid, landing and clock tree, and its configuration keeps its
name:

.. list-table::
   :header-rows: 1

   * - Layout
     - Core period
     - Start
     - Changed instances
     - Netlist SHA-256
     - Sign-off configuration
   * - Base, revision 2
     - 1219.5 ps
     - the base
     - 451 of 56,482
     - ``2783ff82404327e87afbe7c400b01af611d026104dee664632506026228fb630``
     - ``signoff/bosham_bas.toml``
   * - ECO, 850 MHz, revision 2
     - 1176.5 ps
     - the 850 MHz revision
     - 451 of 56,482
     - the base's revision 2, byte for byte
     - ``signoff/bosham_bas_eco.toml``
   * - ECO, 1 GHz, revision 2
     - 1000 ps
     - the 1 GHz revision
     - 507 of 56,484
     - ``7f7541d4f7d6cf8aeea81d9562e9d3ff85cc0f1ffea9ba89287ca4410896813c``
     - ``signoff/bosham_bas_1ghz.toml``
   * - ECO, 850 MHz, revision 3
     - 1176.5 ps
     - revision 1 of the 850 MHz revision
     - 434 of 56,632
     - ``f38f6b49e9e69b509b9e521c3f1c90472cf48a837b7638aa34bba9aeef8094b2``
     - ``signoff/bosham_bas_feco.toml``
   * - D1, revision 2
     - 1176.5 ps
     - D1
     - 451 of 56,523
     - ``d19013798fedd9ecf6b16ecbe27e41ca9a554abece5a561059ed04bdb753db69``
     - ``signoff/bosham_bas_d1.toml``
   * - D1, revision 3
     - 1176.5 ps
     - revision 1 of D1
     - 434 of 56,667
     - ``bfce909a943b0a98fd4c29abe668b3874c62e316caf3d000400d6418d7565e2a``
     - ``signoff/bosham_bas_d1_feco.toml``

``make mend`` builds all six from their starts with the stages of
``f4384ae`` (run 20). The reference netlists are ``d5548a6c...``
(revision 2) and ``1cd39157...`` (revision 3). The edit adds 217 cells and
moves 569 pins on every layout, and removes 234 cells on the 1.x layouts
and D1 and 217 on the revisions 1. Only the 1 GHz revision needed a repair
round, which resized 56 cells to meet setup under the derated SRAM checks.
Each final netlist is equivalent to its reference netlist and differs from
its start at exactly the 369 points of ``eco/mend/points.txt``, the supply
wiring, macros and clock-tree cells are the start's, and the mean clock
arrival is within 0.1 ps of the start's at every corner. Nothing of the earlier ECOs became
unused: each start is still built by its own rules, now from
``constraints/freeze``.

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

- **Revision 1's changed points come from random words.** The comparison of
  the 850 MHz layout with the reference netlist simulates both on random
  words, with each register bus at 0 to 15 in half of them. The first build,
  on uniform words, missed nine registers (the setup check's six and two state
  bits, and ``reg_rdata[8]`` of ``ID``), which sign-off's equivalence check
  then found (run 16). The edit rests on the formal points check (start and
  final differ at exactly the 657 listed points) and on the equivalence of the
  final netlist with the reference, not on the words. The idle values assume
  that the assembler's ``wait_valid`` follows the banks' ``rd_valid``, which
  holds in the released block, and only help pair the nets.

- **Release 3.2's edit rests on the permuted bits.** The comparison finds the
  edit as the start's own logic reading the delimiter's register bits in
  another order (``eco/mend/permute.txt``). The delimiter check is met too
  seldom on random words to show its change, so its eight points are named and
  rewired by their structure. The edit rests on the formal points check (369
  points on every layout) and on the equivalence of each final netlist with
  its reference netlist, not on the words (run 20).

- **Not repeated on release 3.2's layouts.** The drop at the chip's landing
  every 43.2 um on the 1.x layouts (run 10), the drops of D1 and its revision
  1 at twice the pitch and at the 1 GHz workload (runs 14 and 18), the 1 GHz
  census and the drop estimate were not run again on the mended layouts.
  Sign-off's own drop analysis ran on each (run 21).

- **Revisions 1 and 3 rely on the teardown naming the right pair.** A teardown
  that names another pair clears the session's valid state but leaves its own
  pair's byte pointing at it. That pair's frames then carry an entry built
  from the cleared window row, and a later setup of the same number on another
  pair is accepted, so stale acknowledgements can return. A teardown of
  session 255 naming the owner's pair clears that pair's byte even when it
  holds another session, as specified. Both were found while the tests were
  written, and both are left to software (*Bosham-BAS interface*, section
  Commands).

- **The functional ECO's start check.** The functional ECO's rules tell the
  starts apart by the stage stamp beside them (the derivative's name, the
  stage script and, for release 3.2's starts, the stage's settings file), not
  by their content. Revision 1's rules name no settings file, so they would
  take the 1 GHz revision's ECO folder as an 850 MHz start, since both come
  from one script. The global-route trial of the touched nets reports overflow
  and their length by layer, not the capacity left in each channel (run 18).

- **Bench patches of release 3.0.** The unit-bench patches go beyond the
  ``ID`` and ``SESSION_CMD`` values: the command engine's bench answers the
  new check ports with a responder and gains monitors, and the map's bench
  follows the teardown rule. Each patch gives its reasons at its head. The
  released race cases of the ``commands`` run now tear session 5 down first,
  so that the racing setup is accepted and stays a command that changes the
  frame (*Bosham-BAS design review*, row F2).

- **D1 at the 1 GHz workload.** D1 has no 1 GHz revision, but its grid drops
  1.2557% on VDD and 1.2317% on VSS at the landing at that workload's power,
  just over the 1.25% on VDD (run 14). Revision 1 of D1 drops 1.2556% /
  1.2316% there (run 18). Revisions 2 and 3 of D1 were not analysed at that
  workload. Two grids that cut M8 back from the clock trunk (to bring D1's
  arrival back at its cause) raised that figure and were not taken.

- **D1's drop estimate.** ``make ir-estimate`` reads well under sign-off on
  D1's grid. Most of the gap is where the SRAM current enters the grid and the
  resistance of M8 and M9, but about 1.2 mV on VDD is untraced, and the error
  varies from grid to grid, so two choices of run 12 could have been ranked
  the other way (run 14).

- **SRAM views are estimates.** Timing through the SRAMs rests on their
  typical-only views derated by 10%. At 1 GHz the worst setup path is the SRAM
  read of bank 1, with 13.6 ps to spare. For power, sign-off adds the
  specified figures (17.4 mW for the ten) to what the placeholder views
  charge, 2.34 mW a macro at 820 MHz and 2.83 mW at 1 GHz whatever its size,
  so the SRAMs count 40.9, 41.7 and 45.7 mW in the three revisions and every
  IR figure is an upper bound on the SRAM side (run 10).

- **IR drop at the chip's landing.** Sign-off feeds the supply over the whole
  length of the M9 pins. The chip must land on them every 43.2 um (*Bosham-BAS
  integration notes*, section Power), and there the drop is 2.20% / 2.10% in
  the base, 2.26% / 2.16% at 850 MHz and 2.54% / 2.43% at 1 GHz (VDD / VSS,
  run 10, on the layouts of release 1.1, which release 3.2's change in 451 to
  507 cells). The 1 GHz revision is 0.04% over the 2.5% on VDD before the
  chip's own grid, and leaves the chip 0.07% on VSS. The base leaves the chip
  0.30% / 0.40% and the 850 MHz revision 0.24% / 0.34%. The worst point is on
  the M4 supply pins of bank 1's 64x28 window SRAM: about a third of the drop
  lies along those pins, and the rest in the M5 to M8 straps from the
  landings. The grid is frozen, so no layout changes for it. At twice the
  landing pitch every revision is over (2.94% to 3.76%). Derivative D1 picks
  the SRAM pins up at more points and adds M5 to M8 over and beside the SRAMs,
  and drops 1.11% / 1.09% at the landing at 850 MHz (run 14).

- **Release 1.0's run record.** The run-time list below gives release 1.0's
  release run as 35 min 46 s from a clean checkout of ``d874041``, while the
  releases table names ``c3d5cf3`` as release 1.0 and the message of commit
  ``d874041``, which records that release, gives 1 h 12 min. The run's own log
  is not in the repository, so the two are not reconciled here (``d874041``
  changes only the README after ``c3d5cf3``).

- **One mutant survives**: a part-select bounds compare in a lane's TID
  compare that is true for every input. The tool's proof timed out on it, so
  it counts as a survivor; the bars pass in all three configurations (run 09).

- **Hold buffers.** Hold repair still adds 2,440 buffers (2,480 in D1, the
  extra 40 from its repair at 850 MHz on the routed wires, run 14). Shift hops
  take 422 of them since the chains follow the clock tree (run 06). Most of
  the rest serve the lane and user-list inputs, whose capture registers sit
  behind their unit's clock gate, about 24 ps after the mean arrival that the
  port budgets count from, and the SRAM inputs, whose hold check is 55 ps
  after the 10% derate.

- **Margins at the limit.** The ten-lane latency run reaches exactly 64 cycles
  (``tests/run_lanes10.sh``), and the assembler sustains exactly the read rate
  that 12-byte entries need.

- **Scan enable.** ``scan_en`` has no arc in the Liberty views, because both
  mode constraints hold it constant; *Bosham-BAS integration notes* says what
  the chip must hold it to.

- **DRC and LVS coverage.** DRC ran on the windows that the tool chooses for a
  die of this size, and the SRAMs are black boxes in DRC and LVS.

- **Uncovered lines.** ``rtl/bas_lane_rx.sv`` marks an MPDU as cut when a beat
  inside it has bytes missing; the bench never sends such a beat, since the
  interface allows a short beat only with ``tlast`` (run 05).

Releases
--------

Releases are marked by commit, and the repository carries no tags. Every
release run up to 3.1 was ``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout of the release commit.

.. list-table::
   :header-rows: 1
   :widths: 8 12 45 35

   * - Release
     - Commit
     - Content
     - Release run
   * - 1.0
     - ``c3d5cf3``
     - The base and the 850 MHz revision, with GDS, abstract, Liberty per
       corner, netlist, parasitics and stand-alone SDCs per mode and corner
       (``make handoff``).
     - Both SIGNOFF PASS with ``--release``.
   * - 1.1
     - ``c809bf8``
     - Adds the 1 GHz revision (timing ECO of the same layout, 907 cells
       changed) and its hand-off views beside 1.0's two, on the testbench
       whose watchdog counts from the first PPDU in flight. The 1 GHz
       revision's bench, coverage, mutant and gate-level items, which the
       testbench locked at release 1.0 failed at 1.0 ns on its watchdog
       (run 08), now run on the corrected testbench and pass (run 09). GDS
       now repeats byte for byte.
     - All three SIGNOFF PASS, 1 h 30 min 31 s, largest process 10.1 GB
       (GNU time, run 09).
   * - 1.2
     - ``c0872f7``
     - A documents release, which changes documents and the IR analysis
       only. It corrects the basis of the IR figures (the SRAMs' power as
       the sign-off counts it, and the feed), gives the landing that the
       chip must provide on the M9 pins with the drop there, lists the
       1 GHz overrun (run 10), and adds the analysis behind it
       (``make ir-landing``, ``sram-power``, ``ir-layers``). Its layouts
       and its 39 hand-off files are release 1.1's byte for byte (run 11).
       Later commits change documents only.
     - It changes the ``Makefile``, so the release run was repeated. All
       three SIGNOFF PASS, 1 h 54 min 50 s beside other runs, largest
       process 10.1 GB (run 11).
   * - 2.0
     - ``52f3d28``
     - Adds derivative D1 (run 12), a separate hard macro for a later chip
       or stepping with the same outline, pins and landing and a stronger
       grid below M9, signed off at 850 MHz with 1.25% per rail at the
       landing, and its hand-off views and scan chains (``make handoff``).
     - The four configurations SIGNOFF PASS, 1 h 47 min 02 s, largest
       process 10.6 GB, with the 1.x layouts and hand-off files byte for
       byte those of release 1.2 and D1's those of run 12 (run 13). Every
       project check passed but D1's clock arrival, which stayed open.
   * - 2.1
     - ``0481d84``
     - D1's trunk buffer in SLVT, a tree sizing stage in the flow, the
       clock arrival check by two means against the 1.x base's own logs,
       D1's landing at twice the pitch at the 1 GHz workload, the drop
       rebuild fixed for D1's SRAM grid, and D1's drop split by layer
       (run 14). Later commits change documents only.
     - The four configurations SIGNOFF PASS, the base with 29 checks and
       the 850 MHz revision, the 1 GHz revision and D1 with 30 each, lock
       and record included, 1 h 46 min 43 s, largest process 10.4 GB.
       Every project check passed, so ``make`` ended with exit 0. The 1.x
       layouts and their 39 hand-off files are release 1.2's byte for
       byte, and D1's layout is run 14's (run 15).
   * - 3.0
     - ``21b1abe``
     - Adds revision 1 of the 850 MHz revision, a functional ECO of its
       routed layout that refuses a setup of a valid session, guards the
       teardown, reads the outcome back in ``SESSION_CMD`` and carries the
       revision in ``ID`` (run 16), with its hand-off views. Later commits
       change documents, the tools table and the ``ir-landing`` rule's exit
       status, which ``make signoff`` does not use.
     - The five configurations SIGNOFF PASS, 2 h 19 min 32 s, largest
       process 10.8 GB, every project check passing, with the 1.x and D1
       layouts and hand-off files byte for byte those of release 2.1
       (run 17). Revision 1's hand-off views of its final build were
       made in the same run.

   * - 3.1
     - ``4dbbf78``
     - Adds revision 1 of D1, release 3.0's functional change on D1's
       routed layout (run 18), with its hand-off views, and one start
       setting with folders of their own for the functional ECO's rules.
       Later commits change documents and run records only.
     - The six configurations SIGNOFF PASS, 1 h 20 min 54 s, largest
       process 11.0 GiB, every project check passing. The five earlier
       layouts and their hand-off files equal a rebuild of release 3.0
       (83 of 83 files), revision 1 of D1's layout is run 18's, and both
       revisions 1 keep their files when built in either order (run 19).
   * - 3.2
     - ``f4384ae``
     - Mends all six layouts by functional ECOs (run 20): the lanes read the
       standard A-MPDU delimiter, ``ID`` reads revision 2 or 3, and the
       SRAMs' setup and hold checks are derated by 10%. Adds the mended
       layouts' hand-off views. Later commits change documents, run records,
       the sign-off record, a comment of the comparison, the picture rule's
       file name and ``feco-bench``'s message without ``MEND``.
     - The six configurations SIGNOFF PASS with ``--record`` on a build from
       a clean checkout, every project check passing (run 21). No run with
       ``--release``: sign-off refuses it with ``--record``.

Release 2.1 matches D1's clock arrival to 1.x's. D1's grid adds
capacitance to the clock trunk, which left its mean ``core_clk`` arrival
7.6 / 5.3 / 4.1 ps later than 1.x's at SS / TT / FF in release 2.0. The
trunk's second buffer, which drives every register, is now the SLVT cell of
the same size, and D1 is within 0.6 / 1.2 / 1.8 ps of 1.x over every
register and 0.6 / 1.3 / 2.0 ps over the port registers (run 14), so the
chip's MAC neighbours stay matched to 1.x. The grid is unchanged, because
two grids with less M8 over the trunk raised the drop at the 1 GHz workload
and were not taken. D1's drop is held to 1.25% per rail at the chip's
landing points (1.11% / 1.09%).

Run time and memory
-------------------

Run time and memory are measured with GNU time around ``make``, on this
project's 15-core, 47 GB machine; they vary from machine to machine and
with the other load on it. The maximum resident set is that of the largest
single process. Figures:

- The six configurations' sign-off with ``--record`` on the build of a
  clean checkout of ``f4384ae`` (run 21): 2 h 09 min 22 s, two side by side
  with four jobs each, largest process 11,373,292 KiB, used memory at most
  33,704 MiB. The build and project checks before it (``make signoff``)
  took an hour beside CI and other work, and six runs with five jobs each
  beside those checks ran the machine out of memory (48,063 MiB).
- ``make signoff SIGNOFF_FLAGS=--release`` of the six configurations from
  a clean checkout of ``4dbbf78`` (run 19): 1 h 20 min 54 s, largest
  process 11,575,308 KiB (11.0 GiB), used memory at most 35,226 MiB in
  20-second samples, nothing else beside it. The rebuild of the six
  layouts took about 8 minutes, the three pairs of sign-off runs 25, 23
  and 22 minutes, and ``make handoff`` afterwards 6 min 34 s.
- ``make signoff SIGNOFF_FLAGS=--release`` of the five configurations from
  a clean checkout of ``21b1abe`` (run 17): 2 h 19 min 32 s, largest
  process 10.8 GB, used memory at most 33.9 GB with revision 1's two
  landing runs beside it. The rebuild of the five layouts took about
  12 minutes, and ``make handoff`` afterwards 9 min 19 s.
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
- ``.ci/run`` on a clean clone of ``7cf0f24``, the record of release 3.1:
  7 min 01 s, 25 of 25 steps (run 19).
- ``.ci/run`` on a clean clone of ``21b1abe``: 9 min 40 s, 22 of 22 steps
  (run 17).
- ``.ci/run`` on a clean clone of ``bb17c6a``: 9 min 37 s, 16 of 16 steps.
- ``.ci/run`` on a clean clone of ``0481d84``: 9 min 00 s, 16 of 16 steps.
- ``.ci/run`` on a clean clone of ``b940995``: 9 min 34 s, 16 of 16 steps.
- ``.ci/run`` on a clean clone of ``690dda7``: 12 min 13 s, 16 of 16 steps,
  beside a sign-off run and two drop runs.
- ``.ci/run`` on a clean clone of ``047569c``: 10 min 38 s, 15 of 15 steps.
- ``.ci/run`` on a clean clone of ``c809bf8``: 9 min 19 s (run 09).

Make targets
------------

``make ci`` runs the unit tests, the sign-off tool's lock, design, bench,
mutant and coverage checks, and the bench's bad case (``make bench-bad``,
in which a block whose lanes are never ready must trip the bench's
watchdog). It goes on with synthesis and the layout flow through
placement, equivalence of the placed netlist with the RTL, the early
sign-off on the placed DEF, and the project's own checks (floorplan, scan
shift, four-state reset run, limits), each with its bad case. It also runs
the bad cases of the IR analysis scripts (``make power-tables-bad``,
``make ir-layers-bad``) and of D1's clock-arrival check
(``make clock-arrival-check-bad``), and ends with a pass and fail count.
``.ci/run`` calls it from a clean checkout, and 16 of 16 steps passed on a
clean clone of ``0481d84`` in 9 min 00 s. Release 3.0 adds five steps on
the patched copy (``feco-bench``, ``feco-failing-case``, ``feco-unit``,
``feco-xprop``, ``feco-model-test``) and the bad cases of the functional
ECO's checks (``feco-checks-bad``), so CI ran 22 steps. Release 3.1 adds
the start check's bad case (``feco-start-check-bad``), the bad cases of
revision 1 of D1's checks on D1's own cases (``feco-checks-bad-d1``) and its
bench run (``feco-bench-d1``): 25 of 25 steps passed on a clean clone of
``b2f9f46`` in 6 min 57 s (run 18). Release 3.2 runs ``bench-check`` and
the early sign-off on revision 2's design, replaces the two sign-off bench
steps of revision 1 with those of revision 3 and of revision 3 of D1
(``mend-bench-feco``, ``mend-bench-d1``), and adds the delimiter cases on
the released and mended RTL (``mend-failing-case``) and every unit bench,
the model test, the reset bench and all bench runs of revisions 2 and 3
(``mend-checks-2``, ``mend-checks-3``): 28 of 28 steps passed on a clean
clone of ``f4384ae`` in 18 min 33 s, beside the release run (run 21).

``make signoff`` rebuilds the three revisions, D1 and revision 1 of the
850 MHz revision and of D1 from a clean checkout (the base to GDS, then
both timing ECOs, then D1, then the functional ECO on the 850 MHz layout
and on D1's), carries release 3.2's change into all six (``make mend``),
runs the six configurations' whole sign-off on the mended layouts, two side
by side, and then the project's own checks of each layout. ``make signoff SIGNOFF_FLAGS=--release`` is the release run. Any
layout target builds D1 with ``DERIVATIVE=d1``, in ``build/bosham_bas_d1``
(``make finish DERIVATIVE=d1``, or ``make finish-d1``).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Group
     - Targets
   * - Layout and checks of 1.x
     - ``synth``, ``place``, ``cts``, ``route``, ``hold``, ``finish``,
       ``eco``, ``eco-1ghz``, ``eco-check(-1ghz)``,
       ``equivalence-eco(-1ghz)``, ``scan-sim-eco(-1ghz)``,
       ``limits-check``
   * - Derivative D1
     - ``signoff-run-d1``, ``d1-checks`` (limits, scan shift, floorplan,
       equivalence, clock arrival), ``clock-arrival-check``,
       ``signoff-d1-1ghz-ir``, ``landing-config-d1`` and
       ``ir-landing-d1`` (twice the landing pitch at both workloads),
       ``census-1ghz`` (also for 1.x), ``ir-estimate`` (a grid candidate's
       drop on its placed database), ``clock-nets-d1`` (D1's clock tree
       against the base's, net by net), ``tree`` (the stage that resizes
       D1's trunk buffer), ``handoff-d1`` and ``handoff-d1-chains``, and
       ``image-grid``
   * - Functional ECO (release 3.0)
     - ``feco-src`` (the patched copy), ``feco-synth`` (the reference
       netlist), ``feco-diff`` and ``feco-diff-bad``, ``feco`` (patch,
       route, repair and finish, also ``feco-patch``, ``feco-route``,
       ``feco-repair``, ``feco-final``), ``feco-checks`` and
       ``feco-checks-bad``, ``feco-unit``, ``feco-xprop``,
       ``feco-model-test``, ``feco-bench``, ``feco-failing-case``,
       ``signoff-run-feco``, ``handoff-feco``, ``handoff-feco-chains``,
       ``handoff-feco-lef`` and ``image-feco``
   * - Revision 1 of D1 (release 3.1)
     - Each functional-ECO target with ``DERIVATIVE=d1`` (``feco``,
       ``feco-diff``, ``feco-checks``, ``image-feco``),
       ``feco-route-global`` (the touched nets' global route, judged before
       detailed routing), ``feco-start-check`` and its bad case,
       ``feco-checks-bad-d1``, ``feco-bench-d1``, ``signoff-run-d1-feco``,
       ``handoff-d1-feco``, ``handoff-d1-feco-chains``,
       ``handoff-d1-feco-lef``, ``signoff-d1-feco-1ghz-ir``,
       ``landing-config-d1-feco`` and ``ir-landing-d1-feco``
   * - Release 3.2
     - ``mend`` (the six mended layouts), ``mend-sources``,
       ``mend-layout-START``, each functional-ECO target with ``MEND=START``
       (``feco``, ``feco-diff``, ``feco-checks``, ``feco-bench``,
       ``image-feco``), ``mend-checks``, ``mend-src``,
       ``mend-failing-case``, ``mend-checks-2`` and ``-3``,
       ``mend-bench-feco``, ``mend-bench-d1``, ``handoff-mend`` and
       ``handoff-lef-MBASE`` and its five siblings
   * - Hand-off and documents
     - ``handoff`` (views of every layout, revision 1's included),
       ``handoff-sdc-check``, ``integration-figures``, ``image-readme``,
       ``model`` (the Murphi models, outside CI)
   * - IR analysis of run 10, after ``make signoff``
     - ``landing-configs``, ``ir-landing``, ``sram-power``,
       ``ir-landing-table``, ``ir-layers`` and ``ir-map``

Pictures
--------

``make image-readme`` draws ``doc/images/routed_block.png`` from the
signed-off routed DEF of run 06: standard cells coloured by unit, the ten
SRAMs outlined, and the port pins as ticks on the die edge, drawn far
larger than they are. Wires are not drawn. The lanes form the west band
next to their pins, the map copies and the four banks' SRAMs stand in rows
along the north and south edges with the bank logic in the channels
between them, the counters and crossbar fill the middle, and the assembler
lies in the east next to the user-list and block-ack pins.

.. figure:: images/grid_d1_bank1.png
   :alt: D1's grid over bank 1

   Derivative D1's supply straps from M5 up over bank 1, the north-east
   corner of the block (run 12, ``make image-grid DERIVATIVE=d1``). It
   shows the 2 um M8 rows every 7.2 um across the die, the 1.6 um M9
   pins, and the dense M5 to M7 straps inside the bank's two SRAM
   footprints. D1's drop map at the chip's landing points is
   ``doc/images/ir_drop_d1_landing.png``.

.. figure:: images/feco_changes.png
   :alt: Cells changed by the functional ECO

   The cells that the functional ECO of release 3.0 added (by unit),
   resized and removed, over the 850 MHz revision's routed block (run 16,
   ``make image-feco``). Most lie in the middle band with the command
   engine, beside map copy A's pins and in the bank channels.

.. figure:: images/feco_d1_changes.png
   :alt: Cells changed in revision 1 of D1

   Revision 1 of D1 with the cells that its ECO added (by unit), resized
   and removed (run 18, ``make image-feco DERIVATIVE=d1``).

``make image-feco`` draws ``doc/images/feco_changes.png`` from revision 1's
final DEF and the cell lists of ``make feco-eco-check``: every standard
cell as a grey density, the ten SRAMs, and the cells that the functional
ECO added (coloured by unit), resized and removed (at their start places)
as marks far larger than the cells (run 16).
