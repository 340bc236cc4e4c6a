# Bosham-BAS

Bosham-BAS is the receive block-ack scoreboard of one radio of a Wi-Fi 7
access point SoC. It takes the decoded A-MPDUs of an uplink trigger-based
PPDU on eight 32-bit AXI4-Stream lanes, checks every MPDU (delimiter CRC-8,
FCS, transmitter address), records each good one in the 256-bit bitmap of
its block-ack session in one of four scoreboard banks, and streams one
Multi-STA BlockAck frame per PPDU to the transmit framer on a 64-bit
AXI4-Stream port. Software sets up sessions and reads counters through a
register port on its own 200 MHz clock. The block is one flat level in
ASAP7 with ten SRAM macros and about 51,000 standard cells, delivered in
three revisions of one layout: the base at 820 MHz, and the 850 MHz and
1 GHz revisions made from it by timing ECOs. The base and the 850 MHz
revision are signed off; the 1 GHz revision is not (see Status).

![Routed block](doc/images/routed_block.png)

The picture is the signed-off routed block of run 06, drawn from its DEF by
`make image-readme`: standard cells coloured by unit, the ten SRAMs
outlined, and the port pins as ticks on the die edge, drawn far larger than
they are. Wires are not drawn. The lanes form the west band next to their
pins, the map copies and the four banks' SRAMs stand in rows along the north
and south edges with the bank logic in the channels between them, the
counters and crossbar fill the middle, and the assembler lies in the east
next to the user-list and block-ack pins.

## Targets and results

Each figure names the run that measured it (records in `runs/`). Timing is
at SS with 5% OCV and the 35 ps uncertainty for setup, and at FF for hold.
Slack, skew, IR drop and power are sign-off's figures; insertion delay and
SLVT share are the project's own checks on the same databases.

| Target | Limit | Base, 820 MHz | ECO, 850 MHz | ECO, 1 GHz |
|---|---|---|---|---|
| Setup slack, SS | >= 0 | +139.7 ps (06) | +96.7 ps (07) | +13.6 ps (08) |
| Hold slack, FF | >= 0 | +11.5 ps (06) | +11.5 ps (07) | +9.7 ps (08) |
| Insertion delay of `core_clk`, SS | <= 350 ps | 251.1 ps latest, 207.6 ps mean (06) | 251.1 ps latest, 207.6 ps mean (07) | 250.9 ps latest, 207.5 ps mean (08) |
| Port-register skew | <= 30 ps | 12.9 ps (06) | 12.9 ps (07) | 12.9 ps (08) |
| SLVT share of standard cells | <= 32% | 0.29% (06) | 0.29% (07) | 1.61% (08) |
| Static IR drop, VDD / VSS | <= 2.5% per rail | 1.95% / 1.87% (06) | 2.00% / 1.92% (07) | 2.26% / 2.17% (08) |
| Outline | 1.25 tall to wide, 52% | 1.249, core 157.356 x 196.56 um, 52.4% at the floorplan (06) | same layout (07) | same layout (08) |
| Die area | <= 32,500 um2 | 32,477 um2 (06) | 32,477 um2 (07) | 32,477 um2 (08) |
| Synthesized cells | about 51,000 planned, at most 102,000 | 50,779 at `LANES` = 8 (06) | same netlist (07) | same netlist (08) |
| Layers | M1 to M7 signals, M8 and M9 power | as planned (06) | as planned (07) | as planned (08) |
| Bank update rate | <= 3 cycles | 3.0 (06, bench `workload`) | same RTL | 3.0 (08, bench `workload` at 1.0 ns) |
| Block-ack stream | <= 1 cycle a beat | 1.0 (06, bench `workload`) | same RTL | 1.0 (08, bench `workload` at 1.0 ns) |
| Block-ack latency, no contention | <= 64 cycles | 51 at 8 lanes (06); 64 at 10 lanes (`tests/run_lanes10.sh`) | same RTL | 51 at 8 lanes (08) |
| Power on the workload run | | 55.3 mW, 40.9 mW of it the SRAMs (06) | 56.6 mW, 41.7 mW of it the SRAMs (07) | 63.0 mW, 45.7 mW of it the SRAMs (08) |
| ECO changed instances | <= 3% of 56,482 | | 0 (07) | 907, 1.61% (08) |
| Sign-off | SIGNOFF PASS | PASS (06) | PASS (07) | not signed off: the sessions run of the locked bench fails at 1.0 ns (08) |

Timing through the SRAMs rests on their typical-only views derated by 10%,
and their power on the specified figures, so those are estimates. The
figures of runs 06, 07 and 08 come from the layouts that the committed flow
builds. The base's flow is that of commit `3da93ec`. The ECO stage of
commit `4623305` built both ECO databases: the 850 MHz netlist and DEF are
byte for byte the base's, as in run 07, and the 1 GHz netlist has SHA-256
`f52c28e15f75446b15590d8b86141db5069f2d4dac86c39ecdb81cc3b4c665dd`.

## Status

