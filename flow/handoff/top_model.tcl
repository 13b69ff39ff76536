# Late and early timing models of the top for one corner and mode, written
# from the timer's own paths in flat timing of the top and tile netlists with
# their extraction. write_timing_model gave each output one arc from its
# latest path and each input a check at an ideal edge, so the chip's timer
# read the views up to 57 ps optimistic in setup and 165 ps in hold. The
# design read with the tiles' own views instead gave hold into a tile's scan
# input 48 ps optimistic at the slow corner, where the tile's slow view is
# written at a 150 ps input transition.
set views $::env(HANDOFF_VIEWS)
set work $::env(FLAT_REPORTS)
proc fail {message} {
  puts "FAIL top_model: $message"
  exit 1
}
set ::env(FLAT_SDC) ""
source scripts/flat_session.tcl
if {[llength $unannotated]} {
  fail "[llength $unannotated] loaded drivers without parasitics, e.g. [lindex $unannotated 0]"
}
set spef $::env(FLAT_SPEF)

# outline from the abstract
set file [open $::env(HANDOFF_LEF)]
set lef [read $file]
close $file
if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $lef -> width height]} {
  fail "no SIZE in $::env(HANDOFF_LEF)"
}

# clocks, derates, drivers and loads of the mode
# The arcs count from the clock pins, so the model carries no uncertainty and
# no port budget; the chip's timer adds its own.
if {$mode eq "func"} {
  set clk_period 903.3
  set axi_period 1806.6
} else {
  set clk_period 10000
  set axi_period 10000
}
source constraints/${design}_clocks.sdc
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# scan_en is held low in func and left free in shift, as flat timing has it,
# since an ICG with its test enable held high passes no edge in OpenSTA
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

set clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
set clock_ports [lmap clock $clocks {get_full_name [get_property [get_clocks $clock] sources]}]
set inputs [lsort -dictionary [lmap port [all_inputs -no_clocks] {get_full_name $port}]]
set outputs [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]]

# Per clock: the port delays of that clock alone and the crossings to the
# other clock false, so that every port's slack is that of launch and capture
# on one clock, one period for setup and none for hold. The slacks are pin
# properties of the ports: a search per port took over 17 minutes a session in
# flat timing, and an arrival query after a filtered search crashed the timer
# (Tag::cmp in deleteFilteredArrivals), so the one search runs last.
foreach clock $clocks {
  foreach other $clocks {
    if {$other ne $clock} {
      set_false_path -from [get_clocks $clock] -to [get_clocks $other]
    }
  }
}
set_input_delay 0 -clock [lindex $clocks 0] [get_ports $inputs]
sta::worst_slack_cmd max

# arrivals at the inputs, each driver's share
set arrival {}
foreach port $inputs {
  set pin [sta::get_port_pin [get_ports $port]]
  foreach side {max min} {
    foreach edge {rise fall} {
      dict set arrival $port $side $edge [get_property $pin arrival_${side}_$edge]
    }
  }
}

proc timed {slack} {
  return [expr {[string is double -strict $slack] && abs($slack) < 1e9}]
}
set slacks {}
set slews {}
foreach clock $clocks {
  foreach other $clocks {
    unset_input_delay -clock $other [get_ports $inputs]
    unset_output_delay -clock $other [get_ports $outputs]
  }
  set_input_delay 0 -clock $clock [get_ports $inputs]
  set_output_delay 0 -clock $clock [get_ports $outputs]
  sta::worst_slack_cmd max
  foreach port [concat $inputs $outputs] {
    set pin [sta::get_port_pin [get_ports $port]]
    foreach side {max min} {
      foreach edge {rise fall} {
        set slack [get_property $pin slack_${side}_$edge]
        if {[timed $slack]} {
          dict set slacks $port $clock $side $edge $slack
          if {$port in $outputs} {
            dict set slews $side $port $clock $edge [get_property $pin slew_${side}_$edge]
          }
        }
      }
    }
  }
}

# each clock's own arrival at its pin
source flow/handoff/clock_port_arrival.tcl
foreach clock $clocks clock_port $clock_ports {
  if {[catch {clock_port_arrival $clock $clock_port $work} found]} {
    fail $found
  }
  lassign $found late early
  dict set arrival $clock_port max rise $late
  dict set arrival $clock_port min rise $early
}
proc pin_arrival {port side edge} {
  return [dict get $::arrival $port $side $edge]
}

