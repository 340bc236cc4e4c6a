Functional ECO of the 850 MHz revision (release 3.0)
====================================================

This run made revision 1 of the 850 MHz revision: the block refuses a setup
of a session that is still valid, guards the teardown, reads the outcome
back in ``SESSION_CMD`` and carries the revision in ``ID`` bits 15:8
(*Bosham-BAS specification*, section Release 3.0). The change was made on
the 850 MHz revision's signed-off routed layout (``build/bosham_bas/eco``)
with the flow of ``f31bca8``, from the patches of ``5103553``, and signed
off with ``--record`` under ``signoff/bosham_bas_feco.toml`` (output in
``build/signoff/bosham_bas_feco``). The release run of 3.0, over all five
configurations, is run 17.

The logic change
----------------

``make feco-synth`` synthesized the patched RTL with the frozen settings
into the reference netlist, 50,860 cells with 11,201 registers by the
synthesis log (sign-off's ``synth_cells`` figure counts 50,850).
``make feco-diff`` then compared the start with it and wrote the edit.

The first design of the patch read the window row's valid bit through the
bank's frame read port and masked the assembler's read data at the top
level on ``rd_valid``. Its trial edit added 303 cells and removed 248, 551
of the 564 that the ECO may change, which left 13 for the repair. The mask
moved into the assembler, on its push alone
(``land = rd_valid && wait_valid``), which leaves the read data and most of
the packer's input logic as they were. On the same comparison the edit fell
to 162 cells added and 78 removed. The first trial of the committed flow,
before any layout, added 204 cells and removed 78 (282 of the 564).

The final comparison, on 16,384 words::

    [ 85.1 s] 657 changed points, 6 new registers
    [ 90.2 s] 210 cells to add, 115 pins to move
    [ 90.8 s] 81 cells to remove
    [ 95.2 s] the patched start equals the reference at all 12771 points on new words

The 657 points are listed by group in the specification's section Release
3.0. 568 of them are the packer's slot registers behind the masked push.

The first build and its fix
---------------------------

The first build went through layout and then failed sign-off. Its final
netlist read ``ID`` with revision 0, and the equivalence check found nine
registers whose next states differed from the reference::

    ERROR power        0 of 1 items passed, 630 s
            error run: the workload test=workload,seed=1 fails on the final netlist: BENCH FAIL [cycle 322, 378672]
            ID (register 0x01) read 0xba5b0008, expected 0xba5b0108, ...
    FAIL  equiv        5 of 6 items passed, 667 s
            fail registers: 9 of 11201 registers' next states differ from the synthesised netlist: u_cmd.check_busy,
            u_cmd.check_req[0], u_cmd.check_req[1], u_cmd.check_req[2], u_cmd.check_req[3] and 4 more

The nine were ``check_busy``, ``check_req[0..3]``, ``refused``,
``state[1]``, ``state[2]`` and ``reg_rdata[8]``. The comparison drew
uniform random words, and their differences need the decodes of
``SESSION_CMD`` and ``ID`` on the register buses, which such words meet
about once in 16,000. The 8,192 words of that build never exercised them.
The edit gave those registers logic that agreed with the reference on every
word drawn but not on every input, and ``reg_rdata[8]`` was not even listed
as a changed point. Now each register bus holds 0 to 15 in half of
the words, and the comparison runs on 16,384. It found 657 points, one more
than before (``u_reg_port.reg_rdata[8]``), and the final netlist is
equivalent to the reference (section Checks).

The same build had 65 pins over the 0.32 ns slew limit at SS, the worst at
0.43 ns::

    FAIL  electrical   11 of 13 items passed, 395 s
            fail slew/func/SS: 65 pins over; worst u_ba_asm.u_packer._5795_/B2 0.4285 ns (at most 0.32), ...

A set of moved pins had hung packer inputs on one new net. The repair round
ran only the hold repair then. A round now also runs the design repair
while any pin is over its slew or load limit, and the rebuild's round found
and mended the 65 pins.

The same sign-off failed the frozen check, which counted the six new
registers as changes of the clock tree. Each hangs on an existing
``core_clk`` leaf net with no new clock cell, so the configuration now
lists them as the only exceptions.

The rebuild's edit also removes a tie cell (``_7031_``, TIELOx1) whose
output no longer feeds anything. The patch stage first stopped on it as a
cell that must stay, and now lets an unused tie cell go.

Layout
------

``make feco`` patched, routed, repaired and finished the start's database.
From the patch log::

    Edits read from build/feco/diff/edits.tcl: 210 cells added, 81 removed, 6 new registers
    New cells legalized: 210, moved from their targets by 2.98 um at most, 0.49 um on average
    Start cells moved to make room: 0
    Scan chain 9: 724 flops before, 726 after, 2 new
    Scan chain 10: 741 flops before, 743 after, 2 new
    Scan chain 11: 748 flops before, 750 after, 2 new
    Patch: 210 cells added, 81 removed, 121 start pins rewired, 210 nets added, 65 removed, 0 moved to make room
    Nets to route again: 524

The router left no marker on the 524 nets. The repair rounds, on extracted
wires at 1176.5 ps:

.. list-table::
   :header-rows: 1

   * - Round
     - Repair
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
     - Added
     - Removed
     - Resized
     - Changed
   * - 0
     - patch
     - +87.5
     - -16.6
     - -42.8
     - 210
     - 81
     - 0
     - 291
   * - 1
     - slew, load and hold
     - +87.5
     - +11.9
     - 0.0
     - 231
     - 81
     - 2
     - 314

Round 1 added 21 buffers and resized 2 cells, and left no pin over its
limit. The changes came to 314 of 56,482 cells (0.56%) against a limit of
564. The new cells lie in the middle band with the command engine, beside
map copy A's pins, and in the bank channels:

.. image:: ../doc/images/feco_changes.png
   :alt: The block with the cells that the functional ECO added, resized and removed marked

``make image-feco`` draws it from the final DEF and the cell lists of
``make feco-eco-check``.

Checks
------

``make feco-checks`` passed every check (exit 0)::

    eqcheck_points: 657 points differ, none undecided
    ok   every differing point is listed: 657 differ
    ok   every listed point differs: 657 listed
    check_supply_wires: PASS, 73171 shapes of VDD and VSS equal on 13 layers
    ok   core_clk insertion delay: latest arrival 251.3 ps at u_counters.g_lane_counter[31].count[3]$_SDFF_PP0_/CLK at SS (11085 sinks, extracted parasitics), limit 350 ps
    ok   SLVT share of standard cells: 0.29% of 56632 cells (L 56469, SL 163), limit 32%
    ok   macros in place: 10 macros at the base's places and orientations
    ok   clock-tree cells unchanged: 786 cells drive the clock nets
    ok   changed instances: 314 of 56482 standard cells (0.56%: added 231, removed 81, resized 2, moved 0), limit 564 (1%)
    scan_chains: 16 chains, 11201 of 11201 scan flops
    PASS ss core_clk mean arrival 204.7 ps, matched 204.3 ps, +0.4 ps (at most 5)
    PASS ss core_clk port-register mean 200.3 ps, matched 199.9 ps, +0.4 ps (at most 5)
    PASS tt core_clk mean arrival 151.7 ps, matched 151.4 ps, +0.3 ps (at most 5)
    PASS tt core_clk port-register mean 148.6 ps, matched 148.4 ps, +0.2 ps (at most 5)
    PASS ff core_clk mean arrival 122.8 ps, matched 122.6 ps, +0.2 ps (at most 5)
    PASS ff core_clk port-register mean 120.4 ps, matched 120.2 ps, +0.2 ps (at most 5)
    Verdict: EQUIVALENT (exit 0)

The points check proves, register by register, that the start and final
netlists differ at exactly the listed points. The supply wires are compared
on M1 to M7, where the router works, and sign-off's frozen check holds M8
and M9. Every chain shifted in the scan simulation of the final netlist.

Tests on the patched copy
-------------------------

.. list-table::
   :header-rows: 1

   * - Test
     - Result
   * - The bench's twelve runs (``make feco-bench``, sign-off's bench check)
     - all pass (bench 16 of 16 items, mutants 2 of 2)
   * - Stale-setup case, released RTL with ``+revision=0``
       (``make feco-failing-case``)
     - fails as it must, with 2 stale acknowledgements
   * - Stale-setup case, patched RTL
     - passes, 3 frames and 1 null frame checked
   * - Unit benches (``make feco-unit``)
     - all pass: ``bas_cmd`` 306,511 and 125,497 checks, ``bas_map``
       36,414 and 32,734, and the other six units
   * - Four-state reset bench (``make feco-xprop``)
     - 48 passed
   * - Model self-test (``make feco-model-test``)
     - passes
   * - The patched copy without the assembler's mask
     - fails ``commands`` (8 errors) and ``reg_reset`` (3), the other ten
       runs pass

