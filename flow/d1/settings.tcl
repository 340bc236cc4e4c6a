# Derivative D1: the 1.x layout settings, and the grid figures that D1 changes

source [file join [file dirname [file dirname [file normalize [info script]]]] settings.tcl]

# Power grid
# The core grid keeps the 1.x straps. M8 carries no signal, so it is the
# first lever: two more VSS/VDD pairs between each two pairs of 1.x, which
# stay where they are under the chip's landing rows, and every M8 strap 2 um
# wide, the layer's widest, about its 1.x centre.
set grid_m8_pitch 7.2
set grid_m8_width 2.0
# Over each SRAM, a macro grid of its own, inside the footprint: M5 at a
# uniform pitch that crosses every M4 supply stripe of the macro, and M6 and
# M7 straps that spread the macro's current to the M8 rows above.
set sram_m5_pitch 1.08
set sram_m6_pitch 1.35
set sram_m7_pitch 2.7

# Clock tree
# The tree is 1.x's, but on D1's grid its trunk carries more capacitance
# (the SRAM straps push it off bank 2's bitmap SRAM into the bank channel,
# under the denser M8), so the whole tree arrives late. The trunk's second
# buffer drives every register, so its SLVT twin moves all of them alike.
set tree_size_cells {clkbuf_1_0__f_core_clk BUFx16f_ASAP7_75t_SL}
