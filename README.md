# Bosham-BAS

Bosham-BAS is the receive block-ack scoreboard of one radio of a Wi-Fi 7
access point SoC. It takes the decoded A-MPDUs of an uplink trigger-based
PPDU on eight 32-bit AXI4-Stream lanes, checks every MPDU (delimiter CRC-8,
FCS, transmitter address), records each good one in the 256-bit bitmap of
its block-ack session in one of four scoreboard banks, and streams one
Multi-STA BlockAck frame per PPDU to the transmit framer on a 64-bit
AXI4-Stream port. Software sets up sessions and reads counters through a
register port on its own 200 MHz clock. The block is one flat level in
ASAP7 with ten SRAM macros and about 51,000 standard cells, in three
revisions of one layout: the base at 820 MHz, and the 850 MHz and 1 GHz
revisions made from it by timing ECOs. All three are signed off.
Derivative D1 is a separate hard macro for a later chip or stepping: the
same netlist, outline and pins with a stronger power grid, signed off at
850 MHz with half of the IR budget. Release 3.0 adds revision 1 of the
850 MHz revision, made by a functional ECO on its routed layout: it refuses
a setup of a session that is still valid, guards the teardown, reads the
outcome back in `SESSION_CMD` and carries the revision in `ID`.

![Routed block](doc/images/routed_block.png)

The signed-off routed base (run 06): standard cells coloured by unit, the
ten SRAMs outlined, port pins on the die edge (`make image-readme`;
*Bosham-BAS status and open items* says what is where).

![D1's grid over bank 1](doc/images/grid_d1_bank1.png)

Derivative D1's supply straps from M5 up over bank 1, the north-east corner
of the block (run 12, `make image-grid DERIVATIVE=d1`): the 2 um M8 rows
every 7.2 um across the die, the 1.6 um M9 pins, and the dense M5 to M7
straps inside the bank's two SRAM footprints. Its drop map at the chip's
landing points is `doc/images/ir_drop_d1_landing.png`.

![Cells changed by the functional ECO](doc/images/feco_changes.png)

The cells that the functional ECO of release 3.0 added (by unit), resized
and removed, over the 850 MHz revision's routed block (run 16,
`make image-feco`). Most lie in the middle band with the command engine,
beside map copy A's pins and in the bank channels.

## Targets and results

Each figure names the run that measured it (records in `runs/`). Timing is
at SS with 5% OCV and the 35 ps uncertainty for setup, and at FF for hold.
Slack, skew, IR drop, power, coverage and mutants are sign-off's figures;
insertion delay and SLVT share are the project's own checks on the same
databases.