# a port straight through to a port would need an arc of its own
set through [find_timing_paths -from [get_ports $inputs] -to [get_ports $outputs] -path_delay min_max -group_path_count 1]
if {[llength $through]} {
  set path_end [lindex $through 0]
  fail "$design: a combinational path from [get_full_name [get_property $path_end startpoint]] to [get_full_name [get_property $path_end endpoint]], which the model cannot carry"
}

# An input's check counts from its own pin to the clock pin, the two drivers'
# delays left out; an output's delay counts from the clock pin, at the load of
# the constraints. With no uncertainty and port delays of 0, an input's setup
# slack is the period less its data path and setup plus the capture clock's
# latency, and an output's hold slack is its earliest arrival. Output loads
# stay as the constraints set them: after set_load the timer gave the same
# arrival at 2, 5 and 10 fF on detailed parasitics, and another at 10 fF
# after a smaller load.
set setup {}
set hold {}
set late {}
set early {}
foreach clock $clocks clock_port $clock_ports {
  set period [get_property [get_clocks $clock] period]
  set clock_early [pin_arrival $clock_port min rise]
  set clock_late [pin_arrival $clock_port max rise]
  foreach port [concat $inputs $outputs] {
    if {![dict exists $slacks $port $clock]} continue
    dict for {side edges} [dict get $slacks $port $clock] {
      dict for {edge slack} $edges {
        if {$port in $inputs && $side eq "max"} {
          dict set setup $port $clock $edge [expr {$period - $slack - [pin_arrival $port max $edge] + $clock_early}]
        } elseif {$port in $inputs} {
          dict set hold $port $clock $edge [expr {[pin_arrival $port min $edge] - $slack - $clock_late}]
        } elseif {$side eq "max"} {
          dict set late $port $clock $edge [expr {$period - $slack - $clock_late}]
        } else {
          dict set early $port $clock $edge [expr {$slack - $clock_early}]
        }
      }
    }
  }
}

