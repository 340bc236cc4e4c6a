Bosham-BAS design review
========================

The plan was reviewed before any design work by reviewers who had no part in
it and who worked concrete cases through it. A second reading of the plan
added four more cases (S1 to S4), and the message model one more (M1). A
reading of the integration notes' IR figures after release 1.1 added P1 and
P2. The plan for derivative D1, a second hard macro with a new power grid,
was read in the same way, and its rows D1 to D8 have a table of their own,
as do the rows A1 to A5 of the plan for release 2.1, which matches D1's
clock arrival to 1.x's, and the rows F1 to F4 of the functional ECO of
release 3.0.
Each row gives the failing case, its severity, the fix or the reason for
none, and the test or run that covers it.
Bench runs are named by their ``+test`` plusarg (``tb/bosham_bas_tb.sv``);
Murphi models are described in *Bosham-BAS protocol models*.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Slide read from the window end: WinStart 4000, W 256, SN 1952 gives
       d = 2048, yet the window slid to 1697 and SN 4001 was then ignored.
     - serious
     - Classify on d alone (d < W sets bit d, W <= d < 2048 slides by
       d - W + 1, d >= 2048 changes nothing).
     - Bank pipeline model; bench ``sn`` (d = W-1, W, 2047, 2048 at WinStart
       4000 for W = 1, 64, 256, and wrap).
   * - 2
     - Eight sessions in one bank with back-to-back 9-word MPDUs offer 0.89
       records a cycle against 0.33; the frame ends near cycle 110.
     - serious
     - The 64-cycle bound holds without contention (when the last MPDU ends,
       no lane has more than that MPDU's record still to retire); the
       contention case is back-pressured, specified and measured. Merging records was not taken, since an
       update sets one bit.
     - Bench ``latency`` (eight in one bank ending together, two per bank);
       bench ``contention`` prints its own figure.
   * - 3
     - Latency counted from ``tlast`` misses 100 words of EOF padding after
       the last MPDU.
     - serious
     - A lane is done at its first valid EOF padding delimiter or at
       ``tlast``; latency counts from the last MPDU's final beat.
     - Bench ``latency`` with EOF padding on one lane.
   * - 4
     - A next-PPDU record parked in a bank input register blocks the current
       PPDU's records forever.
     - serious
     - Next-PPDU records wait at their lane queue head, hidden from the
       arbiters.
     - Message model (deadlock); bench ``lists`` (back-to-back PPDUs with
       uneven lengths).
   * - 5
     - Five stations on eight lanes: empty beats on lanes 5 to 7 put lane 5 a
       PPDU late for good.
     - serious
     - Only lanes named in the user list take part.
     - Bench ``lists`` (five stations, then a PPDU on lanes 5 to 7).
   * - 6
     - Core reset alone in mid-PPDU binds the rest of the PSDU to the next
       entry and appends the next frame to a cut one.
     - serious
     - ``core_rst_n`` is the streams' shared ARESETn, so every stream restarts
       at a packet boundary. No first-beat flag was added.
     - Bench ``core_reset`` (mid-PPDU and mid-frame, then a transfer and a
       register access in the first cycle after the clear).
   * - 7
     - Gated flops miss the synchronous reset: after scan shift a counter
       reads the scan pattern.
     - serious
     - Every clock gate's enable includes its unit's reset and the post-reset
       clear.
     - Four-state reset run (every counter and status register read); gate
       simulation from all ones in sign-off.
   * - 8
     - 0xFF as no session loses session 255; a setup overwrote the other
       seven TIDs of the row.
     - minor
     - Owner register for session 255; map writes are a read-modify-write of
       the row.
     - Bench ``sessions`` (all 256 sessions, two TIDs on one station).
   * - 9
     - The cell estimate left out the user list (about 2,300 cells).
     - minor
     - Counted; ``LANES`` and the outline follow the first synthesis.
     - First synthesis cell count in runs/.
   * - 10
     - The ten-lane frame is 48 beats, not 47, ending near cycle 61.
     - minor
     - Corrected.
     - ``tests/run_lanes10.sh`` (latency at ``LANES`` = 10).
   * - 11
     - One gate after a flop misses the SRAM hold at FF.
     - minor
     - Hold buffers on macro inputs, area planned in the bank channels.
     - Hold at FF in sign-off timing.
   * - 12
     - A PSDU ending in 1 to 3 pad octets counts a delimiter error.
     - minor
     - A partial last word in delimiter position is pad octets.
     - Bench ``errors`` (1, 2 and 3 pad octets, no delimiter error).
   * - 13
     - A PPDU with no good MPDU still sends an 18-byte frame with no entries.
     - minor
     - The null frame is sent instead.
     - Bench ``errors`` (every MPDU with a bad FCS).
   * - 14
     - Back-to-back PPDUs starve a setup that waits for a gap.
     - minor
     - A pending command holds off the next PPDU.
     - Bench ``commands`` (setup and teardown during sustained traffic).
   * - S1
     - Lane 0 is already in PPDU N+1 updating session 5 while lane 1 is in N;
       a setup of session 5 waiting for "no lane inside an A-MPDU" runs
       between them and clears the bitmap, or, waiting for N+1 to end,
       deadlocks against lane 1.
     - serious
     - A pending command holds off only a PPDU that no lane has started, and
       runs once every started PPDU has sent its frame.
     - Message model; bench ``commands`` (this arrangement).
   * - S2
     - ``reg_rst_n`` falls after the core ran a setup but before ``reg_ack``
       rose; the still-held request after the reset looks new and the setup
       runs twice.
     - serious
     - The register host resets with ``reg_rst_n`` and drops its request, and
       the port raises no new request until the old hand-shake has closed.
     - Message model; bench ``reg_reset`` (reset during a setup).
   * - S3
     - One MPDU whose verdict comes after the lane is done: a frame-or-null
       choice made at once sends a null frame for a good MPDU; an old MPDU has
       no defined outcome.
     - serious
     - A session counts as updated when any record for it, old ones too, goes
       to a bank; the header starts at the first such record, and the null
       frame waits for every verdict.
     - Bench ``errors`` (one good MPDU; one old MPDU gives an entry).
   * - S4
     - The bitmap length of an entry was undefined for W below 256.
     - minor
     - 64 bits (Fragment Number code 0) for W <= 64, 256 bits (code 4)
       above.
     - Bench ``sequence`` (W = 64 and 65 give 12- and 36-byte entries).
   * - M1
     - Found by the message model after the S1 fix: PPDU N on lane 1 alone,
       N+1 on lane 0 alone; lane 0 finishes N+1 before N starts, a setup
       becomes pending, N is held off, the command waits for frame N+1 and
       that frame waits for N.
     - serious
     - A held-off PPDU may start once the PPDU after it has started.
     - Message model (deadlock); bench ``commands``.
   * - P1
     - The integration notes said that the block's IR figures hold with the
       SRAMs at their specified 17.4 mW. Sign-off adds that figure to each
       SRAM's placeholder view, which charges 2.69 pJ a cycle and leaks
       0.13 mW at any size: the SRAMs count 40.9 mW at 820 MHz and 45.7 mW
       at 1 GHz, and the 64x28 SRAM at the worst point 3.4 mW against 0.6.
     - minor
     - None in the layout. The specification, integration notes, status and
       README state the basis, and the SRAM power is tabulated by instance
       and type for each revision.
     - Run 10 (``make sram-power``, whose sum must equal the report's macro
       power; ``make power-tables-bad``).
   * - P2
     - Sign-off feeds each rail over the whole length of its 1.6 um M9 pins.
       The chip lands on them only at points, so the drop along the pins
       between landings was counted nowhere. Landed every 43.2 um, the
       1 GHz revision drops 2.54% on VDD, over the 2.5% before the chip's
       own grid.
     - serious
     - The integration notes require a landing every 43.2 um on each pin
       (Pad-layer straps over the M8 straps of the same net) and give each
       revision's drop there, at twice the pitch, and what is left for the
       chip. The 1 GHz overrun stays open, since the grid is frozen. A later
       stepping's grid would have to pick the SRAM pins up at more points
       and strengthen M5 to M7 between the SRAM rows and the landings.
     - Run 10 (``make ir-landing`` with ``signoff/landing/``,
       ``make ir-layers``, ``make ir-map``; ``make ir-layers-bad``).

Derivative D1 plan
------------------

Derivative D1 keeps the 1.x netlist, outline, macro placement and pins, and
redesigns the power grid below the M9 pins so that the block takes only half
of the 2.5% IR budget (*Bosham-BAS specification*, section Derivative D1).
The first version of its plan called the new layout the next stepping's
revision. The plan was rewritten with the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - New M6 and M7 straps around the SRAMs would land at the worst IR
       point, the east side of bank 1's channel. That is the block's worst
       congestion, and the clock trunk runs there on M6 and M7. The plan
       judged only changes in the standard-cell area by their track cost.
     - serious
     - New M6 and M7 straps go inside the SRAM footprints only, and extra
       M8 rows, which take no signal track, come first. Any strap outside a
       footprint is judged by its track cost at global route against its
       share of the drop.
     - Global-route congestion of D1 against the base, with the strap
       choices and their figures (run 12).
   * - D2
     - ``make finish`` and then the same target with the grid variable, in
       one folder: the stage stamps hash files and not make variables, so
       the second build reads as up to date and the other grid is signed
       off. The 1.x folder also feeds the ECO starts, the landing
       configurations and the hand-off views.
     - serious
     - ``DERIVATIVE=d1`` selects D1's settings overlay and grid script, the
       name enters every stage stamp, and D1 builds into
       ``build/bosham_bas_d1``.
     - A D1 build after a 1.x build in one checkout (run 12). The release
       run compares the 1.x DEF, GDS and hand-off hashes with release 1.2's
       (run 13).
   * - D3
     - The MAC neighbours clock their port registers at the block's mean
       arrival of ``core_clk`` (204.3, 151.4 and 122.6 ps at SS, TT and FF),
       and port hold at the chip has about 8 ps to spare. A new tree that
       moved the FF mean by 8 ps would break it, while the plan told the
       chip that nothing changes.
     - serious
     - D1 is placed and its tree built under the base's constraints, which
       gives it the 1.x tree, and a project check holds its mean arrival
       within 5 ps of 1.x's at each corner, over every register and over
       the port registers. In release 2.0 the grid's extra capacitance on
       the trunk left D1 7.6 / 5.3 / 4.1 ps late and the miss was listed.
       From release 2.1 the trunk's second buffer is the SLVT cell, and D1
       is within 0.6 / 1.2 / 1.8 ps (every register) and 0.6 / 1.3 / 2.0 ps
       (port registers) at SS / TT / FF, so the integration notes no longer
       ask for re-matching.
     - ``make clock-arrival-check`` on D1's finished database (run 14, and
       in the release run). ``make clock-arrival-check-bad`` in CI.
   * - D4
     - The plan judged the grid at 850 MHz alone. At the landed ratio of
       1.124 between 1 GHz and 850 MHz (run 10), a grid at exactly 1.25% at
       850 MHz drops about 1.40% at 1 GHz, and bank 1's SRAM reads, which
       limit the 1 GHz grade at +13.6 ps, face the new straps.
     - serious
     - D1 has no 1 GHz revision. Its layout is also run at the 1 GHz
       workload's power against the same 1.25%, and its setup is taken at
       1000 ps by a path census after the clock tree. The 1.x 1 GHz
       revision stays listed as over its share at the landing.
     - ``make signoff-d1-1ghz-ir`` (``signoff/bosham_bas_d1_1ghz.toml``
       with ``--only power,ir``), and ``make census-1ghz DERIVATIVE=d1``
       beside ``make census-1ghz`` (run 12).
   * - D5
     - The statement of work makes the 850 MHz revision the next stepping's,
       by ECO on the frozen base with the grid and clock tree unchanged and
       at most 3% of cells touched. A new grid and a full re-placement in
       its place contradict it.
     - serious
     - The 1.x base and its ECO revisions stay the delivered ones. D1 is a
       separate hard macro for a later chip or stepping, named
       ``bosham_bas_d1``, and the documents say that it is not the
       statement of work's 850 MHz revision.
     - The release run of the four configurations (run 13). The
       specification says so in section Derivative D1.
   * - D6
     - The plan set the M5 pitch over the SRAMs from their M4 pins, but the
       M4 supply stripes run the width of the macro, so every M5 strap
       crosses all of them. The sign-off's model injects a macro's current
       at the centre of its stripes.
     - minor
     - A uniform M5 pitch over each macro (1.08 um), set from the estimated
       drop and not aligned to the injection point. The specification gives
       that point.
     - ``make ir-estimate`` of the candidate pitches, with their M5 track
       cost (run 12).
   * - D7
     - A finer M8 pitch with no strap of the same net under a landing row
       leaves the landing on bare M9, and the landing run stops with no node
       under its sources.
     - minor
     - The M8 straps under the landing rows stay where they are (pitch
       7.2 um at the 1.x offset), and the new ones go between them.
     - D1's sign-off IR run with its sources at the landing
       (``signoff/bosham_bas_d1.toml``).
   * - D8
     - Stitching the chains again after a new placement changes the scan
       chain order, and with it the chip's test patterns.
     - minor
     - The integration notes issue D1's chains. D1 keeps the 1.x placement,
       so its chains come out in the 1.x order, and the chain table says so
       chain by chain.
     - Scan check of D1 in its sign-off, ``make scan-sim-d1``, and the chain
       table of ``make handoff-d1-chains`` (run 12).

