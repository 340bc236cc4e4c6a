# Hold-repair buffers by class, read from a database after the clock tree
#
# DB: database; SPEF: optional parasitics (else placement estimates);
# OUT: folder for hold_classes.rpt and shift_hops.csv.
# Each chain of hold buffers is followed from its driver to the pins it
# feeds. A chain that ends on a scan flop's SI pin is a shift hop; the rest
# are functional ends, split into user-list inputs, SRAM inputs and other.
# For each shift hop the launch and capture flops, their clock-tree leaf
# buffers, the clock arrival of each at the fast corner and their distance
# are written out. With STRIP=1 the hold buffers are then removed in this
# session and the unrepaired hold slack of every class is reported, which
# shows what the repair was for.

source $::env(FLOW_DIR)/settings.tcl

define_corners slow fast
foreach lib $libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $rc_script
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  foreach scene {slow fast} {
    read_spef -corner $scene $::env(SPEF)
  }
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out_dir $::env(OUT)
file mkdir $out_dir

proc is_hold_buffer {inst} {
  return [string match hold* [$inst getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Pins fed by a hold-buffer chain, past further hold buffers
proc chain_sinks {inst} {
  set sinks {}
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[is_hold_buffer $load]} {
      lappend sinks {*}[chain_sinks $load]
    } else {
      lappend sinks $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend sinks $bterm
  }
  return $sinks
}

# Driver of a chain: walk back through hold buffers
proc chain_source {inst} {
  set net [[$inst findITerm A] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list none ""]
    }
    set up [$driver getInst]
    if {![is_hold_buffer $up]} {
      return [list pin $driver]
    }
    set net [[$up findITerm A] getNet]
  }
  return [list none ""]
}

# Chain size: hold buffers reachable downstream from a first buffer
proc chain_count {inst} {
  set count 1
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_hold_buffer [$iterm getInst]]} {
      incr count [chain_count [$iterm getInst]]
    }
  }
  return $count
}

proc leaf_buffer {flop} {
  set clock [$flop findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return ""
  }
  set driver [net_driver [$clock getNet]]
  if {$driver eq ""} {
    return ""
  }
  return [[$driver getInst] getName]
}

