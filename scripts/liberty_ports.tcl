# Ports and timing arcs of one Liberty view as read back, one line a port bit, for check_handoff.py

set file $::env(LIBERTY)
read_liberty $file
set name [get_name [lindex [get_libs *] 0]]
set cell [[sta::find_liberty $name] find_liberty_cell $::env(CELL)]
if {$cell eq "NULL"} {
  error "$file has no cell $::env(CELL)"
}

# Roles of the arcs that start or end at each port
set roles [dict create]
foreach arc_set [$cell timing_arc_sets] {
  set role [string map {" " _} [$arc_set role]]
  foreach port [list [[$arc_set from] name] [[$arc_set to] name]] {
    dict lappend roles $port $role
  }
}

set out [open $::env(PORTS) a]
foreach pin [get_lib_pins $name/$::env(CELL)/*] {
  set port [get_name $pin]
  set found {}
  if {[dict exists $roles $port]} {
    set found [lsort -unique [dict get $roles $port]]
  }
  puts $out [join [list $file $port [get_property $pin direction] [join $found ,]] "\t"]
}
close $out
