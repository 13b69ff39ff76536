# Late and early timing models of the top for one corner and mode, written
# from the timer's own paths. write_timing_model gave each output one arc from
# its latest path and each input a check at an ideal edge, so the chip's timer
# read the views up to 57 ps optimistic in setup and 165 ps in hold.
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set views $::env(HANDOFF_VIEWS)

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set design [$block getName]
set spef $::env(HANDOFF_SPEF)
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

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

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Arrivals at the ports, each driver's share, taken before the path searches:
# an arrival query after a filtered search crashed the timer (Tag::cmp in
# deleteFilteredArrivals).
foreach clock $clocks {
  set_input_delay 0 -clock $clock -add_delay [get_ports $inputs]
}
sta::worst_slack_cmd max
set arrival {}
foreach port $inputs {
  set pin [sta::get_port_pin [get_ports $port]]
  foreach side {max min} {
    foreach edge {rise fall} {
      dict set arrival $port $side $edge [get_property $pin arrival_${side}_$edge]
    }
  }
}
source flow/handoff/clock_port_arrival.tcl
foreach clock $clocks clock_port $clock_ports {
  if {[catch {clock_port_arrival $clock $clock_port $views} found]} {
    utl::error FLW 973 $found
  }
  lassign $found late early
  dict set arrival $clock_port max rise $late
  dict set arrival $clock_port min rise $early
}
proc pin_arrival {port side edge} {
  return [dict get $::arrival $port $side $edge]
}

# a port straight through to a port would need an arc of its own
foreach clock $clocks {
  set_output_delay 0 -clock $clock -add_delay [get_ports $outputs]
}
set through [find_timing_paths -from [get_ports $inputs] -to [get_ports $outputs] -path_delay min_max -group_path_count 1]
if {[llength $through]} {
  set path_end [lindex $through 0]
  utl::error FLW 970 "$design: a combinational path from [get_full_name [get_property $path_end startpoint]] to [get_full_name [get_property $path_end endpoint]], which the model cannot carry"
}

# Per clock: the port delays of that clock alone, so that every path is
# timed launch to capture on the same clock, one period for setup and none
# for hold. An input's check counts from its own pin to the clock pin, the
# two drivers' delays left out; an output's delay counts from the clock pin,
# at the load of the constraints. Output loads stay as the constraints set
# them: after set_load the timer gave the same arrival at 2, 5 and 10 fF on
# detailed parasitics, and another at 10 fF after a smaller load.
set setup {}
set hold {}
set late {}
set early {}
set slews {}
foreach clock $clocks clock_port $clock_ports {
  foreach other $clocks {
    unset_input_delay -clock $other [get_ports $inputs]
    unset_output_delay -clock $other [get_ports $outputs]
  }
  set_input_delay 0 -clock $clock [get_ports $inputs]
  set_output_delay 0 -clock $clock [get_ports $outputs]
  set period [get_property [get_clocks $clock] period]
  set clock_early [pin_arrival $clock_port min rise]
  set clock_late [pin_arrival $clock_port max rise]

  foreach port $inputs {
    foreach edge {rise fall} {
      set path_end [lindex [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay max] 0]
      if {$path_end ne ""} {
        set data [expr {[ps [$path_end data_arrival_time]] - [pin_arrival $port max $edge]}]
        dict set setup $port $clock $edge [expr {$data + $period - [ps [$path_end data_required_time]] + $clock_early}]
      }
      set path_end [lindex [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay min] 0]
      if {$path_end ne ""} {
        set data [expr {[ps [$path_end data_arrival_time]] - [pin_arrival $port min $edge]}]
        dict set hold $port $clock $edge [expr {[ps [$path_end data_required_time]] - $data - $clock_late}]
      }
    }
  }

  foreach port $outputs {
    foreach edge {rise fall} {
      foreach side {max min} {
        set path_end [lindex [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $side] 0]
        if {$path_end eq ""} continue
        set delay [expr {[ps [$path_end data_arrival_time]] - [pin_arrival $clock_port $side rise]}]
        dict set [expr {$side eq "max" ? "late" : "early"}] $port $clock $edge $delay
        dict set slews $side $port $clock $edge [get_property [sta::get_port_pin [get_ports $port]] slew_${side}_$edge]
      }
    }
  }
}

# Input capacitance of each port: in the late view its net's pins and wire,
# the larger of the rise and fall figures, and in the early view its pins
# alone, the smaller figure. A driver sees less than the whole wire through its
# resistance, so the late view delays the driver and the early view hastens it.
proc port_capacitance {port side} {
  set report [file join $::views .port_net.rpt]
  report_net -digits 4 $port > $report
  set file [open $report]
  set text [read $file]
  close $file
  file delete $report
  set kind [expr {$side eq "max" ? "Total" : "Pin"}]
  if {![regexp "$kind capacitance:\\s+(\[0-9.\]+)(?:-(\[0-9.\]+))?" $text -> low high]} {
    utl::error FLW 971 "no [string tolower $kind] capacitance in report_net of $port"
  }
  return [expr {$side eq "max" && $high ne "" ? $high : $low}]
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
    "  comment : \"[expr {$side eq "max" ? "late" : "early"} ] arcs of $design, $mode, $corner, from [file tail $::env(HANDOFF_DB)] and [file tail $spef]\" ;" \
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
  set box [$block getDieArea]
  set microns [[ord::get_db_tech] getDbUnitsPerMicron]
  lappend lines "  cell ($design) \{" "    area : [format %.4f [expr {[$box dx] * [$box dy] / double($microns * $microns)}]] ;" \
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
  utl::info FLW 972 "$name.lib written, [expr {$side eq "max" ? "late" : "early"}] arcs of [llength $inputs] inputs and [llength $outputs] outputs"
}
