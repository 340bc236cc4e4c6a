# Routing: global route, repair on its wires, detailed route

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/reports.tcl

define_corners slow fast
foreach lib $libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $rc_script
set_dont_use $dont_use
set reports $::env(RESULTS)

# Global route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

# Repair on the global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# Figures at global route
estimate_parasitics -global_routing
report_design_area > $reports/area_global.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_global.rpt
report_timing_at $reports global_820MHz
set ::CORE_PERIOD_PS 1176.5
read_sdc $::env(SDC)
report_timing_at $reports global_850MHz
unset ::CORE_PERIOD_PS
read_sdc $::env(SDC)
estimate_parasitics -global_routing
write_guides $reports/${design}.guide

# Detailed routing starts only from met timing at the base period. Global
# routing has already stopped if any overflow was left.
foreach side {max min} {
  with_output_to_variable text [list report_worst_slack -$side -digits 3]
  if {![regexp {worst slack \S+ ([-0-9.]+)} $text -> slack] || $slack < 0} {
    error "the global route misses timing ($side slack: [string trim $text]), see $reports/summary_global_820MHz.rpt"
  }
}

# Detailed route
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $detail_bottom_layer \
  -top_routing_layer $detail_top_layer -verbose 1
check_wiring

# The router's patches are dropped by extraction, so the layout is saved first.
write_db $reports/${design}_routed.odb
write_def $reports/final.def

# Timing on extracted wires
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $reports/${design}.spef
foreach scene {slow fast} {
  read_spef -corner $scene $reports/${design}.spef
}
report_design_area > $reports/area.rpt
report_cell_usage > $reports/cell_usage.rpt
report_vt_share $reports/vt_share.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
foreach scene {slow fast} {
  report_clock_latency -clock {core_clk reg_clk} -scenes $scene > $reports/latency_$scene.rpt
  report_clock_skew -clock {core_clk reg_clk} -scenes $scene > $reports/skew_$scene.rpt
}
report_timing_at $reports 820MHz

# A load set after the parasitics is timed wrongly until they are read again
set ::CORE_PERIOD_PS 1176.5
read_sdc $::env(SDC)
foreach scene {slow fast} {
  read_spef -corner $scene $reports/${design}.spef
}
report_timing_at $reports 850MHz
