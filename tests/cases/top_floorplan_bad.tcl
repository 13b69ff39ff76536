# tile 3 turned to R0 and tile 4 moved 12 um east, which opens one channel
# past the limit and closes the next one
read_db $::env(TOP_DB)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[regexp {tile\\?\[3\\?\]} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
  if {[regexp {tile\\?\[4\\?\]} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 12 * $microns}] $y
    $inst setPlacementStatus FIRM
  }
}
write_db $::env(BAD_DB)
