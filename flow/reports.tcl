# Reports shared by the stages after placement

# Setup at the slow corner, hold at the fast one
proc report_timing_at {reports label} {
  report_checks -path_delay max -scene slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 1 > $reports/setup_$label.rpt
  report_checks -path_delay min -scene fast -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -digits 1 > $reports/hold_$label.rpt
  report_worst_slack -max -digits 1 > $reports/summary_$label.rpt
  report_tns -max -digits 1 >> $reports/summary_$label.rpt
  report_worst_slack -min -digits 1 >> $reports/summary_$label.rpt
  report_tns -min -digits 1 >> $reports/summary_$label.rpt
}

# Standard cells by threshold voltage, without taps, fillers and macros
proc report_vt_share {file} {
  set counts [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
      incr total
    }
  }
  set out [open $file w]
  dict for {vt count} $counts {
    puts $out [format "%-3s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
  }
  close $out
}
