# Clock trim rules on written cases
# Usage: tclsh scripts/clock_trim_cases.tcl CASES EARLY LATE
# Each case gives the reference, the means before the trim and the means
# after it on routed wires, at ss, tt and ff, and whether the trim must pass.
# Exit 0 when every case ends as it must.

source [file join [file dirname [info script]] .. flow clock_trim_rules.tcl]

lassign $argv cases early late
set file [open $cases]
set wrong 0
set count 0
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq "" || [string match #* [string trim $line]]} {
    continue
  }
  if {[llength $line] != 11} {
    puts "$cases: expected name, result and nine means: $line"
    exit 2
  }
  lassign $line name expected
  foreach {key first} {references 2 before 5 after 8} {
    set $key [dict create slow [lindex $line $first] typical [lindex $line [expr {$first + 1}]] \
      fast [lindex $line [expr {$first + 2}]]]
  }
  set overlap [clock_trim_overlap $before $references $early $late]
  if {$overlap eq {}} {
    set faults [list "$name: the corners' windows do not overlap"]
  } else {
    set faults [clock_trim_faults $name $before $after $references $early $late [dict get $overlap step]]
  }
  set result [expr {$faults eq {} ? "pass" : "fail"}]
  puts [format "%-16s %s (expected %s)%s" $name $result $expected \
    [expr {$faults eq {} ? "" : ": [join $faults {; }]"}]]
  if {$result ne $expected} {
    incr wrong
  }
  incr count
}
close $file
if {$count == 0} {
  puts "$cases: no cases"
  exit 2
}
if {$wrong > 0} {
  puts "$wrong of $count cases did not end as they must"
  exit 1
}
puts "all $count cases ended as they must"
