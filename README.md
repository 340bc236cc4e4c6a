# Bosham-BAS

Bosham-BAS is the receive block-ack scoreboard of one radio of a Wi-Fi 7
access point SoC. It checks every MPDU of an uplink trigger-based PPDU
(delimiter CRC-8, FCS, transmitter address) on eight 32-bit AXI4-Stream
lanes, records each good one in its session's 256-bit bitmap in one of
four banks, and sends one Multi-STA BlockAck frame per PPDU to the transmit
framer on a 64-bit AXI4-Stream port. Sessions are set up over a 200 MHz
register port. The block is one flat ASAP7 level with ten SRAM macros and
about 51,000 standard cells. The base runs at 820 MHz, and timing ECOs of
its layout give the 850 MHz and 1 GHz revisions. Derivative D1 is a
separate hard macro, the same netlist and pins on a stronger grid, signed
off at 850 MHz with half of the IR budget. Release 3.0 adds revision 1 of
the 850 MHz revision, a functional ECO of its routed layout. Release 3.1
adds revision 1 of D1, which carries release 3.0's functional change onto
D1's signed-off layout.

![Routed block](doc/images/routed_block.png)

The signed-off routed base (run 06), cells coloured by unit, SRAMs outlined.

## Targets and results

Each figure names the run that measured it (records in `runs/`). Timing is
at SS with 5% OCV and the 35 ps uncertainty for setup, and at FF for hold.
Slack, skew, IR drop, power, coverage and mutants are sign-off's figures;
insertion delay and SLVT share are the project's own checks on the same
databases.

| Target | Limit | Base, 820 MHz | ECO, 850 MHz | ECO, 850 MHz, revision 1 (3.0) | ECO, 1 GHz | D1, 850 MHz | D1, 850 MHz, revision 1 (3.1) |
|---|---|---|---|---|---|---|---|
| Setup slack, SS | >= 0 | +139.7 ps (09) | +96.7 ps (09) | +94.9 ps (16) | +13.6 ps (09) | +96.8 ps (14) | +95.6 ps (18) |
| Hold slack, FF | >= 0 | +11.5 ps (09) | +11.5 ps (09) | +11.5 ps (16) | +9.7 ps (09) | +10.3 ps (14) | +10.3 ps (18) |
| Insertion delay of `core_clk`, SS | <= 350 ps | 251.1 ps latest (09), 207.6 ps mean (06) | 251.1 ps latest (09), same tree | 251.3 ps latest (16), 204.7 ps mean (16) | 250.9 ps latest (09), 207.5 ps mean (08) | 250.9 ps latest, 204.9 ps mean (14) | 251.3 ps latest (18), 205.2 ps mean (18) |
| Mean `core_clk` arrival at the registers, SS / TT / FF | D1 and revision 1 within 5 ps of 1.x | 204.3 / 151.4 / 122.6 ps (06) | same tree | 204.7 / 151.7 / 122.8 ps (16) | 204.3 / 151.4 / 122.6 ps (08) | 204.9 / 152.6 / 124.4 ps (14) | 205.2 / 152.8 / 124.5 ps (18), +0.9 / +1.4 / +1.9 against 1.x |
| The same over the 1,364 port registers | D1 and revision 1 within 5 ps of 1.x | 199.9 / 148.4 / 120.2 ps (14) | same tree | 200.3 / 148.6 / 120.4 ps (16) | | 200.5 / 149.7 / 122.2 ps (14) | 200.9 / 149.9 / 122.4 ps (18), +1.0 / +1.5 / +2.2 against 1.x |
| Port-register skew | <= 30 ps | 12.9 ps (09) | 12.9 ps (09) | 12.8 ps (16) | 12.9 ps (09) | 12.5 ps (14) | 12.3 ps (18) |
| SLVT share of standard cells | <= 32% | 0.29% (09) | 0.29% (09) | 0.29% (16) | 1.61% (09) | 0.29% (14) | 0.29% (18) |
| Static IR drop, VDD / VSS, fed over the whole M9 pins (sign-off) | <= 2.5% per rail | 1.95% / 1.87% (09) | 2.00% / 1.92% (09) | 2.00% / 1.92% (16) | 2.26% / 2.17% (09) | not run; D1 is signed off at the landing | not run; signed off at the landing |
| Static IR drop, VDD / VSS, landed every 43.2 um on the M9 pins | <= 2.5% per rail, block and chip together | 2.20% / 2.10% (10) | 2.26% / 2.16% (10) | 2.26% / 2.16% (16) | **2.54%** / 2.43% (10) | 1.11% / 1.09% (14), limit 1.25% for the block alone | 1.11% / 1.09% (18), limit 1.25% for the block alone |
| Outline | 1.25 tall to wide, 52% | 1.249, core 157.356 x 196.56 um, 52.4% at the floorplan (06) | same layout | same outline | same outline | same outline | same outline |
| Die area | <= 32,500 um2 | 32,477 um2 (06) | same | same | same | same | same |
| Synthesized cells | about 51,000, at most 102,000 | 50,779 at `LANES` = 8 (06) | same netlist | 50,850 in the reference netlist, by sign-off's count (16) | same synthesis | same netlist | the reference netlist (18) |
| Layers | M1 to M7 signals, M8 and M9 power | as planned (06) | same | same; supply wiring unchanged (16) | same | same (14) | same; D1's supply wiring unchanged (18) |
| Bank update rate | <= 3 cycles | 3.0 (09) | 3.0 (09) | 3.0 (16) | 3.0 (09) | 3.0 (14) | 3.0 (18) |
| Block-ack stream | <= 1 cycle a beat | 1.0 (09) | 1.0 (09) | 1.0 (16) | 1.0 (09) | 1.0 (14) | 1.0 (18) |
| Block-ack latency, no contention | <= 64 cycles | 51 at most at 8 lanes (09); 64 at 10 lanes (`tests/run_lanes10.sh`) | 51 (09) | 51 (16) | 51 (09) | 51 (14) | 51 (18) |
| Lines / branches covered | >= 90% | 99.80% / 99.75% (09) | same (09) | 99.80% / 99.76% on the patched RTL (16) | same at 1.0 ns (09) | 99.80% / 99.75% (14) | 99.80% / 99.76% on the patched RTL (18) |
| Mutants caught, all / control | >= 85% / 70% | 29 of 30 / 20 of 20 (09) | same (09) | 29 of 30 / 20 of 20 on the patched RTL (16) | same at 1.0 ns (09) | 29 of 30 / 20 of 20 (14) | 29 of 30 / 20 of 20 on the patched RTL (18) |
| Power on the workload run | | 55.3 mW (09), 40.9 mW of it the SRAMs (10) | 56.6 mW (09), 41.7 mW SRAMs (10) | 56.6 mW (16) | 63.0 mW (09), 45.7 mW SRAMs (10) | 56.6 mW (14) | 56.6 mW (18) |
| ECO changed instances | <= 3% of 56,482 (timing), 1% (functional) | | 0 (09) | 314, 0.56% (16) | 907, 1.61% (09) | | 313 of 56,523, 0.55% (18) |
| Sign-off | SIGNOFF PASS | PASS (09) | PASS (09) | PASS (16) | PASS (09) | PASS (14) | PASS (18) |

