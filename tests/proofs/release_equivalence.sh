#!/bin/bash
# Proves an earlier release's RTL against the RTL under test with a Yosys script.
# Exit 0: proved. Exit 1: disproved (unproven pairs). Exit 2: anything else,
# a time-out, crash or run without a verdict.
set -uo pipefail

usage() {
  echo "usage: $0 -w WORK_DIR [-t SECONDS] -l 'LIBERTY...' -r 'RELEASE.sv...' -e 'HEAD.sv...' SCRIPT.ys" >&2
  exit 2
}

work=
limit=600
libraries=
release=
head=
while getopts "w:t:l:r:e:" option; do
  case $option in
    w) work=$OPTARG ;;
    t) limit=$OPTARG ;;
    l) libraries=$OPTARG ;;
    r) release=$OPTARG ;;
    e) head=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -eq 1 ] && [ -n "$work" ] && [ -n "$libraries" ] && [ -n "$release" ] && [ -n "$head" ] || usage
script=$(realpath "$1")
name=$(basename "$script" .ys)

rm -rf "$work"
mkdir -p "$work" || { echo "$name: ERROR, cannot make $work"; exit 2; }

# Reads
# The release's modules carry the prefix release_ (scripts/prefix_modules.py).
# The RTL's immediate assertions are left out, as they drive nothing.
reads=
for library in $libraries; do
  reads="$reads read_liberty -lib $(realpath "$library");"
done
sources=
for file in $release $head; do
  sources="$sources $(realpath "$file")"
done
reads="$reads read_slang --no-implicit-memories --ignore-assertions$sources --top release_marabou_pcc --top marabou_pcc;"

# Run
cd "$work"
start=$(date +%s)
timeout -k 30 "$limit" taskset -c "${PROOF_CPUS:-0-3}" yosys -q -l "$name.log" -p "$reads script $script" \
  > /dev/null 2>&1
status=$?
seconds=$(($(date +%s) - start))

if [ $status -eq 124 ] || [ $status -eq 137 ]; then
  echo "$name: TIMEOUT after $seconds s (limit $limit s), see $work/$name.log"
  exit 2
fi
if [ $status -eq 0 ] && grep -q 'Of those cells [1-9][0-9]* are proven and 0 are unproven' "$name.log" \
    && grep -q 'Equivalence successfully proven!' "$name.log"; then
  grep -m 1 'Of those cells' "$name.log"
  echo "$name: PASS in $seconds s"
  exit 0
fi
if [ $status -eq 1 ] && grep -q "^ERROR: Found [1-9][0-9]* unproven \$equiv cells in 'equiv_status -assert'" "$name.log"; then
  echo "$name: FAIL in $seconds s, see $work/$name.log"
  grep 'Unproven \$equiv' "$name.log" | head -20
  grep -m 1 '^ERROR: Found' "$name.log"
  exit 1
fi
grep -m 3 '^ERROR' "$name.log"
echo "$name: ERROR, no verdict (exit $status) after $seconds s, see $work/$name.log"
exit 2
