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
