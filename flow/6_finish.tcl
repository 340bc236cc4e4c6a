# Finish: fill every row, final database, DEF and netlist

source $::env(FLOW_DIR)/settings.tcl

read_db $::env(ROUTE_DB)
set reports $::env(RESULTS)

# Fill
# Plain fillers only, because decap cells dropped in after routing can come
# too close to the wires.
filler_placement $filler_masters
global_connect
check_placement -verbose

# Every site of every row must be taken
set block [ord::get_db_block]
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
set dbu [$block getDefUnits]
set empty [expr {double($row_area - $cell_area) / $dbu / $dbu}]
puts [format "Rows: %.2f um2 of sites, %.2f um2 left empty" [expr {double($row_area) / $dbu / $dbu}] $empty]
if {$row_area != $cell_area} {
  error "the rows are not filled"
}

write_db $reports/${design}.odb
write_def $reports/${design}.def
write_verilog -remove_cells [concat $tap_master $filler_masters] $reports/${design}.v
