# Tap of the output queue's take signal, for metal-only changes
# A change on the output queue (release 2.2's stall flag) xors out_valid with
# the take signal, out_valid and out_ready, in the band spare group nearest
# out_valid's register. Repair leaves the take signal no strong copy there of
# its own accord, and on release 3.0 such a change had to tap the take
# signal's own inv_1, too weak for the branch. So a copy of size 4 in the
# sense of out_valid, eco_tap_take, stands beside that group's xor2_2, marked
# against repair, with its output left open.
#
# The tap is added once the tree is built. Added with the spares after global
# placement, it moved the logic under it, the tree came out different, and
# two of its pins ended over the clock slew limit after the timing ECO.

set block [ord::get_db_block]

proc tap_cell {inst} {
  string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]
}

proc tap_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set valid_register [$block findInst {u_remap.out_valid$_DFF_P_}]
set ready_port [$block findBTerm out_ready]
if {$valid_register eq "NULL" || $ready_port eq "NULL"} {
  error "Take tap: no out_valid register or out_ready port"
}
set valid_net [[$valid_register findITerm Q] getNet]
set ready_nets [list [$ready_port getNet]]
foreach iterm [[$ready_port getNet] getITerms] {
  if {[$iterm isInputSignal] && [regexp {^(clk)?buf_} [tap_cell [$iterm getInst]]]} {
    lappend ready_nets [[[$iterm getInst] findITerm X] getNet]
  }
}

# Take gates
# A nand2 or and2 of out_ready and of out_valid behind buffers and an even
# number of inverters. Of several, the one nearest the group is taken.
set take_gates {}
foreach ready_net $ready_nets {
  foreach iterm [$ready_net getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(nand2|and2)_} [tap_cell $gate]]} {
      continue
    }
    set net [[$gate findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]] getNet]
    set inverted 0
    for {set step 0} {$step < 8 && $net ne "NULL" && $net ne $valid_net} {incr step} {
      set drive NULL
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set drive [$pin getInst]
        }
      }
      if {$drive eq "NULL" || ![regexp {^((clk)?inv|(clk)?buf)_} [tap_cell $drive]]} {
        break
      }
      if {[string match *inv_* [tap_cell $drive]]} {
        incr inverted
      }
      set net [[$drive findITerm A] getNet]
    }
    if {$net eq $valid_net && $inverted % 2 == 0} {
      lappend take_gates $gate
    }
  }
}
if {$take_gates eq {}} {
  error "Take tap: no gate of out_valid and out_ready"
}

# East group and the gate nearest it
set valid_place [tap_center $valid_register]
set east_group {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+_[12])_conb_1_0$} [$inst getName] -> group]} {
    lassign [tap_center $inst] x y
    set distance [expr {abs($x - [lindex $valid_place 0]) + abs($y - [lindex $valid_place 1])}]
    if {$east_group eq {} || $distance < $east_distance} {
      set east_group $group
      set east_distance $distance
    }
  }
}
if {$east_group eq {}} {
  error "Take tap: no band spare group"
}
set xor [$block findInst ${east_group}_xor2_2_0]
lassign [tap_center $xor] xor_x xor_y
set take_gate {}
foreach gate $take_gates {
  lassign [tap_center $gate] x y
  set distance [expr {abs($x - $xor_x) + abs($y - $xor_y)}]
  if {$take_gate eq {} || $distance < $gate_distance} {
    set take_gate $gate
    set gate_distance $distance
  }
}

# An inv_4 behind a nand2, a buf_4 behind an and2, on the free site nearest
# the west edge of the group's xor2_2. It is settled like a clock cell, so
# that legalization moves logic aside and never the tap.
if {[string match nand2_* [tap_cell $take_gate]]} {
  set tap_master sky130_fd_sc_hd__inv_4
  set take_net [[$take_gate findITerm Y] getNet]
} else {
  set tap_master sky130_fd_sc_hd__buf_4
  set take_net [[$take_gate findITerm X] getNet]
}
set tap [odb::dbInst_create $block [[ord::get_db] findMaster $tap_master] eco_tap_take]
[$tap findITerm A] connect $take_net
set shift [clock_cell_settle $tap [expr {[[$xor getBBox] xMin] - [[$tap getMaster] getWidth]}] [[$xor getBBox] yMin]]
$tap setDoNotTouch 1
global_connect
puts [format "Take tap: eco_tap_take (%s) on %s of %s (%s), %.2f um off the west edge of %s_xor2_2_0; %s is %.2f um from out_valid's register" \
  [tap_cell $tap] [$take_net getName] [$take_gate getName] [tap_cell $take_gate] \
  [expr {$shift / double([$block getDefUnits])}] $east_group $east_group [expr {$east_distance / double([$block getDefUnits])}]]
