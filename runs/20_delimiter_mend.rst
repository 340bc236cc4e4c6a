Run 20: standard delimiters and the SRAM check derate in every released layout
==============================================================================

This run made release 3.2's six layouts: the base, the 850 MHz and 1 GHz
revisions and D1 as revision 2, and revision 1 of the 850 MHz revision and
of D1 as revision 3 (*Bosham-BAS specification*, section Release 3.2). Each
is a functional ECO on its layout of release 3.1, made by ``make mend``
with the scripts of ``f4384ae``, in one build folder beside the starts. The
layouts were signed off in the release run of 3.2, run 21, which rebuilt
them byte for byte from a clean checkout.

What was mended
---------------

The lanes of releases 1.0 to 3.1 (revisions 0 and 1) compared the
delimiter's CRC byte with c7 in bit 7, where IEEE Std 802.11-2020 (section
19.3.9.4.4, CRC calculation for HT-SIG) sends c7 first, in B16. They also
read the MPDU Length as bits 15:2 in one field, where the standard's A-MPDU
format (section 9.7.1) puts its two high-order bits in B2-B3 and its low
twelve bits in B4-B15. Nearly every standard delimiter was refused, and
every MPDU was cut at about four times its length, so no MPDU of a standard
A-MPDU was acknowledged. The reference model, the unit benches and the
bench built delimiters the same way, so every test agreed with the lane.

Revisions 2 and 3 compare the CRC byte bit-reversed and take the length as
``{b[3:2], b[15:4]}``. The model, the model's self-test and the unit
benches of the lane and the user list were patched to follow the standard,
and the bench's delimiter cases send the standard's words as typed-in
constants (null delimiter 0x4E140000, EOF padding 0x4E790001, 48 bytes
0x4E660300 and 4,100 bytes 0x4E350044). On the released RTL those cases
fail on the CRC and on the length, 16 failures on each of revisions 0 and
1, and both mended revisions pass them (``tests/mend/run_failing_case.sh``,
a CI step).

The mode files of releases 1.0 to 3.1 derated the SRAMs' delays
(``-cell_delay``) but not their setup and hold checks, so every path into
the ten SRAMs was timed against a 50 ps check where 55 ps was meant. Both
mode files now derate the checks too (``-cell_check``, early and late
1.10).

The starts
----------

The flow now builds the layouts of releases 1.0 to 3.1 from
``constraints/freeze``, a copy of the constraints as at netlist freeze,
while the mode files gained the SRAM check derate. Rebuilt from that copy,
the base, both timing-ECO revisions, D1 and both revisions 1 have the
SHA-256 of release 3.1's netlists, DEFs and GDS files (base DEF
``1583797c...``, 1 GHz DEF ``759c5616...``, D1 DEF ``905f903d...``,
revision 1 DEFs ``b9663ef6...`` and ``859201e4...``), and so does the
reference netlist of revision 1 (``b0de3bef...``).

Finding a small edit
--------------------

The comparison of release 3.0, given the base and the reference netlist of
revision 2, found 362 changed points and wrote 1,004 cells to add, 972 to
remove and 362 pins to move: 1,976 changed cells, 3.5% of 56,482, against
the 1% budget. It copies the reference's logic for each changed point, and
the lane's delimiter check, length arithmetic and FCS start are all
changed points. The RTL change only reorders register bits, so the
comparison was taught to use that (``--permute eco/mend/permute.txt``):
where the new function of a point is the start's own logic reading other
bits, those reads move to nets of the permuted function, found in the start
or copied from their drivers with permuted inputs. Four problems were found
on the way, each on the comparison's fresh words or in its own counts:

- The delimiter check is met so seldom on random words that its eight
  points did not show as changed. They are now named
  (``--force-point '*.b_delimiter_ok'``), their logic takes the reversed
  CRC bits from its structure, and the formal equivalence check stands
  behind them.
- The enable of every length register depends on the data through the
  lane's stall, so no length point is the old logic with all bits permuted.
  The length bits are moved pin by pin instead, at pins that read the data
  register's length bits alone, while that brings the point to the
  reference on the words.
- That choice left pins whose effect the words hid: half of them hold small
  numbers with the high bits clear, which masked a borrow term of the
  words-left arithmetic, so 4 to 15 points still differed on fresh words
  (words_left, the under-30 flag). Every such pin of logic that reaches
  changed points alone now takes the permuted bits where the point stays
  equal, and a quarter of the words hold numbers below 1,024.