The base (820 MHz) and the 850 MHz revision are signed off.
`signoff run signoff/bosham_bas.toml` gave SIGNOFF PASS on the base
(run 06), and `signoff run signoff/bosham_bas_eco.toml` gave SIGNOFF PASS
on the 850 MHz revision (run 07). `runs/signoff.csv` records the figures
of all three configurations, the 1 GHz one from run 08. The
base already meets 850 MHz, so the ECO's one round changed no cell, and the
two revisions share one layout.

The 1 GHz revision meets every target of the statement of work in
sign-off: setup, hold, port skew, insertion delay, SLVT share, IR drop at
its own workload power, scan shift at 100 MHz, the throughput figures, the
frozen layout and the change budget. It is **not signed off**. The
testbench is locked as it stood at release 1.0, and its watchdog fails the
`sessions` run at any core period of 1.0 ns or less. The watchdog counts
30,000 core cycles without a transfer from cycle 0, and that run spends
more than 30,000 cycles of 1 ns setting up 256 sessions over the 200 MHz
register port before its first PPDU. The run passes at 1.01 ns and above.
The bench, coverage, mutant and gate-level items that this run stops are in
`tb/pending` for the 1 GHz configuration. Three stand-ins take their place:
`make bench-1ghz` (all 12 runs pass at 1.0 ns on a copy of the bench whose
count starts at the first send), `make bench-1ghz-bad` (the locked copy
fails that run alone, and the patched copy still catches a hang), and
`make gatesim-sessions-1ghz` (the patched sessions run passes on the 1 GHz
netlist). With those rows, `signoff run signoff/bosham_bas_1ghz.toml`
gives SIGNOFF OPEN (run 08): 26 checks pass, and bench, coverage, mutants
and gatesim stay open. That is the best verdict that the 1 GHz
configuration can reach with the locked bench.

The timing ECO times the frozen base on its extracted wires at the new
period and repairs only what fails, round by round. The tables give the
flow's own figures; sign-off's figures are in the targets table above.

850 MHz (run 07): nothing failed, so no cell changed.

| Round | Repair | Setup WNS / TNS, SS | Hold WNS / TNS, FF | Added | Removed | Resized | Moved |
|---|---|---|---|---|---|---|---|
| 0 | none (base) | +89.5 / 0 ps | +11.9 / 0 ps | 0 | 0 | 0 | 0 |
| 1 | none, timing met | +89.5 / 0 ps | +11.9 / 0 ps | 0 | 0 | 0 | 0 |

1 GHz (run 08): 287 endpoints failed in round 0. The lanes' FCS XOR trees
(155), the counters' 32-bit ripple carry chains (107) and the SRAM read into
each bank's read-modify-write (21) make up nearly all of them. One setup
round closed them with Vt swaps and resizing (the counters 570 changes,
the lanes 289). It cost hold 2.5 ps, which left hold met, so the hold round
never ran.

| Round | Repair | Setup WNS / TNS, SS | Hold WNS / TNS, FF | Added | Removed | Resized | Moved |
|---|---|---|---|---|---|---|---|
| 0 | none (base) | -87.0 / -9,705.7 ps | +11.9 / 0 ps | 0 | 0 | 0 | 0 |
| 1 | setup | +7.1 / 0 ps | +9.4 / 0 ps | 2 | 0 | 880 | 25 |

Sign-off read the 1 GHz layout 6.5 ps better on setup than the flow
(+13.6 ps against +7.1 ps), and the round's 10 ps setup margin was set for
that difference. Its worst setup path is the SRAM read of bank 1. The
`[frozen]` start of both ECO configurations is the base's routed database
before fill. The ECO fills the rows again, and sign-off refuses a start
that equals the final layout.

The frozen base of the ECOs is the database that `make finish` at commit
`3da93ec` rebuilds from the RTL frozen at `0c4022d`. Its netlist has SHA-256
`9642c912cf6aedf3b0e44a604ea4b0e027a0ef3c614d767976b2fdc9fc840f12`.

### Releases

Releases are marked by commit. The repository carries no tags.

- **Release 1.0, commit `c3d5cf3`.** It contains the base (820 MHz) and the
  850 MHz revision of one layout, with GDS, abstract, Liberty per corner,
  netlist, parasitics and stand-alone SDCs per mode and corner
  (`make handoff`). At that commit `signoff run signoff/bosham_bas.toml
  --release` and `signoff run signoff/bosham_bas_eco.toml --release` both
  gave SIGNOFF PASS (29 and 30 checks passed, lock and record included,
  nothing open). Open at 1.0: the items listed below under "Open and worth
  watching", except the 1 GHz ones.
- **Release 1.1 is not made.** Its bar is SIGNOFF PASS with `--release` for
  all three configurations, and the 1 GHz configuration cannot pass while
  the locked bench fails its sessions run at 1.0 ns. Commit `71e4cea` is
  where it stands: `make signoff SIGNOFF_FLAGS=--release` from a clean
  checkout of it, with the locked copy beside it, rebuilt the three
  revisions with netlists and DEFs byte for byte those of the working tree.
  The base gave SIGNOFF PASS (29 checks, lock and record included) and the
  850 MHz revision SIGNOFF PASS (30 checks). The 1 GHz revision gave
  SIGNOFF FAIL: 26 checks passed, lock and record included, and bench,
  coverage, mutants and gatesim failed on the sessions run, because a
  release run accepts no pending row. Every project check of the three
  revisions passed. Release 1.1 would contain the 1 GHz revision and its
  hand-off views beside release 1.0's two, and the items listed below stay
  open.