| Target | Limit | Base, 820 MHz | ECO, 850 MHz | ECO, 850 MHz, revision 1 (3.0) | ECO, 1 GHz | D1, 850 MHz |
|---|---|---|---|---|---|---|
| Setup slack, SS | >= 0 | +139.7 ps (09) | +96.7 ps (09) | +94.9 ps (16) | +13.6 ps (09) | +96.8 ps (14) |
| Hold slack, FF | >= 0 | +11.5 ps (09) | +11.5 ps (09) | +11.5 ps (16) | +9.7 ps (09) | +10.3 ps (14) |
| Insertion delay of `core_clk`, SS | <= 350 ps | 251.1 ps latest (09), 207.6 ps mean (06) | 251.1 ps latest (09), same tree | 251.3 ps latest (16), 204.7 ps mean (16) | 250.9 ps latest (09), 207.5 ps mean (08) | 250.9 ps latest, 204.9 ps mean (14) |
| Mean `core_clk` arrival at the registers, SS / TT / FF | D1 and revision 1 within 5 ps of 1.x | 204.3 / 151.4 / 122.6 ps (06) | same tree | 204.7 / 151.7 / 122.8 ps (16) | 204.3 / 151.4 / 122.6 ps (08) | 204.9 / 152.6 / 124.4 ps (14) |
| The same over the 1,364 port registers | D1 and revision 1 within 5 ps of 1.x | 199.9 / 148.4 / 120.2 ps (14) | same tree | 200.3 / 148.6 / 120.4 ps (16) | | 200.5 / 149.7 / 122.2 ps (14) |
| Port-register skew | <= 30 ps | 12.9 ps (09) | 12.9 ps (09) | 12.8 ps (16) | 12.9 ps (09) | 12.5 ps (14) |
| SLVT share of standard cells | <= 32% | 0.29% (09) | 0.29% (09) | 0.29% (16) | 1.61% (09) | 0.29% (14) |
| Static IR drop, VDD / VSS, fed over the whole M9 pins (sign-off) | <= 2.5% per rail | 1.95% / 1.87% (09) | 2.00% / 1.92% (09) | 2.00% / 1.92% (16) | 2.26% / 2.17% (09) | not run; D1 is signed off at the landing |
| Static IR drop, VDD / VSS, landed every 43.2 um on the M9 pins | <= 2.5% per rail, block and chip together | 2.20% / 2.10% (10) | 2.26% / 2.16% (10) | 2.26% / 2.16% (16) | **2.54%** / 2.43% (10) | 1.11% / 1.09% (14), limit 1.25% for the block alone |
| Outline | 1.25 tall to wide, 52% | 1.249, core 157.356 x 196.56 um, 52.4% at the floorplan (06) | same layout | same outline | same outline | same outline |
| Die area | <= 32,500 um2 | 32,477 um2 (06) | same | same | same | same |
| Synthesized cells | about 51,000, at most 102,000 | 50,779 at `LANES` = 8 (06) | same netlist | 50,850 in the reference netlist, by sign-off's count (16) | same synthesis | same netlist |
| Layers | M1 to M7 signals, M8 and M9 power | as planned (06) | same | same; supply wiring unchanged (16) | same | same (14) |
| Bank update rate | <= 3 cycles | 3.0 (09) | 3.0 (09) | 3.0 (16) | 3.0 (09) | 3.0 (14) |
| Block-ack stream | <= 1 cycle a beat | 1.0 (09) | 1.0 (09) | 1.0 (16) | 1.0 (09) | 1.0 (14) |
| Block-ack latency, no contention | <= 64 cycles | 51 at most at 8 lanes (09); 64 at 10 lanes (`tests/run_lanes10.sh`) | 51 (09) | 51 (16) | 51 (09) | 51 (14) |
| Lines / branches covered | >= 90% | 99.80% / 99.75% (09) | same (09) | 99.80% / 99.76% on the patched RTL (16) | same at 1.0 ns (09) | 99.80% / 99.75% (14) |
| Mutants caught, all / control | >= 85% / 70% | 29 of 30 / 20 of 20 (09) | same (09) | 29 of 30 / 20 of 20 on the patched RTL (16) | same at 1.0 ns (09) | 29 of 30 / 20 of 20 (14) |
| Power on the workload run | | 55.3 mW (09), 40.9 mW of it the SRAMs (10) | 56.6 mW (09), 41.7 mW SRAMs (10) | 56.6 mW (16) | 63.0 mW (09), 45.7 mW SRAMs (10) | 56.6 mW (14) |
| ECO changed instances | <= 3% of 56,482 (timing), 1% (functional) | | 0 (09) | 314, 0.56% (16) | 907, 1.61% (09) | |
| Sign-off | SIGNOFF PASS | PASS (09) | PASS (09) | PASS (16) | PASS (09) | PASS (14) |

SRAM timing rests on typical-only views derated by 10%. Both IR rows count
each SRAM at its specified power plus what its placeholder view charges
(2.3 to 2.8 mW a macro), so they are upper bounds on the SRAM side; the
second feeds the rails only where the chip must land (*Bosham-BAS
integration notes*, section Power). The layouts are those that the committed flow builds:
the base from the RTL frozen at `0c4022d` through the flow of `3da93ec`,
and both ECO revisions by the ECO stage of `4623305`; D1 by the flow of
`0481d84` (runs 14 and 15); revision 1 by the functional ECO stages of
`f31bca8` on the 850 MHz layout (run 16); `c809bf8` rebuilds
their netlists and DEFs byte for byte, and writes the GDS without dates. *Bosham-BAS status and open items* (`doc/status.rst`)
gives their netlists' SHA-256, how the ECOs were made and every open item
in full.