The failing case on the released RTL::

    BENCH FAIL [cycle 911, 1071924] PPDU 1 acknowledges SN 503 (and 2 more) for station 230 TID 3, which never arrived from that station
    BENCH FAIL [cycle 973, 1144836] PPDU 2 acknowledges SN 503 (and 2 more) for station 231 TID 3, which never arrived from that station

and on the patched RTL::

    setup of session 10 on station 231 TID 3 refused, the session is still valid
    run stale_setup seed 7: 3 frames and 1 null frames checked, 0 errors

Without the mask, the check's read lands in the frame as an extra entry
(``PPDU 10: frame of 342 bytes in 43 beats, expected 330 bytes in 42
beats``), which shows that the bench sees the path the mask closes.

Sign-off
--------

The sign-off of the final build, with ``--record``, took 25 min 47 s and
passed::

    PASS  equiv        6 of 6 items passed, 254 s
    PASS  bench        16 of 16 items passed, 288 s
    PASS  electrical   13 of 13 items passed, 301 s
    PASS  slack        36 of 36 items passed, 315 s
    PASS  frozen       8 of 8 items passed, 354 s
            note: clock_tree: frozen.except allows 6 changes
    PASS  gatesim      24 of 24 items passed, 1109 s
    PASS  power        4 of 4 items passed, 1271 s
    PASS  mutants      2 of 2 items passed, 1510 s
    PASS  ir           2 of 2 items passed, 1511 s
    PASS  rtl          7 of 7 items passed, 1522 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bosham_bas_feco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

