# Functional ECO, patch: the logic change applied to the routed start

# settings.tcl asks for 8 threads, and the command line's count is kept instead
set threads [ord::thread_count]
source $::env(FLOW_DIR)/settings.tcl
source [file dirname [info script]]/procs.tcl
set_thread_count $threads

read_db $::env(START_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $::env(RESULTS)
remove_fillers

# Start facts, which the repair stage counts and checks against
set start [cell_states $block]
set start_pins [net_pins $block]
set start_clock_cells [clock_cells $block]
set start_cells 0
set out [open $reports/start_cells.tsv w]
dict for {name state} $start {
  set inst [$block findInst $name]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[dict exists $start_clock_cells $name]} {
    set kind clock
  } else {
    set kind cell
  }
  if {$kind ne "macro"} {
    incr start_cells
  }
  puts $out [join [list $name $kind {*}$state] \t]
}
close $out
set out [open $reports/frozen.txt w]
puts $out [join [frozen_facts $block] \n]
close $out
puts "Start: $start_cells standard cells, [dict size $start_clock_cells] clock-tree cells"

# Scan chains
# A chain runs from scan_in[i] through SI and QN of each flop to scan_out[i].
# Hold buffers and inverters may stand between two flops. A flop's link is
# the first pin on the way out of its QN net, so that a flop put in after it
# takes that net on SI and hands its own QN to the link.
proc scan_reaches {net depth} {
  if {$depth <= 0} {
    return 0
  }
  return [expr {[scan_next $net $depth] ne ""}]
}

proc scan_next {net {depth 16}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"
        && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL" && [scan_reaches [$output getNet] [expr {$depth - 1}]]} {
        return $iterm
      }
    }
  }
  return ""
}

proc scan_link {net} {
  set link [scan_next $net]
  if {$link eq ""} {
    error "no scan path leaves net [$net getName]"
  }
  return $link
}

proc move_link {link net} {
  if {[string match *dbBTerm* $link]} {
    $link disconnect
    $link connect $net
  } else {
    free_disconnect $link
    free_connect $link $net
  }
}

# Chains by index: the flops' names in order, and whether the chain reaches its
# scan_out port
proc scan_chains {block} {
  set chains [dict create]
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    set end ""
    while {$net ne "NULL" && [llength $flops] < 100000} {
      set link [scan_next $net]
      if {$link eq ""} {
        break
      }
      if {[string match *dbBTerm* $link]} {
        set end [$link getName]
        break
      }
      set inst [$link getInst]
      if {[[$link getMTerm] getName] eq "SI"} {
        lappend flops [$inst getName]
        set net [[$inst findITerm QN] getNet]
      } else {
        set net [[$inst findITerm Y] getNet]
      }
    }
    dict set chains $index [list $flops [expr {$end eq "scan_out\[$index\]"}]]
  }
  return $chains
}

# Clock port behind a clock pin, through the tree's buffers and gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set chains_before [scan_chains $block]
dict for {index chain} $chains_before {
  if {![lindex $chain 1]} {
    error "scan chain $index of the start does not reach scan_out\[$index\]"
  }
}
puts "Scan chains of the start: [dict size $chains_before]"

# Edit procedures for the edit script
set added {}
set removed {}
set registers [dict create]
set hints [dict create]
set scan_enables [dict create]
set bridged [dict create]

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc eco_iterm {name pin} {
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "instance $name has no pin $pin"
  }
  return $iterm
}

proc eco_add_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  odb::dbNet_create $block $name
}

proc eco_add_inst {name master} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "no master $master for $name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "instance $name exists already"
  }
  odb::dbInst_create $block $cell $name
  lappend ::added $name
}

# The timing ECO left its clock nets and clock-tree cells dont_touch, which
# refuses any pin change on them (a clock gate's enable changes here). The
# flag is lifted for each change alone.
proc free_connect {iterm net} {
  set inst [$iterm getInst]
  set held [$net isDoNotTouch]
  set held_inst [$inst isDoNotTouch]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  $inst setDoNotTouch $held_inst
}

proc free_disconnect {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  set inst [$iterm getInst]
  set held [$net isDoNotTouch]
  set held_inst [$inst isDoNotTouch]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
  $inst setDoNotTouch $held_inst
}

proc eco_connect {name pin net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  set iterm [eco_iterm $name $pin]
  free_disconnect $iterm
  free_connect $iterm $net
}

