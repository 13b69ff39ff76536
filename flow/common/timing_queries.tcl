# timing queries shared by the timing ECO (eco.tcl) and the leakage recovery
# (leakage.tcl), each of which sources this file

# worst slacks from path searches: after get_property slack queries and Vt
# swaps, worst_slack_scene read -797 ps where the worst path had -1.5 ps
proc worst_path_slack {scene min_max} {
  set path_end [lindex [find_timing_paths -path_delay $min_max -scenes $scene -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack] 0]
  if {$path_end eq ""} {
    utl::error FLW 931 "no constrained path at $scene $min_max"
  }
  return [sta::time_sta_ui [$path_end slack]]
}

# a cell's base name and flavor (R, L or SL), empty for a cell of no flavor
proc vt_split {cell_name} {
  if {[regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $cell_name -> base flavor]} {
    return [list $base $flavor]
  }
  return {}
}
