#!/bin/sh
# Switching activity of a layout netlist on a testbench run, as SAIF, in Verilator
# Usage: tools/stage_activity.sh build -w WORK_DIR -n NETLIST.v -b BENCH.sv
#        tools/stage_activity.sh run -w WORK_DIR -l RUN.log -s OUT.saif [PLUSARG...]
# Exit 0 when the build or the run ends normally, 2 otherwise. Whether the
# bench passed is for the caller to read from the log.

set -eu

step=${1:-}
[ $# -gt 0 ] && shift
work=
netlist=
bench=
log=
saif=
while getopts w:n:b:l:s: option; do
  case $option in
    w) work=$OPTARG ;;
    n) netlist=$OPTARG ;;
    b) bench=$OPTARG ;;
    l) log=$OPTARG ;;
    s) saif=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))

cpus=${ACTIVITY_CPUS:-8-11}
jobs=${ACTIVITY_JOBS:-4}

case $step in
build)
  if [ -z "$work" ] || [ -z "$netlist" ] || [ -z "$bench" ]; then
    echo "usage: $0 build -w WORK_DIR -n NETLIST.v -b BENCH.sv" >&2
    exit 2
  fi
  cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
  sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
  rm -rf "$work"
  mkdir -p "$work"

  # Memory model, quiet
  sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$sram" > "$work/sram.v"
  grep -q 'parameter VERBOSE = 0 ;' "$work/sram.v" || { echo "memory model: no VERBOSE parameter" >&2; exit 2; }

  # The dump starts at time 0 and is bound into the bench, which stays as it is.
  cat > "$work/dump.sv" <<'EOF'
module stage_dump;
  string file;
  initial if ($value$plusargs("saif=%s", file)) begin
    $dumpfile(file);
    $dumpvars;
  end
endmodule
bind marabou_pcc_tb stage_dump u_stage_dump ();
EOF

  # The trace holds the DUT's nets and the ports of its cells, as the
  # timer's SAIF reader annotates pins by cell and port name. The bench's own
  # signals and everything inside the cell models are left out.
  cat > "$work/trace.vlt" <<'EOF'
`verilator_config
tracing_off -scope "marabou_pcc_tb" -levels 1
EOF

  start=$(date +%s)
  if ! taskset -c "$cpus" verilator --cc --exe --main --timing --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
      -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
      --trace-saif --trace-underscore --trace-depth 3 --output-split 20000 --output-split-cfuncs 1000 \
      --Mdir "$work/obj" --top-module marabou_pcc_tb -o bench \
      "$work/trace.vlt" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$work/sram.v" \
      "$netlist" "$bench" "$work/dump.sv" \
      > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "activity: verilation failed" >&2
    exit 2
  fi

  # The bench's coroutines cannot be split, and its main one took more than
  # ten minutes to compile with optimization. The files that hold them are
  # moved to the group compiled without, beside the model's setup code, and
  # the netlist's own code is optimized.
  coroutines=$(cd "$work/obj" && grep -l '^VlCoroutine .*{$' -- *.cpp | sed 's/\.cpp$//' | tr '\n' ' ')
  {
    echo "VM_CLASSES_FAST := \$(filter-out $coroutines,\$(VM_CLASSES_FAST))"
    echo "VM_CLASSES_SLOW += $coroutines"
  } >> "$work/obj/Vmarabou_pcc_tb_classes.mk"
  if ! taskset -c "$cpus" make -C "$work/obj" -f Vmarabou_pcc_tb.mk -j "$jobs" \
      OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1 >> "$work/build.log" 2>&1 || [ ! -x "$work/obj/bench" ]; then
    tail -20 "$work/build.log"
    echo "activity: build failed" >&2
    exit 2
  fi
  echo "activity: built in $(($(date +%s) - start)) s"
  ;;

run)
  if [ -z "$work" ] || [ -z "$log" ] || [ -z "$saif" ] || [ ! -x "$work/obj/bench" ]; then
    echo "usage: $0 run -w WORK_DIR -l RUN.log -s OUT.saif [PLUSARG...], after the build" >&2
    exit 2
  fi
  rm -f "$saif"
  start=$(date +%s)
  status=0
  taskset -c "$cpus" "$work/obj/bench" +verilator+seed+1 "+saif=$saif" "$@" > "$log" 2>&1 || status=$?
  echo "activity: ran in $(($(date +%s) - start)) s, exit $status"
  if [ "$status" -ne 0 ] || [ ! -s "$saif" ]; then
    tail -10 "$log"
    echo "activity: run failed or wrote no SAIF" >&2
    exit 2
  fi
  ;;

*)
  echo "usage: $0 build|run ..." >&2
  exit 2
  ;;
esac