Release 2.1 plan
----------------

Release 2.0 left D1's mean ``core_clk`` arrival 7.6 / 5.3 ps later than
1.x's at SS / TT. The plan for release 2.1 measures the cause and then
tries three levers: M8 density only where the drop needs it, the clock
wires' layers and spacing, and sizing of D1's upper tree levels.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - A1
     - D1 has little drop margin: 1.11% at 850 MHz and 1.2557% / 1.2319%
       at the 1 GHz workload, and 1.6 um M8 signed off at 1.21%. The
       estimate reads about 0.4% under sign-off on D1 and puts most of the
       drop in M8 and M9, so an M8 removal judged by the estimate can pass
       it and fail sign-off. The plan set no bound on the 1 GHz drop.
     - serious
     - The rows under the landing stay 2 um wide, every M8 removal is judged
       by sign-off's power and drop at both workloads, and the 1 GHz drop
       may be no worse than 2.0's. Both M8 candidates failed that bound
       (1.2700% and 1.2560% on VDD), so D1's grid is unchanged.
     - ``signoff run ... --only power,ir`` of each M8 candidate at 850 MHz
       and at the 1 GHz workload, and of D1 at both workloads at 43.2 and
       86.4 um (run 14).
   * - A2
     - The trial "D1's SRAM grid with 1.x's M8" leaves the north 64x28
       SRAMs (y 146 to 152 um) with no M8 row above them, and the SRAM grid
       connects up only at M8, so the trial fails ``check_power_grid`` or
       measures nothing at the worst points.
     - serious
     - The trial keeps D1's M8 rows over the SRAM footprints and 1.x's M8
       elsewhere, each piece stretched to the nearest M9 strap of its net.
       The first version without the stretch left bank 0's window SRAM off
       VSS, as the finding said. Both trials pass ``check_power_grid``.
     - The two split trials, with arrival and drop (run 14).
   * - A3
     - The root is already BUFx16f, the largest of the tree's list, and the
       upper levels drive unequal branches, so sizing them moves branches by
       different amounts. After hold repair that skew change reaches hold
       (+10.3 ps at FF) and port skew unrepaired.
     - serious
     - Only the trunk's second buffer changes, to its SLVT flavour. It is
       on the single chain above all five branches, so every branch moves
       alike (within 0.4 ps at SS and 0.5 ps at FF). The sizing stage runs
       before routing, so both hold repairs come after it.
     - Hold and port skew in D1's sign-off after the stage, and the branch
       table (run 14).
   * - A4
     - 1.x's port-register means (207.6 / 156.3 / 128.2 ps) are sign-off's
       report figures. A check reading the project's logs for D1 compares
       two methods, and at FF (5.1 ps against 5) a 0.1 ps difference
       between the register sets decides it.
     - serious
     - The clock latency script computes the port-register mean itself, on
       the 1.x base and on D1, and the check compares those two. It prints
       the count (1,364) beside sign-off's 1,389.
     - ``make clock-arrival-check`` (run 14 and the release run), and its
       bad cases in CI.
   * - A5
     - Choosing the clock wires by capacitance fails: clocks allowed on M5
       arrived later (215.0 ps against 211.9 ps). Extra spacing in the bank
       channels takes tracks where D1 already has 13.2% fewer M6 and 10.8%
       fewer M7 resources, and where bank 1's window-SRAM read is at
       -10.8 ps in the 1 GHz census.
     - serious
     - The trunk with twice its spacing was judged by its extracted arrival
       at SS and FF (0.5 ps earlier at SS, 0.1 ps later at FF) and not taken. D1's
       routing settings and resources are unchanged, and the routed 1 GHz
       census was run again.
     - Global-route figures and the 1 GHz census (run 14).

