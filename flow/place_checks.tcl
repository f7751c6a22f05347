# Checks on the placed design: constraints, macros and supply

set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results/3_place.odb"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $::env(FUNC_SDC)}]
file mkdir $reports

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}

read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Constraints that match nothing
# Every object query of the SDC is counted while it is read. Queries with
# -quiet are the timer's own probes and are left out.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_lib_cells get_clocks} {
  rename $command checked_$command
  proc $command {args} [format {
    set found [checked_%1$s {*}$args]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::unmatched "%1$s $args"
    }
    return $found
  } $command]
}
source $sdc
foreach command {get_ports get_pins get_cells get_nets get_lib_cells get_clocks} {
  rename $command {}
  rename checked_$command $command
}
foreach query $unmatched {
  fail "constraint query matches nothing: $query"
}
puts "Constraints: [llength $unmatched] queries of [file tail $sdc] match nothing"

# Unconstrained endpoints, unclocked registers, missing port delays
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement
set setup_report $reports/place_checks_setup.rpt
check_setup -verbose > $setup_report
set findings [open $setup_report]
set lines [lsearch -all -inline -not [split [read $findings] "\n"] {}]
close $findings
if {$lines ne {}} {
  fail "check_setup finds [llength $lines] lines of faults, see $setup_report"
  foreach line [lrange $lines 0 9] {
    puts "  $line"
  }
}
puts "Setup: [llength $lines] lines in $setup_report"

# Macros: legal, inside the core, on the grid, apart
if {[catch {check_placement -verbose -report_file_name $reports/place_checks_placement.rpt} message]} {
  fail "check_placement: $message"
}
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "$name at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
puts "Macros: [llength $macros] checked"
if {[llength $macros] == 0} {
  fail "no macros in the design"
}

# Supply: every supply pin on a net, every net of the grid connected
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
      if {$loose <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}
if {$loose > 10} {
  fail "[expr {$loose - 10}] more supply pins on no net"
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    fail "no supply net $net"
  } elseif {[catch {check_power_grid -net $net -error_file $reports/place_checks_$net.rpt} message]} {
    fail "check_power_grid $net: $message"
  }
}

if {$failures ne {}} {
  puts "place checks: [llength $failures] failures"
  exit 1
}
puts "place checks: pass"