From its report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS
     - +94.9 ps (``u_counters.g_lane_counter[26]``, as in the 850 MHz
       revision's worst path)
   * - Hold slack, FF
     - +11.5 ps (``reg_write`` to ``u_reg_port.write_pin``)
   * - Port-register skew of ``core_clk``, SS / TT / FF
     - 12.8 / 10.4 / 10.2 ps, none of 1,389 over
   * - Worst slew, SS
     - 0.287 ns at ``u_map.feco_1121_/A2``, none over 0.32 ns
   * - IR drop, VDD / VSS
     - 2.00% / 1.92%, at bank 1's window SRAM
   * - Power on the workload run
     - 56.6 mW
   * - Lines / branches covered
     - 99.80% / 99.76%
   * - Mutants caught, all / control
     - 29 of 30 / 20 of 20
   * - Changed share
     - 0.556% (at most 1%)
   * - Bank update, frame beat, latency
     - 3 cycles, 1 cycle a beat, 51 cycles at most

The frozen check held the ports, pins, outline, clock tree and the M8 and
M9 supply layers, with the six new registers as the only allowed clock
sinks. Gate simulation ran all twelve bench runs on the synthesized and on
the final netlist. The mutant that survives is the released one in the
lane's TID compare. The record check had no earlier figures of this
configuration to compare with, and the run wrote its 18 figures into
``runs/signoff.csv``.

Landing
-------

``make ir-landing-feco`` fed the final build at the chip's landing points
on the M9 pins (the 850 MHz revision's points, since the grid is
unchanged). At the landing pitch of 43.2 um the drop is 2.26% on VDD and
2.16% on VSS, as run 10 read for the 850 MHz revision (2.26% / 2.16%); at
twice the pitch it is 3.02% / 3.38% (run 10: 3.02% / 3.38%). Both peaks
lie at bank 1's window SRAM::

    PASS  ir           2 of 2 items passed, 777 s
    fail drop/VDD: 3.0173 % (at most 2.5), 21.1 mV at u_bank[1].u_window.u_ram (133.567, 148.944)
    fail drop/VSS: 3.3764 % (at most 2.5), 23.6 mV at u_bank[1].u_window.u_ram (133.567, 148.56)

The first line is the 43.2 um run, the others the 86.4 um run. The target
reported an error for both runs, because the rule lost the runs' exit
status to make (``status=$?`` became make's own ``$?``); the rule now
keeps it, and the runs' results were read from their own logs.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz revision
     - Revision 1 (this run)
   * - Standard cells, taps and fillers aside
     - 56,482
     - 56,632
   * - Registers
     - 11,195
     - 11,201
   * - Design area
     - 16,792 um2
     - 16,810 um2
   * - Setup / hold WNS, flow
     - +89.5 / +11.9 ps (run 07)
     - +87.5 / +11.9 ps
   * - Setup / hold slack, sign-off
     - +96.7 / +11.5 ps (run 09)
     - +94.9 / +11.5 ps
   * - Insertion delay, latest at SS
     - 251.1 ps (run 09)
     - 251.3 ps
   * - Mean ``core_clk`` arrival, SS / TT / FF
     - 204.3 / 151.4 / 122.6 ps
     - 204.7 / 151.7 / 122.8 ps
   * - SLVT share
     - 0.29%
     - 0.29%
   * - Scan flops, chains 9 / 10 / 11
     - 724 / 741 / 748
     - 726 / 743 / 750
   * - Power on the workload run
     - 56.6 mW (run 09)
     - 56.6 mW
   * - IR drop VDD / VSS, sign-off feed
     - 2.00% / 1.92% (run 09)
     - 2.00% / 1.92%
   * - Lines / branches covered
     - 99.80% / 99.75% (979 of 981, 401 of 402; run 09)
     - 99.80% / 99.76% (1,003 of 1,005, 412 of 413)
   * - Mutants caught, all / control
     - 29 of 30 / 20 of 20 (run 09)
     - 29 of 30 / 20 of 20
   * - ``ID``
     - 0xBA5B0008
     - 0xBA5B0108

Hand-off
--------

``make handoff-feco`` first wrote the views from the first build, and
was run again on the final build (``make handoff-feco handoff-feco-chains
handoff-feco-lef``). The final views' abstract equals the 850 MHz
revision's (``PASS no differences``), the hand-off check and the SDC
slack check pass, and the chain file traces 16 chains of 11,201 flops,
all of which shift; chains 9, 10 and 11 hold 726, 743 and 750 flops (two
more each), and chain 8 keeps its 735.

What failed or went unchecked
-----------------------------

- The first build failed sign-off (``ID``, nine registers, 65 slew pins,
  six new clock sinks), as above. Its fix was made and checked in this run.
- The changed points are found on random words, with the register buses
  biased to small values. The first build missed nine registers, which
  sign-off's equivalence check then found. The formal points check and the
  equivalence with the reference stand behind the edit, not the words.
- The idle values assume that the assembler's ``wait_valid`` follows the
  banks' ``rd_valid``. They only pair nets for the comparison.
- The unit-bench patches go beyond the ``ID`` and ``SESSION_CMD`` values:
  the command engine's bench gains a responder for the new ports and new
  monitors, the map's bench a new reference rule. Each patch gives its
  reasons at its head.
- The released race cases of the ``commands`` run now tear session 5 down
  first, so that the racing setup is accepted.
- Writing the tests found two gaps of the function. A teardown that names
  the wrong pair leaves the right pair's byte pointing at an invalid
  session, whose frames then carry an entry built from the cleared window
  row, and a later setup of that number on another pair is accepted, so
  stale acknowledgements can return. A teardown of 255 naming the owner's
  pair clears that pair's byte even when it holds another session, as
  specified. Both are left to software.
- The hand-off views of the final build, and the release run over the five
  configurations, are left to run 17.
