ECO patches
===========

An ECO that changes the function of the block keeps its patches here, each
with its reason at its head. Make applies them to a copy of the frozen RTL,
model, bench and tests, so that the frozen files, and every build made from
them, stay as released.

The timing ECOs of the 850 MHz and 1 GHz revisions (``make eco``,
``flow/eco.tcl``) need no patch, because they only resize cells, swap
threshold voltage and add or move buffers on the frozen netlist.

``feco/`` holds the functional ECO of the 850 MHz revision (release 3.0):
a setup of a session that is still valid is refused, a teardown clears the
named pair's map byte only when it holds that session, ``SESSION_CMD``
reads back the outcome and ``ID`` bits 15:8 carry revision 1.

========================  ==================================================
File                      Content
========================  ==================================================
``rtl.patch``             the RTL change (command engine, map, assembler,
                          register port, top level)
``model.patch``           the reference model
``tb.patch``              the top-level bench, with the stale-setup case
``xprop.patch``           the four-state reset bench (``ID`` only)
``model_test.patch``      the model's self-test (``ID`` only)
``unit_cmd.patch``        the command engine's unit bench
``unit_map.patch``        the map's unit bench
``idle.txt``              idle values that pair the start's nets with the
                          reference's when the logic change is found
``points.txt``            the registers, macro pins and outputs whose
                          function the patch changes (generated)
========================  ==================================================

``make feco-src`` writes the patched copy to ``build/feco/src``.
``make feco-synth`` synthesizes its RTL with the frozen settings into the
reference netlist, ``make feco-diff`` finds the logic change against the
850 MHz revision's layout, and ``make feco`` applies it and closes timing
(*Bosham-BAS specification*, section Release 3.0).

``mend/`` holds release 3.2's change, which every released layout carries:
the lanes read the A-MPDU delimiter of IEEE Std 802.11-2020 (CRC byte with
c7 in bit 0, MPDU Length high bits in B2-B3), and ``ID`` bits 15:8 read 2 on
the 1.x RTL and 3 on revision 1's. Patches whose name ends in ``_rev2`` apply
to the frozen sources only, those ending in ``_rev3`` only after the patches
of ``feco/``, and the rest to both, in name order.

============================  ==============================================
File                          Content
============================  ==============================================
``rtl.patch``                 the lane's CRC compare and length fields
``id_rev2.patch``             ``ID`` revision 2 in the RTL
``id_rev3.patch``             ``ID`` revision 3 in the RTL
``model.patch``               the reference model's delimiter
``model_rev*.patch``          the model's ``ID`` revision
``model_test*.patch``         the model's self-test, with the standard's
                              delimiter words typed in
``tb.patch``                  the top-level bench run ``+test=delimiters``
``tb_rev*.patch``             the bench's ``ID`` revision
``xprop_rev*.patch``          the four-state reset bench (``ID`` only)
``unit_lane.patch``           the lane's unit bench, with the typed-in words
``unit_user_list.patch``      the user list's unit bench
``unit_cmd_rev*.patch``       the command engine's unit bench (``ID`` only)
``idle.txt``                  idle values (none, no register is added)
``permute.txt``               the register bits that the changed logic reads
                              in another order (``scripts/eco_patch.py
                              --permute``)
``points.txt``                the registers, macro pins and outputs whose
                              function the patches change (generated), the
                              same on both revisions
============================  ==============================================

``make mend`` writes both revisions' patched copies and reference netlists
(``build/mend`` and ``build/mend_r1``) and carries the change into the six
released layouts, each in ``build/mend_START``. ``make feco MEND=START``
(with ``DERIVATIVE=d1`` for ``d1`` and ``d1_feco``) builds one of them, and
``make feco-checks MEND=START`` runs its own checks (*Bosham-BAS
specification*, section Release 3.2).
