# Port paths of the block at one corner, on its Liberty abstract or its routed database

set checked_ports {
  pixel       {pix_valid pix_sof pix_data[0] pix_data[95] pix_ready}
  coefficient {coef_valid coef_data[0] coef_data[124] coef_ready}
  output      {out_ready out_valid out_last out_data[0] out_data[127]}
  register    {reg_req reg_addr[0] reg_wdata[31] reg_ack reg_rdata[31]}
}

# The abstract keeps each arc as a table over slew and load, and the top
# derates an output arc as a whole where the block derates each stage. Where a
# load falls between two of its indices (0.0175 and 0.187 pF at the slow
# corner) and on the early arcs, that moves a figure by up to about 0.1 % of a
# 5 ns clock-to-output arc. 10 ps leaves twice that and still stops an
# abstract from another layout, corner or set of constraints, which moves the
# figures by tens of ps and more.
set bound_ps 10.0

set side $::env(ABSTRACT_SIDE)
set corner $::env(CORNER)

# Block or abstract
if {$side eq "block"} {
  source [file join [file dirname [info script]] load_corner.tcl]
} elseif {$side eq "abstract"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(ABSTRACT_LEF)
  read_liberty $::env(ABSTRACT_LIB)
  read_verilog $::env(ABSTRACT_TOP)
  link_design abstract_top

  # Constraints at the top's ports
  # The abstract's arcs already hold the block's tree, case analysis and
  # internal exceptions, so of the block's constraints only the clocks,
  # uncertainty, port delays, loads and design-wide derates are applied here.
  # Every other command is named, so that a new kind of constraint stops the
  # check rather than slipping past it.
  # The core period is chosen by an if, and the propagated clock sits in one
  # that does nothing here, so both ifs are applied.
  set applied {set source if create_clock set_clock_uncertainty set_input_delay set_output_delay set_load \
    set_timing_derate}
  set left_out {set_propagated_clock set_case_analysis set_disable_timing set_driving_cell set_max_delay \
    set_false_path set_max_transition}
  # The top has no tree of its own, so its budgets take no reference pin.
  set ::clock_tree_built 0
  set file [open $::env(MODE_SDC)]
  set statement ""
  foreach line [split [read $file] \n] {
    append statement $line \n
    if {![info complete $statement]} {
      continue
    }
    set command ""
    regexp {^\s*(\S+)} $statement -> command
    if {$command eq "" || [string index $command 0] eq "#"} {
      set statement ""
      continue
    }
    # The abstract's delay arcs come without the block's derates, while its
    # checks hold them, so the top derates the block as the chip derates any
    # cell. Derates on the block's own library cells are left out, since
    # those cells sit inside the abstract.
    if {$command eq "set_timing_derate" && [string first "\[" $statement] >= 0} {
      set statement ""
      continue
    }
    if {$command in $applied} {
      uplevel #0 $statement
    } elseif {$command ni $left_out} {
      error "abstract_check: no rule for $command in $::env(MODE_SDC)"
    }
    set statement ""
  }
  close $file

  # The clocks are propagated from the top's ports. On an ideal clock the
  # timer takes the abstract's clock tree path back out of every arc, some
  # 3.5 ns on core_clk at the slow corner.
  set_propagated_clock [all_clocks]
} else {
  error "abstract_check: unknown side $side"
}

# Figures of one port
# setup: how long before the capturing edge at the block's clock port the data
# must be at the port, uncertainty included. hold: how long after that edge it
# must stay. Clock-to-output: the arrival at the port after the launching edge.
# Each is taken from the port's worst path, and a port without a constrained
# path gets a problem in place of a figure.
proc port_figures {name} {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    return [list [list $name - - "port not found"]]
  }
  if {[get_property $port direction] eq "input"} {
    set kinds {setup max -from hold min -from}
  } else {
    set kinds {{clock-to-output max} max -to {clock-to-output min} min -to}
  }

  set figures {}
  foreach {kind delay option} $kinds {
    if {[catch {find_timing_paths $option $port -path_delay $delay -sort_by_slack} ends] || [llength $ends] == 0} {
      lappend figures [list $name $kind - "no constrained path"]
      continue
    }
    set end [lindex $ends 0]
    if {[$end is_unconstrained]} {
      lappend figures [list $name $kind - "unconstrained"]
      continue
    }
    if {$option eq "-to"} {
      set start [get_full_name [get_property $end startpoint]]
      if {![$end is_output_delay] || [llength [get_ports -quiet $start]]} {
        lappend figures [list $name $kind - "path does not run from a register to the port"]
      } else {
        lappend figures [list $name $kind [get_property $end arrival] ""]
      }
      continue
    }
    set first [lindex [get_property $end points] 0]
    if {[get_full_name [get_property $first pin]] ne $name || ![$end is_check]} {
      lappend figures [list $name $kind - "path does not run from the port to a register"]
      continue
    }
    set edge [sta::time_sta_ui [$end target_clk_time]]
    set required [get_property $first required]
    set value [expr {$kind eq "setup" ? $edge - $required : $required - $edge}]
    lappend figures [list $name $kind $value ""]
  }
  return $figures
}

