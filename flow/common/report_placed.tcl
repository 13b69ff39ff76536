# cell count and Vt mix of the logic (taps and fill left out), area, and utilization with taps
proc report_cell_mix {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create R 0 L 0 SL 0]
  set cell_area 0.0
  set all_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} continue
    set all_area [expr {$all_area + $area}]
    if {[string match {TAPCELL*} [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  utl::report [format "cells %d, cell area %.1f um2, utilization %.1f%% (taps included)" \
    $total $cell_area [expr {100.0 * $all_area / $core_area}]]
  foreach vt {SL L R} name {SLVT LVT RVT} {
    utl::report [format "%-5s %6d  %5.1f%%" $name [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / max(1, $total)}]]
  }
}

proc report_tile_timing {} {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -scenes fast -group_path_count 1 -format full_clock_expanded -digits 1
}

# insertion delay from the clock pin to the register clock pins, and its spread, at each corner
proc report_clock_insertion {clock} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    dict for {corner seconds} $corners {
      dict lappend times $corner [expr {$seconds * 1e12}]
    }
  }
  dict for {corner values} $times {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    utl::report [format "%s insertion at %s: %d sinks, min %.1f ps, mean %.1f ps, max %.1f ps, spread %.1f ps" \
      $clock $corner [llength $values] $low $mean $high [expr {$high - $low}]]
  }
  report_clock_skew -setup -scenes slow -digits 1
  report_clock_skew -hold -scenes fast -digits 1
}
