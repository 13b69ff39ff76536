source [file join [file dirname [info script]] flat_session.tcl]

set failures {}
set label "$design $mode $corner"
set report_dir $::env(FLAT_REPORTS)
file mkdir $report_dir

if {[llength $unannotated]} {
  lappend failures "[llength $unannotated] loaded drivers without parasitics, e.g. [lindex $unannotated 0]"
}

# Registers whose active clock edge never arrives, those inside tiles counted
# apart. The clocks property alone would not show them, because it names the
# clock even where a held clock gate blocks its edges.
set registers 0
set unclocked {}
set unclocked_in_tiles 0
set tile_names [lmap tile $tiles {get_full_name $tile}]
foreach pin [all_registers -clock_pins] {
  incr registers
  set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
  if {$edge eq "" || [string match *INF* [get_property $pin arrival_max_$edge]]} {
    set name [get_full_name $pin]
    lappend unclocked $name
    foreach tile $tile_names {
      if {[string first "$tile/" $name] == 0} {
        incr unclocked_in_tiles
        break
      }
    }
  }
}
if {[llength $unclocked]} {
  set inside [expr {[llength $tiles] ? " ($unclocked_in_tiles inside tile instances)" : ""}]
  lappend failures "[llength $unclocked] of $registers registers get no active clock edge$inside, e.g. [lindex $unclocked 0]"
}

# setup and hold
set setup_worst [sta::worst_slack_cmd max]
set setup_total [sta::total_negative_slack_cmd max]
set hold_worst [sta::worst_slack_cmd min]
set hold_total [sta::total_negative_slack_cmd min]
if {$setup_worst > 1.0 || $hold_worst > 1.0} {
  lappend failures "no setup or no hold path is timed"
}
if {$setup_worst < 0} {
  lappend failures "setup slack [ps $setup_worst], total [ps $setup_total]"
}
if {$hold_worst < 0} {
  lappend failures "hold slack [ps $hold_worst], total [ps $hold_total]"
}

# crossings between the core and AXI clocks, and how far s_axil_aclk may move
# at its pin against clk with every crossing met: later costs the AXI to core
# setup and the core to AXI hold, earlier the other two
set clock_names [lmap clock [all_clocks] {get_full_name $clock}]
if {"clk" in $clock_names && "s_axil_aclk" in $clock_names} {
  set crossing {}
  foreach {from to} {s_axil_aclk clk clk s_axil_aclk} {
    foreach min_max {max min} {
      set path_end [lindex [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $min_max] 0]
      if {$path_end eq ""} {
        lappend failures "no $min_max path from $from to $to"
        dict set crossing $from,$min_max 0.0
        continue
      }
      dict set crossing $from,$min_max [sta::time_sta_ui [$path_end slack]]
    }
  }
  set late [expr {min([dict get $crossing s_axil_aclk,max], [dict get $crossing clk,min])}]
  set early [expr {min([dict get $crossing s_axil_aclk,min], [dict get $crossing clk,max])}]
  puts [format "flat_timing: %s: crossings, s_axil_aclk to clk setup %.1f ps hold %.1f ps, clk to s_axil_aclk setup %.1f ps hold %.1f ps; s_axil_aclk may arrive %.1f ps late and %.1f ps early" \
    $label [dict get $crossing s_axil_aclk,max] [dict get $crossing s_axil_aclk,min] \
    [dict get $crossing clk,max] [dict get $crossing clk,min] $late $early]
}

# worst paths for the record
set paths [file join $report_dir ${mode}_${corner}.rpt]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $paths
check_setup -verbose >> $paths

puts [format "flat_timing: %s: setup WNS %s TNS %s, hold WNS %s TNS %s, %d registers, %d unclocked" \
  $label [ps $setup_worst] [ps $setup_total] [ps $hold_worst] [ps $hold_total] $registers [llength $unclocked]]
foreach failure $failures {
  puts "FAIL $label: $failure"
}
if {[llength $failures]} {
  puts "flat_timing: $label: FAIL"
  exit 1
}
puts "flat_timing: $label: PASS"
