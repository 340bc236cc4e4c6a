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
the 850 MHz revision, a functional ECO of its routed layout, and release
3.1 adds revision 1 of D1. Release 3.2 mends every released layout by a
functional ECO: the lanes read the A-MPDU delimiter as IEEE Std 802.11-2020
defines it, and the SRAMs' setup and hold checks are derated by 10% as their
delays are. The mended base, 850 MHz and 1 GHz revisions and D1 are
revision 2 and read 2 in `ID` bits 15:8; the mended revisions 1 are
revision 3 and read 3. What each revision does is in the revision table of
*Bosham-BAS interface*, section Registers.

![Routed block](doc/images/routed_block.png)

The signed-off routed base (run 06), cells coloured by unit, SRAMs outlined.

## Targets and results

Each figure names the run that measured it (records in `runs/`). Timing is
at SS with 5% OCV and the 35 ps uncertainty for setup, and at FF for hold.
Slack, skew, IR drop, power, coverage and mutants are sign-off's figures;
insertion delay, SLVT share and clock arrival are the project's own checks
on the same databases. Every column is release 3.2's layout, which reads 2
(revision 2) or 3 (revision 3) in `ID` bits 15:8.

| Target | Limit | Base, 820 MHz, revision 2 | ECO, 850 MHz, revision 2 | ECO, 850 MHz, revision 3 | ECO, 1 GHz, revision 2 | D1, 850 MHz, revision 2 | D1, 850 MHz, revision 3 |
|---|---|---|---|---|---|---|---|
| Setup slack, SS | >= 0 | +139.7 ps (21) | +96.7 ps (21) | +94.9 ps (21) | +13.6 ps (21) | +96.8 ps (21) | +95.6 ps (21) |
| Hold slack, FF | >= 0 | +11.4 ps (21) | +11.4 ps (21) | +11.5 ps (21) | +9.7 ps (21) | +10.9 ps (21) | +11.3 ps (21) |
| Insertion delay of `core_clk`, SS | <= 350 ps | 251.1 ps latest (20) | 251.1 ps latest (20) | 251.3 ps latest (20) | 250.9 ps latest (20) | 250.9 ps latest (20) | 251.3 ps latest (20) |
| Mean `core_clk` arrival at the registers, SS / TT / FF | D1 and its revisions within 5 ps of 1.x | 204.3 / 151.4 / 122.6 ps, +0.0 from the start (20) | same tree, +0.0 (20) | 204.7 / 151.7 / 122.8 ps, +0.0 (20) | 204.3 / 151.4 / 122.6 ps, +0.0 (20) | 204.9 / 152.6 / 124.4 ps, +0.0 (20) | 205.2 / 152.8 / 124.6 ps, +0.0 / +0.0 / +0.1 (20) |
| The same over the 1,364 port registers | D1 and its revisions within 5 ps of 1.x | 199.9 / 148.4 / 120.2 ps, +0.0 (20) | same tree, +0.0 (20) | 200.3 / 148.6 / 120.4 ps, +0.0 (20) | 199.9 / 148.4 / 120.2 ps, +0.0 (20) | 200.5 / 149.7 / 122.2 ps, +0.0 (20) | 200.9 / 149.9 / 122.4 ps, +0.0 (20) |
| Port-register skew | <= 30 ps | 12.9 ps (21) | 12.9 ps (21) | 12.8 ps (21) | 12.9 ps (21) | 12.5 ps (21) | 12.3 ps (21) |
| SLVT share of standard cells | <= 32% | 0.29% (20) | 0.29% (20) | 0.29% (20) | 1.69% (20) | 0.29% (20) | 0.29% (20) |
| Static IR drop, VDD / VSS, fed over the whole M9 pins (sign-off) | <= 2.5% per rail | 1.95% / 1.87% (21) | 2.00% / 1.92% (21) | 2.00% / 1.92% (21) | 2.26% / 2.17% (21) | not run; D1 is signed off at the landing | not run; signed off at the landing |
| Static IR drop, VDD / VSS, landed every 43.2 um on the M9 pins | <= 2.5% per rail, block and chip together | not repeated; release 3.1's layout 2.20% / 2.10% (10) | not repeated; 2.26% / 2.16% (10) | not repeated; 2.26% / 2.16% (16) | not repeated; release 3.1's layout **2.54%** / 2.43% (10) | 1.11% / 1.09% (21), limit 1.25% for the block alone | 1.11% / 1.09% (21), limit 1.25% for the block alone |
| Outline | 1.25 tall to wide, 52% | 1.249, core 157.356 x 196.56 um, 52.4% at the floorplan (06) | same outline | same outline | same outline | same outline | same outline |
| Die area | <= 32,500 um2 | 32,477 um2 (21) | same | same | same | same | same |
| Synthesized cells | about 51,000, at most 102,000 | 50,811 in the reference netlist of revision 2, by sign-off's count (21) | the same netlist | 50,675 in revision 3's reference netlist (21) | revision 2's | revision 2's | revision 3's |
| Layers | M1 to M7 signals, M8 and M9 power | as planned; supply wiring unchanged (20) | as planned; supply wiring unchanged (20) | as planned; supply wiring unchanged (20) | as planned; supply wiring unchanged (20) | as planned; supply wiring unchanged (20) | as planned; supply wiring unchanged (20) |
| Bank update rate | <= 3 cycles | 3.0 (21) | 3.0 (21) | 3.0 (21) | 3.0 (21) | 3.0 (21) | 3.0 (21) |
| Block-ack stream | <= 1 cycle a beat | 1.0 (21) | 1.0 (21) | 1.0 (21) | 1.0 (21) | 1.0 (21) | 1.0 (21) |
| Block-ack latency, no contention | <= 64 cycles | 53 at most at 8 lanes (*Bosham-BAS specification*, Latency of the block-ack frame), the bench's worst 51 (21); 64 at 10 lanes (`tests/run_lanes10.sh`) | 53 at most, bench 51 (21) | 53 at most, bench 51 (21) | 53 at most, bench 51 (21) | 53 at most, bench 51 (21) | 53 at most, bench 51 (21) |
| Lines / branches covered | >= 90% | 99.80% / 99.75% (21) | 99.80% / 99.75% (21) | 99.80% / 99.76% (21) | 99.80% / 99.75% (21) | 99.80% / 99.75% (21) | 99.80% / 99.76% (21) |
| Mutants caught, all / control | >= 85% / 70% | 29 of 30 / 20 of 20 (21) | 29 of 30 / 20 of 20 (21) | 29 of 30 / 20 of 20 (21) | 29 of 30 / 20 of 20 (21) | 29 of 30 / 20 of 20 (21) | 29 of 30 / 20 of 20 (21) |
| Power on the workload run |  | 55.3 mW (21) | 56.6 mW (21) | 56.6 mW (21) | 63.0 mW (21) | 56.6 mW (21) | 56.6 mW (21) |
| Timing ECO changed instances | <= 3% of the routed base's 56,482 | none; the base is the timing ECOs' start | 0 (09) | 0 (09), the 850 MHz revision's | 907, 1.61% (09) | none; D1 repairs to 850 MHz in its own routing (12) | none; D1 repairs to 850 MHz in its own routing (12) |
| Functional ECO changed instances | <= 1% of the start | 451 of 56,482, 0.80% (21) | 451 of 56,482, 0.80% (21) | 434 of 56,632, 0.77% (21) | 507 of 56,484, 0.90% (21) | 451 of 56,523, 0.80% (21) | 434 of 56,667, 0.77% (21) |
| Sign-off | SIGNOFF PASS | PASS (21) | PASS (21) | PASS (21) | PASS (21) | PASS (21) | PASS (21) |