Release 3.0 plan
----------------

Release 3.0 makes the 850 MHz revision refuse a setup of a session that is
still valid and guard the teardown, by an ECO on its routed layout
(*Bosham-BAS specification*, section Release 3.0). The ECO may change at
most 564 cells, and the bench, whose runs sign-off takes as they are, must
keep every released case.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - The first plan refused inside the bank: read the row, and write only
       when the valid bit is clear. In ``bas_bank`` the command and the
       update share the SRAM enable, address and write-operand registers,
       so their next state and their fan-in (offset subtractor, window
       compare, slide arithmetic) would be replaced: about 75 cells a bank
       for the enables alone, counted removed and added, some 600 over
       four banks against the 564 of 1%. A first patch through the frame
       read port that masked the assembler's ``rd_valid`` at the top level
       still came to 303 cells added and 248 removed in the trial, 551 of
       the 564.
     - serious
     - ``bas_bank`` is untouched. The check reads the window row through
       the frame read port, idle while a command runs, and takes the valid
       bit from the window SRAM's read data at the top level. The
       assembler masks only its push (``land = rd_valid && wait_valid``):
       162 added and 78 removed on the same comparison, 210 and 81 in the
       final edit.
     - ``make feco-diff`` trial counts; the bank and assembler unit benches
       on the patched copy; a mutant without the assembler's mask fails the
       ``commands`` and ``reg_reset`` runs (run 16).
   * - F2
     - The released races of a setup of session 5 against a PPDU start
       (rows S1 and M1) run while session 5 is valid. In
       revision 1 that setup is refused and changes nothing, so the race
       no longer tests a command that changes the frame. The register-port
       reset case never reads the outcome of the setup cut from its host.
     - serious
     - The race cases tear session 5 down first, with no traffic in
       flight, and sessions 6 and 7 stand in for it on its pair, so the
       racing command stays a setup, now a checked one. The register-port
       reset case reads ``SESSION_CMD`` after the reset. Both resets are
       also applied at each cycle of a setup check.
     - Bench ``commands``, ``core_reset`` and ``reg_reset`` on the patched
       copy (run 16).
   * - F3
     - ``ID`` reads 0xBA5B0108 in revision 1, so every released ``ID``
       expectation fails. The bench checks frames against the model, which
       shares a stale map byte with the block, so the stale setup would
       pass on the released RTL.
     - minor
     - ``ID`` expectations are patched in the bench, the four-state reset
       bench and the model's self-test, and ``+revision=0`` gives the
       released values. The command engine's and the map's unit benches
       follow the new rules, each patch with its reasons. Every frame is also checked against the
       sequence numbers that each entry's station sent on its TID. The
       stale-setup case runs on both RTLs. The new cases join the
       ``sessions``, ``commands``, ``core_reset`` and ``reg_reset`` runs,
       with no new run.
     - ``make feco-failing-case`` (released RTL fails with 2 stale
       acknowledgements, patched RTL passes), ``make feco-xprop``,
       ``make feco-model-test``, the twelve bench runs (run 16).
   * - F4
     - Session 10 is torn down and session 20 set up on the same pair. A
       second teardown of 10 naming the pair clears 20's byte, and 20's
       MPDUs are no longer acknowledged. The same holds when 10 is left
       valid and unreachable under 20 and then torn down.
     - minor
     - The map writes the teardown's row only when the named byte holds
       the session torn down, or for session 255 when the owner register
       names the pair.
     - Bench ``sessions`` (guarded teardowns and session 255's owner); the
       map's unit bench on the patched copy (run 16).

Release 3.1 plan
----------------

Release 3.1 carries release 3.0's functional change onto derivative D1's
signed-off layout as revision 1 of D1 (*Bosham-BAS specification*, section
Release 3.1), with the ECO stages of release 3.0 and no copy of them for
D1. The plan was read against the ECO's layout rules and checks, the D1
rules, the sign-off configurations of revision 1 and of D1, and runs 16
and 17.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The start of the patch stage, of the comparison that finds the edit
       and of the project's checks was named in each of them and fixed to
       the 850 MHz revision's ECO folder, and the D1 selection leaves the
       1.x folder as it is. Reused, the stages would patch, count and check
       against the 850 MHz start with no error.
     - serious
     - One start setting names the start's database, DEF and netlist, and
       the parasitics of the same wires: the 850 MHz revision's ECO stage,
       or with ``DERIVATIVE=d1`` D1's finished database. Every rule that
       reads it first checks that the folder's stamp names the selected
       layout and stage and that every file is there.
     - The patch log names D1's start and its 56,523 standard cells, and
       the change count names it too (run 18). ``make
       feco-start-check-bad`` in CI gives the 850 MHz start to the D1
       rules and fails, and D1's start to the 850 MHz rules.
   * - G2
     - The ECO's folders were fixed, and revision 1's sign-off
       configuration reads them. A D1 run would rebuild revision 1 of the
       850 MHz revision in place, the edit would flip between the two
       starts, and sign-off would see whichever ran last.
     - serious
     - Revision 1 of D1 builds into ``build/feco_d1``. Only the patched
       source copy and the reference synthesis are shared, and read as
       they are. The derivative's name enters the stage stamps.
     - Both revisions built in one folder, each netlist, DEF and GDS at
       its own run's SHA-256: revision 1 of the 850 MHz revision rebuilt
       after D1's with run 16's files (run 18), the release run, and a
       clean clone that built revision 1 of D1 before the 850 MHz
       revision's (run 19).
   * - G3
     - D1's sign-off configuration brings the frozen RTL's design, the 1.x
       netlist, D1's released files and a frozen start of the 1.x base.
       Included in the new configuration, the rtl and equivalence checks
       would pass on D1 as released, and the changed share would count
       D1's differences from 1.x.
     - serious
     - ``bosham_bas_d1_feco`` includes D1's locked limits and a layout
       part of its own: the patched design and bench, the reference
       netlist, its final DEF and GDS, and a frozen start of D1's routed
       DEF with the clock tree and the M8 and M9 layers kept, the six new
       registers excepted. The 1 GHz-workload and twice-pitch runs have
       their own design description at 1.0 ns and layout parts. D1's
       configurations are unchanged.
     - Sign-off report of ``bosham_bas_d1_feco``: SIGNOFF PASS, rtl on the
       patched sources, equiv on the reference netlist, frozen on D1's
       DEF, changed share 0.554% (run 18).
   * - G4
     - The ECO's clock-arrival check compared the final build only with
       its start, and D1's extra drop runs read D1's released folder and
       wrote fixed folders. Revision 1 of D1 could drift to D1's offset
       plus 5 ps from 1.x and pass, and the drop runs would report D1's
       figures or overwrite run 14's.
     - serious
     - The arrival is judged against the 1.x base's own logs, over every
       register and over the port registers, with the shift from the start
       judged beside it. The extra drop runs read revision 1 of D1's
       folder and write their own.
     - ``make feco-checks DERIVATIVE=d1``: +0.9 to +2.2 ps against 1.x,
       +0.1 to +0.4 ps against D1; its bad case in CI (a final 5.5 ps late,
       within 5 ps of a start 3 ps late) fails. Drop figures beside run
       14's in run 18.
   * - G5
     - Six configurations were planned in the time of five. Two sign-off
       runs side by side fill the machine and three ran it out of memory,
       so a sixth adds about half an hour, and the five-configuration run
       already ended past the session's landing mark.
     - serious
     - Two runs side by side, nothing else beside the release run, started
       early in the session. If it cannot end before the landing mark,
       the session lands with its state recorded.
     - Length and peak memory of the release run (run 19): started
       9 minutes into its session with nothing beside it, six SIGNOFF
       PASS in 1 h 20 min 54 s, used memory at most 35,226 MiB, largest
       process 11.0 GiB.
