#!/bin/bash
# Builds and runs the testbench and synthesizes the block at the legal LANES values other than the signed-off one
set -euo pipefail

cd "$(dirname "$0")/.."
ROOT=$PWD
WORK=$ROOT/build/lanes
VALUES=${LANES_VALUES:-"6 7"}
THREADS=${THREADS:-2}

RTL=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$WORK"

# The kit's memory model prints every access, so a quiet copy is made outside the repository
sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
  "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  > "$WORK/sky130_sram_1kbyte_1rw1r_32x256_8.v"
grep -q 'parameter VERBOSE = 0 ;' "$WORK/sky130_sram_1kbyte_1rw1r_32x256_8.v"

status=0
for lanes in $VALUES; do
  dir=$WORK/lanes$lanes
  mkdir -p "$dir"

  # Bench copy with the override
  sed -e "s/parameter int LANES = 8;/parameter int LANES = $lanes;/" \
      -e 's/marabou_pcc dut (/marabou_pcc #(.LANES(LANES)) dut (/' \
      tb/marabou_pcc_tb.sv > "$dir/marabou_pcc_tb.sv"
  grep -q "parameter int LANES = $lanes;" "$dir/marabou_pcc_tb.sv"
  grep -q 'marabou_pcc #(.LANES(LANES)) dut (' "$dir/marabou_pcc_tb.sv"

  # Bench build and run
  # The bench's main coroutine is one C++ file of several MB, which takes
  # over ten minutes to compile optimized; the short run takes seconds either
  # way, so the build is not optimized.
  if ! verilator --binary --timing -Wno-fatal -j "$THREADS" --timescale 1ns/1ps \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        --top-module marabou_pcc_tb -Mdir "$dir/obj" -o sim \
        -DFUNCTIONAL -DUNIT_DELAY=#0 "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" \
        "$WORK/sky130_sram_1kbyte_1rw1r_32x256_8.v" $RTL "$dir/marabou_pcc_tb.sv" > "$dir/build.log" 2>&1; then
    echo "LANES $lanes: bench build failed, see $dir/build.log"
    status=1
    continue
  fi
  "$dir/obj/sim" +test=short +rows=300 +seed="$lanes" +period_ns=12.5 > "$dir/run.log" 2>&1 || true
  if [ "$(grep -v '^- ' "$dir/run.log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$dir/run.log"; then
    echo "LANES $lanes: bench PASS ($(grep -c . "$dir/run.log") lines in $dir/run.log)"
  else
    echo "LANES $lanes: bench FAIL, see $dir/run.log"
    grep 'BENCH FAIL' "$dir/run.log" | head -n 5 || true
    status=1
  fi

  # Synthesis at this LANES value
  if make --no-print-directory lanes_synth LANES_VALUES="$lanes" > "$dir/synth.log" 2>&1 \
      && grep "^LANES $lanes: synthesis PASS" "$dir/synth.log"; then
    :
  else
    echo "LANES $lanes: synthesis FAIL, see $dir/synth.log"
    status=1
  fi
done

exit $status
