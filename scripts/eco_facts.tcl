# Cells of a layout database for check_eco.py, one a line: name, master, kind, x, y, orientation

read_db $::env(DB)
set block [ord::get_db_block]

# Cells that drive a clock net belong to the tree
set tree [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set tree [[$iterm getInst] getName] 1
    }
  }
}

# Taps and fillers are left out
set out [open $::env(CELLS) w]
puts $out "name\tmaster\tkind\tx\ty\torient"
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[dict exists $tree $name]} {
    set kind clock
  } else {
    set kind cell
  }
  dict incr counts $kind
  lassign [$inst getLocation] x y
  puts $out [join [list $name [$master getName] $kind $x $y [$inst getOrient]] \t]
}
close $out
puts "eco_facts: $counts in $::env(DB)"
