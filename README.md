# Bosham-BAS

Bosham-BAS is the receive block-ack scoreboard of one radio of a Wi-Fi 7
access point SoC. It takes the decoded A-MPDUs of an uplink trigger-based
PPDU on eight 32-bit AXI4-Stream lanes, checks every MPDU (delimiter CRC-8,
FCS, transmitter address), records each good one in the 256-bit bitmap of
its block-ack session in one of four scoreboard banks, and streams one
Multi-STA BlockAck frame per PPDU to the transmit framer on a 64-bit
AXI4-Stream port. Software sets up sessions and reads counters through a
register port on its own 200 MHz clock. The block is one flat level in
ASAP7 with ten SRAM macros and about 51,000 standard cells.

![Placed block](doc/images/placed.png)

The picture is the placed block (run 01): the lanes in the west band, the
map copies and the four banks' SRAM pairs in rows along the north and south
edges with their logic in the channels between them, and the crossbar,
counters and assembler in the middle band. `doc/images/routed.png` shows
the routed block.

## Status

The base revision is **signed off at 820 MHz**: `signoff run
signoff/bosham_bas.toml` gave SIGNOFF PASS on the routed base
(`runs/05_signoff.rst`). The 850 MHz revision is **not signed off**: its
timing ECO and ECO sign-off configuration have not been written yet, so the
deliverable as a whole is not complete.

The RTL is frozen at commit `0c4022d` (the last change to `rtl/`). Later RTL
changes need a reason from a report, a review or a failing test. The
measured outline for the locked area goal is a core of 157.356 x 196.56 um
(30,930 um2) in a die of 161.676 x 200.88 um (32,477 um2), 52.4% full at the
floorplan and 55.2% routed.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Standard cells | about 51,000 planned (locked ceiling 102,000 on the synthesized count) | 50,779 synthesized at `LANES` = 8 | 05 |
| Setup slack at 820 MHz, SS, 5% OCV | >= 0 | +133.4 ps | 05 (sign-off) |
| Hold slack, FF | >= 0 | +8.1 ps | 05 (sign-off) |
| Setup slack at 850 MHz, SS | >= 0 after the ECO | +90.4 ps on the base, before any ECO | 04 (sign-off slack check alone) |
| Insertion delay of `core_clk`, SS | <= 350 ps | 249 ps latest, 207 ps mean | 04 (`make limits-check`), 05 |
| Port-register skew | <= 30 ps | 13.2 ps | 05 |
| SLVT share | <= 32% | 0.2% | 04 (`make limits-check`) |
| Outline | 1.25 tall to wide, 52% | 1.249 (196.56 / 157.356 um), 52.4% at the floorplan | 05, `make limits-check` |
| Layers | M1 to M7 signals, M8 and M9 power | as planned | 05 (routing) |
| Static IR drop | <= 2.5% per rail | 1.95% VDD, 1.87% VSS | 05 |
| Bank update rate | <= 3 cycles | 3.0 | 05 (bench `workload`) |
| Block-ack stream | <= 1 cycle a beat | 1.0 | 05 (bench `workload`) |
| Block-ack latency, no contention | <= 64 cycles | 51 at 8 lanes; 64 at 10 lanes | 05 (bench), `tests/run_lanes10.sh` |
| ECO changed instances | <= 3% | not started | |

Timing through the SRAMs rests on their typical-only views derated by 10%,
so those paths are estimates. Power is 55.2 mW on the workload run, 40.9 mW
of it the SRAMs at their specified figures.

## Building and testing

The test command is

    make ci

It runs the unit tests, the sign-off tool's lock, design, bench and mutant
checks, synthesis and the layout flow through placement, equivalence of the
placed netlist with the RTL, the early sign-off on the placed DEF, and the
project's own checks (floorplan, scan shift, four-state reset run, and each
check on its bad case), and ends with a pass and fail count. `.ci/run` calls
it from a clean checkout.

Other targets: `make synth`, `make place`, `make cts`, `make route`,
`make finish` (GDS), `make handoff` (GDS, LEF, Liberty, netlist, SPEF and
SDC for integration), `make model` (Murphi models, outside CI),
`make limits-check`, and `make signoff`, which builds every stage from a
clean checkout to GDS and runs the whole sign-off and the project's own
checks.

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, with the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. The Murphi models need Debian's `rumur`.

## Documents

- `doc/specification.rst`: the plan, floorplan, clocking and decisions
- `doc/interface.rst`: ports, formats and registers, enough to verify from
- `doc/units.rst`: the internal hand-shakes between units
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/models.rst`: the Murphi models
- `doc/integration.rst`: hand-off views and integration notes
- `runs/`: the runs table and one record per deciding run