proc eco_disconnect {name pin} {
  free_disconnect [eco_iterm $name $pin]
}

# A scan flop that goes is bridged in its chain: what followed it takes its
# SI net
proc eco_remove_inst {name} {
  set inst [eco_inst $name]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [dict exists $::start_clock_cells $name]} {
    error "$name ([$master getName]) is a macro, tap or clock-tree cell and must stay"
  }
  set bridge {}
  if {[string match SDFH* [$master getName]]} {
    set shift_in [[$inst findITerm SI] getNet]
    set shift_out [[$inst findITerm QN] getNet]
    if {$shift_in ne "NULL" && $shift_out ne "NULL" && [set link [scan_next $shift_out]] ne ""} {
      set bridge [list $link $shift_in]
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      free_disconnect $iterm
    }
  }
  odb::dbInst_destroy $inst
  if {[llength $bridge] > 0} {
    move_link {*}$bridge
    dict set ::bridged $name 1
  }
  if {[set position [lsearch -exact $::added $name]] >= 0} {
    set ::added [lreplace $::added $position $position]
  } else {
    lappend ::removed $name
  }
}

# The new flop joins the clock leaf and the scan enable of its reference; its
# chain is chosen once it is placed
proc eco_register {name reference} {
  set inst [eco_inst $name]
  set model [eco_inst $reference]
  if {![string match SDFH* [[$inst getMaster] getName]] || ![string match SDFH* [[$model getMaster] getName]]} {
    error "eco_register $name $reference: both must be scan flops (SDFH)"
  }
  set clock [[$model findITerm CLK] getNet]
  set enable [[$model findITerm SE] getNet]
  if {$clock eq "NULL" || [$clock getSigType] ne "CLOCK" || $enable eq "NULL"} {
    error "eco_register $name: $reference has no clock leaf or scan enable"
  }
  eco_connect $name CLK [$clock getName]
  eco_connect $name SE [$enable getName]
  dict set ::registers $name $reference
  dict set ::scan_enables [$enable getName] 1
}

proc eco_near {name args} {
  eco_inst $name
  dict set ::hints $name $args
}

source $::env(FECO_EDITS)

set added [lsort -unique $added]
foreach name [dict keys $registers] {
  if {$name ni $added} {
    error "eco_register $name: only new flops join a chain"
  }
}
foreach name [dict keys $hints] {
  if {$name ni $added} {
    error "eco_near $name: only new cells are placed by hint"
  }
}
global_connect
puts "Edits read from $::env(FECO_EDITS): [llength $added] cells added, [llength $removed] removed, [dict size $registers] new registers"

