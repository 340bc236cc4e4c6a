# Scan flop substitution: every DFFHQN becomes the SDFH of the same drive and Vt

set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0

# Both cells give QN = !D with SE low, so the function is kept. The instance
# is rebuilt under its own name, because the scan cell has two more pins.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan twin for [$master getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  incr swapped
}

# Any other register would be left out of the chains
set others {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
    lappend others "[$inst getName] ($name)"
  }
}
if {[llength $others] > 0} {
  error "registers without a scan twin: [lrange $others 0 9]"
}
puts "Scan: $swapped flops swapped to SDFH"
