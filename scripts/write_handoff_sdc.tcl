# Hand-off copy of one mode's constraints at one corner, with the port budgets tied to named registers

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)

# The register nearest the mean clock arrival is another one at each corner,
# and the common clock path that it shares with a port register changes the
# pessimism removed, by up to 7 ps. So each corner gets its own copy, made
# with that corner alone loaded, as sign-off reads the constraints.
set corner $::env(CORNER)
foreach lib $libs {
  read_liberty [string map [list _SS_ _[string toupper $corner]_] $lib]
}
read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_spef $::env(SPEF)
set ::CORE_PERIOD_PS $::env(CORE_PERIOD_PS)
read_sdc $::env(SDC)

# Commands of the mode file, joined across continued lines
set handle [open $::env(SDC)]
set commands {}
set pending ""
foreach line [split [read $handle] "\n"] {
  append pending $line
  if {[info complete $pending\n]} {
    lappend commands $pending
    set pending ""
  } else {
    append pending "\n"
  }
}
close $handle
if {$pending ne ""} {
  error "$::env(SDC) ends inside a command"
}
if {[lindex $commands end] eq ""} {
  set commands [lrange $commands 0 end-1]
}

# Rewrite
# The period choice becomes the revision's number, sign-off's budget file is
# no longer read, and each reference is named by its register. The budget
# procedures propagated the clocks as a side effect, so the copy says so
# itself.
set out [list [lindex $commands 0] \
  "# Copy for the [string toupper $corner] corner of the finished layout, with the budgets counted from named registers"]
set resolved 0
foreach command [lrange $commands 1 end] {
  if {[regexp {^\s*#.*CORE_PERIOD_PS} $command]} {
    continue
  } elseif {[regexp {CORE_PERIOD_PS} $command]} {
    if {![regexp {set\s+(\w+)\s+\$::CORE_PERIOD_PS} $command -> name]} {
      error "period choice without a variable: $command"
    }
    lappend out "set $name $::CORE_PERIOD_PS"
  } elseif {[regexp {^\s*source\s+(\S+)} $command -> file]} {
    if {![string match /opt/signoff/* $file]} {
      error "$::env(SDC) reads $file, which the hand-off copy can't resolve"
    }
    lappend out "set_propagated_clock \[all_clocks\]"
  } elseif {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $command -> name clock]} {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
      error "no reference register for $clock: $words"
    }
    set pin [get_full_name [lindex $words 3]]
    puts "reference $clock $pin"
    lappend out "set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    incr resolved
  } elseif {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff} $command]} {
    error "unresolved use of the budget procedures: $command"
  } else {
    lappend out $command
  }
}
if {!$resolved} {
  error "$::env(SDC) names no reference to resolve"
}

set handle [open $::env(OUT) w]
puts $handle [join $out "\n"]
close $handle
puts "wrote $::env(OUT): core period $::CORE_PERIOD_PS ps, $resolved references"