# Placement of the new cells
# Each new cell goes to the mean centre of the cells and ports that it
# connects to, with clock, supply and scan enable nets left out, or to that
# of its hint. A new cell whose neighbours are all new waits until they are
# placed.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc anchor_points {inst pending} {
  set points [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}
        || [dict exists $::scan_enables [$net getName]]} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [dict exists $pending [$neighbour getName]]} {
        continue
      }
      dict set points [$neighbour getName] [centre $neighbour]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      dict set points "port [$bterm getName]" [list [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return [dict values $points]
}

set core [$block getCoreArea]
set pending [dict create]
foreach name $added {
  dict set pending $name 1
}
set targets [dict create]
while {[dict size $pending] > 0} {
  set placed_now 0
  foreach name [dict keys $pending] {
    set inst [$block findInst $name]
    if {[dict exists $hints $name]} {
      set points {}
      foreach other [dict get $hints $name] {
        if {[dict exists $pending $other]} {
          set points {}
          break
        }
        lappend points [centre [eco_inst $other]]
      }
    } else {
      set points [anchor_points $inst $pending]
    }
    if {[llength $points] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set master [$inst getMaster]
    set x [expr {$sum_x / [llength $points] - [$master getWidth] / 2}]
    set y [expr {$sum_y / [llength $points] - [$master getHeight] / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set targets $name [list $x $y]
    dict unset pending $name
    incr placed_now
  }
  if {$placed_now == 0} {
    error "no placed neighbour or hint for [join [dict keys $pending] {, }]"
  }
}

# Legalization with every start cell locked
# A new cell that lands further than the reach (in um) from its target found
# no room nearby. The start cells around its target are then unlocked, and
# the new cell tries again from its target.
set reach_um $::env(FECO_PLACE_REACH)
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $reach_um

proc far_cells {targets limit} {
  set far {}
  dict for {name target} $targets {
    lassign [[[ord::get_db_block] findInst $name] getLocation] x y
    if {max(abs($x - [lindex $target 0]), abs($y - [lindex $target 1])) > $limit} {
      lappend far $name
    }
  }
  return $far
}

set reach [expr {$reach_um * $dbu}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set unlocked {}
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  set far [far_cells $targets $reach]
  if {[llength $far] == 0} {
    break
  }
  set freed 0
  foreach name $far {
    lassign [dict get $targets $name] x y
    set inst [$block findInst $name]
    set x0 [expr {$x - $attempt * $reach / 2}]
    set x1 [expr {$x + [[$inst getMaster] getWidth] + $attempt * $reach / 2}]
    set y0 [expr {$y - $attempt * $row_height}]
    set y1 [expr {$y + ($attempt + 1) * $row_height}]
    foreach other $locked {
      set box [$other getBBox]
      if {[$other getPlacementStatus] eq "LOCKED" && [$box xMax] > $x0 && [$box xMin] < $x1
          && [$box yMax] > $y0 && [$box yMin] < $y1 && ![dict exists $start_clock_cells [$other getName]]} {
        $other setPlacementStatus PLACED
        lappend unlocked [$other getName]
        incr freed
      }
    }
    $inst setLocation $x $y
  }
  puts "No room near the target of [llength $far] new cells ([join [lrange $far 0 9] {, }]): $freed more start cells around them unlocked"
  detailed_placement -max_displacement $reach_um
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moves {}
dict for {name target} $targets {
  lassign [[$block findInst $name] getLocation] x y
  lappend moves [expr {double(abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])) / $dbu}]
}
set moves [lsort -real $moves]
if {[llength $moves] > 0} {
  puts [format "New cells legalized: %d, moved from their targets by %.2f um at most, %.2f um on average" \
    [llength $moves] [lindex $moves end] [expr {[tcl::mathop::+ {*}$moves] / [llength $moves]}]]
}
set neighbours_moved {}
set placed [cell_states $block]
foreach name $unlocked {
  if {[lrange [dict get $placed $name] 1 end] ne [lrange [dict get $start $name] 1 end]} {
    lappend neighbours_moved $name
  }
}
puts "Start cells moved to make room: [llength $neighbours_moved]"
foreach name $neighbours_moved {
  puts "  $name from [lrange [dict get $start $name] 1 2] to [lrange [dict get $placed $name] 1 2]"
}
set far [far_cells $targets $reach]
if {[llength $far] > 0} {
  error "new cells still beyond $reach_um um of their targets: [join $far {, }]"
}

# New registers into the chains
# Each new flop follows the nearest flop of its clock domain, which may be on
# any chain of that domain. Should that flop end its chain, and the new flop
# be a synchronizer's first stage, the new flop goes ahead of it instead, so
# that no chain ends on such a stage.
set chains [dict create]
dict for {index chain} $chains_before {
  set flops [lmap flop [lindex $chain 0] {expr {[dict exists $bridged $flop] ? [continue] : $flop}}]
  set root [clock_root [[[$block findInst [lindex $flops 0]] findITerm CLK] getNet]]
  dict set chains $index [list $root $flops]
}
if {[dict size $bridged] > 0} {
  puts "Scan: [dict size $bridged] removed flops bridged in their chains"
}
set new_cells [dict create]
foreach name $added {
  dict set new_cells $name 1
}
foreach name [dict keys $registers] {
  set inst [$block findInst $name]
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set best ""
  dict for {index chain} $chains {
    lassign $chain root flops
    if {$root ne $domain} {
      continue
    }
    set position 0
    foreach flop_name $flops {
      set flop [$block findInst $flop_name]
      if {![dict exists $new_cells $flop_name]} {
        lassign [$flop getLocation] fx fy
        set distance [expr {hypot($fx - $x, $fy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $index $position $flop]
        }
      }
      incr position
    }
  }
  if {$best eq ""} {
    error "no scan chain of domain '$domain' for $name"
  }
  lassign $best distance index position flop
  set flops [lindex [dict get $chains $index] 1]
  set last [expr {$position == [llength $flops] - 1}]
  set name_plain [string map {\\ {}} $name]
  if {$last && [string match $sync_first_stage $name_plain]} {
    set link [$flop findITerm SI]
    set shift_in [$link getNet]
    set new_position $position
  } else {
    set shift_in [[$flop findITerm QN] getNet]
    set link [scan_link $shift_in]
    set new_position [expr {$position + 1}]
  }
  set shift_out [[$inst findITerm QN] getNet]
  if {$shift_out eq "NULL"} {
    set shift_out [odb::dbNet_create $block "${name}_scan"]
    [$inst findITerm QN] connect $shift_out
  }
  free_connect [$inst findITerm SI] $shift_in
  move_link $link $shift_out
  dict set chains $index [list $domain [linsert $flops $new_position $name]]
  if {$new_position > $position} {
    set place "after [string map {\\ {}} [$flop getName]]"
  } else {
    set place "ahead of [string map {\\ {}} [$flop getName]]"
  }
  puts [format "Scan: %s joins chain %d (%s) at position %d, %s (%.2f um away); %d flops before, %d after" \
    $name_plain $index $domain [expr {$new_position + 1}] $place [expr {$distance / $dbu}] [llength $flops] \
    [expr {[llength $flops] + 1}]]
}

# Every chain must still run from its scan_in to its scan_out
set chains_after [scan_chains $block]
set out [open $reports/scan_chains.tsv w]
puts $out "chain\tdomain\tflops_before\tflops_after\tnew_flops"
dict for {index chain} $chains_after {
  lassign $chain flops whole
  set expected [lindex [dict get $chains $index] 1]
  if {!$whole || $flops ne $expected} {
    error "scan chain $index is broken after the patch ([llength $flops] flops traced, [llength $expected] expected)"
  }
  set before [llength [lindex [dict get $chains_before $index] 0]]
  set new [llength [lmap flop $flops {expr {[dict exists $new_cells $flop] ? 1 : [continue]}}]]
  puts $out [join [list $index [lindex [dict get $chains $index] 0] $before [llength $flops] $new] \t]
  if {$flops ne [lindex [dict get $chains_before $index] 0]} {
    puts "Scan chain $index: $before flops before, [llength $flops] after, $new new"
  }
}
close $out

# Nets left without pins go; every net whose pins changed is routed again
set now_pins [net_pins $block]
set dropped 0
dict for {name terms} $now_pins {
  if {[llength $terms] == 0 && (![dict exists $start_pins $name] || [llength [dict get $start_pins $name]] > 0)} {
    odb::dbNet_destroy [$block findNet $name]
    dict unset now_pins $name
    if {[dict exists $start_pins $name]} {
      incr dropped
    }
  }
}
set touched [dict create]
dict for {name terms} $now_pins {
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $terms} {
    dict set touched $name 1
  }
}
foreach name [concat $added $neighbours_moved] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set out [open $reports/touched_nets.txt w]
puts $out [join [lsort [dict keys $touched]] \n]
close $out

# Pins of start cells that changed net, were freed or were joined
set start_nets [dict create]
dict for {name terms} $start_pins {
  foreach term $terms {
    dict set start_nets $term $name
  }
}
set now_nets [dict create]
dict for {name terms} $now_pins {
  foreach term $terms {
    dict set now_nets $term $name
  }
}
set gone [dict create]
foreach name $removed {
  dict set gone $name 1
}
set rewired 0
foreach term [lsort -unique [concat [dict keys $start_nets] [dict keys $now_nets]]] {
  set cell [join [lrange [split $term /] 0 end-1] /]
  if {$cell eq "" || ![dict exists $start $cell] || [dict exists $gone $cell]} {
    continue
  }
  set before [expr {[dict exists $start_nets $term] ? [dict get $start_nets $term] : ""}]
  set after [expr {[dict exists $now_nets $term] ? [dict get $now_nets $term] : ""}]
  if {$before ne $after} {
    incr rewired
  }
}
set changes [cell_changes $start [cell_states $block]]
puts [format "Patch: %d cells added, %d removed, %d start pins rewired, %d nets added, %d removed, %d moved to make room" \
  [llength [dict get $changes added]] [llength [dict get $changes removed]] $rewired \
  [llength [lmap name [dict keys $now_pins] {expr {[dict exists $start_pins $name] ? [continue] : $name}}]] $dropped \
  [llength [dict get $changes moved]]]
puts "Nets to route again: [dict size $touched]"

write_db $reports/${design}_patch.odb