## Status

Release 3.0 (`21b1abe`, run 17) signs off five configurations. Run 16 made revision 1 of the 850 MHz
revision by a functional ECO on its signed-off routed layout. A setup of a
session that is still valid used to rewrite the session while the map byte
of its earlier (station, TID) pair still pointed at it, so the frame
acknowledged MPDUs of the new pair that never arrived. Revision 1 refuses
such a setup, clears a map byte at a teardown only when it holds the
session torn down, reads the outcome back in `SESSION_CMD` and carries
revision 1 in `ID` bits 15:8. The 1.x layout holds no spare cells, so the
change uses every layer: 231 cells added, 81 removed and 2 resized (0.56%
of 56,482, limit 1%) and 524 nets routed again, with the outline, pins,
macros, clock-tree cells and supply wiring unchanged. The final netlist is
equivalent to the patched RTL's reference netlist, it differs from the
850 MHz revision at exactly the 657 listed points, and the mean clock
arrival moved by 0.4 ps at most. Its sign-off with `--record` gave SIGNOFF
PASS (29 checks) with +94.9 ps of setup and +11.5 ps of hold. The base, the 1 GHz
revision and D1 do not carry the change, and the frozen RTL stays as it is
(the patches are in `eco/feco`).

Release 2.1 (`0481d84`) matches D1's clock arrival to 1.x's and splits D1's
drop by layer. D1's grid adds capacitance to the clock trunk, which left
its mean `core_clk` arrival 7.6 / 5.3 / 4.1 ps later than 1.x's at SS / TT /
FF in 2.0. The trunk's second buffer, which drives every register, is now
the SLVT cell of the same size, and D1 is within 0.6 / 1.2 / 1.8 ps of 1.x
over every register and 0.6 / 1.3 / 2.0 ps over the port registers
(run 14), so the chip's MAC neighbours stay matched to 1.x. The grid is
unchanged: two grids with less M8 over the trunk raised the drop at the
1 GHz workload and were not taken. From a clean checkout of `0481d84`,
`make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS for the base (29
checks), the 850 MHz revision (30), the 1 GHz revision (30) and D1 (30),
lock and record included, and every project check passed, so it ended
with exit 0 (run 15). The 1.x layouts and their 39 hand-off files are
release 1.2's byte for byte, and D1's layout is run 14's. D1's drop is
held to 1.25% per rail at the chip's landing points (1.11% / 1.09%).

Open (in full in `doc/status.rst`):

- Revision 1's changed points are found on random words, with the register
  buses biased to small values; the first build missed nine registers,
  which sign-off's equivalence check then found. The formal points check
  and the equivalence check stand behind the edit (run 16).
- Revision 1 still relies on a teardown naming the session's own pair: a
  teardown naming another pair leaves the right pair's byte pointing at an
  invalid session, and a later setup of that number elsewhere is accepted,
  so stale acknowledgements can return. A teardown of 255 naming the
  owner's pair clears that pair's byte even when it holds another session.
- The release run of 3.0 over the five configurations, and revision 1's
  hand-off views of its final build, are still to be made.
- D1 at the 1 GHz workload's power drops 1.2557% on VDD at the landing,
  just over the 1.25%; D1 has no 1 GHz revision (run 14).
- The flow's drop estimate reads under sign-off on D1's grid, by a ratio
  that varies from grid to grid; about 1.2 mV of the gap on VDD is
  untraced (run 14).
- At the chip's landing on the M9 pins (every 43.2 um), the 1 GHz revision
  drops 2.54% on VDD, over the 2.5% before the chip's own grid, and leaves
  the chip 0.07% on VSS; the base leaves 0.30% / 0.40% and the 850 MHz
  revision 0.24% / 0.34%. Sign-off's own figure feeds the whole pins and
  counts none of this (run 10).
- SRAM timing and power are estimates: at 1 GHz setup has 13.6 ps over the
  views, and the SRAMs count 40.9 to 45.7 mW in the IR figures against the
  specified 17.4 mW, because the placeholder views charge every clock edge.
- One mutant survives (a part-select bounds compare whose proof timed out).
- Hold repair adds 2,440 buffers (2,480 in D1).
- The ten-lane latency is exactly 64 cycles.
- DRC ran on the windows that the tool chooses; the SRAMs are black boxes
  in DRC and LVS.

## Releases

Releases are marked by commit; the repository carries no tags.

- **1.0, commit `c3d5cf3`**: the base and the 850 MHz revision, with GDS,
  abstract, Liberty per corner, netlist, parasitics and stand-alone SDCs per
  mode and corner (`make handoff`); both SIGNOFF PASS with `--release`.
- **1.1, commit `c809bf8`**: adds the 1 GHz revision (timing ECO of
  the same layout, 907 cells changed) and its hand-off views beside 1.0's
  two, on the testbench whose watchdog counts from the first PPDU in
  flight; GDS now repeats byte for byte. All three SIGNOFF PASS with
  `--release` from a clean checkout of that commit: 1 h 30 min 31 s,
  largest process 10.1 GB (GNU time; run 09).
- **1.2, commit `c0872f7`**: a documents release. Its layouts and its 39
  hand-off files are release 1.1's byte for byte (run 11). It states the
  basis of the IR figures (the SRAMs' power as the sign-off counts it, and
  the feed), gives the landing that the chip must provide on the M9 pins
  with the drop there (run 10), and adds the analysis behind it (`make
  ir-landing`, `sram-power`, `ir-layers`). It changes the `Makefile`, so the
  release run was repeated: all three SIGNOFF PASS with `--release` from a
  clean checkout of that commit, 1 h 54 min 50 s beside other runs, largest
  process 10.1 GB (run 11). Later commits change documents only. Open: the
  items under Status.
- **2.0, commit `52f3d28`**: adds derivative D1, a separate hard macro
  for a later chip or stepping with the same outline, pins and landing and
  a stronger grid below M9, signed off at 850 MHz with 1.25% per rail at
  the landing, and its hand-off views and scan chains (`make handoff`). The
  four configurations SIGNOFF PASS with `--release` from a clean checkout
  of that commit, 1 h 47 min 02 s, largest process 10.6 GB, with the 1.x
  layouts and hand-off files byte for byte those of release 1.2 (run 13).
  D1's clock arrival was open.
- **2.1, commit `0481d84`**: D1's trunk buffer in SLVT, a tree sizing stage
  in the flow, the clock arrival check by two means against the 1.x base's
  own logs, D1's landing at twice the pitch at the 1 GHz workload, and the
  drop rebuild fixed for D1's SRAM grid (run 14). The four configurations
  SIGNOFF PASS with `--release` from a clean checkout of that commit,
  1 h 46 min 43 s, largest process 10.4 GB, every project check passing,
  with the 1.x layouts and hand-off files byte for byte those of release
  1.2 (run 15). Later
  commits change documents only. Open: the items under Status.
- **3.0, commit `21b1abe`**: adds revision 1 of the 850 MHz revision, a
  functional ECO of its routed layout that refuses a setup of a valid
  session, guards the teardown, reads the outcome back in `SESSION_CMD`
  and carries the revision in `ID` (run 16), with its hand-off views. The
  five configurations SIGNOFF PASS with `--release` from a clean checkout
  of that commit, 2 h 19 min 32 s, largest process 10.8 GB, every project
  check passing, with the 1.x and D1 layouts and hand-off files byte for
  byte those of release 2.1 (run 17). Later commits change documents, the
  tools table and the `ir-landing` rule's exit status, which `make signoff`
  does not use.

## Building and testing

The test command is

    make ci

It runs the unit tests, the sign-off tool's lock, design, bench, mutant and
coverage checks, the bench's bad case (`make bench-bad`: a block whose
lanes are never ready must trip the bench's watchdog), synthesis and the
layout flow through placement, equivalence of the placed netlist with the
RTL, the early sign-off on the placed DEF, and the project's own checks
(floorplan, scan shift, four-state reset run, limits), each with its bad
case, the bad cases of the IR analysis scripts (`make power-tables-bad`,
`make ir-layers-bad`) and of D1's clock-arrival check
(`make clock-arrival-check-bad`), and ends with a pass and fail count. `.ci/run` calls it from a clean
checkout: 16 of 16 steps passed on a clean clone of `0481d84` in 9 min 00 s.
Release 3.0 adds five steps on the patched copy (`feco-bench`,
`feco-failing-case`, `feco-unit`, `feco-xprop`, `feco-model-test`) and the
bad cases of the functional ECO's checks (`feco-checks-bad`), so CI now
runs 22 steps.

`make signoff` rebuilds the three revisions, D1 and revision 1 from a clean
checkout (the base to GDS, then both timing ECOs, then D1, then the
functional ECO on the 850 MHz layout), runs the five configurations' whole
sign-off, two side by side, and then the project's own checks of each
layout. `make signoff SIGNOFF_FLAGS=--release` is the
release run. Any layout target builds D1 with `DERIVATIVE=d1`, in
`build/bosham_bas_d1` (`make finish DERIVATIVE=d1`, or `make finish-d1`).

Targets of D1: `signoff-run-d1`, `d1-checks` (limits, scan shift,
floorplan, equivalence, clock arrival), `clock-arrival-check`,
`signoff-d1-1ghz-ir`, `landing-config-d1` and `ir-landing-d1` (twice the
landing pitch at both workloads), `census-1ghz` (also for 1.x),
`ir-estimate` (a grid candidate's drop on its placed database),
`clock-nets-d1` (D1's clock tree against the base's, net by net), `tree`
(the stage that resizes D1's trunk buffer), `handoff-d1` and
`handoff-d1-chains`, and `image-grid`.

Targets of the functional ECO (release 3.0): `feco-src` (the patched copy),
`feco-synth` (the reference netlist), `feco-diff` and `feco-diff-bad`,
`feco` (patch, route, repair and finish; also `feco-patch`, `feco-route`,
`feco-repair`, `feco-final`), `feco-checks` and `feco-checks-bad`,
`feco-unit`, `feco-xprop`, `feco-model-test`, `feco-bench`,
`feco-failing-case`, `signoff-run-feco`, `handoff-feco`,
`handoff-feco-chains`, `handoff-feco-lef` and `image-feco`.

Other targets: `make synth`, `place`, `cts`, `route`, `hold`, `finish`,
`eco`, `eco-1ghz`, `eco-check(-1ghz)`, `equivalence-eco(-1ghz)`,
`scan-sim-eco(-1ghz)`, `handoff` (views of the three revisions and D1),
`handoff-sdc-check`, `integration-figures`, `image-readme`, `model`
(Murphi models, outside CI), `limits-check`, and for the IR analysis of
run 10 `landing-configs`, `ir-landing`, `sram-power`, `ir-landing-table`,
`ir-layers` and `ir-map` (after `make signoff`).

The installed `signoff` command is the project's sign-off. The synthesis,
layout, simulation and equivalence tools, their versions and the step each
runs are in `tools/README.rst`; the flow uses the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. The Murphi models need Debian's
`rumur`, and the README picture needs NumPy in KLayout's Python.

## Documents

- `doc/specification.rst`: the plan, floorplan, clocking and decisions
- `doc/interface.rst`: ports, formats and registers, enough to verify from
- `doc/units.rst`: the internal hand-shakes between units
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/models.rst`: the Murphi models
- `doc/integration.rst`: hand-off views and integration notes
- `doc/status.rst`: revisions, ECOs, open items, run time and memory
- `runs/`: the runs table and one record per deciding run
- `eco/`: the patches of the functional ECO of release 3.0 (the timing ECO
  needs none)
