# Power grid of derivative D1: the 1.x grid below the same M9 pins, with more
# M8 rows between the 1.x ones, and a grid of M5, M6 and M7 straps inside
# each SRAM's footprint. The figures are in flow/d1/settings.tcl; the cause
# of each change is in the specification, section Derivative D1.

source $::env(FLOW_DIR)/settings.tcl

read_db $::env(FLOORPLAN_DB)

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: the 1.x straps on M1 to M7 and M9, and M8 at a finer pitch whose
# rows include every 1.x row
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
# The offset and the 3.2 um between the centres of a VSS/VDD pair are 1.x's,
# so the 1.x rows keep their centres at any width.
add_pdn_stripe -grid core -layer M8 -width $grid_m8_width -spacing [expr {3.2 - $grid_m8_width}] -pitch $grid_m8_pitch \
  -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays above M6 break the cut spacing of the deck, so the
# cuts get an explicit pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: straps of their own inside the footprint, from the M4 supply pins
# up to the core grid's M8 rows
# The grid has no halo: one would keep the core grid's straps out of a band
# around each macro, and the rows in that band would lose their vias up.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
  -orient {R0 MY MX R180} -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $sram_m5_pitch -offset 0.3
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch $sram_m6_pitch -offset 0.513
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.48 -pitch $sram_m7_pitch -offset 2.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

pdngen

# Trial: the M8 rows between the 1.x rows only over the SRAM footprints
source [file join [file dirname [info script]] m8_trim.tcl]
set ::m8_base_rows(VSS,6160) 1
set ::m8_base_rows(VDD,9360) 1
set regions {}
set dbu [[ord::get_db_block] getDefUnits]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bbox [$inst getBBox]
    lappend regions [list [expr {[$bbox xMin] / double($dbu)}] [expr {[$bbox yMin] / double($dbu)}] [expr {[$bbox xMax] / double($dbu)}] [expr {[$bbox yMax] / double($dbu)}]]
  }
}
m8_trim $regions

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS)/${design}_pdn.odb
write_def $::env(RESULTS)/${design}_pdn.def
