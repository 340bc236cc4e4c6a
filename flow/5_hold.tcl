# Hold on the extracted wires of the routed block

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/reports.tcl

define_corners slow fast
foreach lib $libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $::env(ROUTE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set reports $::env(RESULTS)
set block [ord::get_db_block]
foreach scene {slow fast} {
  read_spef -corner $scene $::env(SPEF)
}

# Detailed routing takes a few ps from ends that the repairs before it left
# near their margin. Those ends are mended here, on the extracted wires,
# rather than with a larger margin for every end before routing. Only the
# new buffers are legalized, and only the nets that they split are routed
# again.
with_output_to_variable text {report_worst_slack -min -digits 3}
if {![regexp {worst slack \S+ ([-0-9.]+)} $text -> routed_hold]} {
  error "no hold slack: $text"
}
puts [format "Hold WNS after detailed routing: %.1f ps, margin %.1f ps" $routed_hold $hold_margin_routed]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
global_route -start_incremental
if {$routed_hold < $hold_margin_routed} {
  repair_timing -hold -hold_margin $hold_margin_routed
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts [format "Hold buffers added on the extracted wires: %d, nets routed again: %d" \
  [llength $added] [dict size $touched]]
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
if {[llength $added] > 0} {
  detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $detail_bottom_layer \
    -top_routing_layer $detail_top_layer -verbose 1
} else {
  close [open $reports/drc.rpt w]
}
check_wiring

# The router's patches are dropped by extraction, so the layout is saved first.
write_db $reports/${design}_hold.odb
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
