set slvt_limit 25.0
set rvt_floor 30.0
set partition $::env(VT_PARTITION)

read_db $::env(VT_DB)
set block [ord::get_db_block]

# Standard cells by flavour. Fill, tap and decap cells carry no logic and are
# left out, and so is every hardened block (the tiles at the top).
set counts [dict create SLVT 0 LVT 0 RVT 0]
set other {}
set left_out 0
set blocks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr blocks
    continue
  }
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
    incr left_out
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    dict incr counts [dict get {SL SLVT L LVT R RVT} $flavour]
  } else {
    lappend other $name
  }
}

set failures {}
if {[llength $other]} {
  lappend failures "[llength $other] cells of no known flavour, e.g. [lindex $other 0]"
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {!$total} {
  puts "FAIL $partition: no standard cell in [file tail $::env(VT_DB)]"
  exit 1
}
set shares {}
dict for {flavour count} $counts {
  dict set shares $flavour [expr {100.0 * $count / $total}]
}
puts [format "vt_mix: %s (%s): %d cells, SLVT %d (%.1f%%), LVT %d (%.1f%%), RVT %d (%.1f%%); %d fill, tap and decap cells and %d hardened blocks left out" \
  $partition [file tail $::env(VT_DB)] $total \
  [dict get $counts SLVT] [dict get $shares SLVT] [dict get $counts LVT] [dict get $shares LVT] \
  [dict get $counts RVT] [dict get $shares RVT] $left_out $blocks]
if {[dict get $shares SLVT] > $slvt_limit} {
  lappend failures [format "SLVT %.1f%% of cells, over %.0f%%" [dict get $shares SLVT] $slvt_limit]
}
if {[dict get $shares RVT] < $rvt_floor} {
  lappend failures [format "RVT %.1f%% of cells, under %.0f%%" [dict get $shares RVT] $rvt_floor]
}

foreach failure $failures {
  puts "FAIL $partition: $failure"
}
if {[llength $failures]} {
  puts "vt_mix: $partition: FAIL"
  exit 1
}
puts "vt_mix: $partition: PASS"