- On the revision 1 starts the first try differed at 688 points on fresh
  words, macros of all four banks among them: the new nets were named as
  release 3.0's (``feco_net_N``), which already exist there. New net and
  cell names now skip the start's.

The final edit is 217 cells added, 234 removed and 569 pins moved on the
1.x layouts and D1, and 217 added, 217 removed and 569 moved on the
revisions 1, each equal to the reference on all points on fresh words.
Given no ``--permute``, the comparison writes release 3.0's edit and points
file byte for byte.

The layouts
-----------

Each start's edit was placed, routed and repaired by release 3.0's stages
(``flow/feco``) at its own period under the derated mode files. Every
global route of the 512 touched nets had no overflow, and every detailed
route left no router marker. The repair rounds, from
``build/mend_START/repair/rounds.rst``:

.. list-table::
   :header-rows: 1

   * - Layout
     - Period (ps)
     - Round
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
     - Changed instances (added, removed, resized)
   * - base
     - 1219.5
     - 0
     - +132.5 / 0
     - +11.9 / 0
     - 451 of 56,482 (217, 234, 0)
   * - 850 MHz revision
     - 1176.5
     - 0
     - +89.5 / 0
     - +11.9 / 0
     - 451 of 56,482 (217, 234, 0)
   * - 1 GHz revision
     - 1000
     - 0
     - -3.4 / -8.9 (6 endpoints)
     - +9.4 / 0
     - 451 of 56,484 (217, 234, 0)
   * - 1 GHz revision
     - 1000
     - 1 (setup)
     - +10.0 / 0
     - +9.4 / 0
     - 507 of 56,484 (217, 234, 56)
   * - revision 1 of the 850 MHz revision
     - 1176.5
     - 0
     - +87.5 / 0
     - +11.9 / 0
     - 434 of 56,632 (217, 217, 0)
   * - D1
     - 1176.5
     - 0
     - +88.7 / 0
     - +12.1 / 0
     - 451 of 56,523 (217, 234, 0)
   * - revision 1 of D1
     - 1176.5
     - 0
     - +88.7 / 0
     - +12.1 / 0
     - 434 of 56,667 (217, 217, 0)

Round 0 is the patched layout, timed on its extracted wires. Only the 1 GHz
revision needed a round: six setup endpoints failed under the derated SRAM
checks and the new lane logic, and resizing 56 cells brought setup to the
10 ps margin of its timing ECO. Every other layout met its period at round
0, and hold at FF stayed between +9.4 and +12.1 ps. The limits are 1% of
each start's standard cells (564 to 566).

The checks
----------

``make feco-checks MEND=START`` passed on all six layouts:

- changed points: start and final differ at exactly the 369 points of
  ``eco/mend/points.txt`` (the formal sweep, with the listed points as its
  only differences);
- supply wiring on M1 to M7 equal to the start's, macros in place, the 786
  clock-tree cells unchanged, the insertion delay of ``core_clk`` at most
  251.3 ps at SS, SLVT share 0.29% (1.69% in the 1 GHz revision);
- scan shift through all 16 chains of each final netlist;
- mean ``core_clk`` arrival +0.0 ps from the start at SS, TT and FF, over
  every register and over the 1,364 port registers (+0.1 ps at FF on
  revision 1 of D1), and so within 5 ps of the 1.x base as their starts
  are;
- equivalence of each final netlist with its revision's reference netlist:
  EQUIVALENT.

What was not run
----------------

The drop at the chip's landing every 43.2 um on the 1.x layouts, D1's
landings at twice the pitch and at the 1 GHz workload, the 1 GHz census
and the drop estimate were not run on the mended layouts. The hand-off
views were built after run 21 (section Hand-off views there).

The comparison's bad case with ``--permute`` (``make feco-diff-bad
MEND=base``) leaves the first pin move out and was refused as it should
be::

    the patched start differs from the reference at 1 points on new words, first register u_lane[0].u_rx.words_left[0] D
    eco_patch: FAIL the patched start still differs from the reference after 1 attempts

A move of the delimiter check left out would not be found on the words,
since they do not show that check's change. The formal points check and
the equivalence check would find it, and both passed on every layout.
