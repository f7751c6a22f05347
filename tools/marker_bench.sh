#!/bin/sh
# Testbench runs in Verilator, built on a given RTL (the marker runs)
# Usage: tools/marker_bench.sh [-k] [-a] -w WORK_DIR -b BENCH.sv RTL.sv... -- 'PLUSARGS' ...
# Exit 0 when every run ends with BENCH PASS, 1 when a run fails, 2 when the
# build or a run breaks down without a verdict. -k lets a run go on past its
# first error, to see every miss. -a turns the assertions of the sources on.

set -eu

work=
bench=
keep_going=
assertions=
while getopts kaw:b: option; do
  case $option in
    k) keep_going=+verilator+error+limit+100 ;;
    a) assertions=--assert ;;
    w) work=$OPTARG ;;
    b) bench=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))

rtl=
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  rtl="$rtl $1"
  shift
done
[ $# -gt 0 ] && shift
if [ -z "$work" ] || [ -z "$bench" ] || [ -z "$rtl" ] || [ $# -eq 0 ]; then
  echo "usage: $0 [-k] [-a] -w WORK_DIR -b BENCH.sv RTL.sv... -- 'PLUSARGS' ..." >&2
  exit 2
fi

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
# The core period of the design file named by MARKER_DESIGN, design.json by default
period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" \
  "${MARKER_DESIGN:-design.json}")
mkdir -p "$work"
rm -f "$work"/*.log

# Memory model
# Its report of every access would fill the logs, so a copy is built with the
# report switched off.
sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$sram" > "$work/sram.v"
grep -q 'parameter VERBOSE = 0 ;' "$work/sram.v" || { echo "memory model: no VERBOSE parameter" >&2; exit 2; }

# Build
# The bench becomes one C++ file of about 8 MB that Verilator does not split.
# It compiles in five minutes at -O1 and in half a minute at -O0, and the runs
# take seconds either way, so the build is not optimized.
if ! taskset -c "${BENCH_CPUS:-0-3}" verilator --binary --timing --timescale 1ns/1ps -j 4 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique $assertions \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --Mdir "$work/obj" --top-module marabou_pcc_tb -o bench \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$work/sram.v" $rtl "$bench" > "$work/build.log" 2>&1 \
    || [ ! -x "$work/obj/bench" ]; then
  tail -20 "$work/build.log"
  echo "bench build failed" >&2
  exit 2
fi

# Runs
status=0
for run in "$@"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log=$work/$name.log
  start=$(date +%s.%N)
  run_status=0
  taskset -c "${BENCH_CPUS:-0-3}" "$work/obj/bench" +verilator+seed+1 $keep_going $run +period_ns=$period \
    > "$log" 2>&1 || run_status=$?
  seconds=$(echo "$start $(date +%s.%N)" | awk '{ printf "%.2f", $2 - $1 }')
  # Counts that bound checkers print at the end follow the verdict.
  last=$(grep -v '^- ' "$log" | grep -v '^$' | grep -v '^gate checks: ' | tail -1)
  if grep -q '^BENCH FAIL' "$log"; then
    echo "FAIL $name ($seconds s): $(grep -m1 '^BENCH FAIL' "$log")"
    [ "$status" -eq 0 ] && status=1
  elif grep -q '%Error: .*Assertion failed' "$log"; then
    echo "FAIL $name ($seconds s): $(grep -m1 -A1 '%Error: .*Assertion failed' "$log" | tr '\n' ' ')"
    [ "$status" -eq 0 ] && status=1
  elif [ "$run_status" -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    echo "PASS $name ($seconds s)"
  else
    echo "BROKEN $name ($seconds s): exit $run_status, last line: $last"
    status=2
  fi
done
exit $status
