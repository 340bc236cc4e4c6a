# Bosham-BAS

Bosham-BAS is the receive block-ack scoreboard of one radio of a Wi-Fi 7
access point SoC. It takes the decoded A-MPDUs of an uplink trigger-based
PPDU on eight 32-bit AXI4-Stream lanes, checks every MPDU (delimiter CRC-8,
FCS, transmitter address), records each good one in the 256-bit bitmap of
its block-ack session in one of four scoreboard banks, and streams one
Multi-STA BlockAck frame per PPDU to the transmit framer on a 64-bit
AXI4-Stream port. Software sets up sessions and reads counters through a
register port on its own 200 MHz clock. The block is one flat level in
ASAP7 with ten SRAM macros and about 51,000 standard cells, delivered in two
revisions: the base at 820 MHz and the 850 MHz revision made from it by a
timing ECO.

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

| Target | Limit | Base, 820 MHz | ECO, 850 MHz |
|---|---|---|---|
| Setup slack, SS | >= 0 | +139.7 ps (06) | +96.7 ps (07) |
| Hold slack, FF | >= 0 | +11.5 ps (06) | +11.5 ps (07) |
| Insertion delay of `core_clk`, SS | <= 350 ps | 251.1 ps latest, 207.6 ps mean (06) | 251.1 ps latest, 207.6 ps mean (07) |
| Port-register skew | <= 30 ps | 12.9 ps (06) | 12.9 ps (07) |
| SLVT share of standard cells | <= 32% | 0.29% (06) | 0.29% (07) |
| Static IR drop, VDD / VSS | <= 2.5% per rail | 1.95% / 1.87% (06) | 2.00% / 1.92% (07) |
| Outline | 1.25 tall to wide, 52% | 1.249, core 157.356 x 196.56 um, 52.4% at the floorplan (06) | same layout (07) |
| Die area | <= 32,500 um2 | 32,477 um2 (06) | 32,477 um2 (07) |
| Synthesized cells | about 51,000 planned, at most 102,000 | 50,779 at `LANES` = 8 (06) | same netlist (07) |
| Layers | M1 to M7 signals, M8 and M9 power | as planned (06) | as planned (07) |
| Bank update rate | <= 3 cycles | 3.0 (06, bench `workload`) | same RTL |
| Block-ack stream | <= 1 cycle a beat | 1.0 (06, bench `workload`) | same RTL |
| Block-ack latency, no contention | <= 64 cycles | 51 at 8 lanes (06); 64 at 10 lanes (`tests/run_lanes10.sh`) | same RTL |
| Power on the workload run | | 55.3 mW, 40.9 mW of it the SRAMs (06) | 56.6 mW, 41.7 mW of it the SRAMs (07) |
| ECO changed instances | <= 3% of 56,482 | | 0 (07) |
| Sign-off | SIGNOFF PASS | PASS (06) | PASS (07) |

Timing through the SRAMs rests on their typical-only views derated by 10%,
and their power on the specified figures, so those are estimates.

## Status

Both revisions are signed off. `signoff run signoff/bosham_bas.toml` gave
SIGNOFF PASS on the base (run 06), and `signoff run
signoff/bosham_bas_eco.toml` gave SIGNOFF PASS on the ECO revision
(run 07), with `runs/signoff.csv` recorded for both. The base already meets
850 MHz, so the ECO's one round changed no cell and the two revisions share
one layout. The figures above come from the layout that the flow at commit `3da93ec`
builds; no later commit changes the base's RTL, constraints or flow
scripts behind it.

The ECO timed the frozen base at 1176.5 ps on its extracted wires and
repaired in rounds only what failed. Nothing failed, so it changed no cell
(run 07; `make eco-demo` shows the same stage closing 1000 ps with 859
changes):

| Round | Repair | Setup WNS / TNS, SS | Hold WNS / TNS, FF | Added | Removed | Resized | Moved |
|---|---|---|---|---|---|---|---|
| 0 | none (base) | +89.5 / 0 ps | +11.9 / 0 ps | 0 | 0 | 0 | 0 |
| 1 | none, timing met | +89.5 / 0 ps | +11.9 / 0 ps | 0 | 0 | 0 | 0 |

These are the flow's own figures; sign-off read +96.7 ps and +11.5 ps. The
ECO configuration's `[frozen]` start is the base's routed database before
fill, because the ECO fills the rows again and sign-off refuses a start
equal to the final layout.

The frozen base of the ECO is the database that `make finish` at commit
`3da93ec` rebuilds from the RTL frozen at `0c4022d`. Its netlist has SHA-256
`9642c912cf6aedf3b0e44a604ea4b0e027a0ef3c614d767976b2fdc9fc840f12`.

**Release 1.0 is commit `c3d5cf3`** (tag `v1.0`). At that commit
`signoff run signoff/bosham_bas.toml --release` and `signoff run
signoff/bosham_bas_eco.toml --release` both gave SIGNOFF PASS (29 and 30
checks passed, lock and record included, nothing open). `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of `358f87b`, which has the
same RTL, constraints, flow and configurations, rebuilt both revisions with
the same netlist and DEF byte for byte, gave SIGNOFF PASS for both and
passed every project check. Its lock check had nothing to compare there,
since a clean checkout stands apart from the locked copy. That run took
1 h 12 min on 15 cores, and its largest process peaked at 9.8 GB.

Open and worth watching:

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
coverage checks, synthesis and the layout flow through placement,
equivalence of the placed netlist with the RTL, the early sign-off on the
placed DEF, and the project's own checks (floorplan, scan shift, four-state
reset run, and each check on its bad case), and ends with a pass and fail
count. `.ci/run` calls it from a clean checkout, in about 9 minutes.

`make signoff` rebuilds both revisions from a clean checkout and signs them
off: synthesis, the base to GDS, the timing ECO on it, the whole sign-off
run of each configuration and the project's own checks of each (limits,
scan shift, four-state reset run, floorplan, equivalence of the routed and
ECO netlists), in 1 h 12 min with 9.8 GB at most in one process.
`make signoff SIGNOFF_FLAGS=--release` is the release run.

Other targets: `make synth`, `make place`, `make cts`, `make route`,
`make hold` (hold repair on the extracted wires), `make finish` (GDS),
`make eco` (the 850 MHz revision), `make eco-demo` (the ECO at 1000 ps, to
show its rounds), `make eco-check`, `make equivalence-eco`, `make handoff`
(GDS, LEF, Liberty, netlist, SPEF and stand-alone SDCs of both revisions),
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
- `doc/integration.rst`: hand-off views and integration notes for both revisions
- `runs/`: the runs table and one record per deciding run
- `eco/`: patches for a functional ECO (the timing ECO needs none)