# Input capacitance of each port: in the late view its net's pins and wire,
# the larger of the rise and fall figures, and none in the early view. A
# driver sees less than the whole wire through its resistance (flat timing gave
# the constraints' driver 1.3 ps into a tile input whose lumped 6.2 fF gave
# 13.3 ps, and pins alone still gave some AXI inputs 2.8 ps too late for hold),
# so the late view slows the chip's driver and the early view hastens it.
proc port_capacitance {port side} {
  if {$side eq "min"} {
    return 0.0
  }
  set report [file join $::work .port_net_[pid].rpt]
  report_net -digits 4 $port > $report
  set file [open $report]
  set text [read $file]
  close $file
  file delete $report
  if {![regexp {Total capacitance:\s+([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    fail "no total capacitance in report_net of $port"
  }
  return [expr {$high ne "" ? $high : $low}]
}

# liberty
proc liberty_number {value} {
  return [format "%.4f" $value]
}
proc scalar {name value} {
  return "$name (scalar) { values (\"[liberty_number $value]\"); }"
}

# ports grouped into buses by their bit names
set ports {}
foreach port [concat $clock_ports $inputs $outputs] {
  if {[regexp {^(.+)\[([0-9]+)\]$} $port -> bus bit]} {
    dict lappend ports $bus $bit
  } else {
    dict set ports $port {}
  }
}

proc pin_group {port direction indent} {
  upvar #0 setup setup hold hold late late early early slews slews clocks clocks clock_ports clock_ports
  upvar #0 side side corner corner
  set pad [string repeat " " $indent]
  set lines [list "${pad}pin ($port) \{" "$pad  direction : $direction ;"]
  if {$direction eq "input"} {
    lappend lines "$pad  capacitance : [liberty_number [port_capacitance $port $side]] ;"
  }
  if {$port in $clock_ports} {
    lappend lines "$pad  clock : true ;"
  }
  foreach clock $clocks clock_port $clock_ports {
    if {$direction eq "input"} {
      foreach {kind table} {setup_rising setup hold_rising hold} {
        if {![dict exists [set $table] $port $clock]} continue
        set values [dict get [set $table] $port $clock]
        lappend lines "$pad  timing () \{" "$pad    related_pin : \"$clock_port\" ;" "$pad    timing_type : $kind ;"
        foreach edge {rise fall} {
          if {[dict exists $values $edge]} {
            lappend lines "$pad    [scalar ${edge}_constraint [dict get $values $edge]]"
          }
        }
        lappend lines "$pad  \}"
      }
    } else {
      set table [expr {$side eq "max" ? "late" : "early"}]
      if {![dict exists [set $table] $port $clock]} continue
      set values [dict get [set $table] $port $clock]
      lappend lines "$pad  timing () \{" "$pad    related_pin : \"$clock_port\" ;" "$pad    timing_type : rising_edge ;" \
        "$pad    timing_sense : non_unate ;"
      foreach edge {rise fall} {
        if {![dict exists $values $edge]} continue
        lappend lines "$pad    [scalar cell_$edge [dict get $values $edge]]" \
          "$pad    [scalar ${edge}_transition [dict get $slews $side $port $clock $edge]]"
      }
      lappend lines "$pad  \}"
    }
  }
  lappend lines "$pad\}"
  return $lines
}

set nominal [dict create slow {0.63 100} typical {0.7 25} fast {0.77 0}]
foreach side {max min} {
  set name ${design}_${mode}_${corner}[expr {$side eq "min" ? "_early" : ""}]
  lassign [dict get $nominal $corner] voltage temperature
  set lines [list "library ($name) \{" \
    "  comment : \"[expr {$side eq "max" ? "late" : "early"} ] arcs of $design, $mode, $corner, from [file tail [lindex $::env(FLAT_NETLISTS) 0]] and [file tail $spef]\" ;" \
    "  delay_model : table_lookup ;" "  time_unit : \"1ps\" ;" "  voltage_unit : \"1V\" ;" "  current_unit : \"1mA\" ;" \
    "  pulling_resistance_unit : \"1kohm\" ;" "  leakage_power_unit : \"1pW\" ;" "  capacitive_load_unit (1,ff) ;" \
    "  nom_process : 1 ;" "  nom_voltage : $voltage ;" "  nom_temperature : $temperature ;" \
    "  input_threshold_pct_rise : 50 ;" "  input_threshold_pct_fall : 50 ;" \
    "  output_threshold_pct_rise : 50 ;" "  output_threshold_pct_fall : 50 ;" \
    "  slew_lower_threshold_pct_rise : 10 ;" "  slew_lower_threshold_pct_fall : 10 ;" \
    "  slew_upper_threshold_pct_rise : 90 ;" "  slew_upper_threshold_pct_fall : 90 ;"]
  dict for {bus bits} $ports {
    if {![llength $bits]} continue
    set bits [lsort -integer $bits]
    lappend lines "  type (${bus}_type) \{" "    base_type : array ;" "    data_type : bit ;" \
      "    bit_width : [llength $bits] ;" "    bit_from : [lindex $bits end] ;" "    bit_to : [lindex $bits 0] ;" \
      "    downto : true ;" "  \}"
  }
  lappend lines "  cell ($design) \{" "    area : [format %.4f [expr {$width * $height}]] ;" \
    "    interface_timing : true ;"
  dict for {bus bits} $ports {
    set direction [expr {"$bus" in $outputs || "$bus\[[lindex $bits 0]\]" in $outputs ? "output" : "input"}]
    if {![llength $bits]} {
      lappend lines {*}[pin_group $bus $direction 4]
      continue
    }
    lappend lines "    bus ($bus) \{" "      bus_type : ${bus}_type ;" "      direction : $direction ;"
    foreach bit [lsort -integer $bits] {
      lappend lines {*}[pin_group "$bus\[$bit\]" $direction 6]
    }
    lappend lines "    \}"
  }
  lappend lines "  \}" "\}"
  set file [open $views/$name.lib w]
  puts $file [join $lines "\n"]
  close $file
  puts "top_model: $name.lib written, [expr {$side eq "max" ? "late" : "early"}] arcs of [llength $inputs] inputs and [llength $outputs] outputs"
}