# A database name as an exact pattern for get_pins
proc pin_pattern {name} {
  return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

proc fast_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene fast -digits 3 [get_pins [pin_pattern $pin]]]
  if {![regexp {\((core_clk|reg_clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return ""
  }
  return $early
}

proc full_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# First buffer of each chain: a hold buffer whose input is not driven by one
set firsts {}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr total
  set driver [net_driver [[$inst findITerm A] getNet]]
  if {$driver eq "" || ![is_hold_buffer [$driver getInst]]} {
    lappend firsts $inst
  }
}

set classes [dict create shift 0 user_list 0 sram 0 lane 0 other 0]
set class_ends [dict create shift {} user_list {} sram {} lane {} other {}]
set hops [open $out_dir/shift_hops.csv w]
puts $hops "launch,capture,launch_leaf,capture_leaf,same_leaf,skew_ps,distance_um,buffers"
set same_leaf 0
set hop_count 0
foreach first $firsts {
  set count [chain_count $first]
  lassign [chain_source $first] kind source
  set sinks [chain_sinks $first]
  set class other
  set si_sinks {}
  foreach sink $sinks {
    if {[string match *dbITerm* $sink] && [[$sink getMTerm] getName] eq "SI"} {
      lappend si_sinks $sink
    }
  }
  if {[llength $si_sinks] > 0 && [llength $si_sinks] == [llength $sinks]} {
    set class shift
  } elseif {$kind eq "port" && [string match ul_* $source]} {
    set class user_list
  } elseif {$kind eq "port" && [string match lane_* $source]} {
    set class lane
  } else {
    foreach sink $sinks {
      if {[string match *dbITerm* $sink] && [[[$sink getInst] getMaster] isBlock]} {
        set class sram
      }
    }
  }
  dict incr classes $class $count
  foreach sink $sinks {
    if {[string match *dbITerm* $sink]} {
      dict lappend class_ends $class [full_name $sink]
    }
  }
  if {$class eq "shift" && $kind eq "pin"} {
    set launch [$source getInst]
    if {[$launch findITerm CLK] eq "NULL"} {
      # scan_in port buffer to the first flop of a chain
      continue
    }
    foreach sink $si_sinks {
      set capture [$sink getInst]
      set launch_leaf [leaf_buffer $launch]
      set capture_leaf [leaf_buffer $capture]
      set launch_arrival [fast_arrival "[$launch getName]/CLK"]
      set capture_arrival [fast_arrival "[$capture getName]/CLK"]
      set skew ""
      if {$launch_arrival ne "" && $capture_arrival ne ""} {
        set skew [format %.1f [expr {$capture_arrival - $launch_arrival}]]
      }
      lassign [$launch getLocation] lx ly
      lassign [$capture getLocation] cx cy
      set distance [expr {double(abs($lx - $cx) + abs($ly - $cy)) / $dbu}]
      set same [expr {$launch_leaf eq $capture_leaf}]
      incr same_leaf $same
      incr hop_count
      puts $hops [format "%s,%s,%s,%s,%d,%s,%.2f,%d" [$launch getName] [$capture getName] \
        $launch_leaf $capture_leaf $same $skew $distance $count]
    }
  }
}
close $hops

# All shift hops, buffered or not: how many stay within one leaf
set all_hops 0
set all_same 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} {
    continue
  }
  set net [$si getNet]
  set driver [net_driver $net]
  while {$driver ne "" && [is_hold_buffer [$driver getInst]]} {
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "" || [[$driver getInst] findITerm SI] eq "NULL"} {
    continue
  }
  incr all_hops
  if {[leaf_buffer [$driver getInst]] eq [leaf_buffer $inst]} {
    incr all_same
  }
}

set rpt [open $out_dir/hold_classes.rpt w]
puts $rpt "Hold buffers: $total in [llength $firsts] chains"
dict for {class count} $classes {
  puts $rpt [format "  %-10s %6d buffers, %5d ends" $class $count [llength [dict get $class_ends $class]]]
}
puts $rpt "Buffered shift hops: $hop_count, $same_leaf within one clock leaf"
puts $rpt "All flop-to-flop shift hops: $all_hops, $all_same within one clock leaf"
close $rpt
puts [read [open $out_dir/hold_classes.rpt]]

# Unrepaired hold slack by class
if {[info exists ::env(STRIP)] && $::env(STRIP) eq "1"} {
  set names {}
  foreach inst [$block getInsts] {
    if {[is_hold_buffer $inst]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] == 0} {
    error "no hold buffers to strip"
  }
  remove_buffers {*}$names
  estimate_parasitics -placement
  set rpt [open $out_dir/hold_unrepaired.rpt w]
  set end_file [open $out_dir/hold_unrepaired_ends.csv w]
  puts $end_file "class,end,slack_ps"
  dict for {class ends} $class_ends {
    set worst ""
    set sum 0.0
    set histogram [dict create]
    foreach end [lsort -unique $ends] {
      set slack [get_property [get_pins [pin_pattern $end]] slack_min]
      if {$slack eq "" || $slack eq "INF"} {
        continue
      }
      puts $end_file [format "%s,%s,%.1f" $class $end $slack]
      set bin [expr {int(floor($slack / 5.0)) * 5}]
      dict incr histogram $bin
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts $rpt "$class: [llength [lsort -unique $ends]] ends, worst unrepaired hold slack $worst ps"
    foreach bin [lsort -integer [dict keys $histogram]] {
      puts $rpt [format "  %5d to %5d ps: %5d" $bin [expr {$bin + 5}] [dict get $histogram $bin]]
    }
  }
  close $rpt
  close $end_file
  puts [read [open $out_dir/hold_unrepaired.rpt]]
}
