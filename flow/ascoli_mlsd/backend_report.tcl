source $::env(PROJECT_DIR)/flow/common/report_placed.tcl

# setup and hold at each corner, in ps
proc report_corner_slack {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set values {}
    foreach side {max min} {
      lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    utl::report [format "%s %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $stage $corner {*}$values]
  }
}

# arrival at the tile clock pins and at the top's own flops, and their spread
proc report_tree {} {
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend tiles [$inst getName] }
  }
  set groups {}
  foreach name $tiles {
    set vertex [lindex [[get_pins $name/clk] vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
      dict for {corner seconds} $corners { dict lappend groups [list $clock tiles $corner] [expr {$seconds * 1e12}] }
    }
  }
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners { dict lappend groups [list $clock flops $corner] [expr {$seconds * 1e12}] }
    }
  }
  dict for {key values} $groups {
    lassign $key clock kind corner
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    utl::report [format "%s insertion to %s at %s: %d sinks, min %.1f ps, mean %.1f ps, max %.1f ps, spread %.1f ps" \
      $clock $kind $corner [llength $values] $low $mean $high [expr {$high - $low}]]
  }
  report_clock_skew -setup -scenes slow -digits 1
  report_clock_skew -hold -scenes fast -digits 1
}

proc report_worst_paths {} {
  report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1
}
