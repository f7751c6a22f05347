#!/bin/sh
# Scan shift simulation of a layout netlist in Poppy
# Usage: tools/scan_shift.sh NETLIST [WORK_DIR]

set -eu

netlist=$1
work=${2:-build/scan_shift}
root=$(cd "$(dirname "$0")/.." && pwd)
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd
sram=sky130_sram_1kbyte_1rw1r_32x256_8
sram_lib=$root/build/kit/${sram}_TT_1p8V_25C.lib
threads=${SCAN_SHIFT_THREADS:-1}

mkdir -p "$work"

# Chain lengths
# The trace is reported in full, but a broken chain is left for the
# simulation to show, so only an unreadable netlist stops here.
status=0
python3 "$root/scripts/check_scan.py" "$netlist" \
  --liberty "$cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib" --liberty "$sram_lib" \
  --lengths "$work/lengths.txt" > "$work/chains.txt" || status=$?
cat "$work/chains.txt"
if [ "$status" -gt 1 ] || [ ! -s "$work/lengths.txt" ]; then
  echo "scan shift: no chain lengths" >&2
  exit 2
fi
lengths=$(awk '{ printf " +length%d=%d", NR - 1, $1 }' "$work/lengths.txt")

# Simulation
# The cell models run with a unit delay on every flop, so that a flop behind
# a clock gate or a deeper clock branch never takes the new value of the flop
# before it in the same time step.
cat > "$work/files.f" <<EOF
-DFUNCTIONAL
-DUNIT_DELAY=#1
-nospecify
$cells/verilog/primitives.v
$cells/verilog/sky130_fd_sc_hd.v
$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$sram.v
$netlist
$root/tests/scan_shift_tb.sv
EOF

# The memory model reports every read, which is noise here.
sim_status=0
taskset -c "${SCAN_SHIFT_CPUS:-0}" poppy sim -f "$work/files.f" --top scan_shift_tb \
  --threads "$threads" $lengths > "$work/sim.log" 2>&1 || sim_status=$?
grep -v -e ' Reading ' -e ' Writing ' "$work/sim.log" | tail -40

if [ "$sim_status" -ne 0 ] || ! grep -q '^scan shift: PASS' "$work/sim.log"; then
  echo "scan shift: FAIL" >&2
  exit 1
fi
if [ "$status" -ne 0 ]; then
  echo "scan shift: the chain trace failed" >&2
  exit 1
fi
