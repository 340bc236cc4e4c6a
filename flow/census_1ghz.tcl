# Setup at 1 GHz on a database after the clock tree: the failing endpoints by
# unit, and the worst path out of each bank's SRAMs, which limit the 1 GHz
# revision. The wires are estimated from the placement, or read from SPEF
# when one is given.

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/path_census.tcl

define_corners slow
foreach lib $libs {
  read_liberty -corner slow $lib
}
read_db $::env(DB)
set ::clock_tree_built 1
set ::CORE_PERIOD_PS $::env(CORE_PERIOD_PS)
read_sdc $::env(SDC)
source $rc_script
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  set_wire_rc -clock -layer $clock_estimate_layer
  estimate_parasitics -placement
}
set reports $::env(OUT)

puts "core_clk period [get_property [get_clocks core_clk] period]"
report_worst_slack -max -digits 1
puts "Census: [report_path_census $reports/census.tsv] failing setup endpoints"

# Worst path out of each bank's SRAMs
set table [open $reports/sram_read.tsv w]
puts $table "bank\tsram\tslack_ps\tendpoint"
foreach bank {0 1 2 3} {
  foreach sram {u_bitmap u_window} {
    set pins [get_pins u_bank\[$bank\].$sram.u_ram/rd_out*]
    set path [find_timing_paths -path_delay max -through $pins -group_path_count 1]
    if {[llength $path] != 1} {
      error "no path out of u_bank\[$bank\].$sram.u_ram"
    }
    set slack [get_property $path slack]
    puts $table [format "%d\t%s\t%.1f\t%s" $bank $sram $slack [get_full_name [get_property $path endpoint]]]
    puts [format "SRAM read u_bank\[%d\].%s: %.1f ps" $bank $sram $slack]
  }
}
close $table
