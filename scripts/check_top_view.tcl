set side $::env(VIEW_SIDE)
set corner $::env(VIEW_CORNER)
set table $::env(VIEW_TABLE)

# worst setup and hold slack at a port, empty where no path is timed
proc port_slacks {port} {
  set slacks {}
  foreach side {max min} {
    set slack [get_property [get_ports $port] slack_$side]
    lappend slacks [expr {[string is double -strict $slack] && abs($slack) < 1e9 ? $slack : ""}]
  }
  return $slacks
}

proc each_port {body} {
  foreach direction {input output} {
    set ports [expr {$direction eq "input" ? [all_inputs -no_clocks] : [all_outputs]}]
    foreach port [lsort -dictionary [lmap port $ports {get_full_name $port}]] {
      uplevel 1 [list set port $port]
      uplevel 1 [list set direction $direction]
      uplevel 1 $body
    }
  }
}

# flat timing on the sign-off netlists and extraction
if {$side eq "flat"} {
  source [file join [file dirname [info script]] flat_session.tcl]
  if {[llength $unannotated]} {
    puts "FAIL check_top_view $corner: [llength $unannotated] loaded drivers without parasitics in the flat session"
    exit 1
  }
  set file [open $table w]

  # The port budgets count from each clock's arrival at a register inside the
  # top, which a view hides: that register's latest and earliest arrival.
  foreach key [array names ::clock_arrival::chosen] {
    set pin $::clock_arrival::chosen($key)
    puts $file [list reference [lindex [split $key ,] 0] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  # each input's arrival at its pin under the budgets, latest and earliest
  foreach port [all_inputs -no_clocks] {
    set pin [sta::get_port_pin $port]
    set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    puts $file [list pin [get_full_name $port] $late $early]
  }

  each_port {
    puts $file [list $direction $port {*}[port_slacks $port]]
  }

  # each clock port's own arrival, late and early
  source flow/handoff/clock_port_arrival.tcl
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set port [get_full_name [get_property $clock sources]]
    puts $file [list clock $name $port {*}[clock_port_arrival $name $port $::env(FLAT_REPORTS)]]
  }
  close $file
  puts "check_top_view: flat $corner: [llength [all_inputs -no_clocks]] inputs and [llength [all_outputs]] outputs written to $table"
  exit 0
}

# one instance of the view, under the ports' constraints of the hand-off SDC
set design $::env(VIEW_DESIGN)
set work $::env(VIEW_WORK)
file mkdir $work
set declarations {}
set inside 0
set file [open $::env(VIEW_NETLIST)]
while {[gets $file line] >= 0} {
  if {[regexp "^module $design\\M" $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line match direction range name]} {
    lappend declarations $match $direction $range $name
  } elseif {$inside && [regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $file
set names {}
set lines {}
set connections {}
foreach {match direction range name} $declarations {
  lappend names $name
  lappend lines "  $direction $range$name;"
  lappend connections ".$name\($name\)"
}
if {[llength $names] == 0} {
  puts "FAIL check_top_view $corner: no port declared in $design of $::env(VIEW_NETLIST)"
  exit 1
}
set wrapper $work/${design}_view_check.v
set file [open $wrapper w]
puts $file "module ${design}_view_check ([join $names {, }]);"
puts $file [join $lines "\n"]
puts $file "  $design u_view ([join $connections {, }]);"
puts $file "endmodule"
close $file

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
# the late view for setup and, where there is one, the early view for hold
if {[info exists ::env(VIEW_EARLY_LIB)] && $::env(VIEW_EARLY_LIB) ne ""} {
  read_liberty -max $::env(VIEW_LIB)
  read_liberty -min $::env(VIEW_EARLY_LIB)
  set views "[file tail $::env(VIEW_LIB)] and [file tail $::env(VIEW_EARLY_LIB)]"
} else {
  read_liberty $::env(VIEW_LIB)
  set views [file tail $::env(VIEW_LIB)]
}
read_verilog $wrapper
link_design ${design}_view_check

# flat timing's slacks and the arrivals at its reference registers
set flat [dict create]
set references [dict create]
set clock_pins [dict create]
set clock_ports [dict create]
set input_pins [dict create]
set file [open $table]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line kind name latest earliest
  if {$kind eq "reference"} {
    dict set references $name [list $latest $earliest]
  } elseif {$kind eq "pin"} {
    dict set input_pins $name [list $latest $earliest]
  } elseif {$kind eq "clock"} {
    lassign $line kind name port latest earliest
    dict set clock_pins $name [list $latest $earliest]
    dict set clock_ports $port $name
  } else {
    dict set flat $name [list $kind $latest $earliest]
  }
}
close $file

# The hand-off SDC, with each port delay that counts from a register inside
# the top moved onto the clock's pin. An input's delay becomes flat timing's
# arrival at its pin, so that the view's checks are compared from the pins.
# An output's counts from the reference register's latest arrival for -max
# and its earliest for -min, as the timer takes a reference pin. The view's
# arcs count from each clock's arrival at its pin, which in flat timing is its
# driving cell's delay: early where the clock captures, late where it launches.
set file [open $::env(VIEW_SDC)]
set sdc_lines [split [read $file] "\n"]
close $file
set moved 0
set kept {}
set held {}
foreach line $sdc_lines {
  if {[regexp {^set_case_analysis \S+ \[get_ports \{([^\}]*)\}\]} $line -> port]} {
    lappend held $port
  }
  if {[regexp {^set_(input|output)_delay ([-0-9.]+) (.*) -reference_pin \[get_pins \{[^\}]*\}\](.*)$} $line -> \
      direction delay before after]} {
    if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $before -> clock] || ![dict exists $references $clock]} {
      puts "FAIL check_top_view $corner: no reference register of flat timing for the clock of: $line"
      exit 1
    }
    if {![dict exists $clock_pins $clock]} {
      puts "FAIL check_top_view $corner: no arrival of flat timing at the pin of $clock"
      exit 1
    }
    lassign [dict get $references $clock] latest earliest
    lassign [dict get $clock_pins $clock] pin_late pin_early
    set max [string match "* -max *" " $before $after "]
    if {$direction eq "input"} {
      if {![regexp {\[get_ports \{([^\}]*)\}\]\s*$} $after -> port] || ![dict exists $input_pins $port]} {
        puts "FAIL check_top_view $corner: no arrival of flat timing at the input of: $line"
        exit 1
      }
      lassign [dict get $input_pins $port] input_late input_early
      set delay [expr {$max ? $input_late - $pin_early : $input_early - $pin_late}]
    } else {
      set delay [expr {$max ? $delay - $latest + $pin_late : $delay - $earliest + $pin_early}]
    }
    set line [format "set_%s_delay %.4f %s%s" $direction $delay $before $after]
    incr moved
  }
  lappend kept $line
}
set mode $::env(VIEW_MODE)
set constraints $work/${design}_${mode}_$corner.sdc
set file [open $constraints w]
puts $file [join $kept "\n"]
close $file