Open and worth watching:

- The 1 GHz revision is not signed off, because of the locked bench's
  watchdog (above and run 08). Coverage and the mutant bars were not
  measured at 1.0 ns. The gate-level stand-in has not been seen failing on
  a bad netlist.
- At 1 GHz the block's IR drop leaves the chip's grid 0.24% of the supply
  on VDD and 0.33% on VSS, and setup has 13.6 ps to spare on the SRAM read
  path, whose SRAM timing is an estimate.
- One mutant survives: a part-select bounds compare in a lane that is true
  for every input. The tool's proof timed out on it, so it counts as a
  survivor; the bars pass (29 of 30, 20 of 20).
- Hold repair still adds 2,440 buffers. Shift hops take 422 of them since
  the chains follow the clock tree (run 06). Most of the rest serve the lane
  and user-list inputs, whose capture registers sit behind their unit's
  clock gate, about 24 ps after the mean arrival that the port budgets count
  from, and the SRAM inputs, whose views ask 50 ps of hold.
- The ten-lane latency run reaches exactly 64 cycles, and the assembler
  sustains exactly the read rate that 12-byte entries need.
- `scan_en` has no arc in the Liberty views, because both mode constraints
  hold it constant; `doc/integration.rst` says what the chip must hold it
  to.
- DRC ran on the windows that the tool chooses for a die of this size, and
  the SRAMs are black boxes in DRC and LVS.

## Building and testing

The test command is

    make ci

It runs the unit tests, the sign-off tool's lock, design, bench, mutant and
coverage checks, the bench at 1.0 ns with the watchdog count started at the
first send and its bad cases (`make bench-1ghz`, `make bench-1ghz-bad`),
synthesis and the layout flow through placement,
equivalence of the placed netlist with the RTL, the early sign-off on the
placed DEF, and the project's own checks (floorplan, scan shift, four-state
reset run, and each check on its bad case), and ends with a pass and fail
count. `.ci/run` calls it from a clean checkout, in about 12 minutes.

`make signoff` rebuilds the three revisions from a clean checkout and
signs them off: synthesis, the base to GDS, the two timing ECOs on it, the
three configurations' whole sign-off runs side by side (5 jobs each), and
the project's own checks of each revision. For the base those are limits,
scan shift, the four-state reset run, floorplan and equivalence of the
routed netlist. For each ECO revision they are the ECO check, equivalence
with the base netlist and scan shift. `make signoff
SIGNOFF_FLAGS=--release` is the release run.

Run time and memory are measured with GNU time around `make`, on this
project's 15-core machine; they vary from machine to machine and with the
other load on it. The three-revision `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout of `71e4cea` took 56 min 16 s, with a maximum resident set
of 9.3 GB (the largest single process). The three sign-off runs went side by
side and took most of it. The rebuild of the three layouts took about 5
minutes. In the check of release 1.0, a clean checkout of `d874041` ran the
two-revision release run in 35 min 46 s, with a maximum resident set of
11.7 GB.

Other targets: `make synth`, `make place`, `make cts`, `make route`,
`make hold` (hold repair on the extracted wires), `make finish` (GDS),
`make eco` (the 850 MHz revision) and `make eco-1ghz` (the 1 GHz one),
`make eco-check` and `make eco-check-1ghz`, `make equivalence-eco` and
`make equivalence-eco-1ghz`, `make scan-sim-eco` and
`make scan-sim-eco-1ghz`, `make bench-1ghz`, `make bench-1ghz-bad` and
`make gatesim-sessions-1ghz` (the stand-ins for the 1 GHz bench items),
`make handoff` (GDS, LEF, Liberty, netlist, SPEF and stand-alone SDCs of
the three revisions; `make handoff-base`, `handoff-eco`, `handoff-1ghz`),
`make handoff-sdc-check`, `make integration-figures`, `make image-readme`,
`make model` (Murphi models, outside CI) and `make limits-check`.

The installed `signoff` command is the project's sign-off. The synthesis,
layout, simulation and equivalence tools, their versions and the step each
runs are listed in `tools/README.rst`, and the flow uses the ASAP7 platform
of OpenROAD-flow-scripts under `$FLOW_HOME`. The Murphi models need Debian's
`rumur`, and the README picture needs NumPy in KLayout's Python.

## Documents

- `doc/specification.rst`: the plan, floorplan, clocking and decisions
- `doc/interface.rst`: ports, formats and registers, enough to verify from
- `doc/units.rst`: the internal hand-shakes between units
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/models.rst`: the Murphi models
- `doc/integration.rst`: hand-off views and integration notes for the three revisions
- `runs/`: the runs table and one record per deciding run
- `eco/`: patches for a functional ECO (the timing ECO needs none)
