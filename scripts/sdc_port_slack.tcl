# Worst setup and hold slack of each port group under one SDC, at one corner

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)

set corner $::env(CORNER)
foreach lib $libs {
  read_liberty [string map [list _SS_ _[string toupper $corner]_] $lib]
}
read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_spef $::env(SPEF)

# A hand-off copy is read in a session that refuses to read any other file,
# so that a copy that still needs sign-off's budget procedures fails here.
if {$::env(STANDALONE)} {
  rename source ::blocked_source
  proc source {args} {
    error "the constraints read another file: $args"
  }
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
  set ::CORE_PERIOD_PS $::env(CORE_PERIOD_PS)
}
read_sdc $::env(SDC)
if {$::env(STANDALONE)} {
  foreach command {at_mean_arrival mean_clock_arrival} {
    if {[info commands $command] ne ""} {
      error "$command is defined after reading $::env(SDC)"
    }
  }
}

# Port groups
set groups {
  lane {lane_*}
  user_list {ul_*}
  block_ack {ba_*}
  register {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}
  resets {core_rst_n reg_rst_n}
  test {scan_in* scan_out*}
}

# Unconstrained ports read back as a huge slack, and count as none.
set out [open $::env(SLACK) w]
dict for {group patterns} $groups {
  set ports [get_ports $patterns]
  set worst [dict create max {} min {}]
  foreach port $ports {
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {$slack ne "" && abs($slack) < 1e6 && ([dict get $worst $side] eq "" || $slack < [dict get $worst $side])} {
        dict set worst $side $slack
      }
    }
  }
  set setup [dict get $worst max]
  set hold [dict get $worst min]
  puts $out [join [list $group [llength $ports] \
    [expr {$setup eq "" ? "none" : [format %.3f $setup]}] \
    [expr {$hold eq "" ? "none" : [format %.3f $hold]}]] "\t"]
}
puts $out [join [list all - [format %.3f [worst_slack -max]] [format %.3f [worst_slack -min]]] "\t"]
close $out
