First full synthesis
====================

This run sizes the design. The specification asks for the ``LANES`` value,
between 6 and 10, whose netlist comes nearest 51,000 cells. We synthesized
the full RTL at 8 lanes, and at 7 and 9 as trials, with the production
settings: slow-corner LVT and SLVT, every RTL register kept under its own
name and polarity, and the 850 MHz period (1176.5 ps) as the aim.

The command was the synthesis rule of the top Makefile::

    make synth RTL="rtl/bas_pkg.sv rtl/bas_sync.sv rtl/bas_clock_gate.sv \
      rtl/bas_sram_64x256.sv rtl/bas_sram_64x28.sv rtl/bas_sram_256x64.sv \
      rtl/bas_user_list.sv rtl/bas_lane_rx.sv rtl/bas_map.sv rtl/bas_xbar.sv \
      rtl/bas_bank.sv rtl/bas_ba_packer.sv rtl/bas_ba_skid.sv rtl/bas_ba_asm.sv \
      rtl/bas_reg_port.sv rtl/bas_cmd.sv rtl/bas_counters.sv rtl/bosham_bas.sv"

The file list is given on the command line because ``design.json`` did not
yet name the assembler's packer and skid buffer. It names them now, and a
plain ``make synth`` reads the same list. The trials added
``SYNTH_DIR=build/h_syn/lanes_7 SYNTH_PARAMETERS=LANES=7`` (and 9). Cells
are counted by ``scripts/unit_cells.py`` from the flat netlist, whose
instance names keep their unit. The ten SRAMs are not counted.

Cells by unit at 8 lanes
------------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Cells
     - Registers
     - Inverters
     - Cells per copy
   * - ``u_lane`` (``bas_lane_rx``)
     - 8
     - 21,160
     - 5,032
     - 5,896
     - 2,645
   * - ``u_bank`` (``bas_bank``)
     - 4
     - 11,508
     - 1,384
     - 1,652
     - 2,877
   * - ``u_counters``
     - 1
     - 6,253
     - 1,185
     - 1,858
     - 6,253
   * - ``u_ba_asm`` (with packer and skid)
     - 1
     - 5,578
     - 1,191
     - 1,025
     - 5,578
   * - ``u_user_list``
     - 1
     - 3,633
     - 1,764
     - 102
     - 3,633
   * - ``u_xbar``
     - 1
     - 780
     - 165
     - 52
     - 780
   * - ``u_map``
     - 1
     - 690
     - 173
     - 95
     - 690
   * - ``u_cmd``
     - 1
     - 587
     - 180
     - 124
     - 587
   * - ``u_reg_port``
     - 1
     - 283
     - 126
     - 54
     - 283
   * - top level and SRAM wrappers
     - 
     - 1,245
     - 0
     - 1,055
     - 
   * - Total
     - 
     - 51,717
     - 11,200
     - 11,913
     - 

The 53 clock gates (ICG) are counted apart from the registers. Most
inverters turn the QN output of DFFHQN into the register's own polarity,
which the equivalence checks need. There are 16 buffers and one tie cell.

Choice of ``LANES``
-------------------

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Standard cells
     - Distance from 51,000
   * - 7
     - 47,339
     - 3,661
   * - 8
     - 51,717
     - 717
   * - 9
     - 54,732
     - 3,732

A lane adds about 2,650 cells of its own and some 400 more in the counters,
the user list and the assembler. Eight lanes is the nearest, so ``LANES``
stays at 8. The estimate in the specification (Size, about 54,000) was high
for the lanes, the banks and the map, and low for the register port,
commands and counters (7,123 cells against 4,000), because the counters' 36
words of 32 bits came to over 6,000 cells.

Timing and threshold voltage
----------------------------

For 8 lanes synthesis estimates, with wires, clock tree and port buffers,
that the 1176.5 ps clock is met with 3 ps to spare (51,727 cells with the
SRAMs, area 15,098 um2). The log's main lines are kept in
``tools/logs/first_synthesis.txt``. The latest path runs inside a lane, from the pad byte count into the FCS
register. Under ideal clocks and wires by fan-out alone the same netlist
shows a worst slack of -32 ps at 1176.5 ps. At the base period of 1219.5 ps
the estimate leaves about 46 ps. SLVT cells make up 3.0% of the cells
(1,552), well under the 20% planned for the base.

Checks
------

The synthesized netlist was proved equal to the RTL by the equivalence
check of ``tools/synth.mk``, and the early sign-off (``signoff run --early`` on the netlist)
passed its constraint checks in both modes with the verdict SIGNOFF PARTIAL.
The first placed design, with the scan chains stitched, was proved equal to
the RTL in functional mode (``scan_en`` held low) and passed the early
sign-off, the crossing check and the structure check.

Nothing here rests on a layout: the slack is the synthesis estimate, and the
SRAM paths use typical-only timing views, so every timing figure above is an
estimate. The unit RTL was still being tested when this run was made, so the
counts will move with later changes.