set figures {}
dict for {interface names} $checked_ports {
  foreach name $names {
    foreach row [port_figures $name] {
      lappend figures [list $interface {*}$row]
    }
  }
}

# The block's figures go to a file for the abstract's session
if {$side eq "block"} {
  set out [open $::env(ABSTRACT_FIGURES) w]
  puts $out [list mean_arrival core_clk [mean_clock_arrival core_clk] reg_clk [mean_clock_arrival reg_clk]]
  foreach row $figures {
    puts $out $row
  }
  close $out
  exit
}

# Comparison
set block {}
set file [open $::env(ABSTRACT_FIGURES)]
set lines [split [string trim [read $file]] \n]
close $file
set arrivals [lrange [lindex $lines 0] 1 end]
if {[lindex $lines 0 0] ne "mean_arrival" || [dict size $arrivals] != 2} {
  error "abstract_check: $::env(ABSTRACT_FIGURES) does not begin with the mean clock arrivals"
}
foreach line [lrange $lines 1 end] {
  lassign $line interface name kind value problem
  dict set block [list $name $kind] [list $value $problem]
}

set failures 0
set rows {}
set visited {}
set missing {}
foreach row $figures {
  lassign $row interface name kind value problem
  set key [list $name $kind]
  lappend visited $key
  set block_value -
  if {$problem ne ""} {
    set problem "abstract: $problem"
    lappend missing $name
  } elseif {![dict exists $block $key]} {
    set problem "not timed on the block"
  } else {
    lassign [dict get $block $key] block_value block_problem
    if {$block_problem ne ""} {
      set problem "block: $block_problem"
    }
  }
  if {$problem ne ""} {
    incr failures
    lappend rows [format "%-12s %-15s %-20s %10s %10s %9s   %s" $interface $name $kind \
      [expr {$value eq "-" ? "-" : [format %.4f $value]}] \
      [expr {$block_value eq "-" ? "-" : [format %.4f $block_value]}] - $problem]
    continue
  }
  set difference [expr {1000.0 * ($value - $block_value)}]
  set result pass
  if {abs($difference) > $bound_ps} {
    set result "over bound"
    incr failures
  }
  lappend rows [format "%-12s %-15s %-20s %10.4f %10.4f %9.1f   %s" $interface $name $kind \
    $value $block_value $difference $result]
}
dict for {key entry} $block {
  if {$key ni $visited && [lindex $key 0] ni $missing} {
    incr failures
    lappend rows [format "%-12s %-15s %-20s %10s %10s %9s   %s" - {*}$key - - - "not timed on the abstract"]
  }
}

set report [open $::env(ABSTRACT_REPORT) w]
puts $report "Port paths of the block at $corner, on its Liberty abstract and on its routed database"
puts $report ""
puts $report "Abstract: $::env(ABSTRACT_LIB) and $::env(ABSTRACT_LEF), in the top $::env(ABSTRACT_TOP)"
puts $report "Block:    $::env(LAYOUT_DB), extracted at $corner"
puts $report "Constraints: $::env(MODE_SDC), clocks propagated, at the top from its ports and with the design-wide derates"
puts $report ""
puts $report "Figures in ns and their difference (abstract - block) in ps, bound $bound_ps ps."
puts $report "setup: data at the port ahead of the capturing edge at the clock port, uncertainty included."
puts $report "hold: data held at the port after that edge, uncertainty included."
puts $report "clock-to-output: arrival at the port after the launching edge at the clock port."
puts $report ""
puts $report [format "%-12s %-15s %-20s %10s %10s %9s   %s" interface port "path kind" abstract block "diff ps" result]
foreach row $rows {
  puts $report $row
}
puts $report ""
puts $report [format "The block's port budgets count from its mean clock arrival at %s: %.3f ns on core_clk, %.3f ns on reg_clk." \
  $corner [dict get $arrivals core_clk] [dict get $arrivals reg_clk]]
puts $report "At the top the same budgets count from the block's clock pins, so every port's slack there differs from the block's by that arrival."
puts $report ""
if {$failures} {
  puts $report "FAIL: $failures of [llength $rows] rows"
} else {
  puts $report "PASS: [llength $rows] rows within $bound_ps ps"
}
close $report

if {$failures} {
  puts "abstract_check: $failures of [llength $rows] rows fail, see $::env(ABSTRACT_REPORT)"
  exit 1
}
puts "abstract_check: [llength $rows] rows within $bound_ps ps, see $::env(ABSTRACT_REPORT)"
