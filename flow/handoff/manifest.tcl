set handoff [lindex $argv 0]
set runs [lrange $argv 1 end]

proc sha256 {path} {
  return [lindex [exec sha256sum $path] 0]
}

set commit [exec git rev-parse HEAD]
set changed [exec git status --porcelain --untracked-files=normal]
set dirty [expr {$changed eq "" ? "clean" : "dirty, [llength [split $changed \n]] paths changed or untracked"}]

set lines {}
lappend lines "commit $commit ($dirty)"

# Each level's sign-off run must have judged the database that the hand-off
# is taken from: its report holds the hash of every input it read.
set failures {}
foreach run $runs {
  lassign [split $run =] design sources
  lassign [split $sources ,] database signoff
  set report [file join $signoff report.json]
  if {![file exists $database] || ![file exists $report]} {
    lappend failures "$design: $database or $report is missing"
    continue
  }
  set file [open $report]
  set text [read $file]
  close $file
  if {![regexp {"verdict": "([A-Z]+)"} $text -> verdict]} {
    lappend failures "$design: no verdict in $report"
    continue
  }
  set relative [string map [list "[pwd]/" {}] $database]
  set key "\"$relative\": \""
  set start [string first $key $text]
  if {$start < 0} {
    lappend failures "$design: $report does not list $relative among its inputs"
    continue
  }
  set judged [string range $text [expr {$start + [string length $key]}] [expr {$start + [string length $key] + 63}]]
  if {$judged ne [sha256 $database]} {
    lappend failures "$design: $relative differs from the database that $report judged"
    continue
  }
  set stage [file rootname [file tail $database]]
  set built [clock format [file mtime $database] -format {%Y-%m-%d %H:%M UTC} -gmt 1]
  lappend lines "run $design: [file dirname $relative], stage $stage, built $built; sign-off $signoff, SIGNOFF $verdict"
}

foreach failure $failures {
  puts "FAIL manifest: $failure"
}
if {[llength $failures]} {
  exit 1
}

# files
lappend lines ""
lappend lines [format "%12s  %-64s  %s" bytes sha256 file]
foreach path [lsort [glob -directory $handoff */*]] {
  set name [string range $path [string length $handoff]+1 end]
  lappend lines [format "%12d  %s  %s" [file size $path] [sha256 $path] $name]
}

set file [open [file join $handoff MANIFEST] w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
