# Clock nets of a finished layout at one corner: capacitance from its parasitics and the core_clk arrival at each pin, for scripts/clock_net_compare.py

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)

set corner $::env(CORNER)
foreach lib $libs {
  read_liberty [string map [list _SS_ _[string toupper $corner]_] $lib]
}
read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# Midway between early and late arrival of the rising edge, as the mean arrival counts it
proc rise_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [format %.3f [expr {($early + $late) / 2.0}]]
}

set out [open $::env(OUT) w]
puts $out "corner\t$corner"
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set name [$net getName]
  with_output_to_variable text [list report_net -digits 4 $name]
  if {![regexp {Wire capacitance: ([0-9.]+)} $text -> wire_cap] ||
      ![regexp {Pin capacitance: ([0-9.]+)} $text -> pin_cap]} {
    error "no capacitance for clock net $name"
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set input ""
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
          set input [rise_arrival [get_pins "[[$iterm getInst] getName]/[[$other getMTerm] getName]"]]
        }
      }
      set driver [list $pin [[[$iterm getInst] getMaster] getName] $input [rise_arrival [get_pins $pin]]]
    } elseif {[$iterm isInputSignal]} {
      lappend loads $pin
    }
  }
  if {$driver eq ""} {
    set driver [list port port "" ""]
  }
  puts $out [join [list net $name {*}$driver [llength $loads] $pin_cap $wire_cap] \t]
  foreach pin $loads {
    puts $out [join [list load $name $pin [rise_arrival [get_pins $pin]]] \t]
  }
}
close $out
