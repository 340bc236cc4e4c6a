Release 3.0: the five configurations from a clean checkout
==========================================================

Release 3.0 adds revision 1 of the 850 MHz revision, made by the
functional ECO of run 16, beside the base, the two timing-ECO revisions and
derivative D1, whose layouts stay as released. The release commit is
``21b1abe``.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of
``21b1abe``, with the locked copy beside it, an empty home folder and its
own ``build/``, under GNU time. It took 2 h 19 min 32 s, and the largest
single process reached a resident set of 10.8 GB. The machine's used
memory, sampled every 10 s, peaked at 33.9 GB, while revision 1's two
landing runs (run 16) ran beside it in another checkout.

The rebuild of the five layouts took about 12 minutes, the functional ECO
(patched copy, reference synthesis, comparison, patch, route, repair and
finish) last, on the 850 MHz revision's database. Its netlist, DEF and GDS
have the SHA-256 of run 16's build. The sign-off runs, two side by side at
five jobs each::

    SIGNOFF PASS bosham_bas_d1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bosham_bas_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bosham_bas_feco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bosham_bas: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bosham_bas_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Lock and record passed in all five, revision 1's record against the
figures of run 16. Revision 1 read setup +94.9 ps at SS, hold +11.5 ps at
FF, port skew 12.8 ps, drop 2.00% / 1.92% and a changed share of 0.556%.
Its rtl check, like the base's, leaves 2 of its compare points (two bits
of one block counter) to 20,000 random cycles, and says so in a note.

The project's checks then ran one layout after another and all passed,
those of the 1.x revisions and D1 as in run 15, and for revision 1
(``make feco-checks``)::

    ok   every differing point is listed: 657 differ
    ok   every listed point differs: 657 listed
    check_supply_wires: PASS, 73171 shapes of VDD and VSS equal on 13 layers
    ok   changed instances: 314 of 56482 standard cells (0.56%: added 231, removed 81, resized 2, moved 0), limit 564 (1%)
    clock arrival: 3 of 3 corners within 5 ps by both means
    feco-checks: exit 0

Scan shift passed on every chain of the final netlist (16 of 16), and the
final netlist is equivalent to the reference netlist. ``make`` ended with
``signoff: exit 0``.

Hand-off views
--------------

``make handoff`` in the same clone then built the views of all five
layouts, in 9 min 19 s, and every folder's checks passed. The 39 files of
the three 1.x folders have the SHA-256 of release 1.2's (13 of 13 each).
The 1.x synthesized netlist, netlists, DEFs and GDS files equal release
2.1's (10 of 10), and D1's layout and hand-off files equal release 2.1's
(17 of 17). ``make handoff-feco-lef`` found revision 1's abstract equal to
the 850 MHz revision's (``PASS no differences``).

What was not run
----------------

The landing runs (run 10 for 1.x, run 14 for D1, run 16 for revision 1)
are not part of ``make signoff`` and were not repeated here. The commits
after ``21b1abe`` change documents, the tools table and the exit status of
the ``ir-landing`` rule, none of which ``make signoff`` uses. CI passed on
a clean clone of ``21b1abe`` (22 of 22 steps, 9 min 40 s).
