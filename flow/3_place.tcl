# Placement: global placement, scan stitching, repair, detailed placement

source $::env(FLOW_DIR)/settings.tcl

foreach lib $libs {
  read_liberty $lib
}
read_db $::env(PDN_DB)
read_sdc $::env(SDC)
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(RESULTS)

# First placement, for the chain order
global_placement -density $place_density

source $::env(FLOW_DIR)/scan_stitch.tcl

# Constraint gaps stop the flow: unclocked registers, ports without delays,
# unconstrained endpoints and loops
check_setup -verbose > $reports/check_setup.rpt
if {[file size $reports/check_setup.rpt] > 0} {
  error "constraint gaps, see $reports/check_setup.rpt"
}

# Final placement with the chains
global_placement -incremental -timing_driven -density $place_density

# Electrical repair
# scan_en is held low by case analysis in the functional constraints, and
# its thousands of scan pins still need a buffer tree.
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_design -case_ports

detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies of the new cells
global_connect
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are not connected"
}

# Reports
estimate_parasitics -placement
report_design_area > $reports/area.rpt
report_cell_usage > $reports/cell_usage.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

proc report_timing_at {reports label} {
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 1 > $reports/setup_$label.rpt
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $reports/hold_$label.rpt
  report_worst_slack -max -digits 1 > $reports/summary_$label.rpt
  report_tns -max -digits 1 >> $reports/summary_$label.rpt
  report_worst_slack -min -digits 1 >> $reports/summary_$label.rpt
  report_tns -min -digits 1 >> $reports/summary_$label.rpt
}
report_timing_at $reports 820MHz

# The constraints take the ECO period from CORE_PERIOD_PS
set ::CORE_PERIOD_PS 1176.5
read_sdc $::env(SDC)
report_timing_at $reports 850MHz

write_db $::env(RESULTS)/${design}_placed.odb
write_def $::env(RESULTS)/${design}_placed.def
write_verilog -remove_cells [list $tap_master] $::env(RESULTS)/${design}_placed.v
