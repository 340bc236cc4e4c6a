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