# The ports get no driving cell: the input delays above carry flat timing's
# arrival at each pin, so that the view's arcs are compared from the pins, and
# the chip's tree sets the clocks' arrival at theirs. The late view's input
# capacitance, the whole net's, slows a chip driver beyond what flat timing
# gives, and the early view's, none, speeds it up. The arcs carry the block's
# derates, which the chip's timer must not apply to the instance again.
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {}

# scan_en stays free in shift, as in flat timing
if {$mode eq "shift"} {
  rename set_case_analysis view_set_case_analysis
  proc set_case_analysis {value objects} {
    if {[get_full_name $objects] ne "scan_en"} {
      view_set_case_analysis $value $objects
    }
  }
}
source $constraints
if {$mode eq "shift"} {
  rename set_case_analysis {}
  rename view_set_case_analysis set_case_analysis
}
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell
set_timing_derate -cell_delay -early 1.0 [get_cells u_view]
set_timing_derate -cell_delay -late 1.0 [get_cells u_view]
puts "check_top_view: $mode $corner: $views under [file tail $::env(VIEW_SDC)], $moved port delays moved to the clock ports"

# compare
# A view slack above flat timing's is optimistic, one below is pessimistic.
set optimism $::env(VIEW_OPTIMISM)
set pessimism $::env(VIEW_PESSIMISM)
set label "$mode $corner"
set compared 0
set untimed 0
set skipped {}
set failures {}
foreach side {max min} {
  set worst($side,optimistic) {0 none}
  set worst($side,pessimistic) {0 none}
}
set report [open $work/${design}_ports_${mode}_$corner.txt w]
puts $report [format "%-24s %-6s %-4s %10s %10s %8s" port dir side flat view "view-flat"]
# a port held by the mode's case analysis carries no timing that the view must give
each_port {
  if {![dict exists $flat $port]} {
    lappend failures "$port is not a port of the flat netlist"
    continue
  }
  if {$port in $held && !($mode eq "shift" && $port eq "scan_en")} {
    incr untimed 2
    lappend skipped $port
    continue
  }
  lassign [dict get $flat $port] flat_direction flat_setup flat_hold
  if {$flat_direction ne $direction} {
    lappend failures "$port is an $direction of the view and an $flat_direction of the flat netlist"
    continue
  }
  foreach side {max min} name {setup hold} flat_slack [list $flat_setup $flat_hold] view_slack [port_slacks $port] {
    if {$flat_slack eq "" && $view_slack eq ""} {
      incr untimed
      continue
    }
    if {$flat_slack eq "" || $view_slack eq ""} {
      set timed [expr {$flat_slack eq "" ? "the view" : "flat timing"}]
      lappend failures "$port $name is timed in $timed alone"
      continue
    }
    set shift [expr {$view_slack - $flat_slack}]
    incr compared
    puts $report [format "%-24s %-6s %-4s %10.1f %10.1f %8.1f" $port $direction $side $flat_slack $view_slack $shift]
    set kind [expr {$shift > 0 ? "optimistic" : "pessimistic"}]
    if {abs($shift) > abs([lindex $worst($side,$kind) 0])} {
      set worst($side,$kind) [list $shift $port]
    }
    if {$shift > $optimism} {
      lappend failures [format "%s %s: view slack %+.1f ps from flat timing's, optimistic beyond %s ps" $port $name $shift $optimism]
    } elseif {-$shift > $pessimism} {
      lappend failures [format "%s %s: view slack %+.1f ps from flat timing's, pessimistic beyond %s ps" $port $name $shift $pessimism]
    }
  }
}
close $report

foreach side {max min} name {setup hold} {
  foreach kind {optimistic pessimistic} {
    lassign $worst($side,$kind) shift port
    puts [format "check_top_view: %s %s: most %s port %s, view slack %+.1f ps from flat timing's" $label $name $kind $port $shift]
  }
}
puts "check_top_view: $label: $compared port slacks compared, $untimed untimed or held[expr {[llength $skipped] ? " ([join $skipped {, }])" : ""}], at most $optimism ps optimistic and $pessimism ps pessimistic"
if {$compared == 0} {
  lappend failures "no port timed"
}
foreach failure [lrange $failures 0 19] {
  puts "FAIL check_top_view $label: $failure"
}
if {[llength $failures]} {
  puts "check_top_view: $label: FAIL, [llength $failures] faults"
  exit 1
}
puts "check_top_view: $label: PASS"
