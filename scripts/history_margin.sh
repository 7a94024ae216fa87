#!/usr/bin/env bash
# A measurement of the decision margin of the history run of release 1.0,
# whose early switch to 1024-QAM is outside the operating rule; not a check
# of the design: it fails only when a run or its summary line fails.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
check=history-margin
work=${HISTORY_MARGIN_BUILD:-$root/build/checks/history_margin}
threads=${HISTORY_MARGIN_THREADS:-4}
seeds=${HISTORY_MARGIN_SEEDS:-30}
run_limit=120
source "$root/scripts/bench_common.sh"

require_tools verilator python3 timeout patch xargs
bench_models
cd "$root"
read_design

# the bench copy with the probe's patch
rm -rf "$work"
bench_copy "$work/copy" scripts/history_margin.patch
verilator_options=()
verilate_bench "$work/obj" "$work/copy/tb" "${sources[@]}"

# FFE step and settling decisions before the switch
settings=("8 0" "8 4000" "8 12000" "10 0" "12 0")
jobs=$work/jobs.txt
: >"$jobs"
for setting in "${settings[@]}"; do
  read -r step settle <<<"$setting"
  for seed in $(seq 1 "$seeds"); do
    echo "$step $settle $seed" >>"$jobs"
  done
done
export work period run_limit
xargs -P "$threads" -L 1 sh -c 'timeout "$run_limit" "$work/obj/bench" +test=margin +seed=$3 \
  +margin_mu_ffe=$1 +margin_settle=$2 +period_ns="$period" >"$work/run.$1.$2.$3.log" 2>&1 || true' sh <"$jobs"

python3 - "$work" "$seeds" "${settings[@]}" <<'PYTHON'
import math, pathlib, re, sys

work = pathlib.Path(sys.argv[1])
seeds = int(sys.argv[2])
pattern = re.compile(r"^margin: mu_ffe (\d+) settle (\d+) switch (\d+) set_distance ([0-9.]+) "
                     r"early (\d+) (\d+) ([0-9.]+) (\d+) late (\d+) (\d+) ([0-9.]+) (\d+)$")
problems = []
rows = []
for setting in sys.argv[3:]:
    step, settle = setting.split()
    totals = {"seeds_with_errors": 0, "early": 0, "early_errors": 0, "late": 0, "late_errors": 0,
              "early_square": 0.0, "late_square": 0.0, "early_peak": 0, "late_peak": 0, "distance": []}
    for seed in range(1, seeds + 1):
        log = work / f"run.{step}.{settle}.{seed}.log"
        text = log.read_text() if log.exists() else ""
        lines = [line for line in text.splitlines() if line.startswith("margin:")]
        if "BENCH PASS" not in text.splitlines() or "BENCH FAIL" in text or len(lines) != 1:
            problems.append(f"{log.name}: no BENCH PASS or no single margin line")
            continue
        match = pattern.match(lines[0])
        if not match or match.group(1) != step or match.group(2) != settle:
            problems.append(f"{log.name}: unparsed margin line: {lines[0]}")
            continue
        values = [float(v) for v in match.groups()]
        early, early_errors, early_rms, early_peak = values[4:8]
        late, late_errors, late_rms, late_peak = values[8:12]
        if early == 0 or late == 0:
            problems.append(f"{log.name}: no profile-10 decisions counted")
            continue
        totals["seeds_with_errors"] += (early_errors + late_errors) > 0
        totals["early"] += early
        totals["early_errors"] += early_errors
        totals["late"] += late
        totals["late_errors"] += late_errors
        totals["early_square"] += early_rms ** 2 * early
        totals["late_square"] += late_rms ** 2 * late
        totals["early_peak"] = max(totals["early_peak"], early_peak)
        totals["late_peak"] = max(totals["late_peak"], late_peak)
        totals["distance"].append(values[3])
    if totals["early"] and totals["late"]:
        rows.append((step, settle, totals))

lines = ["history run, profile 10, seeds 1 to %d; soft units, 256 from a point to its decision boundary" % seeds,
         "",
         "| MU_FFE | decisions before the switch | seeds with errors | errors, first 1000 decisions | errors, later | "
         "rms first 1000 | rms later | peak later | set distance at the switch (LSB) |",
         "|---|---|---|---|---|---|---|---|---|"]
for step, settle, t in rows:
    distance = t["distance"]
    lines.append("| %s | %s more | %d | %d of %d | %d of %d | %.1f | %.1f | %d | %.0f to %.0f |" % (
        step, settle, t["seeds_with_errors"], t["early_errors"], t["early"], t["late_errors"], t["late"],
        math.sqrt(t["early_square"] / t["early"]), math.sqrt(t["late_square"] / t["late"]), t["late_peak"],
        min(distance), max(distance)))
report = work / "report.txt"
report.write_text("\n".join(lines) + "\n")
print("\n".join(lines))
for problem in problems:
    print("history-margin: " + problem, file=sys.stderr)
sys.exit(1 if problems else 0)
PYTHON
