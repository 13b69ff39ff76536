source [file join [file dirname [info script]] flat_session.tcl]

set insertion_limit 595.0
set skew_limit 100.0
set tile_budget 330.0
set label "$design $corner"
set failures {}

proc late_arrival {pin edge} {
  set arrival [get_property $pin arrival_max_$edge]
  if {[string match *INF* $arrival]} {
    return ""
  }
  return $arrival
}

# The clock enters a tile at the first cells that its clock pin's net reaches
# inside it, so the top's wire up to the pin counts in the top's share.
proc clock_entry {pin prefix} {
  set connected [$pin connected_pin_iterator]
  set earliest ""
  while {[$connected has_next]} {
    set other [$connected next]
    if {![$other is_leaf] || ![$other is_load]} continue
    if {$prefix ne "" && [string first $prefix [get_full_name $other]] != 0} continue
    set arrival [late_arrival $other rise]
    if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} {
      set earliest $arrival
    }
  }
  $connected finish
  return $earliest
}

# where the clock enters each tile instance, or the tile alone
set tile_clock {}
if {[llength $tiles]} {
  foreach tile $tiles {
    set name [get_full_name $tile]
    set pin [sta::find_pin $name/clk]
    dict set tile_clock $name [expr {$pin eq "NULL" ? "" : [clock_entry $pin $name/]}]
  }
} elseif {$design eq $::env(FLAT_BLOCK)} {
  dict set tile_clock "" [clock_entry [sta::get_port_pin [get_ports clk]] ""]
}
dict for {tile start} $tile_clock {
  if {$start eq ""} {
    lappend failures "no clock arrives inside [expr {$tile eq "" ? $design : $tile}]"
    dict unset tile_clock $tile
  }
}

# late arrival of the active edge at every flop, with the constraints' derates
set arrivals {}
set unclocked 0
set tile_share {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
  set arrival [expr {$edge eq "" ? "" : [late_arrival $pin $edge]}]
  set clocks [get_property $pin clocks]
  if {$arrival eq "" || [llength $clocks] != 1} {
    incr unclocked
    continue
  }
  set clock [get_full_name $clocks]
  set name [get_full_name $pin]
  dict lappend arrivals $clock [list $arrival $name]
  dict for {tile start} $tile_clock {
    if {$tile eq "" || [string first "$tile/" $name] == 0} {
      set share [expr {$arrival - $start}]
      if {![dict exists $tile_share $tile] || $share > [lindex [dict get $tile_share $tile] 0]} {
        dict set tile_share $tile [list $share $name]
      }
      break
    }
  }
}
if {$unclocked} {
  lappend failures "$unclocked flops get no single clock edge"
}
if {![dict size $arrivals]} {
  puts "FAIL $label: no clocked flop"
  exit 1
}

# per clock, then over every flop of both clocks
set all {}
dict for {clock entries} $arrivals {
  set sorted [lsort -real -index 0 $entries]
  lassign [lindex $sorted 0] earliest first
  lassign [lindex $sorted end] latest last
  puts [format "clock_tree: %s: %-11s %6d flops, latest %.1f ps at %s, earliest %.1f ps at %s" \
    $label $clock [llength $entries] $latest $last $earliest $first]
  lappend all {*}$entries
}
set sorted [lsort -real -index 0 $all]
lassign [lindex $sorted 0] earliest first
lassign [lindex $sorted end] latest last
set skew [expr {$latest - $earliest}]
puts [format "clock_tree: %s: all %d flops, insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" \
  $label [llength $all] $latest $insertion_limit $skew $skew_limit]
if {$latest > $insertion_limit} {
  lappend failures [format "insertion %.1f ps at %s, over %.0f ps" $latest $last $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend failures [format "skew %.1f ps between %s and %s, over %.0f ps" $skew $first $last $skew_limit]
}

# AXI flops against the top's own core flops, mean of each flop's arrival
# midway between early and late, as the ECO measures it
set axi_bound 10.0
if {[dict exists $arrivals clk] && [dict exists $arrivals s_axil_aclk]} {
  set tile_names [lmap tile $tiles {get_full_name $tile}]
  foreach clock {clk s_axil_aclk} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -edge_triggered] {
      set name [get_full_name $pin]
      set inside 0
      foreach tile $tile_names {
        if {[string first "$tile/" $name] == 0} {
          set inside 1
          break
        }
      }
      if {$inside || [get_full_name [get_property $pin clocks]] ne $clock} continue
      set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
      if {$edge eq "" || [late_arrival $pin $edge] eq ""} continue
      set sum [expr {$sum + ([get_property $pin arrival_max_$edge] + [get_property $pin arrival_min_$edge]) / 2.0}]
      incr count
    }
    set mean($clock) [expr {$count ? $sum / $count : 0.0}]
    set flops($clock) $count
  }
  set offset [expr {$mean(s_axil_aclk) - $mean(clk)}]
  puts [format "clock_tree: %s: AXI flops %+.1f ps from the top's core flops (%d AXI at %.1f ps, %d core at %.1f ps, bound %.0f ps)" \
    $label $offset $flops(s_axil_aclk) $mean(s_axil_aclk) $flops(clk) $mean(clk) $axi_bound]
  if {abs($offset) > $axi_bound} {
    lappend failures [format "AXI flops %+.1f ps from the core flops, beyond %.0f ps" $offset $axi_bound]
  }
}

# the tile's own share, from its clock pin to its latest flop
if {[dict size $tile_share]} {
  set worst [lindex [lsort -real -decreasing -index 1 [lmap {tile entry} $tile_share {list $tile [lindex $entry 0]}]] 0]
  lassign $worst tile share
  set where [expr {$tile eq "" ? $design : $tile}]
  puts [format "clock_tree: %s: tile share from its clock pin at most %.1f ps (%s, budget %.0f), over %d tile(s)" \
    $label $share $where $tile_budget [dict size $tile_share]]
}

foreach failure $failures {
  puts "FAIL $label: $failure"
}
if {[llength $failures]} {
  puts "clock_tree: $label: FAIL"
  exit 1
}
puts "clock_tree: $label: PASS"
