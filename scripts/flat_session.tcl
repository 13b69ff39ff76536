set design $::env(FLAT_DESIGN)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $design

# parasitics
proc read_parasitics {file args} {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  read_spef {*}$args $file
  sta::set_path_divider /
}

if {$::env(FLAT_SPEF) ne ""} {
  read_parasitics $::env(FLAT_SPEF)
  puts "flat: $design parasitics from $::env(FLAT_SPEF)"
} else {
  puts "flat: no parasitics for the nets of $design itself"
}
set tiles [get_cells -quiet -hierarchical -filter "ref_name == $::env(FLAT_BLOCK)"]
foreach tile $tiles {
  read_parasitics $::env(FLAT_BLOCK_SPEF) -path [get_full_name $tile]
}
if {[llength $tiles]} {
  puts "flat: [llength $tiles] instances of $::env(FLAT_BLOCK), each with $::env(FLAT_BLOCK_SPEF)"
}

# A driver whose net has loads but no parasitics would be timed as an ideal
# wire, so every such driver is counted. Clock tree dummy loads drive nothing.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    lappend unannotated $name
    continue
  }
  set loads 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr loads
    }
  }
  $connected finish
  if {$loads} {
    lappend unannotated $name
  }
}
set inside 0
foreach name $unannotated {
  foreach tile $tiles {
    if {[string first "[get_full_name $tile]/" $name] == 0} {
      incr inside
      break
    }
  }
}
puts "flat: [llength $unannotated] loaded drivers without parasitics, $inside of them inside tile instances"
file mkdir $::env(FLAT_REPORTS)
set file [open [file join $::env(FLAT_REPORTS) unannotated_${mode}_${corner}.txt] w]
puts $file [join $unannotated "\n"]
close $file

# constraints
# In shift, scan_en stays free: an ICG whose test enable is held at 1 passes no
# edge in OpenSTA, which would leave every tile flop unclocked.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
if {$mode eq "shift"} {
  rename set_case_analysis sdc_set_case_analysis
  proc set_case_analysis {value objects} {
    set kept {}
    foreach object $objects {
      if {[catch {get_full_name $object} name]} {
        set name $object
      }
      if {$name eq "scan_en"} {
        puts "flat: scan_en left free in shift, not held at $value"
      } else {
        lappend kept $object
      }
    }
    if {[llength $kept]} {
      sdc_set_case_analysis $value $kept
    }
  }
}
foreach sdc $::env(FLAT_SDC) {
  source $sdc
}
if {$mode eq "shift"} {
  rename set_case_analysis {}
  rename sdc_set_case_analysis set_case_analysis
}
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
  puts "flat: extra constraints from $::env(FLAT_EXTRA_SDC)"
  source $::env(FLAT_EXTRA_SDC)
}
set_propagated_clock [all_clocks]

proc ps {seconds} {
  if {abs($seconds) > 1.0} {
    return none
  }
  return [format "%.1f ps" [sta::time_sta_ui $seconds]]
}
