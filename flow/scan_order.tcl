# Scan chains ordered along the built clock tree
#
# The chains stitched at placement follow location alone, so a third of the
# shift hops cross from one clock leaf to another, and a hop's hold slack
# then carries the skew between the two leaves. Once the tree stands, the
# flops of each leaf buffer are kept together: every chain takes whole leaf
# groups, and crosses between leaves only where one group ends.

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc order_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc order_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [order_net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      set net [$clock getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Port buffers at the chain ends
# Placement put a buffer on every port. A chain starts on the net behind its
# scan_in buffer and ends on the input of its scan_out buffer.
proc port_buffer {name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    return [$iterm getInst]
  }
  error "port $name has no buffer"
}

# Scan flops by clock domain and leaf
set domains [dict create core_clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set root [order_clock_root $clock_net]
  if {![dict exists $domains $root]} {
    error "scan flop [$inst getName] is clocked from '$root'"
  }
  set leaf [[[order_net_driver $clock_net] getInst] getName]
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $leaf]
}

# Leaf groups
# Each group is placed by the mean of its flops. Groups are cut into chains
# by x, whole, so that the chains stay within a few flops of equal length.
# A chain runs south through the western half of its groups and back north
# through the eastern half, and within a group the flops follow the same way.
proc order_leaf_chains {flops count} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set placed {}
  dict for {leaf members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $members {
      set sum_x [expr {$sum_x + [lindex $flop 1]}]
      set sum_y [expr {$sum_y + [lindex $flop 2]}]
    }
    set size [llength $members]
    lappend placed [list $members [expr {$sum_x / $size}] [expr {$sum_y / $size}] $size]
  }
  set placed [lsort -real -index 1 $placed]

  set total [llength $flops]
  set chains {}
  set current {}
  set taken 0
  set chain 0
  foreach group $placed {
    lappend current $group
    incr taken [lindex $group 3]
    if {$chain < $count - 1 && $taken >= ($chain + 1) * $total / double($count)} {
      lappend chains $current
      set current {}
      incr chain
    }
  }
  lappend chains $current
  if {[llength $chains] != $count} {
    error "leaf groups gave [llength $chains] chains, expected $count"
  }

  set orders {}
  foreach chain_groups $chains {
    set by_x [lsort -real -index 1 $chain_groups]
    set half [expr {[llength $by_x] / 2}]
    set down [lsort -real -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set up [lsort -real -increasing -index 2 [lrange $by_x $half end]]
    set order {}
    foreach group $down {
      foreach flop [lsort -real -decreasing -index 2 [lindex $group 0]] {
        lappend order [lindex $flop 0]
      }
    }
    foreach group $up {
      foreach flop [lsort -real -increasing -index 2 [lindex $group 0]] {
        lappend order [lindex $flop 0]
      }
    }
    lappend orders $order
  }
  return $orders
}

# A chain must not end on a synchronizer's first stage, which would put a
# metastable flop on scan_out. The flop that takes its place comes from
# the same leaf group at the end of the chain.
proc order_chain_end {chain pattern} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $chain $index]
    set name [string map {\\ {}} [$inst getName]]
    if {![string match $pattern $name]} {
      return [concat [lreplace $chain $index $index] [list $inst]]
    }
  }
  error "no flop can end the chain"
}

set chains [concat [order_leaf_chains [dict get $domains core_clk] $scan_chains_core] \
  [order_leaf_chains [dict get $domains reg_clk] $scan_chains_reg]]

# Old stitching off
# Buffers that placement repair put on shift nets lose their loads here and
# are removed.
set chain_heads {}
set chain_tails {}
for {set index 0} {$index < [llength $chains]} {incr index} {
  set head_buffer [port_buffer "scan_in\[$index\]"]
  lappend chain_heads [[$head_buffer findITerm Y] getNet]
  set tail_buffer [[[$block findBTerm "scan_out\[$index\]"] getNet] getITerms]
  set tail_pin ""
  foreach iterm $tail_buffer {
    if {[$iterm isOutputSignal]} {
      set tail_pin [[$iterm getInst] findITerm A]
    }
  }
  if {$tail_pin eq ""} {
    error "scan_out\[$index\] has no buffer"
  }
  $tail_pin disconnect
  lappend chain_tails $tail_pin
}
foreach chain $chains {
  foreach inst $chain {
    [$inst findITerm SI] disconnect
  }
}

set removed 0
for {set pass 0} {$pass < 16} {incr pass} {
  set dead {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master] || [$inst isDoNotTouch]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || $net in $chain_heads} {
      continue
    }
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      lappend dead $inst
    }
  }
  if {[llength $dead] == 0} {
    break
  }
  foreach inst $dead {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "Shift buffers left without loads and removed: $removed"

# New stitching
proc order_flop_output {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set index 0
set crossings_total 0
foreach chain $chains {
  set chain [order_chain_end $chain $sync_first_stage]
  set net [lindex $chain_heads $index]
  set previous_leaf ""
  set crossings 0
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [order_flop_output $inst]
    set leaf [[[order_net_driver [[$inst findITerm CLK] getNet]] getInst] getName]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr crossings
    }
    set previous_leaf $leaf
  }
  [lindex $chain_tails $index] connect $net
  incr crossings_total $crossings
  puts [format "Scan chain %2d: %4d flops, %3d leaf crossings, ends on %s" $index [llength $chain] \
    $crossings [string map {\\ {}} [[lindex $chain end] getName]]]
  incr index
}
puts "Leaf crossings in all chains: $crossings_total"
