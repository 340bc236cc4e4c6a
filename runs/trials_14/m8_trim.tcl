# M8 stripes that are not 1.x rows, kept only inside the regions given (x0 y0 x1 y1, um)
# The 1.x rows are named in ::m8_base_rows(NET,centre modulo 21.6 um in database units).
proc m8_trim {regions} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set boxes {}
  foreach region $regions {
    lappend boxes [lmap v $region {expr {round($v * $dbu)}}]
  }
  set base_pitch [expr {round(21.6 * $dbu)}]
  set removed 0
  set pieces 0
  set vias 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set m9 {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          lappend m9 [list [$box xMin] [$box xMax]]
        }
      }
    }
    set cut {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
        set yc [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend ::m8_rows [list $name $yc]
        if {[info exists ::m8_base_rows($name,[expr {$yc % $base_pitch}])]} continue
        set x0 [$box xMin]; set x1 [$box xMax]; set y0 [$box yMin]; set y1 [$box yMax]
        set layer [$box getTechLayer]
        set kept {}
        foreach region $boxes {
          lassign $region rx0 ry0 rx1 ry1
          if {$y0 >= $ry1 || $y1 <= $ry0} continue
          set a [expr {max($x0, $rx0)}]; set b [expr {min($x1, $rx1)}]
          if {$b <= $a} continue
          # A piece that no M9 strap of its net crosses is stretched to the nearest one
          set crossed 0
          set nearest ""
          foreach strap $m9 {
            lassign $strap m0 m1
            if {$m1 > $a && $m0 < $b} { set crossed 1 }
            set gap [expr {$m1 <= $a ? $a - $m1 : $m0 - $b}]
            if {$gap > 0 && ($nearest eq "" || $gap < [lindex $nearest 0])} { set nearest [list $gap $m0 $m1] }
          }
          if {!$crossed && $nearest ne ""} {
            lassign $nearest gap m0 m1
            if {$m1 <= $a} { set a $m0 } else { set b $m1 }
          }
          lappend kept [list $a $b]
        }
        odb::dbSBox_destroy $box
        incr removed
        foreach piece $kept {
          lassign $piece a b
          odb::dbSBox_create $swire $layer $a $y0 $b $y1 STRIPE
          incr pieces
        }
        lappend cut [list $y0 $y1 $kept]
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        if {$bottom ne "M8" && $top ne "M8"} continue
        set xc [expr {([$box xMin] + [$box xMax]) / 2}]
        set yc [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach c $cut {
          lassign $c y0 y1 kept
          if {$yc < $y0 || $yc > $y1} continue
          set inside 0
          foreach piece $kept { lassign $piece a b; if {$xc >= $a && $xc <= $b} { set inside 1 } }
          if {!$inside} { odb::dbSBox_destroy $box; incr vias }
          break
        }
      }
    }
  }
  puts "M8 trim: $removed stripes cut, $pieces pieces kept, $vias vias removed"
}
