# deliberate bad input: a north-row tile moved 1 um up under the drawn grid,
# so its stacks no longer land where the south row's do
read_db $::env(TOP_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MX"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + [$block getDbUnitsPerMicron]}]
    break
  }
}
write_db $::env(BAD_DB)
