# Procedures shared by the functional ECO's stages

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

# Cells that drive a clock net
proc clock_cells {block} {
  set cells [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set cells [[$iterm getInst] getName] 1
      }
    }
  }
  return $cells
}

# Outline, port shapes and supply wiring, one line each, which the ECO must
# leave exactly as they were
proc frozen_facts {block} {
  set box [$block getDieArea]
  set lines [list "die [$box xMin] [$box yMin] [$box xMax] [$box yMax]"]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend lines "pin [$bterm getName] [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via [$shape getBlockVia]
          if {$via eq "NULL"} {
            set via [$shape getTechVia]
          }
          set layer [$via getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        lappend lines "grid [$net getName] $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
  return [lsort $lines]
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

proc router_markers {file} {
  set drc [open $file]
  set markers [llength [regexp -all -inline -line {^violation type} [read $drc]]]
  close $drc
  return $markers
}
