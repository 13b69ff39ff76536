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
  each_port {
    puts $file [list $direction $port {*}[port_slacks $port]]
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
read_liberty $::env(VIEW_LIB)
read_verilog $wrapper
link_design ${design}_view_check

# flat timing's slacks and the arrivals at its reference registers
set flat [dict create]
set references [dict create]
set file [open $table]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line kind name latest earliest
  if {$kind eq "reference"} {
    dict set references $name [list $latest $earliest]
  } else {
    dict set flat $name [list $kind $latest $earliest]
  }
}
close $file

# The hand-off SDC, with each port delay that counts from a register inside
# the top moved onto the clock's edge at the port by the arrival at flat
# timing's register of that clock: the latest for -max, the earliest for -min.
set file [open $::env(VIEW_SDC)]
set sdc_lines [split [read $file] "\n"]
close $file
set moved 0
set kept {}
foreach line $sdc_lines {
  if {[regexp {^set_(input|output)_delay ([-0-9.]+) (.*) -reference_pin \[get_pins \{[^\}]*\}\](.*)$} $line -> \
      direction delay before after]} {
    if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $before -> clock] || ![dict exists $references $clock]} {
      puts "FAIL check_top_view $corner: no reference register of flat timing for the clock of: $line"
      exit 1
    }
    lassign [dict get $references $clock] latest earliest
    set arrival [expr {[string match "* -max *" " $before $after "] ? $latest : $earliest}]
    set delay [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
    set line [format "set_%s_delay %.4f %s%s" $direction $delay $before $after]
    incr moved
  }
  lappend kept $line
}
set constraints $work/${design}_func_$corner.sdc
set file [open $constraints w]
puts $file [join $kept "\n"]
close $file
source $constraints
puts "check_top_view: $corner: [file tail $::env(VIEW_LIB)] under [file tail $::env(VIEW_SDC)], $moved port delays moved to the clock ports"

# compare
set tolerance(max) $::env(VIEW_SETUP_TOLERANCE)
set tolerance(min) $::env(VIEW_HOLD_TOLERANCE)
set compared 0
set untimed 0
set failures {}
set worst(max) {0 none}
set worst(min) {0 none}
set report [open $work/${design}_ports_$corner.txt w]
puts $report [format "%-24s %-6s %-4s %10s %10s %8s" port dir side flat view "view-flat"]
each_port {
  if {![dict exists $flat $port]} {
    lappend failures "$port is not a port of the flat netlist"
    continue
  }
  lassign [dict get $flat $port] flat_direction flat_setup flat_hold
  if {$flat_direction ne $direction} {
    lappend failures "$port is an $direction of the view and an $flat_direction of the flat netlist"
    continue
  }
  foreach side {max min} flat_slack [list $flat_setup $flat_hold] view_slack [port_slacks $port] {
    if {$flat_slack eq "" && $view_slack eq ""} {
      incr untimed
      continue
    }
    if {$flat_slack eq "" || $view_slack eq ""} {
      set timed [expr {$flat_slack eq "" ? "the view" : "flat timing"}]
      lappend failures "$port $side is timed in $timed alone"
      continue
    }
    set shift [expr {$view_slack - $flat_slack}]
    incr compared
    puts $report [format "%-24s %-6s %-4s %10.1f %10.1f %8.1f" $port $direction $side $flat_slack $view_slack $shift]
    if {abs($shift) > abs([lindex $worst($side) 0])} {
      set worst($side) [list $shift $port]
    }
    if {abs($shift) > $tolerance($side)} {
      lappend failures [format "%s %s: view slack %+.1f ps from flat timing's, beyond %s ps" $port $side $shift $tolerance($side)]
    }
  }
}
close $report

foreach side {max min} name {setup hold} {
  lassign $worst($side) shift port
  puts [format "check_top_view: %s %s: worst port %s, view slack %+.1f ps from flat timing's" $corner $name $port $shift]
}
puts "check_top_view: $corner: $compared port slacks compared, $untimed untimed in both, tolerance $tolerance(max) ps in setup and $tolerance(min) ps in hold"
if {$compared == 0} {
  lappend failures "no port timed"
}
foreach failure [lrange $failures 0 19] {
  puts "FAIL check_top_view $corner: $failure"
}
if {[llength $failures]} {
  puts "check_top_view: $corner: FAIL, [llength $failures] faults"
  exit 1
}
puts "check_top_view: $corner: PASS"
