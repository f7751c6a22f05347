#!/bin/bash
# Builds one mutant proof's RTL copies from rtl/ and runs it in its own folder.
# Exit 0: proved. Exit 1: disproved (a counterexample or an unproven
# equivalence). Exit 2: anything else, a time-out, crash or undecided run.
# The time limit is 120 s unless the proof's entry below or -t gives another.
# Each limit is about twice the proof's longest run or more, because the
# solvers' time grows with the load of the machine (the gap proof took 771 s
# in run mutants-1 and 1,003 s in run ci-1).
set -uo pipefail

usage() {
  echo "usage: $0 -w WORK_DIR [-c CASE_PATCH] [-t SECONDS] PROOF" >&2
  exit 2
}

work=
case_patch=
limit=
while getopts "w:c:t:" option; do
  case $option in
    w) work=$OPTARG ;;
    c) case_patch=$(realpath "$OPTARG") ;;
    t) limit=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -eq 1 ] && [ -n "$work" ] || usage
proof=$1
proofs=$(cd "$(dirname "$0")" && pwd)
PYTHON=${PYTHON:-python3}

fail() {
  echo "$proof: ERROR, $*"
  exit 2
}

rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

# copy SOURCE TARGET PATCH...
copy() {
  local source=$1 target=$2 patch
  shift 2
  $PYTHON "$proofs/gates_as_enables.py" "rtl/$source" "$work/$target" || fail "rtl/$source not copied"
  for patch in "$@"; do
    patch --batch --forward --quiet --no-backup-if-mismatch --reject-file=- "$work/$target" "$proofs/$patch" \
      || fail "$patch does not apply to rtl/$source"
  done
}

# RTL copies and harness files
case $proof in
  mutant5_bank | mutant17_bank)
    copy pcc_clock_gate.sv pcc_clock_gate.sv
    copy pcc_sram.sv pcc_sram_cut.sv sram_cut.patch
    files="clock_gate_cell.sv $proof.sv $proof.sby" ;;
  mutant17_gap)
    copy pcc_gap.sv pcc_gap_cut.sv gap_cut.patch
    files="$proof.sv $proof.sby"
    limit=${limit:-2100} ;;
  mutant17_remap)
    copy pcc_clock_gate.sv pcc_clock_gate.sv
    copy pcc_remap.sv pcc_remap.sv remap_checks.patch
    copy pcc_remap.sv pcc_remap_masked.sv remap_checks.patch remap_masked.patch
    files="clock_gate_cell.sv $proof.blacklist $proof.ys"
    limit=${limit:-300} ;;
  mutant28_reorder)
    copy pcc_clock_gate.sv pcc_clock_gate.sv
    copy pcc_sram.sv pcc_sram.sv
    copy pcc_reorder.sv pcc_reorder.sv reorder_mutant28.patch
    files="clock_gate_cell.sv sram_macro.sv $proof.sby" ;;
  mutant28_split)
    cp rtl/pcc_clock_gate.sv rtl/pcc_input.sv "$work/" || fail "rtl/pcc_input.sv not copied"
    files="clock_gate_cell.sv $proof.ys" ;;
  mutant103_remap)
    copy pcc_clock_gate.sv pcc_clock_gate.sv
    copy pcc_remap.sv pcc_remap.sv remap_checks.patch remap_mutant103.patch
    files="clock_gate_cell.sv $proof.sby" ;;
  *) fail "no such proof" ;;
esac
limit=${limit:-120}
for file in $files; do
  cp "$proofs/$file" "$work/" || fail "$file missing"
done

if [ -n "$case_patch" ]; then
  patch --batch --forward --quiet --no-backup-if-mismatch --reject-file=- -p0 -d "$work" -i "$case_patch" \
    || fail "$case_patch does not apply"
fi

# Run
# timeout signals the whole process group, so the prover's engines stop too.
cd "$work"
start=$(date +%s)
if [ -f "$proof.sby" ]; then
  timeout -k 30 "$limit" sby -f "$proof.sby" > "$proof.log" 2>&1
  status=$?
  verdict=$(cat "$proof/status" 2>/dev/null | cut -d' ' -f1)
else
  timeout -k 30 "$limit" yosys -q -l "$proof.log" -s "$proof.ys" > /dev/null 2>&1
  status=$?
  verdict=UNKNOWN
  if [ $status -eq 0 ] && grep -q 'Of those cells [1-9][0-9]* are proven and 0 are unproven' "$proof.log" \
      && grep -q 'Equivalence successfully proven!' "$proof.log"; then
    verdict=PASS
  elif [ $status -eq 0 ] && grep -q 'SAT proof finished - no model found: SUCCESS!' "$proof.log"; then
    verdict=PASS
  elif [ $status -eq 1 ] && grep -q "^ERROR: Found [1-9][0-9]* unproven \$equiv cells in 'equiv_status -assert'" "$proof.log"; then
    verdict=FAIL
  elif [ $status -eq 1 ] && grep -q 'SAT proof finished - model found: FAIL!' "$proof.log"; then
    verdict=FAIL
  fi
fi
seconds=$(($(date +%s) - start))

if [ $status -eq 124 ] || [ $status -eq 137 ]; then
  echo "$proof: TIMEOUT after $seconds s (limit $limit s), see $work/$proof.log"
  exit 2
fi
case $verdict in
  PASS)
    if [ $status -ne 0 ]; then
      echo "$proof: ERROR, exit $status with a pass status after $seconds s, see $work/$proof.log"
      exit 2
    fi
    echo "$proof: PASS in $seconds s"
    exit 0 ;;
  FAIL)
    if [ -f "$proof.sby" ] && ! grep -q 'failed assertion' "$proof.log"; then
      echo "$proof: ERROR, failed without a failing assertion after $seconds s, see $work/$proof.log"
      exit 2
    fi
    echo "$proof: FAIL in $seconds s, see $work/$proof.log"
    grep -m 3 -e 'failed assertion' -e '^ERROR: Found' -e 'model found: FAIL' "$proof.log"
    exit 1 ;;
  *)
    echo "$proof: ERROR, no verdict (${verdict:-none}, exit $status) after $seconds s, see $work/$proof.log"
    exit 2 ;;
esac
