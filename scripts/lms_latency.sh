#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
check=lms-latency
work=${LMS_LATENCY_BUILD:-$root/build/checks/lms_latency}
threads=${LMS_LATENCY_THREADS:-4}
build_limit=${LMS_LATENCY_TIMEOUT:-300}
run_limit=60
latency_limit=12
source "$root/scripts/bench_common.sh"

require_tools verilator python3 timeout make
bench_models
checker=$root/tb/rxeq_update_check.sv
cd "$root"
read_design

runs=()
for wanted in +test=workload +test=stalls +gaps; do
  found=""
  for entry in "${plusargs[@]}"; do
    if [[ " $entry " == *" $wanted "* ]]; then
      found=$entry
      break
    fi
  done
  [[ -n $found ]] || fail "no bench run with $wanted in design.json"
  runs+=("$found")
done

rm -rf "$work"
mkdir -p "$work"

# The checker goes just ahead of the bench top, which calls its report
# under the define. Its binds reach into the design, which the sign-off
# bench forbids, so it is built only here.
sources=("${models[@]}" "${rtl[@]}" "${bench[@]:0:${#bench[@]}-1}" "$checker" "${bench[-1]}")
verilator_options=(+define+RXEQ_UPDATE_CHECK --x-initial unique --x-assign unique)
verilate_bench "$work/obj" "$root/tb" "${sources[@]}"

# runs
failures=0
for entry in "${runs[@]}"; do
  read -ra args <<<"$entry"
  name=$(IFS=,; echo "${args[*]#+}")
  log=$work/run.$name.log
  status=0
  timeout "$run_limit" "$work/obj/bench" +verilator+seed+1 "${args[@]}" +period_ns="$period" >"$log" 2>&1 || status=$?
  summary=$(grep "^feedback estimator updates:" "$log" || true)
  echo "$name: ${summary:-no summary line}"
  pattern="^feedback estimator updates: [0-9]+ adapting symbols \([0-9]+ applied\) of ([0-9]+), last tap group written at most ([0-9]+) cycles after the last sample, limit [0-9]+$"

  problem=""
  if [[ $status -ne 0 ]]; then
    problem="exited with $status"
  elif grep -q "BENCH FAIL\|%Error" "$log" || ! grep -qx "BENCH PASS" "$log"; then
    problem="no BENCH PASS"
  elif [[ $(grep -c "^feedback estimator updates:" "$log") -ne 1 || ! $summary =~ $pattern ]]; then
    problem="summary line missing or unparsable"
  elif [[ ${BASH_REMATCH[1]} -eq 0 ]]; then
    problem="no feedback estimator update measured"
  elif [[ ${BASH_REMATCH[2]} -gt $latency_limit ]]; then
    problem="update latency ${BASH_REMATCH[2]} cycles, limit $latency_limit"
  fi
  if [[ -n $problem ]]; then
    grep -m 5 "BENCH FAIL\|%Error\|Error" "$log" >&2 || true
    echo "lms-latency: $name: $problem, see $log" >&2
    failures=$((failures + 1))
  fi
done

[[ $failures -eq 0 ]] || fail "$failures of ${#runs[@]} runs failed"
echo "lms-latency: pass"
