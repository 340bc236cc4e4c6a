ECO patches
===========

An ECO that changes the function of the block keeps its patches here: the
RTL patch, the matching testbench patch, and the reason for each. Those
patches are applied to the frozen RTL, and the block is then synthesized
again and its changed logic copied into the routed database.

The timing ECO of the 850 MHz revision (``make eco``, ``flow/eco.tcl``)
needs no patch, because it only resizes cells, swaps threshold voltage and
adds or moves buffers on the frozen netlist. This folder therefore holds no
patch.
