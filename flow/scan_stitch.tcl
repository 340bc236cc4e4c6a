# Scan chains stitched by location: core_clk flops on scan_in/scan_out 0 to 14, reg_clk flops on 15

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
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
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      set net [$clock getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan flops by clock domain
set domains [dict create core_clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $root]} {
    error "scan flop [$inst getName] is clocked from '$root'"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Chain order
# The flops of a domain are cut into as many strips by x as it has chains.
# Each chain runs south along the west half of its strip and back north along
# the east half, so that both its ends lie near the scan pins on the north edge.
proc order_chains {flops count} {
  set flops [lsort -real -index 1 $flops]
  set total [llength $flops]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set down [lsort -real -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -real -increasing -index 2 [lrange $strip $half end]]
    set order {}
    foreach flop [concat $down $up] {
      lappend order [lindex $flop 0]
    }
    lappend chains $order
  }
  return $chains
}

# A chain must not end on a synchronizer's first stage, which would put a
# metastable flop on scan_out, nor on a flop that already drives a port.
proc fit_chain_end {chain pattern} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $chain $index]
    set net [[$inst findITerm QN] getNet]
    set name [string map {\\ {}} [$inst getName]]
    if {![string match $pattern $name] && ($net eq "NULL" || [llength [$net getBTerms]] == 0)} {
      return [concat [lreplace $chain $index $index] [list $inst]]
    }
  }
  error "no flop can end the chain"
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Scan outputs are tied low in the RTL: take the port off its tie cell
proc free_output {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$tie getITerms] {
      if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
  odb::dbNet_destroy $net
}

proc flop_output {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc stitch {chain index} {
  set net [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [flop_output $inst]
  }
  free_output "scan_out\[$index\]"
  [[ord::get_db_block] findBTerm "scan_out\[$index\]"] connect $net
}

set scan_enable [port_net scan_en]
set chains [concat [order_chains [dict get $domains core_clk] $scan_chains_core] \
  [order_chains [dict get $domains reg_clk] $scan_chains_reg]]
set index 0
foreach chain $chains {
  set chain [fit_chain_end $chain $sync_first_stage]
  foreach inst $chain {
    [$inst findITerm SE] connect $scan_enable
  }
  stitch $chain $index
  puts [format "Scan chain %2d: %4d flops, ends on %s" $index [llength $chain] \
    [string map {\\ {}} [[lindex $chain end] getName]]]
  incr index
}
