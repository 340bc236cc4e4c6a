# Functional ECO, repair: timing rounds on extracted wires, changes counted against the start

set threads [ord::thread_count]
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/path_census.tcl
source [file dirname [info script]]/procs.tcl
set_thread_count $threads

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
define_process_corner -ext_model_index 0 rules

set reports $::env(RESULTS)
set period $::env(CORE_PERIOD_PS)
set max_rounds $::env(FECO_ROUNDS)
set setup_margin $::env(FECO_SETUP_MARGIN)
set hold_margin $::env(FECO_HOLD_MARGIN)
set change_share $::env(FECO_CHANGE_SHARE)
set block [ord::get_db_block]

# The start as the patch stage found it
set start [dict create]
set start_kinds [dict create]
set start_cells 0
set input [open $::env(START_CELLS)]
while {[gets $input line] >= 0} {
  set fields [split $line \t]
  dict set start [lindex $fields 0] [lrange $fields 2 end]
  dict set start_kinds [lindex $fields 0] [lindex $fields 1]
  if {[lindex $fields 1] ne "macro"} {
    incr start_cells
  }
}
close $input
set change_limit [expr {int(floor($change_share * $start_cells))}]
puts "Start: $start_cells standard cells, at most $change_limit may change, the patch's own changes included"

# The clock tree stays as built: its nets and the cells that drive them
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  incr clock_nets
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
puts "Clock tree: $clock_nets nets kept as built"

# Changes against the start by kind, and their sum
proc change_counts {start block} {
  set changes [cell_changes $start [cell_states $block]]
  set counts {}
  foreach kind {added removed resized moved} {
    lappend counts [llength [dict get $changes $kind]]
  }
  return [list {*}$counts [tcl::mathop::+ {*}$counts]]
}

set csv [open $reports/rounds.csv w]
puts $csv "round,action,setup_wns_ps,setup_tns_ps,hold_wns_ps,hold_tns_ps,added,removed,resized,moved,changed"

# Round 0 is the patched layout as routed. The checkpoint is written ahead of
# each extraction, which drops the router's patches from the database.
write_db $reports/${design}_repair.odb
extract_wires $reports $rcx_rules
lassign [slack_figures] setup_wns setup_tns hold_wns hold_tns
set counts [change_counts $start $block]
set changed [lindex $counts end]
puts $csv [join [list 0 patch $setup_wns $setup_tns $hold_wns $hold_tns {*}$counts] ,]
puts [format "Round 0 at %s ps: setup WNS %s TNS %s, hold WNS %s TNS %s, %d changed (added %d, removed %d, resized %d, moved %d)" \
  $period $setup_wns $setup_tns $hold_wns $hold_tns $changed {*}[lrange $counts 0 3]]
report_timing_at $reports round0
puts "Round 0 census: [report_path_census $reports/census_round0.tsv] failing setup endpoints"

# Slew and load limits at the slow corner: a moved pin can hang many loads on
# one new net, which the timing repair alone leaves too slow
proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
set electrical [electrical_violations]
puts "Round 0: $electrical pins over their slew or load limit"

