read_db $::env(TILE_DB)
foreach lib $::env(TILE_LIBS) {
  read_liberty $lib
}
set failures {}

# a name in the SDC that matches nothing is a failure, as is any error
rename ::sta::sta_warn ::sta::sta_warn_reported
proc ::sta::sta_warn {id message} {
  lappend ::sdc_warnings "STA-$id $message"
  ::sta::sta_warn_reported $id $message
}
set ::sdc_warnings {}
if {[catch {read_sdc $::env(TILE_SDC)} message]} {
  lappend failures "SDC error: $message"
}
foreach warning $::sdc_warnings {
  lappend failures "SDC warning: $warning"
}

# unclocked registers, unconstrained endpoints and ports without delays
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  lappend failures "check_setup: [lindex $problem 0] [lrange $problem 1 5]"
}

# every supply pin on its net, and each supply net a connected grid
set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
      if {$loose <= 5} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "check_power_grid -net $net failed: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "ci-tile-place: [llength $failures] failure(s)"
  exit 1
}
puts "ci-tile-place: SDC read clean, every endpoint constrained, every supply pin connected"
