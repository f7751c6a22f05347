# Instances, masters and signal connections of one saved stage, as a table
# for scripts/area_report.py

set db_file $::env(AREA_DB)
set table_file $::env(AREA_TABLE)
if {![file readable $db_file]} {
  error "no database $db_file"
}
read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$db_file holds no block"
}
set dbu [$block getDefUnits]

set out [open $table_file w]
puts $out "stage\t[file rootname [file tail $db_file]]\t$dbu"

# Masters in use
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set masters [$master getName] $master
}
dict for {name master} $masters {
  set kind [expr {[$master isBlock] ? "block" : [string tolower [$master getType]]}]
  puts $out "master\t$name\t[$master getWidth]\t[$master getHeight]\t$kind\t[expr {[$master isSequential] ? 1 : 0}]"
}

# Ports and the nets they meet
set ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  puts $out "port\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]\t$x\t$y"
  incr ports
}

# Instances with their signal pins
# A pin line gives the direction of the master's terminal, so that the
# report needs no timing view.
set instances 0
set pins 0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $out "inst\t[$inst getName]\t[[$inst getMaster] getName]\t$x\t$y\t[$inst getPlacementStatus]"
  incr instances
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set mterm [$iterm getMTerm]
    puts $out "pin\t[$inst getName]\t[$mterm getName]\t[$mterm getIoType]\t[$net getName]\t[$net getSigType]"
    incr pins
  }
}

# The count closes the table, so that a cut file is seen as one.
puts $out "end\t$instances\t$pins\t$ports"
close $out
puts "Area table: $instances instances, $pins pins, $ports ports from $db_file"
