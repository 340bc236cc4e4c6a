# Timing ECO on the routed base: repair rounds on extracted wires, fill, final views

# settings.tcl asks for 8 threads, and the command line's count is kept instead
set threads [ord::thread_count]
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/path_census.tcl
set_thread_count $threads

define_corners slow fast
foreach lib $libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $::env(BASE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
define_process_corner -ext_model_index 0 rules

set reports $::env(RESULTS)
set period $::env(CORE_PERIOD_PS)
set max_rounds $::env(ECO_ROUNDS)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set change_share $::env(ECO_CHANGE_SHARE)
set block [ord::get_db_block]

# Cells that count: taps and fillers are left out, macros are kept so that a
# moved macro shows as a change
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    dict set states [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Added, removed, resized and moved cells of $now against $before
proc cell_changes {before now} {
  set changes [dict create added {} removed {} resized {} moved {}]
  dict for {name state} $now {
    if {![dict exists $before $name]} {
      dict lappend changes added $name
      continue
    }
    set old [dict get $before $name]
    if {[lindex $state 0] ne [lindex $old 0]} {
      dict lappend changes resized $name
    }
    if {[lrange $state 1 end] ne [lrange $old 1 end]} {
      dict lappend changes moved $name
    }
  }
  dict for {name state} $before {
    if {![dict exists $now $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# Signal nets by their pins, to find the nets that an edit touched
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Worst slack and total negative slack in ps, setup and hold
proc slack_figures {} {
  set figures {}
  foreach side {max min} {
    with_output_to_variable worst [list report_worst_slack -$side -digits 1]
    with_output_to_variable total [list report_tns -$side -digits 1]
    if {![regexp {worst slack \S+ ([-0-9.]+)} $worst -> wns] || ![regexp {tns \S+ ([-0-9.]+)} $total -> tns]} {
      error "no slack figure in \"$worst\" and \"$total\""
    }
    lappend figures $wns $tns
  }
  return $figures
}

# Extraction of the routed wires, read for each corner
proc extract_wires {reports rules} {
  extract_parasitics -ext_model_file $rules
  write_spef $reports/${::design}.spef
  foreach scene {slow fast} {
    read_spef -corner $scene $reports/${::design}.spef
  }
}

# The clock tree stays as built: its nets and the cells that drive them
set clock_nets 0
set clock_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  incr clock_nets
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }
}
puts "Clock tree: $clock_nets nets and [dict size $clock_cells] cells kept as built"

set base [cell_states $block]
set base_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP BLOCK}} {
    incr base_cells
  }
}
set change_limit [expr {int(floor($change_share * $base_cells))}]
puts "Base: $base_cells standard cells, at most $change_limit may change"

set csv [open $reports/rounds.csv w]
puts $csv "round,action,setup_wns_ps,setup_tns_ps,hold_wns_ps,hold_tns_ps,added,removed,resized,moved,changed"

# Round 0 is the base as it stands, timed at the ECO period
extract_wires $reports $rcx_rules
lassign [slack_figures] setup_wns setup_tns hold_wns hold_tns
puts $csv [join [list 0 base $setup_wns $setup_tns $hold_wns $hold_tns 0 0 0 0 0] ,]
puts [format "Round 0 at %s ps: setup WNS %s TNS %s, hold WNS %s TNS %s" $period $setup_wns $setup_tns $hold_wns $hold_tns]
report_timing_at $reports round0

# The failing endpoints of round 0 by unit, read before any repair
set failing [report_path_census $reports/census_round0.tsv]
puts "Round 0 census: $failing failing setup endpoints"
set summary [open $reports/census_round0.tsv.summary]
puts -nonewline [read $summary]
close $summary

set filled 1
set changed 0
set repairs 0
for {set round 1} {$round <= $max_rounds} {incr round} {
  set repair_setup [expr {$setup_wns < 0}]
  set repair_hold [expr {$hold_wns < 0}]
  if {!$repair_setup && !$repair_hold} {
    if {$round == 1} {
      puts "Round 1: setup and hold are met at $period ps, so no cell is changed"
      puts $csv [join [list 1 none $setup_wns $setup_tns $hold_wns $hold_tns 0 0 0 0 0] ,]
    }
    break
  }

  incr repairs
  set before [cell_states $block]
  set before_pins [net_pins $block]
  if {$filled} {
    remove_fillers
    set filled 0
  }
  global_route -start_incremental

  # Only a failing side is repaired
  set actions {}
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
  set markers [llength [regexp -all -inline -line {^violation type} [read [set drc [open $reports/drc_round$round.rpt]]]]]
  close $drc
  if {$markers > 0} {
    error "round $round: the router left $markers markers, see $reports/drc_round$round.rpt"
  }

  # Figures on the new wires, with the changes counted against the base
  extract_wires $reports $rcx_rules
  lassign [slack_figures] setup_wns setup_tns hold_wns hold_tns
  set changes [cell_changes $base [cell_states $block]]
  set counts {}
  foreach kind {added removed resized moved} {
    lappend counts [llength [dict get $changes $kind]]
  }
  set changed [tcl::mathop::+ {*}$counts]
  puts $csv [join [list $round [join $actions +] $setup_wns $setup_tns $hold_wns $hold_tns {*}$counts $changed] ,]
  flush $csv
  puts [format "Round %d (%s): setup WNS %s TNS %s, hold WNS %s TNS %s, %d changed (added %d, removed %d, resized %d, moved %d)" \
    $round [join $actions +] $setup_wns $setup_tns $hold_wns $hold_tns $changed {*}$counts]
  report_timing_at $reports round$round
}
close $csv

# The clock tree must come out as it went in
set tree_changes [cell_changes [dict filter $base script {name state} {dict exists $clock_cells $name}] \
  [dict filter [cell_states $block] script {name state} {dict exists $clock_cells $name}]]
foreach kind {added removed resized moved} {
  if {[llength [dict get $tree_changes $kind]] > 0} {
    error "clock-tree cells $kind: [lrange [dict get $tree_changes $kind] 0 9]"
  }
}

# Final figures and the change budget
report_design_area > $reports/area.rpt
report_cell_usage > $reports/cell_usage.rpt
report_vt_share $reports/vt_share.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
foreach scene {slow fast} {
  report_clock_latency -clock {core_clk reg_clk} -scenes $scene > $reports/latency_$scene.rpt
}
report_timing_at $reports eco
puts "Census after the rounds: [report_path_census $reports/census_eco.tsv] failing setup endpoints"
set share [expr {100.0 * $changed / $base_cells}]
puts [format "Changed instances: %d of %d standard cells (%.2f%%), limit %d" $changed $base_cells $share $change_limit]
if {$changed > $change_limit} {
  error [format "the ECO changed %d instances, over the limit of %d (%.0f%% of %d)" \
    $changed $change_limit [expr {100 * $change_share}] $base_cells]
}
set met [expr {$setup_wns >= 0 && $hold_wns >= 0}]
puts "Timing at $period ps: [expr {$met ? {met} : {missed}}] after $repairs repair rounds"
if {!$met && !$::env(ECO_ALLOW_MISS)} {
  error "timing is missed at $period ps after $repairs rounds (setup WNS $setup_wns ps, hold WNS $hold_wns ps)"
}

# Fill and write, as the finish stage does
filler_placement $filler_masters
global_connect
check_placement -verbose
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

write_db $reports/${design}.odb
write_def $reports/${design}.def
write_verilog -remove_cells [concat $tap_master $filler_masters] $reports/${design}.v
