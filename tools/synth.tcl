# Bosham-BAS synthesis with gatesyn (run by tools/synth.mk)

set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Libraries
# LVT comes first and sets the units (ps, fF). SLVT is there for the late paths. The RVT buffers are read
# only because the constraints name BUFx4_ASAP7_75t_R as the port driver. The SRAMs (ns, pF) come last.
read_liberty {*}$::env(SYNTH_LVT_LIBS)
read_liberty {*}$::env(SYNTH_SLVT_LIBS)
read_liberty -dont_use {*_ASAP7_75t_R} {*}$::env(SYNTH_RVT_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)

# Cells
# The platform's bars on the smallest cells and on scan flops, which the layout swaps in, plus every flop
# that has no scan twin (DFFHQx4, falling edge, set and reset) and latches. Flops and clock gates stay LVT.
# Clock gates are not inferred, so only those that the RTL instantiates appear.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF*
  DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*
  DFFHQN*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
}

# Registers
# Every register of the RTL keeps its name and polarity, so that the RTL equivalence check of sign-off
# can pair them (about 5% more cells than letting constant and equal registers go).
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs core_rst_n reg_rst_n

# Design
# Units are kept only to name their cells (optimised across borders, written flat) for the counts per unit
set_keep_hierarchy -all -across
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $assignment
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

# Results
write_netlist -flat -paths $out/$::env(SYNTH_TOP).v
report_results > $out/report_results.txt
report_estimate > $out/report_estimate.txt
report_cell_usage -flat > $out/cell_usage.txt
report_self_check > $out/self_check.txt
write_register_record -flat $out/registers.tsv
