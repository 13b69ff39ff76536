source $::env(PROJECT_DIR)/flow/common/report_placed.tcl

# setup repair on the placed netlist, so that the placement is judged on its own paths
repair_timing_helper -setup
detailed_placement
check_placement
estimate_parasitics -placement

# cell count and vt mix of the top's own cells
report_cell_mix

# spine utilization, the spine being the only place with rows
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($microns * $microns)}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($microns * $microns)}]
}
utl::report [format "spine rows %.1f um2, standard cells %.1f um2, spine utilization %.1f%%" \
    $row_area $cell_area [expr {100.0 * $cell_area / $row_area}]]

# setup at the slow corner, hold at the fast one
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1

# the three buses that cross the whole width
set right_overlap {}
set left_overlap {}
for {set bit 0} {$bit < 42} {incr bit} {
    lappend right_overlap "tile\[15\].u_tile/win_samples\[[expr {84 + $bit}]\]"
    lappend left_overlap "tile\[0\].u_tile/win_samples\[$bit\]"
}
utl::report "tile 15 right overlap"
report_checks -path_delay max -scenes slow -to [get_pins $right_overlap] -fields {slew cap fanout} -digits 1
utl::report "tile 0 left overlap"
report_checks -path_delay max -scenes slow -to [get_pins $left_overlap] -fields {slew cap fanout} -digits 1
utl::report "previous-block decisions"
report_checks -path_delay max -scenes slow -from [get_cells {u_pattern_match.history*}] -fields {slew cap fanout} -digits 1
