#!/bin/bash
# Runs the CI steps in groups beside each other and ends with the verdict and
# time of every step. Each step runs whatever the others' verdicts, and the
# run fails if any step fails.
# Usage: scripts/ci_steps.sh -w WORK_DIR -c CPUS -s 'STEP...' [-a 'FIRST:LATER...'] 'CORES: STEP...' ...
set -uo pipefail

usage() {
  echo "usage: $0 -w WORK_DIR -c CPUS -s 'STEP...' [-a 'FIRST:LATER...'] 'CORES: STEP...' ..." >&2
  exit 2
}

work=
cpu_list=
steps=
after=
while getopts w:c:s:a: option; do
  case $option in
    w) work=$OPTARG ;;
    c) cpu_list=$OPTARG ;;
    s) steps=$OPTARG ;;
    a) after=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ -n "$work" ] && [ -n "$cpu_list" ] && [ -n "$steps" ] && [ $# -gt 0 ] || usage

# Groups against the list of steps
# Every step of the table must stand in exactly one group, so that none is
# dropped from CI unseen.
declare -A group_of position_of
index=0
total_cores=0
for group in "$@"; do
  cores=${group%%:*}
  [[ $group == *:* && $cores =~ ^[1-9][0-9]*$ ]] || { echo "ci: group '$group' is not 'CORES: STEP...'" >&2; exit 2; }
  read -ra members <<< "${group#*:}"
  [ ${#members[@]} -gt 0 ] || { echo "ci: group '$group' has no step" >&2; exit 2; }
  for number in "${!members[@]}"; do
    step=${members[$number]}
    [ -z "${group_of[$step]:-}" ] || { echo "ci: step $step stands in two groups" >&2; exit 2; }
    group_of[$step]=$index
    position_of[$step]=$number
  done
  total_cores=$((total_cores + cores))
  index=$((index + 1))
done
for step in $steps; do
  [ -n "${group_of[$step]:-}" ] || { echo "ci: step $step is in no group" >&2; exit 2; }
done
for step in "${!group_of[@]}"; do
  [[ " $steps " == *" $step "* ]] || { echo "ci: step $step of a group is not in the list of steps" >&2; exit 2; }
done

# A later step waits for the first one's end, whatever its verdict. Within
# one group the order alone must say so, or the group would wait for itself.
declare -A waits_for
for rule in $after; do
  first=${rule%%:*}
  later=${rule#*:}
  [ -n "${group_of[$first]:-}" ] && [ -n "${group_of[$later]:-}" ] \
    || { echo "ci: '$rule' names a step that is in no group" >&2; exit 2; }
  if [ "${group_of[$first]}" = "${group_of[$later]}" ] && [ "${position_of[$first]}" -gt "${position_of[$later]}" ]; then
    echo "ci: $later comes before $first in its own group" >&2
    exit 2
  fi
  waits_for[$later]=$first
done

# Cores of the machine
cpus=()
IFS=, read -ra ranges <<< "$cpu_list"
for range in "${ranges[@]}"; do
  [[ $range =~ ^([0-9]+)(-([0-9]+))?$ ]] || { echo "ci: '$cpu_list' is not a list of cores" >&2; exit 2; }
  for ((cpu = BASH_REMATCH[1]; cpu <= ${BASH_REMATCH[3]:-${BASH_REMATCH[1]}}; cpu++)); do
    cpus+=("$cpu")
  done
done
[ ${#cpus[@]} -gt 0 ] || { echo "ci: no cores in '$cpu_list'" >&2; exit 2; }

rm -rf "$work"
mkdir -p "$work"

# print TEXT...: one block of the log, never cut into by another group
print() {
  {
    flock 9
    printf '%s\n' "$@"
  } 9>> "$work/.print"
}

# run_group CORES STEP...
# Every tool that the Makefile or tools/ pins takes the group's cores, and so
# do the others through taskset. Thread counts stay as the Makefile sets them.
run_group() {
  local cores=$1 step start verdict
  shift
  export SYNTH_CPUS=$cores FLOW_CPUS=$cores BENCH_CPUS=$cores LOCKSTEP_CPUS=$cores \
    FOURSTATE_CPUS=$cores SCAN_SHIFT_CPUS=$cores PROOF_CPUS=$cores
  for step in "$@"; do
    if [ -n "${waits_for[$step]:-}" ]; then
      while [ ! -e "$work/${waits_for[$step]}.result" ]; do
        sleep 1
      done
    fi
    print "=== start $step on cores $cores"
    start=$SECONDS
    if taskset -c "$cores" make --no-print-directory "$step" > "$work/$step.log" 2>&1; then
      verdict=PASS
    else
      verdict=FAIL
    fi
    echo "$verdict $((SECONDS - start))" > "$work/$step.result"
    {
      flock 9
      echo "=== make $step"
      cat "$work/$step.log"
      [ $verdict = PASS ] || echo "=== make $step FAILED"
    } 9>> "$work/.print"
  done
}

# kill_tree PID: the process and everything below it
kill_tree() {
  local child
  for child in $(pgrep -P "$1"); do
    kill_tree "$child"
  done
  kill -TERM "$1" 2> /dev/null
}

# Groups
# A group takes its share of the cores in the order of the list. With fewer
# cores than the groups ask for, the shares shrink in proportion and
# neighbours share a core at their common edge.
total_start=$SECONDS
pids=()
trap 'for pid in "${pids[@]}"; do kill_tree "$pid"; done; echo "ci: stopped"; exit 130' INT TERM
used=0
for group in "$@"; do
  cores=${group%%:*}
  first=$((used * ${#cpus[@]} / total_cores))
  last=$((((used + cores) * ${#cpus[@]} + total_cores - 1) / total_cores - 1))
  [ "$last" -ge "$first" ] || last=$first
  share=$(IFS=,; echo "${cpus[*]:first:last - first + 1}")
  used=$((used + cores))
  read -ra members <<< "${group#*:}"
  run_group "$share" "${members[@]}" &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

# Table
passed=0
failed=0
sum=0
summary=
for step in $steps; do
  if read -r verdict seconds 2> /dev/null < "$work/$step.result"; then
    sum=$((sum + seconds))
  else
    verdict=FAIL
    seconds=-
  fi
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  summary+=$(printf '%-22s %s %6s s' "$step" "$verdict" "$seconds")$'\n'
done

echo "=== steps"
printf '%s' "$summary"
echo "ci: $passed passed, $failed failed, $((SECONDS - total_start)) s (the steps add up to $sum s)"
[ "$failed" -eq 0 ]
