# every pin on M5 along the north edge, which faces the spine
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer M5]
set die [$block getDieArea]

proc bus_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set bit [$bterm getName]
    if {[string first "$name\[" $bit] == 0 && [regexp {\[(\d+)\]$} $bit -> index]} {
      lappend bits $index
    }
  }
  return [lmap index [lsort -integer $bits] {format "%s\[%d\]" $name $index}]
}

# west to east: the window in sample order, its right-overlap flags and the test controls,
# then clk at the middle, then the decisions and the references
set west [concat [bus_bits $block win_samples] [bus_bits $block win_right_valid] clk_en scan_en scan_in]
set east [concat scan_out [bus_bits $block dec_symbols] [bus_bits $block ref_levels]]

set grid [$block findTrackGrid $layer]
set tracks {}
foreach x [lsort -integer [$grid getGridX]] {
  if {$x > [$die xMin] + 2 * [$layer getPitch] && $x < [$die xMax] - 2 * [$layer getPitch]} {
    lappend tracks $x
  }
}
set middle [expr {[llength $tracks] / 2}]
set step [expr {min($middle / ([llength $west] + 1), ([llength $tracks] - $middle - 1) / ([llength $east] + 1))}]
if {$step < 2} {
  utl::error FLW 901 "[llength $west] + [llength $east] pins do not fit on the north edge's [llength $tracks] M5 tracks"
}

set width [expr {double([$layer getWidth]) / $dbu}]
set length [expr {4.0 * [$layer getPitch] / $dbu}]
set top [expr {double([$die yMax]) / $dbu}]

proc place_on_track {name track} {
  upvar tracks tracks layer layer width width length length top top dbu dbu
  set x [expr {double([lindex $tracks $track]) / $dbu}]
  place_pin -pin_name $name -layer [$layer getName] -location [list $x $top] -pin_size [list $width $length] -force_to_die_boundary
}

place_on_track clk $middle
set count [llength $west]
for {set i 0} {$i < $count} {incr i} {
  place_on_track [lindex $west $i] [expr {$middle - ($count - $i + 1) * $step}]
}
for {set i 0} {$i < [llength $east]} {incr i} {
  place_on_track [lindex $east $i] [expr {$middle + ($i + 2) * $step}]
}
utl::info FLW 902 "placed [expr {[llength $west] + [llength $east] + 1}] pins on M5 along the north edge, [expr {$step * [$layer getPitch] / double($dbu)}] um apart"
