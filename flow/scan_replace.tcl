# Scan flops in place of plain ones
# Each flop is rebuilt on its scan twin under the same name, with its pins
# kept and the scan enable joined. Scan data is tied to the flop's own output
# until the chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set dont_use [split $::env(DONT_USE_CELLS)]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set replaced 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_(\d+)$} $name - kind drive]} {
    continue
  }
  set twin_name "sky130_fd_sc_hd__s${kind}_$drive"
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL" || [lsearch -exact $dont_use $twin_name] >= 0} {
    lappend kept $name
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  foreach pin {Q Q_N} {
    if {[dict exists $connections $pin]} {
      [$scan_inst findITerm SCD] connect [dict get $connections $pin]
      break
    }
  }
  incr replaced
}

puts "Scan: $replaced flops on scan cells"
if {$kept ne {}} {
  error "flops without an approved scan twin: [lsort -unique $kept]"
}
