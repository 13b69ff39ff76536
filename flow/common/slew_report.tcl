# pins in a report_check_types -max_slew report whose slew is over
# (1 - margin/100) of their limit, with their slews
proc slew_report_slews {text margin_percent} {
  set pins {}
  set read 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+[-0-9.]+\s+\((MET|VIOLATED)\)} $line -> name limit slew]} {
      incr read
      if {$slew > $limit * (1.0 - $margin_percent / 100.0)} {
        dict set pins $name $slew
      }
    }
  }
  if {$read == 0} {
    utl::error FLW 935 "eco: no pin read from report_check_types -max_slew"
  }
  return $pins
}

# names of those pins
proc slew_report_pins {text margin_percent} {
  return [dict keys [slew_report_slews $text $margin_percent]]
}
