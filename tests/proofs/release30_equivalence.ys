# Release 3.0's RTL (release_marabou_pcc) against this checkout's
# (marabou_pcc), register by register. Both are read before this script with
# every unpacked array as plain bits, and with the kit cells and the memory
# macro as black boxes from their Liberty views. A pass means that while paired
# registers hold equal values, the two designs drive equal outputs, equal
# register data and clocks and equal black-box inputs, so from equal start
# values they stay equal in every cycle.

# Processes, and wires split at their drivers
proc
opt_clean
splitnets -driver
select -count release_marabou_pcc/t:$dff
select -count marabou_pcc/t:$dff

# Chip map
# Release 3.0 declares logic [1:0] map_chip [2][4] and this checkout
# logic [3:0][1:0] map_chip [2]. The reader keeps either as one 16-bit word
# with slot 0 in bits 15:8, but puts column C of a slot in bits
# 2*(3-C)+1:2*(3-C) of its byte for release 3.0 and in bits 2*C+1:2*C for this
# checkout. Each two-bit register is renamed after its RTL element,
# map_chip[SLOT][COLUMN].
cd release_marabou_pcc
rename u_reorder.map_chip[15:14] u_reorder.map_chip[0][0]
rename u_reorder.map_chip[13:12] u_reorder.map_chip[0][1]
rename u_reorder.map_chip[11:10] u_reorder.map_chip[0][2]
rename u_reorder.map_chip[9:8] u_reorder.map_chip[0][3]
rename u_reorder.map_chip[7:6] u_reorder.map_chip[1][0]
rename u_reorder.map_chip[5:4] u_reorder.map_chip[1][1]
rename u_reorder.map_chip[3:2] u_reorder.map_chip[1][2]
rename u_reorder.map_chip[1:0] u_reorder.map_chip[1][3]
cd ..
cd marabou_pcc
rename u_reorder.map_chip[9:8] u_reorder.map_chip[0][0]
rename u_reorder.map_chip[11:10] u_reorder.map_chip[0][1]
rename u_reorder.map_chip[13:12] u_reorder.map_chip[0][2]
rename u_reorder.map_chip[15:14] u_reorder.map_chip[0][3]
rename u_reorder.map_chip[1:0] u_reorder.map_chip[1][0]
rename u_reorder.map_chip[3:2] u_reorder.map_chip[1][1]
rename u_reorder.map_chip[5:4] u_reorder.map_chip[1][2]
rename u_reorder.map_chip[7:6] u_reorder.map_chip[1][3]
cd ..

# Registers and black boxes cut
# Each register becomes an input (its output, .q) and outputs for its data
# and clock (.d, .c), named after the register. Each black box turns its
# outputs into inputs and its inputs into outputs, named after its pins.
# Both designs must come out with the same ports, so every register and
# every pin is paired by name, and nothing sequential may be left.
expose -evert
expose -evert-dff
opt_clean
select -assert-none t:$*ff* t:$_*FF* t:$*latch* t:$_DLATCH* t:$sr t:$_SR_* t:$*mem* t:sky130_*
select -count release_marabou_pcc/i:*.q
select -count marabou_pcc/i:*.q

# Proof
# Every named signal of the same name is paired, the outputs and the register
# and pin outputs above among them. equiv_make stops at a port without a
# partner.
equiv_make release_marabou_pcc marabou_pcc equiv
hierarchy -top equiv
equiv_simple
equiv_status -assert
