# Derivative D1: the layout settings of the 1.x revisions, and what D1 changes.
#
# D1 is built from the same netlist, outline, macro placement, signal pins
# and M9 supply pins as 1.x. It differs below the M9 pins: the power grid
# (flow/d1/2_pdn.tcl, with the figures below) and the placement, scan
# stitching, clock tree, routing and fill that are redone on it, at 850 MHz
# (the flow.mk variable DERIVATIVE=d1 gives the stages the 850 MHz
# functional constraints).

source [file join [file dirname [file dirname [file normalize [info script]]]] settings.tcl]

set derivative d1

# Power grid
# The core grid keeps the 1.x straps. M8 carries no signal, so its pitch is
# the first lever: D1 puts another VSS/VDD pair between each two pairs of
# 1.x, which stay where they are, under the chip's landing rows.
set grid_m8_pitch 7.2
# Over each SRAM, a macro grid of its own, inside the footprint: M5 at a
# uniform pitch that crosses every M4 supply stripe of the macro, and M6 and
# M7 straps that spread the macro's current to the M8 rows above.
set sram_m5_pitch 1.08
set sram_m6_pitch 1.35
set sram_m7_pitch 2.7

# Clock tree
# The MAC neighbours are matched to the 1.x mean clock arrival at the
# registers. Left to itself, the tree builder gave D1's placement leaf
# clusters of up to 32 registers and one level fewer than 1.x, and a mean
# 15 ps later. Smaller clusters give a tree like 1.x's, but where the SRAM
# clock pins are then hung on it moves the mean by up to 20 ps: clusters of
# at most 16 came out closest to 1.x (run 12). The options go on top of the
# shared script's call (flow/4_cts.tcl), which the 1.x revisions keep as it
# stands.
set cts_options {-sink_clustering_size 16}
rename clock_tree_synthesis clock_tree_synthesis_1x
proc clock_tree_synthesis {args} {
  puts "Clock tree options of D1: $::cts_options"
  clock_tree_synthesis_1x {*}$args {*}$::cts_options
}
