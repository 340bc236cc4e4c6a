# Verilog netlist of a layout database, without its physical-only cells

read_db $::env(DB)

set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}
      || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $::env(NETLIST)
puts "write_netlist: $::env(NETLIST) without [dict size $physical] physical-only masters"
