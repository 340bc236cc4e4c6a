# Picture of a layout from its DEF: the units in colours, the congestion estimate (VIEW=congestion), the wires (VIEW=routed)
# or the supply straps (VIEW=grid), of the die or of AREA (x0 y0 x1 y1 in um)

source $::env(FLOW_DIR)/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

if {[info exists ::env(VIEW)] && $::env(VIEW) eq "congestion"} {
  set_routing_layers -signal $signal_layers
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  gui::set_heatmap RUDY ShowLegend 1
} elseif {[info exists ::env(VIEW)] && $::env(VIEW) eq "routed"} {
  # Signal and clock wires over the cells, without the M8 and M9 straps that would hide them
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  foreach layer {M8 V8 M9 V9 Pad} {
    gui::set_display_controls "Layers/$layer" visible false
  }
} elseif {[info exists ::env(VIEW)] && $::env(VIEW) eq "grid"} {
  # The supply straps from M5 up, over the SRAM outlines
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 V5 V6 V7 V8 V9 Pad} {
    gui::set_display_controls "Layers/$layer" visible false
  }
} else {
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false

  # One highlight group for each unit
  set group 0
  foreach unit {u_lane* u_map* u_xbar* u_bank* u_ba_asm* u_user_list* u_cmd* u_counters* u_reg_port*} {
    select -type Inst -name $unit -highlight $group
    incr group
  }
}

# The first image of a new window comes out empty unless it has drawn once
gui::pause 1
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
set margin 3.0
set area [list [expr {[$die xMin] / $dbu - $margin}] [expr {[$die yMin] / $dbu - $margin}] \
  [expr {[$die xMax] / $dbu + $margin}] [expr {[$die yMax] / $dbu + $margin}]]
if {[info exists ::env(AREA)] && $::env(AREA) ne ""} {
  set area $::env(AREA)
}
save_image -area $area -resolution $::env(RESOLUTION) $::env(IMAGE)
exit
