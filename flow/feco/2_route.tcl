# Functional ECO, route: the patched nets routed again around the start's wires

set threads [ord::thread_count]
source $::env(FLOW_DIR)/settings.tcl
source [file dirname [info script]]/procs.tcl
set_thread_count $threads

define_corners slow fast
foreach lib $libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $::env(PATCH_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set block [ord::get_db_block]
set reports $::env(RESULTS)

# Touched nets
set touched [open $::env(TOUCHED_NETS)]
set names [split [string trim [read $touched]] \n]
close $touched

global_route -start_incremental
set destroyed 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name of the patch is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "Nets to route again: [llength $names], $destroyed wires taken out"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# Touched nets at global route
# The router refuses a route with overflow, so reaching this point means none.
# The nets whose pins span an SRAM footprint or the 5 um beside it run
# through the dense straps of a derivative's grid, and their global routes
# are reported by layer before any detailed routing.
set dbu [$block getDefUnits]
set near [expr {5 * $dbu}]
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend sram_boxes [list [expr {[$box xMin] - $near}] [expr {[$box yMin] - $near}] \
      [expr {[$box xMax] + $near}] [expr {[$box yMax] + $near}]]
  }
}
set sram_nets {}
foreach name $names {
  set net [$block findNet $name]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  foreach box $sram_boxes {
    lassign $box x0 y0 x1 y1
    if {[lindex $xs end] >= $x0 && [lindex $xs 0] <= $x1 && [lindex $ys end] >= $y0 && [lindex $ys 0] <= $y1} {
      lappend sram_nets $name
      break
    }
  }
}
report_wire_length -net $names -global_route -verbose -file $reports/touched_global.txt
puts "Global route: no overflow; [llength $sram_nets] of [llength $names] touched nets span an SRAM or the 5 um beside it"
if {[info exists ::env(GLOBAL_ONLY)]} {
  set out [open $reports/touched_sram_nets.txt w]
  puts $out [join $sram_nets \n]
  close $out
  exit 0
}

# Detailed route
# On a routed block the router can stop with DRT-1231, a pin that it finds no
# way into, on a net that the patch did not touch. That net's wire is then
# taken out as well and the route is run again, once.
set route_args [list -output_drc $reports/drc.rpt -bottom_routing_layer $detail_bottom_layer \
  -top_routing_layer $detail_top_layer -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
  if {![regexp {DRT-1231} $message]} {
    error $message
  }
  set blocked {}
  foreach {match inst_name pin_name} [regexp -all -inline {(\S+)/([A-Za-z0-9_]+)} $message] {
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
      set net [[$inst findITerm $pin_name] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend blocked [$net getName]
      }
    }
  }
  if {[llength $blocked] == 0} {
    error "DRT-1231 without a pin that names a routed net: $message"
  }
  puts "Detailed route stopped on pin access (DRT-1231); wires of [join $blocked {, }] taken out, routing again"
  detailed_route {*}$route_args
}
set unrouted {}
foreach name $names {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  error "nets of the patch left without wire: [lrange $unrouted 0 9]"
}
set faults [check_wiring]
set markers [router_markers $reports/drc.rpt]
puts "Router markers: $markers, wiring faults: $faults"
if {$markers > 0} {
  error "the router left $markers markers, see $reports/drc.rpt"
}
if {$faults > 0} {
  error "check_wiring found $faults faults"
}

write_db $reports/${design}_routed.odb
