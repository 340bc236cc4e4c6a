Timing ECO to 1 GHz
===================

The 1 GHz revision is made by the timing ECO stage (``make eco-1ghz``,
``flow/eco.tcl``) on the same frozen base as the 850 MHz revision: the
database of run 06, flow commit ``3da93ec``, netlist SHA-256
``9642c912...``. The stage ran at commit ``4623305`` with a core period of
1000 ps, a setup margin of 10 ps and a hold margin of 5 ps, and wrote
``build/bosham_bas/eco_1ghz/``. RTL, floorplan, pins, power grid and clock
tree are those of the base. Setup is timed at SS with 5% OCV and 35 ps
uncertainty on the extracted wires, hold at FF.

Round 0: the paths before repair
--------------------------------

At 1000 ps the base misses setup by 87.0 ps, with 287 failing endpoints
(TNS -9,705.7 ps), and meets hold by 11.9 ps. The stage counts the failing
endpoints by the units that their paths start and end in
(``flow/path_census.tcl``; ``census_round0.tsv`` lists each endpoint and
``census_round0.tsv.paths`` gives each pair's worst path in full)::

    start unit                   end unit                     endpoints    TNS (ps)  WNS (ps)  levels
    u_lane[*]                    u_lane[*]                          155     -4771.1     -76.4      28
    u_counters                   u_counters                         107     -4614.8     -87.0      36
    u_bank[*] (SRAM)             u_bank[*]                           21      -259.6     -27.5      18
    u_bank[*]                    u_counters                           3       -39.5     -26.8      24
    u_user_list                  u_lane[*]                            1       -20.8     -20.8      22

These worst paths were read before the first repair, and this is what they show:

- Counters' carry chains (107 endpoints, worst -87.0 ps). Each 32-bit
  event counter increments through a ripple of 2-input AND and OR gates,
  ``count[0]`` to ``count[31]`` of ``g_lane_counter[26]`` being the worst,
  about 25 ps a stage over some 30 stages. The repair can make each stage
  faster by swapping it to SLVT or upsizing it, and needs no new cell. It
  cannot shorten the chain: that would take a carry-lookahead counter,
  which is an RTL change. The three paths from a bank's event flags
  (``ev_no_session_q``) into ``g_block_counter[0]`` go through the
  same kind of chain after a few full adders.
- Lane FCS (155 endpoints, worst -76.4 ps). ``pad_bytes`` selects which
  octets of a word enter the CRC-32, and each ``pad_bytes`` flop drives 36
  loads (135 ps clock-to-output at 100 ps slew) into an XOR tree some 17
  cells deep that ends in ``fcs``. The repair can upsize the driver,
  buffer its fan-out and speed the XOR cells. It cannot reorder the XOR
  tree or move the octet selection after it.
- SRAM read into the bank's read-modify-write (21 endpoints, worst
  -27.5 ps). The 64x28 window SRAM of a bank gives ``rd_out`` 239.8 ps
  after its clock, derated by 10% because its view is typical only, and
  the data then runs through a ripple of ten full adders (the window offset)
  into the shift controls ``shift_q``. The SRAM is also clocked 40 ps later
  than the flops that capture its data. The repair can only speed the
  adders and gates after the SRAM. The SRAM's access time is fixed, and so
  is its clock, since no clock-tree cell may change.
- User list into a lane (1 endpoint, -20.8 ps): the current tag's compare
  fans out to 64 loads in a lane. The repair can upsize those cells and buffer the fan-out.

Hold had 11.9 ps to spare at every endpoint. No repair was needed for it
unless the setup round took it away.

Rounds
------

Only a failing side is repaired. Round 1 repaired setup (resizing and Vt
swaps, two buffers; no gate cloning or remapping), legalized the changed
cells around the locked others, routed the touched nets again and
extracted the new wires. Setup was then met, and hold stayed met, so no
hold round and no second round ran::

    Clock tree: 788 nets and 786 cells kept as built
    Base: 56482 standard cells, at most 1694 may change
    Round 0 at 1000 ps: setup WNS -87.0 TNS -9705.7, hold WNS 11.9 TNS 0.0
    Round 0 census: 287 failing setup endpoints
    Round 1: 2096 nets touched, 2081 wires taken out
    Round 1 (setup): setup WNS 7.1 TNS 0.0, hold WNS 9.4 TNS 0.0, 907 changed (added 2, removed 0, resized 880, moved 25)
    Census after the rounds: 0 failing setup endpoints
    Changed instances: 907 of 56482 standard cells (1.61%), limit 1694
    Timing at 1000 ps: met after 1 repair rounds

