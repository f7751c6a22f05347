#!/bin/sh
# Lockstep of an earlier release and the RTL under test in Verilator
# Usage: tools/lockstep.sh -w WORK_DIR [-c CYCLES] [-d DEFINE]... -r 'RELEASE.sv...' -e 'HEAD.sv...' SEED...
# The release files must carry prefixed module names (scripts/prefix_modules.py).
# -d defines a macro of the bench (MARKER_TRAFFIC, WITHOUT_STALLED, MID_ROW_SOF), once for each.
# Exit 0 when every seed passes, 1 when a seed reports a mismatch or error,
# 2 when the build or a run breaks down without a verdict.

set -eu

work=
cycles=
release=
head=
define=
while getopts w:c:d:r:e: option; do
  case $option in
    w) work=$OPTARG ;;
    c) cycles=+cycles=$OPTARG ;;
    d) define="$define -D$OPTARG" ;;
    r) release=$OPTARG ;;
    e) head=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
if [ -z "$work" ] || [ -z "$release" ] || [ -z "$head" ] || [ $# -eq 0 ]; then
  echo "usage: $0 -w WORK_DIR [-c CYCLES] [-d DEFINE]... -r 'RELEASE.sv...' -e 'HEAD.sv...' SEED..." >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
mkdir -p "$work"

# The memory model's report of every access is switched off in a copy.
sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$sram" > "$work/sram.v"
grep -q 'parameter VERBOSE = 0 ;' "$work/sram.v" || { echo "memory model: no VERBOSE parameter" >&2; exit 2; }

# Both copies start from random values, so that state left unset by reset
# shows up as a difference.
if ! taskset -c "${LOCKSTEP_CPUS:-0-3}" verilator --binary --timing --timescale 1ns/1ps -j 4 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= $define --x-initial unique --x-assign unique \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --Mdir "$work/obj" --top-module lockstep_tb -o lockstep \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$work/sram.v" $release $head "$root/tests/lockstep_tb.sv" \
    > "$work/build.log" 2>&1 || [ ! -x "$work/obj/lockstep" ]; then
  tail -20 "$work/build.log"
  echo "lockstep: build failed" >&2
  exit 2
fi

status=0
for seed in "$@"; do
  log=$work/seed$seed.log
  start=$(date +%s.%N)
  run_status=0
  taskset -c "${LOCKSTEP_CPUS:-0-3}" "$work/obj/lockstep" +verilator+seed+$seed +verilator+rand+reset+2 \
    +seed=$seed $cycles > "$log" 2>&1 || run_status=$?
  seconds=$(echo "$start $(date +%s.%N)" | awk '{ printf "%.1f", $2 - $1 }')
  grep -e '^lockstep' -e '^MISMATCH' -e '^ERROR' -e 'falls at' "$log" | head -30
  if [ "$run_status" -eq 0 ] && grep -q '^lockstep: PASS' "$log"; then
    echo "seed $seed: PASS ($seconds s)"
  elif grep -q '^lockstep: FAIL' "$log"; then
    echo "seed $seed: FAIL ($seconds s)"
    [ "$status" -eq 0 ] && status=1
  else
    tail -5 "$log"
    echo "seed $seed: no verdict, exit $run_status ($seconds s)"
    status=2
  fi
done
exit $status
