# Facts of a layout database for check_floorplan.py, written as JSON

read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

proc um {value} {
  global dbu
  return [format %.4f [expr {double($value) / $dbu}]]
}

proc box {rect} {
  return "\[[um [$rect xMin]], [um [$rect yMin]], [um [$rect xMax]], [um [$rect yMax]]\]"
}

proc quote {text} {
  return "\"[string map {\\ {} \" {\"}} $text]\""
}

proc object {pairs} {
  set items {}
  foreach {key value} $pairs {
    lappend items "[quote $key]: $value"
  }
  return "{[join $items {, }]}"
}

proc array_of {items} {
  return "\[[join $items {, }]\]"
}

# Driver of a net, if one instance output drives it
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# Single-input cells (buffers, inverters) are walked through
proc through_buffers {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[input_port $net] ne ""} {
      return [list $net ""]
    }
    set iterm [driver $net]
    if {$iterm eq ""} {
      return [list $net ""]
    }
    set inputs {}
    foreach pin [[$iterm getInst] getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1 || [[$iterm getInst] findITerm CLK] ne "NULL"} {
      return [list $net $iterm]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list $net ""]
}

proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    lassign [through_buffers $net] net iterm
    if {$iterm eq ""} {
      return [input_port $net]
    }
    set clock [[$iterm getInst] findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      return ""
    }
    set net [$clock getNet]
  }
  return ""
}

# Outline and rows
set facts [list die [box [$block getDieArea]] core [box [$block getCoreArea]]]
set rows {}
foreach row [$block getRows] {
  lappend rows [box [$row getBBox]]
}
lappend facts rows [array_of $rows]

# Cells and macros
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set macros {}
set registers {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros [object [list name [quote [$inst getName]] master [quote $name] \
      orient [quote [$inst getOrient]] status [quote [$inst getPlacementStatus]] box [box [$inst getBBox]]]]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match SDFH* $name]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
    lappend registers [quote "[$inst getName] $name"]
  }
}
lappend facts cell_area [format %.3f $cell_area] tap_area [format %.3f $tap_area] \
  macro_area [format %.3f $macro_area] macros [array_of $macros] \
  scan_flops $scan_flops other_registers [array_of $registers]

# Ports
set ports {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend ports [object [list name [quote [$bterm getName]] use [quote [$bterm getSigType]] \
        layer [quote [[$shape getTechLayer] getName]] box [box $shape]]]
    }
  }
}
lappend facts ports [array_of $ports]

# Routing layers, once set
set layers {}
foreach level [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]] {
  set layer [$tech findRoutingLayer $level]
  lappend layers [quote [expr {$layer eq "NULL" ? "" : [$layer getName]}]]
}
lappend facts signal_layers [array_of $layers]

# Scan chains, traced back from each scan_out through repair buffers
set chains {}
for {set index 0} {[$block findBTerm "scan_out\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set flops {}
  set start ""
  while {$net ne "NULL" && [llength $flops] < 100000} {
    lassign [through_buffers $net] net iterm
    if {$iterm eq ""} {
      set start [input_port $net]
      break
    }
    set inst [$iterm getInst]
    if {![string match SDFH* [[$inst getMaster] getName]] || [$iterm getMTerm] ne [[$inst getMaster] findMTerm QN]} {
      break
    }
    lappend flops [object [list name [quote [$inst getName]] \
      clock [quote [clock_root [[$inst findITerm CLK] getNet]]]]]
    set net [[$inst findITerm SI] getNet]
  }
  lappend chains [object [list out [quote "scan_out\[$index\]"] in [quote $start] \
    flops [array_of [lreverse $flops]]]]
}
lappend facts chains [array_of $chains]

# Scan enable tree
set enable_roots {}
set direct 0
set widest 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SE]
  if {$pin eq "NULL"} {
    continue
  }
  set net [$pin getNet]
  if {$net eq "NULL"} {
    dict incr enable_roots ""
    continue
  }
  if {[input_port $net] ne ""} {
    incr direct
  }
  set widest [expr {max($widest, [llength [$net getITerms]])}]
  lassign [through_buffers $net] root iterm
  dict incr enable_roots [expr {$iterm eq "" ? [input_port $root] : ""}]
}
set roots {}
dict for {root count} $enable_roots {
  lappend roots $root $count
}
lappend facts scan_enable [object [list roots [object $roots] port_loads $direct widest_net $widest]]

set out [open $::env(FACTS) w]
puts $out [object $facts]
close $out
