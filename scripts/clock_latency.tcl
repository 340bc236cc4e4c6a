# Clock insertion delay of the finished block at one corner, under the functional constraints as sign-off reads them

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)

set corner $::env(CORNER)
foreach lib $libs {
  read_liberty [string map [list _SS_ _[string toupper $corner]_] $lib]
}
read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_spef $::env(SPEF)
set ::CORE_PERIOD_PS $::env(CORE_PERIOD_PS)
read_sdc $::env(SDC)

puts "corner $corner"
puts "core_clk period [get_property [get_clocks core_clk] period]"
report_clock_latency -clock {core_clk reg_clk} -digits 1
foreach clock {core_clk reg_clk} {
  puts "mean $clock [format %.1f [mean_clock_arrival $clock]]"
}

# Port registers
# A register of the mean above is a port register when a path from an input
# port ends at it or a path from it reaches an output port. The clock and
# scan ports are left out, since scan_en holds the scan paths off in this
# mode.
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni {core_clk reg_clk scan_en} && ![string match scan_in* $name]} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend data_outputs $port
  }
}
set at_ports {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat -trace_arcs enabled] {
  if {![$pin is_top_level_port]} {
    dict set at_ports [get_full_name [$pin instance]] 1
  }
}
foreach pin [get_fanin -to $data_outputs -startpoints_only -flat -trace_arcs enabled] {
  if {![$pin is_top_level_port]} {
    dict set at_ports [get_full_name [$pin instance]] 1
  }
}
foreach clock {core_clk reg_clk} {
  set sum 0.0
  set count 0
  set found [::clock_arrival::sinks $clock]
  if {[dict size $found] != 1} {
    error "expected the arrivals of one corner, got [dict size $found]"
  }
  dict for {pin latency} [lindex $found 1] {
    if {[dict exists $at_ports [get_full_name [$pin instance]]]} {
      set sum [expr {$sum + $latency}]
      incr count
    }
  }
  if {$count == 0} {
    error "no port register of $clock"
  }
  puts "port $clock [format %.1f [expr {$sum / $count}]] $count"
}
