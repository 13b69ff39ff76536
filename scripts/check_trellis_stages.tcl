set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc fail_now {message} {
  puts "FAIL $message"
  puts "trellis_stages: FAIL"
  exit 1
}

proc read_text {path} {
  if {![file readable $path]} {
    fail_now "$path is missing"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# sizes from the rtl
set rtl $::env(TRELLIS_RTL)
if {![regexp {`define\s+MLSD_OVERLAP\s+(\d+)} [read_text $rtl/mlsd_defs.vh] -> overlap]} {
  fail_now "no MLSD_OVERLAP in $rtl/mlsd_defs.vh"
}
set window [expr {6 + 2 * $overlap}]

set acs [read_text $rtl/mlsd_acs.v]
if {![regexp {output\s+reg\s+\[(\d+):0\]\s+metric_q\M} $acs -> metric_msb]} {
  fail_now "no metric_q register in $rtl/mlsd_acs.v"
}
if {![regexp {for\s*\(\s*state\s*=\s*0\s*;\s*state\s*<\s*(\d+)\s*;} $acs -> states]} {
  fail_now "no state loop in $rtl/mlsd_acs.v"
}
if {![regexp {wire\s+\[(\d+):0\]\s+branch0\M} $acs -> branch_msb]} {
  fail_now "no branch0 in $rtl/mlsd_acs.v"
}
set metric_width [expr {($metric_msb + 1) / $states}]
set branch_max [expr {(1 << ($branch_msb + 1)) - 1}]

# Metrics start at zero and grow by at most branch_max a step, so the upper bits
# of the first stages are constant zero and synthesis removes their flops.
proc kept_bits {stage} {
  set bound [expr {$::branch_max * ($stage + 1)}]
  set width 0
  while {$width < $::metric_width && $bound >> $width} {
    incr width
  }
  set bits {}
  for {set state 0} {$state < $::states} {incr state} {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend bits [expr {$state * $::metric_width + $bit}]
    }
  }
  return $bits
}

# netlist
suppress_msg 1212
foreach library $::env(TRELLIS_LIBS) {
  if {[catch {read_liberty $library} message]} {
    fail_now "cannot read $library: $message"
  }
}
set netlist $::env(TRELLIS_NETLIST)
if {[catch {read_verilog $netlist} message]} {
  fail_now "cannot read $netlist: $message"
}
if {[catch {link_design mlsd_tile} linked] || !$linked} {
  fail_now "mlsd_tile does not link in $netlist"
}

# Tap and filler cells have no Liberty cell and no signal pin. Any other cell
# without one would cut the cones short, so it stops the check.
set instances [get_cells *]
foreach instance $instances {
  if {[$instance liberty_cell] ne "NULL"} continue
  set pins [$instance pin_iterator]
  set connected [$pins has_next]
  $pins finish
  if {$connected} {
    fail_now "[get_full_name $instance] has no Liberty cell ([get_name [$instance cell]])"
  }
}

set samples [llength [get_ports win_samples*]]
if {$samples != 7 * $window} {
  fail_now "win_samples has $samples bits, expected [expr {7 * $window}] for OVERLAP $overlap"
}

# metric flops by stage
set metric_flops [dict create]
foreach instance $instances {
  set name [get_full_name $instance]
  if {![string match {step\[*\].u_acs.*} $name]} continue
  if {![regexp {^step\[(\d+)\]\.u_acs\.metric_q\[(\d+)\]} $name -> stage bit]} {
    fail "$name is in a trellis step but is no metric flop"
    continue
  }
  if {$stage >= $window} {
    fail "$name is beyond the last stage [expr {$window - 1}]"
    continue
  }
  if {[dict exists $metric_flops $stage $bit]} {
    fail "$name duplicates bit $bit of stage $stage"
    continue
  }
  dict set metric_flops $stage $bit $instance
}

# each stage against its own sources
for {set stage 0} {$stage < $window} {incr stage} {
  set expected [kept_bits $stage]
  set found {}
  if {[dict exists $metric_flops $stage]} {
    set found [lsort -integer [dict keys [dict get $metric_flops $stage]]]
  }
  if {$found ne $expected} {
    set missing [lmap bit $expected {expr {$bit in $found ? [continue] : $bit}}]
    set extra [lmap bit $found {expr {$bit in $expected ? [continue] : $bit}}]
    fail "stage $stage: [llength $found] metric flops, expected [llength $expected] (missing bits {$missing}, extra bits {$extra})"
  }

  set previous [expr {$stage - 1}]
  set sources [expr {$stage ? "step $previous metrics and branch $stage metrics" : "branch 0 metrics"}]
  set stage_ok [expr {$found eq $expected}]
  foreach bit $found {
    set instance [dict get $metric_flops $stage $bit]
    set name [get_full_name $instance]
    set data [$instance find_pin D]
    if {$data eq "NULL"} {
      fail "stage $stage: $name ([get_name [$instance liberty_cell]]) has no D pin"
      set stage_ok 0
      continue
    }

    set metric_sources 0
    set branch_sources 0
    set other {}
    foreach start [get_fanin -to $data -flat -startpoints_only -trace_arcs all] {
      if {[$start is_top_level_port]} {
        lappend other "port [get_full_name $start]"
        continue
      }
      set source [get_full_name [$start instance]]
      if {[regexp {^step\[(\d+)\]\.u_acs\.metric_q\[} $source -> source_stage] && $source_stage == $previous} {
        incr metric_sources
      } elseif {[regexp {^branch\[(\d+)\]\.u_branch_metrics\.branch_q\[} $source -> source_stage] && $source_stage == $stage} {
        incr branch_sources
      } else {
        lappend other $source
      }
    }

    if {[llength $other]} {
      set other [lsort -unique $other]
      set more [expr {[llength $other] > 1 ? " and [expr {[llength $other] - 1}] more" : ""}]
      fail "stage $stage: D of $name reaches [lindex $other 0]$more, outside $sources"
      set stage_ok 0
    }
    if {$stage > 0 && !$metric_sources} {
      fail "stage $stage: D of $name reaches no metric flop of step $previous"
      set stage_ok 0
    }
    if {!$branch_sources} {
      fail "stage $stage: D of $name reaches no branch metric register of branch $stage"
      set stage_ok 0
    }
  }

  if {$stage_ok} {
    puts "ok   stage $stage: [llength $found] metric flops, each fed from $sources alone"
  }
}

if {[llength $failures]} {
  puts "trellis_stages: FAIL, [llength $failures] faults in $window stages at OVERLAP $overlap"
  exit 1
}
puts "trellis_stages: $window stages at OVERLAP $overlap"
puts "trellis_stages: PASS"
