# Functional ECO, finish: fill, final database, DEF, netlist, parasitics and reports

set threads [ord::thread_count]
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/reports.tcl
source [file dirname [info script]]/procs.tcl
set_thread_count $threads

define_corners slow fast
foreach lib $libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $::env(REPAIR_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $rc_script
define_process_corner -ext_model_index 0 rules
set reports $::env(RESULTS)
set block [ord::get_db_block]

# Fill
filler_placement $filler_masters
global_connect
check_placement -verbose

# Every site of every row must be taken
set row_area 0
foreach row [$block getRows] {
  set site [$row getSite]
  set row_area [expr {$row_area + wide([$row getSiteCount]) * [$site getWidth] * [$site getHeight]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + wide([$master getWidth]) * [$master getHeight]}]
  }
}
if {$row_area != $cell_area} {
  error "the rows are not filled"
}

# Checks of the filled layout
set faults [check_wiring]
detailed_route -check_only -output_drc $reports/drc.rpt
set markers [router_markers $reports/drc.rpt]
puts "Router markers: $markers, wiring faults: $faults"
if {$markers > 0 || $faults > 0} {
  error "the filled layout has $markers router markers and $faults wiring faults, see $reports/drc.rpt"
}

# Written ahead of the extraction, which drops the router's patches
write_db $reports/${design}.odb
write_def $reports/${design}.def
write_verilog -remove_cells [concat $tap_master $filler_masters] $reports/${design}.v

# Timing on extracted wires
extract_wires $reports $rcx_rules
report_design_area > $reports/area.rpt
report_cell_usage > $reports/cell_usage.rpt
report_vt_share $reports/vt_share.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
foreach scene {slow fast} {
  report_clock_latency -clock {core_clk reg_clk} -scenes $scene > $reports/latency_$scene.rpt
}
report_timing_at $reports final
lassign [slack_figures] setup_wns setup_tns hold_wns hold_tns
puts "Final at $::env(CORE_PERIOD_PS) ps: setup WNS $setup_wns TNS $setup_tns, hold WNS $hold_wns TNS $hold_tns"
