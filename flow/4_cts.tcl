# Clock tree: register tree with a trunk from the south edge, SRAM clock pins, repair at two corners

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/reports.tcl

define_corners slow fast
foreach lib $libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $::env(PLACE_DB)
read_sdc $::env(SDC)
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(RESULTS)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The platform prices clock wires at 51 ohm/um, three times M5's 19, which
# would make the builder stack buffers. Clock wires are estimated as M5.
set_wire_rc -clock -layer $clock_estimate_layer

# SRAM clock pins off the tree
# Left on, the SRAMs get branches of their own. They are hung on the register
# tree once it stands.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm $sram_clock_pin]
    lappend sram_pins $iterm
    $iterm disconnect
  }
}

# Register tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer

# Trunk
# The root buffer stands at the clock pin on the south edge, and its net runs
# north to the first branch in the middle band. ASAP7 allows no width between
# 32 and 160 nm on M6 and M7, so the trunk takes 160 nm there, and twice the
# spacing on the layers below, where it meets the pins.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set port_net [[$block findBTerm core_clk] getNet]
set root_loads [$port_net getITerms]
if {[llength $root_loads] != 1} {
  error "core_clk drives [llength $root_loads] pins, expected the root buffer alone"
}
set root_buffer [[lindex $root_loads 0] getInst]
set trunk [[$root_buffer findITerm Y] getNet]
create_ndr -name clock_trunk -width $trunk_width -spacing $trunk_spacing
assign_ndr -ndr clock_trunk -net [$trunk getName]
foreach iterm [$trunk getITerms] {
  lassign [$iterm getAvgXY] found x y
  puts [format "Trunk %s: %s at %.1f %.1f" [$trunk getName] [[$iterm getInst] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# SRAM clock pins onto the register tree
# Each SRAM gets a leaf buffer at its clock pin, fed from a branch of the
# ungated tree. Every such branch is tried, and the one that brings the pin
# closest to the mean register arrival at the slow corner is kept. The
# nearest branches alone left the north bank's SRAMs 30 ps early, since the
# bank channels hold only gated registers.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

proc ungated_branch {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk"}]
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc slow_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no core_clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

set branches {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [net_driver $net] eq ""} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  set buffers_only [expr {[llength $loads] > 0}]
  foreach load $loads {
    if {![string match BUF* [[$load getMaster] getName]]} {
      set buffers_only 0
    }
  }
  if {$buffers_only && [ungated_branch $net]} {
    lappend branches [list $net $loads]
  }
}
set register_mean [mean_clock_arrival core_clk slow]
puts [format "Mean register arrival at the slow corner: %.1f ps, %d ungated branches" $register_mean [llength $branches]]

set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set index 0
foreach iterm $sram_pins {
  set sram [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set pin [get_pins -of_objects [get_cells [$sram getName]] -filter "name == $sram_clock_pin"]

  set best ""
  foreach candidate $branches {
    lassign $candidate branch loads
    [$buffer findITerm A] connect $branch
    estimate_parasitics -placement
    set gap [expr {abs([slow_arrival $pin] - $register_mean)}]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $branch $loads]
    }
    [$buffer findITerm A] disconnect
  }
  lassign $best gap branch loads
  [$buffer findITerm A] connect $branch
  set distance 1e12
  foreach load $loads {
    lassign [$load getLocation] x y
    set distance [expr {min($distance, abs($x - $pin_x) + abs($y - $pin_y))}]
  }
  puts [format "SRAM clock %s: %s on %s, %.1f um from its loads, %.1f ps from the mean" \
    [$sram getName] [$buffer getName] [$branch getName] [expr {$distance / $dbu}] $gap]
  incr index
}
global_connect
detailed_placement

source $::env(FLOW_DIR)/scan_order.tcl

# Port budgets follow the built tree
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_latency -clock core_clk -scenes slow > $reports/latency_before_repair.rpt

# Repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
report_design_area > $reports/area.rpt
report_cell_usage > $reports/cell_usage.rpt
report_vt_share $reports/vt_share.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
foreach scene {slow fast} {
  report_clock_latency -clock {core_clk reg_clk} -scenes $scene > $reports/latency_$scene.rpt
  report_clock_skew -clock {core_clk reg_clk} -scenes $scene > $reports/skew_$scene.rpt
}

report_timing_at $reports 820MHz

set ::CORE_PERIOD_PS 1176.5
read_sdc $::env(SDC)
report_timing_at $reports 850MHz

write_db $reports/${design}_cts.odb
write_def $reports/${design}_cts.def