.. list-table:: The flow's figures, on the extracted wires of each round
   :header-rows: 1

   * - Round
     - Repair
     - Setup WNS / TNS, SS (ps)
     - Hold WNS / TNS, FF (ps)
     - Added
     - Removed
     - Resized
     - Moved
     - Changed
   * - 0
     - none (base)
     - -87.0 / -9,705.7
     - +11.9 / 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 1
     - setup
     - +7.1 / 0
     - +9.4 / 0
     - 2
     - 0
     - 880
     - 25
     - 907

The setup round cost hold 2.5 ps (+11.9 to +9.4 ps), which left it met, so
the hold round never ran. The router left no marker. A cell that was
resized and moved counts once for each, as the change limit counts it.

``make eco-check-1ghz`` lists the changes by unit
(``scripts/eco_unit_changes.py``): a Vt swap keeps the cell and changes
its threshold voltage, and a resize changes the cell:

.. list-table::
   :header-rows: 1

   * - Unit
     - Added
     - Vt swapped
     - Resized
     - Moved
     - Changed
   * - ``u_counters``
     - 0
     - 508
     - 40
     - 22
     - 570
   * - ``u_lane[*]``
     - 0
     - 116
     - 172
     - 1
     - 289
   * - top level (repair buffers and glue)
     - 2
     - 21
     - 6
     - 2
     - 31
   * - ``u_bank[*]``
     - 0
     - 16
     - 0
     - 0
     - 16
   * - ``u_user_list``
     - 0
     - 1
     - 0
     - 0
     - 1
   * - all
     - 2
     - 662
     - 218
     - 25
     - 907

No cell was removed. The counters took Vt swaps along their carry chains,
and the lanes took larger drivers for ``pad_bytes`` and faster XOR cells.
The SLVT share rose from 0.29% to 1.61% (911 cells).

Project checks
--------------

``make eco-check-1ghz`` passed every rule::

    ok   core_clk insertion delay: latest arrival 250.9 ps at u_counters.g_lane_counter[31].count[3]$_SDFF_PP0_/CLK at SS (11079 sinks, extracted parasitics), limit 350 ps
    ok   SLVT share of standard cells: 1.61% of 56484 cells (L 55573, SL 911), limit 32%
    ok   macros in place: 10 macros at the base's places and orientations
    ok   clock-tree cells unchanged: 786 cells drive the clock nets
    ok   changed instances: 907 of 56482 standard cells (1.61%: added 2, removed 0, resized 880, moved 25), limit 1694 (3%)

``make eco-check-bad-1ghz`` saw each bad case fail for its own reason.
``make equivalence-eco-1ghz`` proved the 1 GHz netlist equivalent to the
frozen netlist, register by register, with the scan chains included (exit
0). ``make scan-sim-eco-1ghz`` shifted patterns through all 16 chains of
the 1 GHz netlist (16 passed, 0 failed). ``make handoff-1ghz`` wrote its
views and checked them, and its stand-alone SDCs gave the same 84
port-group slacks as the mode files (largest difference 0.000 ps).

Sign-off
--------

