# Census of the failing setup endpoints at the slow corner: one row per
# endpoint, and a summary by the units that the path starts and ends in.
# A unit is an instance name's first part with its index taken out
# (u_bank[2].x becomes u_bank[*]); an SRAM start or end is named as such.

proc census_unit {pin} {
  if {[get_property $pin is_port]} {
    return "port [regsub -all {\[[0-9]+\]} [get_full_name $pin] {[*]}]"
  }
  set inst [get_property $pin instance]
  set name [get_full_name $inst]
  set unit [regsub -all {\[[0-9]+\]} [lindex [split $name .] 0] {[*]}]
  if {[string match fakeram* [get_property $inst ref_name]]} {
    return "$unit (SRAM)"
  }
  if {[llength [split $name .]] == 1} {
    return "top"
  }
  return $unit
}

# $file gets the endpoints, $file.summary the table by unit and
# $file.paths the worst path of each pair of units in full. Returns the
# number of failing endpoints.
proc report_path_census {file {limit 20000}} {
  set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count $limit -endpoint_path_count 1 \
    -slack_max 0]
  if {[llength $ends] >= $limit} {
    error "path census: $limit failing endpoints or more, raise the limit"
  }
  set out [open $file w]
  puts $out "slack_ps\tlevels\tstart_unit\tend_unit\tstartpoint\tendpoint"
  set groups [dict create]
  set worst_end [dict create]
  foreach end $ends {
    set slack [get_property $end slack]
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    # Cells on the path: each cell's output is one point after its input
    set levels [expr {([llength [get_property $end points]] - 2) / 2}]
    set from [census_unit $start]
    set to [census_unit $finish]
    puts $out [format "%.1f\t%d\t%s\t%s\t%s\t%s" $slack $levels $from $to [get_full_name $start] [get_full_name $finish]]
    set key [list $from $to]
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 0.0 $slack 0]
      dict set worst_end $key $finish
    }
    lassign [dict get $groups $key] count total worst deepest
    dict set groups $key [list [incr count] [expr {$total + $slack}] [expr {min($worst, $slack)}] \
      [expr {max($deepest, $levels)}]]
  }
  close $out
  set rows {}
  dict for {key figures} $groups {
    lappend rows [concat $key $figures]
  }
  set sum [open $file.summary w]
  puts $sum [format "%-28s %-28s %9s %11s %9s %7s" "start unit" "end unit" endpoints "TNS (ps)" "WNS (ps)" levels]
  foreach row [lsort -real -index 3 $rows] {
    lassign $row from to count total worst deepest
    puts $sum [format "%-28s %-28s %9d %11.1f %9.1f %7d" $from $to $count $total $worst $deepest]
  }
  close $sum
  set paths [open $file.paths w]
  close $paths
  dict for {key pin} $worst_end {
    set paths [open $file.paths a]
    puts $paths "Worst path from [lindex $key 0] to [lindex $key 1]"
    close $paths
    with_output_to_variable text {report_checks -path_delay max -scene slow -to $pin -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1}
    set paths [open $file.paths a]
    puts $paths $text
    close $paths
  }
  return [llength $ends]
}
