#!/bin/sh
# Four-state simulation from an unknown start in Poppy, on the RTL or a netlist
# Usage: tools/fourstate.sh [-n NETLIST] [-w WORK_DIR] [REPLACEMENT.sv ...]
# A replacement file stands in for the RTL file of the same name.

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
netlist=
work=build/fourstate

while getopts n:w: option; do
  case $option in
    n) netlist=$OPTARG ;;
    w) work=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))

mkdir -p "$work"

# Sources
# Flops of a netlist get a unit delay, so that a flop behind a clock gate
# never takes the new value of a flop on the free clock. The RTL keeps zero
# delay, because its gated clocks come from the gate model alone.
{
  echo "-DFUNCTIONAL"
  if [ -n "$netlist" ]; then
    echo "-DUNIT_DELAY=#1"
  else
    echo "-DUNIT_DELAY="
  fi
  echo "-nospecify"
  echo "$cells/primitives.v"
  echo "$cells/sky130_fd_sc_hd.v"
  echo "$sram"
  if [ -n "$netlist" ]; then
    echo "$netlist"
  else
    for file in "$root"/rtl/*.sv; do
      name=$(basename "$file")
      for replacement in "$@"; do
        if [ "$(basename "$replacement")" = "$name" ]; then
          file=$(cd "$(dirname "$replacement")" && pwd)/$name
        fi
      done
      echo "$file"
    done
  fi
  echo "$root/tests/fourstate_tb.sv"
} > "$work/files.f"

# The memory model reports every access, which is noise here.
status=0
taskset -c "${FOURSTATE_CPUS:-0}" poppy sim -f "$work/files.f" --top fourstate_tb \
  --threads 1 > "$work/sim.log" 2>&1 || status=$?
grep -v -e ' Reading ' -e ' Writing ' -e 'warning: ' "$work/sim.log" | tail -30

if [ "$status" -ne 0 ] || ! grep -q '^four-state: PASS' "$work/sim.log"; then
  echo "four-state: FAIL" >&2
  exit 1
fi
