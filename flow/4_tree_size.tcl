# Tree sizing: new masters for named buffers of the built clock tree, ahead of routing and its hold repair

source $::env(FLOW_DIR)/settings.tcl

define_corners slow fast
foreach lib $libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $rc_script
set_wire_rc -clock -layer $clock_estimate_layer
set block [ord::get_db_block]

proc mid_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no core_clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Branches: the clock cells that the resized buffers drive, each with the
# register clock pins below it
proc clock_output {inst} {
  foreach out [$inst getITerms] {
    if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [[$out getNet] getSigType] eq "CLOCK"} {
      return [$out getNet]
    }
  }
  return ""
}

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set below [clock_output $inst]
    if {$below ne ""} {
      lappend sinks {*}[clock_sinks $below]
    } elseif {![[$inst getMaster] isBlock]} {
      lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $sinks
}

set branches {}
foreach {name master} $tree_size_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the tree"
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set load [$iterm getInst]
      dict set branches [$load getName] [clock_sinks [clock_output $load]]
    }
  }
}

proc branch_means {branches} {
  estimate_parasitics -placement
  set means {}
  dict for {branch pins} $branches {
    foreach scene {slow fast} {
      set sum 0.0
      foreach pin $pins {
        set sum [expr {$sum + [mid_arrival $pin $scene]}]
      }
      dict set means $branch $scene [expr {[llength $pins] ? $sum / [llength $pins] : 0.0}]
    }
  }
  return $means
}

set before [branch_means $branches]

# Resize
foreach {name master} $tree_size_cells {
  set inst [$block findInst $name]
  set old [[$inst getMaster] getName]
  if {$old eq $master} {
    error "$name is already $master"
  }
  replace_cell $name $master
  puts "Resized $name: $old to $master"
}
global_connect
detailed_placement
check_placement -verbose

# Mean register arrival of each branch, before and after, on placement estimates
set after [branch_means $branches]
dict for {branch pins} $branches {
  set slow [dict get $after $branch slow]
  set fast [dict get $after $branch fast]
  puts [format "Branch %s: %d registers, slow %.1f ps (%+.1f), fast %.1f ps (%+.1f)" $branch [llength $pins] \
    $slow [expr {$slow - [dict get $before $branch slow]}] $fast [expr {$fast - [dict get $before $branch fast]}]]
}

write_db $::env(RESULTS)/${design}_tree.odb
