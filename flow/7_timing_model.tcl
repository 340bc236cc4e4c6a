# Hand-off: Liberty view of the finished block at one corner (ss, tt or ff)

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)

# Each corner is written in a session of its own. With several corners
# loaded, every view gets the slow corner's clock-to-output, which hides hold
# misses at the chip level.
set corner $::env(CORNER)
foreach lib $libs {
  read_liberty [string map [list _SS_ _[string toupper $corner]_] $lib]
}
read_db $::env(FINAL_DB)
set ::clock_tree_built 1
set ::CORE_PERIOD_PS $::env(CORE_PERIOD_PS)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Block timing at this corner
puts "core_clk period [get_property [get_clocks core_clk] period]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_latency -clock {core_clk reg_clk}

write_timing_model -library_name ${design}_$corner $::env(HANDOFF)/${design}_$corner.lib
