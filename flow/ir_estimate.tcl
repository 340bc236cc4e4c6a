# Static drop estimate of a placed or routed database, fed at the chip's
# landing points, for judging power grid candidates before sign-off.
#
# Cell power is the tool's own, at the constraints' period with a uniform
# switching activity (IR_ACTIVITY), and each SRAM gets the specified power
# (IR_MACRO_MW, master and milliwatts pairs) on top of its view's. The
# figures are for comparing grids on one placement and one workload, not a
# sign-off figure: the sign-off's power comes from a simulated workload.

source $::env(FLOW_DIR)/settings.tcl

foreach lib $libs {
  read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(SDC)
source $rc_script
# The platform gives M8 and M9 no resistance; these are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set_power_activity -global -activity $::env(IR_ACTIVITY)
set_power_activity -input -activity $::env(IR_ACTIVITY)

set block [ord::get_db_block]
set macro_mw [dict create {*}$::env(IR_MACRO_MW)]
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    with_output_to_variable text [list report_power -instances [get_cells [$inst getName]] -digits 6]
    # The last number on the instance's line is its total power in watts
    set own ""
    foreach line [split $text "\n"] {
      if {[string first [$inst getName] $line] >= 0} {
        set own [lindex $line end-1]
      }
    }
    if {![string is double -strict $own]} {
      error "no power of [$inst getName] in: $text"
    }
    set watts [expr {$own + 1e-3 * [dict get $macro_mw $master]}]
    set macro_total [expr {$macro_total + $watts}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
  }
}
puts [format "SRAM power: %.2f mW" [expr {1e3 * $macro_total}]]
report_power > $::env(OUT)/power.rpt

foreach {net volts} {VDD 0.7 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(OUT)/$net.vsrc -voltage_file $::env(OUT)/$net.voltage.csv \
    -enable_em -em_outfile $::env(OUT)/$net.current.csv
}