``signoff run signoff/bosham_bas_1ghz.toml --record -j 8`` ran in 28
minutes at commit ``6161398`` (the same ECO database), on both modes at SS,
TT and FF. Its verdict was SIGNOFF FAIL, before the pending rows below
were written: 25 checks passed, and bench, coverage, mutants and gatesim
failed. Timing, layout, DRC, LVS, equivalence, frozen, IR drop and goals passed::

    PASS  frozen       6 of 6 items passed, 365 s
    PASS  slack        36 of 36 items passed, 315 s
    PASS  routing      6 of 6 items passed, 1125 s
    PASS  power        4 of 4 items passed, 1169 s
    PASS  ir           2 of 2 items passed, 1569 s
    PASS  drc          3 of 3 items passed, 1687 s
    PASS  goals        5 of 5 items passed, 0 s
    FAIL  bench        15 of 16 items passed, 280 s
    ERROR coverage     1 of 2 items passed, 457 s
    ERROR mutants      0 of 1 items passed, 595 s
    FAIL  gatesim      22 of 24 items passed, 1021 s
    SIGNOFF FAIL bosham_bas_1ghz (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record

Lines of its report (``report.json``)::

    setup/func/SS         0.013575 ns, u_bank[1].u_window.u_ram/rd_out[0] to u_bank[1].u_pipe.shift_q[2]$_DFF_P_/D
    hold/func/FF          0.009682 ns
    drop/VDD              2.2579 % (at most 2.5), 15.8 mV at u_bank[1].u_window.u_ram (133.567, 148.944)
    drop/VSS              2.1681 % (at most 2.5), 15.2 mV at u_bank[1].u_window.u_ram (133.567, 148.56)
    eco_changed_share     0.016058 (at most 0.03)
    frozen                ports, pins, pin_order, outline, clock_tree, logic: 0 changes
    power_mw              62.97 (SRAMs 45.73)

The flow read setup at +7.1 ps on a lane's FCS path, and sign-off read
+13.6 ps, on the SRAM read into bank 1's shift controls. The flow's hold
figure of +9.4 ps was +9.7 ps in sign-off. Both figures of each pair come
from their own table: the flow's from ``rounds.csv``, sign-off's from its
report. The 10 ps setup margin of the round covered the difference, as it
was meant to. The limits, the scan-shift mode at 100 MHz, insertion
delay, SLVT share, the throughput figures (3 cycles a bank update, 1 cycle
a beat, 51 cycles of latency) and the 3% change budget all passed.

The locked bench at 1.0 ns
--------------------------

Every failure comes from one run, ``+test=sessions +seed=7``, and from
one cause in the locked bench. Its watchdog fails a run when 30,000 core
cycles pass with PPDUs in flight and no transfer. It counts from the last
transfer, or from cycle 0 if there has been none. The sessions run first
sets up all 256 sessions over the 200 MHz register port, with no stream
transfer, and only then sends its first PPDU. That set-up takes a fixed
time, about 30 us. At a core period of 1.0 ns or less that is more than
30,000 core cycles, so the watchdog fires on the cycle in which the first
PPDU is sent, before its user list can start (``list beat -1`` on every
lane). At 1.01 ns and above the run passes. A run of the locked bench at
other periods gave:

.. list-table::
   :header-rows: 1

   * - Core period (ns)
     - 0.5, 0.8333, 0.9, 0.98, 0.99, 1.0
     - 1.01, 1.02, 1.05, 1.1, 1.1765, 1.2195, 1.25
   * - sessions run, seeds 1, 2, 3, 7
     - fails on the watchdog
     - passes

The other eleven runs pass at 1.0 ns. Coverage and mutants then stop,
because they need every run to pass on the unmutated RTL, and the
gate-level sessions runs fail the same way. The bench is locked, so the
four items stand as pending for the 1 GHz configuration, and the
revision is not signed off.

The project's stand-ins, which do not replace sign-off:

- ``make bench-1ghz`` patches a copy of the bench
  (``tests/cases/bench/watchdog_from_first_send.patch``) so that the count
  starts when a PPDU is sent with none in flight. It then runs all 12
  bench runs at 1.0 ns on the RTL, and all pass; the sessions run takes
  0.4 s.
- ``make bench-1ghz-bad`` sees the locked copy fail the sessions run alone
  (``bench: 12 runs, 1 failed``, "no transfer for 30000 cycles"). It also
  sees the patched copy's watchdog still fire on a hang: the lanes' ready
  is held low (``tests/cases/bench/lane_never_ready.patch``) and the
  workload run fails.
- ``make gatesim-sessions-1ghz`` runs the patched copy's sessions run on
  the 1 GHz netlist with the platform's cell models, from a random start
  state. At commit ``8c36605`` it took 42 minutes to build and run, and
  passed (14 frames and 2 null frames checked, 0 errors). Unlike the other
  checks, this one has not been seen failing on a bad netlist.

Coverage and the mutant bars were not measured at 1.0 ns. The same RTL
and bench pass them in the base configuration at 1219.5 ps.

With the four rows in ``tb/pending``, ``signoff run
signoff/bosham_bas_1ghz.toml -j 8`` at commit ``0fd7e99`` ran the whole
configuration again in 29 minutes. Every figure matched the recorded ones
(record, 20 of 20), and it ended::

    OPEN  bench        15 of 16 items passed
    OPEN  coverage     1 of 2 items passed
    OPEN  mutants      0 of 1 items passed
    OPEN  gatesim      22 of 24 items passed
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN bosham_bas_1ghz (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults

The three revisions from a clean checkout
-----------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of
``71e4cea`` with the locked copy beside it, under GNU time: 56 min 16 s,
and a maximum resident set of 9.3 GB. The three layouts were rebuilt in
about 5 minutes. Their netlists and DEFs matched the working tree's byte for
byte (1 GHz netlist SHA-256 ``f52c28e1...``). The three sign-off runs then
went side by side, five jobs each::

    SIGNOFF FAIL bosham_bas_1ghz (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bosham_bas_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bosham_bas: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Lock and record passed in all three. A release run accepts no pending row,
so the four open items of the 1 GHz configuration fail there. Its other
26 checks passed. Every project check passed: limits, scan shift on the
placed, routed and both ECO netlists, the four-state reset run, floorplan,
equivalence of the routed netlist with the RTL and of both ECO netlists
with the base netlist, and both ECO checks.

Not checked
-----------

The hold round and a second round never ran, because the setup round left hold met.
No second or third attempt was needed for timing.