SRAM timing rests on typical-only views whose delays and setup and hold
checks are derated by 10%, and both IR rows are upper bounds on the SRAM
side. The second feeds the rails only where the
chip must land (*Bosham-BAS integration notes*, section Power).

## Status

The table gives release 3.2, commit `f4384ae`. Its six layouts are
revisions 2 and 3, each a functional ECO of its layout of release 3.1 that
carries standard delimiters and the SRAM check derate (run 20), signed off
from a clean checkout with `--record` (run 21). The earlier ECOs' scripts
and patches are all still in use, since each start is built by its own
rules. Every layout meets its period under the derated SRAM checks.

Open, in full in *Bosham-BAS status and open items*:

- Release 3.2 has no sign-off run with `--release`: sign-off refuses it
  together with `--record`, and the whole sign-off with `--record` (run 21)
  is the release's sign-off.
- A teardown naming another pair than the session's own can bring stale
  acknowledgements back in revisions 1 and 3.
- At the chip's landing the 1 GHz revision dropped 2.54% on VDD (run 10,
  release 3.1's layout; not repeated on revision 2), and D1 drops 1.2557%
  at the 1 GHz workload's power (limit 1.25%, run 14).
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
`feco DERIVATIVE=d1` for revision 1 of D1), `mend` (release 3.2's six layouts;
`feco MEND=START` builds one) and `handoff`. *Bosham-BAS status and open
items* lists the rest.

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
