# Clock insertion delay and threshold-voltage mix of a layout database, for check_limits.py

source $::env(FLOW_DIR)/settings.tcl

foreach lib $libs {
  read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(SDC)
source $rc_script
set block [ord::get_db_block]

# Parasitics: extracted once the database holds wires, estimated before
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set parasitics extracted
} else {
  # The flow's clock tree step prices clock wires on their own layer, not
  # at the platform's default, so the estimate here does the same.
  if {[info exists clock_estimate_layer]} {
    set_wire_rc -clock -layer $clock_estimate_layer
  }
  estimate_parasitics -placement
  set parasitics placement
}
set_propagated_clock [all_clocks]

# Clock arrival at the register and SRAM clock pins
set to_ps [expr {[sta::unit_scale time] / 1e-12}]

proc arrivals {pins scale} {
  set latest 0.0
  set earliest 1e30
  set latest_pin ""
  foreach pin $pins {
    set late [expr {[get_property $pin arrival_max_rise] * $scale}]
    set early [expr {[get_property $pin arrival_min_rise] * $scale}]
    if {$late > $latest} {
      set latest $late
      set latest_pin [get_full_name $pin]
    }
    set earliest [expr {min($earliest, $early)}]
  }
  return [list $latest $earliest $latest_pin]
}

set clock_pins [all_registers -clock core_clk -clock_pins]
if {[llength $clock_pins] == 0} {
  error "no register clock pin on core_clk"
}
lassign [arrivals $clock_pins $to_ps] latest earliest latest_pin

# The same without the on-chip variation derates, for comparison
unset_timing_derate
lassign [arrivals $clock_pins $to_ps] nominal_latest nominal_earliest nominal_pin

# Standard cells by threshold voltage; taps, fillers and macros are left out
set vt_cells [dict create]
set vt_area [dict create]
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}
      || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt]} {
    set vt other
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr vt_cells $vt
  dict set vt_area $vt [expr {([dict exists $vt_area $vt] ? [dict get $vt_area $vt] : 0.0) + $area}]
}

proc json_object {pairs} {
  set items {}
  dict for {key value} $pairs {
    lappend items "\"$key\": $value"
  }
  return "{[join $items {, }]}"
}

set out [open $::env(FACTS) w]
puts $out [json_object [list \
  database "\"$::env(DB)\"" \
  parasitics "\"$parasitics\"" \
  clock_sinks [llength $clock_pins] \
  insertion_ps [format %.1f $latest] \
  earliest_ps [format %.1f $earliest] \
  latest_pin "\"[string map {\\ {}} $latest_pin]\"" \
  insertion_nominal_ps [format %.1f $nominal_latest] \
  cells_by_vt [json_object $vt_cells] \
  area_by_vt [json_object [dict map {vt area} $vt_area {format %.3f $area}]]]]
close $out
puts "limits_facts: $parasitics parasitics, [llength $clock_pins] core_clk sinks, latest [format %.1f $latest] ps"