set repairs 0
for {set round 1} {$round <= $max_rounds} {incr round} {
  set repair_setup [expr {$setup_wns < 0}]
  set repair_hold [expr {$hold_wns < 0}]
  set repair_electrical [expr {$electrical > 0}]
  if {!$repair_setup && !$repair_hold && !$repair_electrical} {
    if {$round == 1} {
      puts "Round 1: setup, hold and the electrical limits are met at $period ps, so no cell is changed"
      puts $csv [join [list 1 none $setup_wns $setup_tns $hold_wns $hold_tns {*}$counts] ,]
    }
    break
  }

  incr repairs
  set before [cell_states $block]
  set before_pins [net_pins $block]
  global_route -start_incremental

  # Only a failing side is repaired
  set actions {}
  if {$repair_electrical} {
    repair_design -verbose
    lappend actions electrical
  }
  if {$repair_setup} {
    repair_timing -setup -setup_margin $setup_margin -skip_remap -skip_gate_cloning -skip_placing_again -verbose
    lappend actions setup
  }
  if {$repair_hold} {
    repair_timing -hold -hold_margin $hold_margin -skip_placing_again -verbose
    lappend actions hold
  }

  # Legalize the new and changed cells around the others, which are locked
  set locked {}
  dict for {name state} [cell_states $block] {
    set inst [$block findInst $name]
    if {[dict exists $before $name] && [dict get $before $name] eq $state && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Every net whose pins changed or moved is routed again
  set round_changes [cell_changes $before [cell_states $block]]
  set touched [dict create]
  foreach name [concat [dict get $round_changes resized] [dict get $round_changes moved]] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  dict for {name terms} [net_pins $block] {
    if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $terms} {
      dict set touched $name 1
    }
  }
  set destroyed 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "Round $round: [dict size $touched] nets touched, $destroyed wires taken out"
  global_route -end_incremental -congestion_report_file $reports/congestion_round$round.rpt
  detailed_route -output_drc $reports/drc_round$round.rpt -bottom_routing_layer $detail_bottom_layer \
    -top_routing_layer $detail_top_layer -verbose 1
  check_wiring
  set markers [router_markers $reports/drc_round$round.rpt]
  if {$markers > 0} {
    error "round $round: the router left $markers markers, see $reports/drc_round$round.rpt"
  }

  # Figures on the new wires, with the changes counted against the start
  write_db $reports/${design}_repair.odb
  extract_wires $reports $rcx_rules
  lassign [slack_figures] setup_wns setup_tns hold_wns hold_tns
  set electrical [electrical_violations]
  puts "Round $round: $electrical pins over their slew or load limit"
  set counts [change_counts $start $block]
  set changed [lindex $counts end]
  puts $csv [join [list $round [join $actions +] $setup_wns $setup_tns $hold_wns $hold_tns {*}$counts] ,]
  flush $csv
  puts [format "Round %d (%s): setup WNS %s TNS %s, hold WNS %s TNS %s, %d changed (added %d, removed %d, resized %d, moved %d)" \
    $round [join $actions +] $setup_wns $setup_tns $hold_wns $hold_tns $changed {*}[lrange $counts 0 3]]
  report_timing_at $reports round$round
  if {$changed > $change_limit} {
    break
  }
}
close $csv

# Clock tree and macros as the start had them
set now [cell_states $block]
foreach kind {clock macro} {
  set kept [dict filter $start script {name state} {expr {[dict get $start_kinds $name] eq $kind}}]
  set changes [cell_changes $kept [dict filter $now script {name state} {dict exists $kept $name}]]
  foreach change {removed resized moved} {
    if {[llength [dict get $changes $change]] > 0} {
      error "$kind cells $change: [lrange [dict get $changes $change] 0 9]"
    }
  }
}
set clock_added {}
dict for {name _} [clock_cells $block] {
  if {![dict exists $start $name] || [dict get $start_kinds $name] ne "clock"} {
    lappend clock_added $name
  }
}
if {[llength $clock_added] > 0} {
  error "cells that drive clock nets now and did not at the start: [lrange $clock_added 0 9]"
}

# Outline, ports and supply wiring
set input [open $::env(FROZEN)]
set frozen [split [string trimright [read $input] \n] \n]
close $input
set facts [frozen_facts $block]
if {$facts ne $frozen} {
  set count [dict create]
  foreach line $frozen {
    dict incr count $line
  }
  foreach line $facts {
    dict incr count $line -1
  }
  set differ [lrange [dict keys [dict filter $count value {[1-9-]*}]] 0 9]
  error "outline, ports or supply wiring differ from the start ([llength $facts] shapes against [llength $frozen]): [join $differ {; }]"
}
puts "Clock tree, macros, outline, ports and supply wiring: as at the start ([llength $frozen] shapes)"

# Final figures and the change budget
report_design_area > $reports/area.rpt
report_cell_usage > $reports/cell_usage.rpt
report_vt_share $reports/vt_share.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_timing_at $reports repair
puts "Census after the rounds: [report_path_census $reports/census_repair.tsv] failing setup endpoints"
set share [expr {100.0 * $changed / $start_cells}]
puts [format "Changed instances: %d of %d standard cells (%.2f%%), limit %d" $changed $start_cells $share $change_limit]
if {$changed > $change_limit} {
  error [format "the ECO changed %d instances, over the limit of %d (%g%% of %d)" \
    $changed $change_limit [expr {100 * $change_share}] $start_cells]
}
if {$electrical > 0} {
  error "$electrical pins are over their slew or load limit after $repairs rounds"
}
set met [expr {$setup_wns >= 0 && $hold_wns >= 0}]
puts "Timing at $period ps: [expr {$met ? {met} : {missed}}] after $repairs repair rounds"
if {!$met} {
  error "timing is missed at $period ps after $repairs rounds (setup WNS $setup_wns ps, hold WNS $hold_wns ps)"
}
