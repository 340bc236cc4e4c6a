# Floorplan: outline, scan flops, macros, pins and taps

source $::env(FLOW_DIR)/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Cell and macro area, counting every flop at its scan size
proc master_area {master} {
  set dbu [[ord::get_db_block] getDefUnits]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flops
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# Outline
# The core is sized so that cells after scan plus macros fill 52% of it, at a
# height of 1.25 times the width. At the first synthesis (51,717 cells, 11,200
# flops) the cells take 8,168 um2 at scan size and the SRAMs 7,980 um2, which
# gives 31,053 um2, so a core of 157.6 x 197.1 um (2,919 sites, 730 rows) and
# a die of 161.9 x 201.4 um with the 2.16 um margin.
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
foreach lib [$db getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_width [expr {double([$found getWidth]) / $dbu}]
    set row_height [expr {double([$found getHeight]) / $dbu}]
  }
}
set core_width [expr {$site_width * round(sqrt($core_area / $aspect_ratio) / $site_width)}]
set rows [expr {round($aspect_ratio * $core_width / $row_height)}]
set core_height [expr {$rows * $row_height}]
puts [format "Outline: cells %.1f um2 (%d flops at scan size), macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $flops $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set die_right [expr {$core_right + $core_margin}]
set die_top [expr {$core_top + $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_right $die_top] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# Scan flops
source $::env(FLOW_DIR)/scan_swap.tcl

# Macros
# Every macro has its pins on M4 along its west edge. The origin goes on the
# site grid in x and on the M4 track pitch in y, which puts the pins on tracks.
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap_down {value origin step} {
  return [expr {$origin + $step * floor(($value - $origin) / $step + 1e-6)}]
}

proc snap_up {value origin step} {
  return [expr {$origin + $step * ceil(($value - $origin) / $step - 1e-6)}]
}

proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "Macro %-32s %-5s at %8.3f %8.3f" [string map {\\ {}} [$inst getName]] $orient $x $y]
}

# Banks: bitmaps flush with the north and south edges, pin edges facing a
# shared channel, each window against its bitmap towards the middle band
foreach {west east} {0 1 2 3} {
  set north [expr {$west < 2}]
  set bitmap_w [find_macro fakeram7_64x256 "u_bank\\\[$west\\\]\[./\]u_bitmap\[./\]"]
  set bitmap_e [find_macro fakeram7_64x256 "u_bank\\\[$east\\\]\[./\]u_bitmap\[./\]"]
  set window_w [find_macro fakeram7_64x28 "u_bank\\\[$west\\\]\[./\]u_window\[./\]"]
  set window_e [find_macro fakeram7_64x28 "u_bank\\\[$east\\\]\[./\]u_window\[./\]"]
  lassign [macro_size $bitmap_w] bitmap_width bitmap_height
  lassign [macro_size $window_w] window_width window_height

  if {$north} {
    set bitmap_y [snap_down [expr {$core_top - $bitmap_height}] 0 $macro_pitch]
    set window_y [snap_down [expr {$bitmap_y - $window_height - $macro_gap}] 0 $macro_pitch]
  } else {
    set bitmap_y [snap_up $core_bottom 0 $macro_pitch]
    set window_y [snap_up [expr {$bitmap_y + $bitmap_height + $macro_gap}] 0 $macro_pitch]
  }

  set east_x [snap_down [expr {$core_right - $bitmap_width}] $core_left $site_width]
  put_macro $bitmap_e $east_x $bitmap_y R0
  put_macro $window_e $east_x $window_y R0

  set channel_west [snap_down [expr {$east_x - $bank_channel}] $core_left $site_width]
  set west_x [snap_down [expr {$channel_west - $bitmap_width}] $core_left $site_width]
  put_macro $bitmap_w $west_x $bitmap_y MY
  put_macro $window_w [snap_down [expr {$channel_west - $window_width}] $core_left $site_width] $window_y MY
  set bank_x $west_x
  if {!$north} {
    set clock_x [expr {($channel_west + $east_x) / 2.0}]
  }
}

# Map copies: beside the lane band, against the west bitmaps, pins facing the lanes
set map_a [find_macro fakeram_256x64 {u_map_a[./]}]
set map_b [find_macro fakeram_256x64 {u_map_b[./]}]
lassign [macro_size $map_a] map_width map_height
set map_x [snap_down [expr {$bank_x - $map_width - $macro_gap}] $core_left $site_width]
put_macro $map_a $map_x [snap_down [expr {$core_top - $map_height}] 0 $macro_pitch] R0
put_macro $map_b $map_x [snap_up $core_bottom 0 $macro_pitch] R0
set lane_band $map_x

# Pins
# Lanes take the west edge in lane order from the north, above the register
# port, whose pins sit on the south edge under the lane band. The user list
# and block-ack stream take the east edge between the bank rows, next to the
# assembler. The core clock and reset enter in the south bank channel, the
# scan pins over the lane band in the north.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set lanes [llength [get_ports lane_tvalid*]]
set lane_top [expr {$core_top - 1.0}]
set lane_bottom [expr {$core_bottom + (1.0 - $lane_edge_share) * $core_height}]
set lane_pitch [expr {($lane_top - $lane_bottom) / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set names [port_names [list "lane_tvalid\[$lane\]" "lane_tready\[$lane\]" "lane_tlast\[$lane\]"]]
  for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
    lappend names "lane_tdata\[$bit\]"
  }
  for {set bit [expr {4 * $lane}]} {$bit < 4 * ($lane + 1)} {incr bit} {
    lappend names "lane_tkeep\[$bit\]"
  }
  set top [expr {$lane_top - $lane * $lane_pitch}]
  set_io_pin_constraint -pin_names $names -region [format "left:%.3f-%.3f" [expr {$top - $lane_pitch}] $top]
}

set middle_bottom $core_bottom
set middle_top $core_top
foreach bank {0 1 2 3} {
  set box [[find_macro fakeram7_64x28 "u_bank\\\[$bank\\\]\[./\]u_window\[./\]"] getBBox]
  if {$bank < 2} {
    set middle_top [expr {min($middle_top, double([$box yMin]) / $dbu - $macro_halo)}]
  } else {
    set middle_bottom [expr {max($middle_bottom, double([$box yMax]) / $dbu + $macro_halo)}]
  }
}
set middle [expr {($middle_bottom + $middle_top) / 2.0}]
set_io_pin_constraint -pin_names [port_names {ul_*}] -region [format "right:%.3f-%.3f" $middle $middle_top]
set_io_pin_constraint -pin_names [port_names {ba_*}] -region [format "right:%.3f-%.3f" $middle_bottom $middle]
set_io_pin_constraint -pin_names [port_names {reg_*}] -region [format "bottom:%.3f-%.3f" $core_left [expr {$lane_band - $macro_halo}]]
set_io_pin_constraint -pin_names [port_names {core_clk core_rst_n}] -region [format "bottom:%.3f-%.3f" [expr {$clock_x - 2.0}] [expr {$clock_x + 2.0}]]
set_io_pin_constraint -pin_names [port_names {scan_*}] -region [format "top:%.3f-%.3f" $core_left [expr {$lane_band - $macro_halo}]]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

# Taps, with the rows cut back around the macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
write_db $::env(RESULTS)/${design}_floorplan.odb
write_def $::env(RESULTS)/${design}_floorplan.def
