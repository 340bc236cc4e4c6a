Bosham-BAS design review
========================

The plan was reviewed before any design work by reviewers who had no part in
it and who worked concrete cases through it. A second reading of the plan
added four more cases (S1 to S4), and the message model one more (M1). A
reading of the integration notes' IR figures after release 1.1 added P1 and
P2. Each row gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers it.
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
     - The 64-cycle bound holds without contention (no bank offered more than
       one record every three cycles); the contention case is back-pressured,
       specified and measured. Merging records was not taken, since an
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