SRAM timing rests on typical-only views derated by 10%, and both IR rows
are upper bounds on the SRAM side. The second feeds the rails only where the
chip must land (*Bosham-BAS integration notes*, section Power).

## Status

The table's figures are those of release 3.1, commit `4dbbf78`, whose
release run signed off the six configurations with SIGNOFF PASS from a
clean checkout in 1 h 20 min 54 s (run 19); the five earlier layouts are
release 3.0's byte for byte. Closed are revision 1 of D1 and its hand-off
views (runs 18 and 19), revision 1 of the 850 MHz revision (runs 16 and
17), and D1's clock arrival, within 5 ps of 1.x's since release 2.1 (run
14).

Open, in full in *Bosham-BAS status and open items*:

- A teardown naming another pair than the session's own can bring stale
  acknowledgements back in revision 1.
- At the chip's landing the 1 GHz revision drops 2.54% on VDD (run 10), and
  D1 drops 1.2557% at the 1 GHz workload's power (limit 1.25%, run 14).
- SRAM views are estimates, one mutant survives, and DRC and LVS treat the
  SRAMs as black boxes.

## Building and testing

The test command is

    make ci

It runs the unit tests, the sign-off command's lock, design, bench, mutant
and coverage checks, synthesis and placement with equivalence and the early
sign-off, and the project's own checks, each with its bad case, and ends
with a pass and fail count. `.ci/run` calls it from a clean checkout.

`make signoff SIGNOFF_FLAGS=--release` is the release run. It rebuilds every
layout from a clean checkout, signs off the six configurations two side by
side, and runs the project's own checks. Layout targets: `make synth`,
`place`, `cts`, `route`, `hold`, `finish` (the base), `eco` and `eco-1ghz`,
`finish-d1` (any layout target takes `DERIVATIVE=d1`), `feco` (revision 1;
`feco DERIVATIVE=d1` for revision 1 of D1) and `handoff`. *Bosham-BAS status and open items* lists the rest.

## Tools

The installed `signoff` command is the project's sign-off, and its SIGNOFF
PASS is the only sign-off. `tools/README.rst` gives the synthesis, layout,
simulation and equivalence tools, their versions and the step each runs.
The flow uses the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. CI needs Python 3 with NumPy, the Murphi models Debian's
`rumur`, and the README picture NumPy in KLayout's Python.

## Documents

- `doc/specification.rst`: the plan, floorplan, clocking and decisions
- `doc/interface.rst`: ports, formats and registers, enough to verify from
- `doc/units.rst`: the internal hand-shakes between units
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/models.rst`: the Murphi models
- `doc/integration.rst`: hand-off views and integration notes
- `doc/status.rst`: revisions, open items, releases, run time, make targets
- `runs/README.rst`: the runs table, with one record per deciding run
- `tools/README.rst`: the tools, their versions and what each runs
- `eco/`: the patches of the functional ECO (the timing ECOs need none)
