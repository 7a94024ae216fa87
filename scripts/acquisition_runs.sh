#!/usr/bin/env bash
# The acquisition run of the bench (acquisition by the operating rule after
# power-up and after two core resets) on many seeds, at the block's three
# multiply-accumulate units and at five, the other end of the range that the
# requirements allow. Five units are built from a copy of the RTL whose
# package sets MAC_UNITS to 5. ACQUISITION_PATCH names a bench patch to apply
# to a copy of the bench first, and ACQUISITION_TEST=resets runs the bench's
# resets run, which ends with the same acquisitions after core resets. It
# fails on any failed run or unreadable log.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
check=acquisition-runs
work=${ACQUISITION_BUILD:-$root/build/checks/acquisition}
threads=${ACQUISITION_THREADS:-4}
first=${ACQUISITION_FIRST:-200001}
seeds=${ACQUISITION_SEEDS:-200}
units_list=${ACQUISITION_UNITS:-3 5}
bench_patch=${ACQUISITION_PATCH:-}
test=${ACQUISITION_TEST:-acquisition}
run_limit=120
source "$root/scripts/bench_common.sh"

require_tools verilator python3 timeout patch xargs sha256sum sed
bench_models
cd "$root"
read_design
rm -rf "$work"
mkdir -p "$work/logs"

for units in $units_list; do
  [[ $units =~ ^[3-5]$ ]] || fail "units must be 3, 4 or 5, not $units"
  copy=$work/units$units
  mkdir -p "$copy"
  cp -r rtl tb "$copy/"
  sed -i "s/localparam int MAC_UNITS = [0-9]*;/localparam int MAC_UNITS = $units;/" "$copy/rtl/rxeq_pkg.sv"
  grep -q "localparam int MAC_UNITS = $units;" "$copy/rtl/rxeq_pkg.sv" || fail "MAC_UNITS not set in the copy"
  if [[ -n $bench_patch ]]; then
    patch -s -p1 -d "$copy" <"$root/$bench_patch" || fail "$bench_patch does not apply to the bench"
  fi
  sources=("${models[@]}")
  for file in "${rtl[@]}" "${bench[@]}"; do
    sources+=("$copy/$file")
  done
  verilator_options=()
  verilate_bench "$copy/obj" "$copy/tb" "${sources[@]}"
  for seed in $(seq "$first" $((first + seeds - 1))); do
    echo "$units $seed"
  done >>"$work/jobs.txt"
done

echo "$check: $(wc -l <"$work/jobs.txt") runs, $threads at a time"
start=$(date +%s)
export work period run_limit test
xargs -P "$threads" -L 1 sh -c 'log=$work/logs/units$0.$1.log; status=0; \
  timeout "$run_limit" "$work/units$0/obj/bench" +test=$test +seed=$1 +period_ns="$period" >"$log.part" 2>&1 \
  || status=$?; echo "acquisition-runs: exit $status" >>"$log.part"; mv "$log.part" "$log"' <"$work/jobs.txt"
echo "$check: $(( $(date +%s) - start )) s of wall time"

python3 - "$work" "$first" "$seeds" "$units_list" "$bench_patch" "$test" <<'PYTHON'
import pathlib, re, sys

work = pathlib.Path(sys.argv[1])
first, count = int(sys.argv[2]), int(sys.argv[3])
units_list, patch, test = sys.argv[4].split(), sys.argv[5], sys.argv[6]
exit_line = re.compile(r"^acquisition-runs: exit (\d+)$")
start_line = re.compile(r"^acquisition: start (\d), frames of (\d+) to (\d+) symbols: STATUS read ADAPTING at decision "
                        r"(-?\d+) after the reset, 16-QAM from decision (\d+), 64-QAM from decision (\d+)$")
wrong = re.compile(r"^BENCH FAIL \w+: decision (\d+) is .* in profile (\d+) ")
checked = re.compile(r"^profile (\d+): (\d+) decisions checked")
out = ["%s runs, seeds %d to %d%s" % (test, first, first + count - 1, ", bench patch " + patch if patch else ""), "",
       "| units | runs | passed | failed | failed on a wrong decision | adapting from decision, start 0 / 1 / 2 | "
       "decisions checked in 4-, 16-, 64-QAM |", "|---|---|---|---|---|---|---|"]
failures, problems = [], []
for units in units_list:
    runs = passed = wrong_runs = 0
    adapting = [[], [], []]
    totals = {2: 0, 4: 0, 6: 0}
    for seed in range(first, first + count):
        log = work / "logs" / f"units{units}.{seed}.log"
        if not log.exists():
            problems.append(f"{log.name}: missing")
            continue
        lines = log.read_text(errors="replace").splitlines()
        ends = [exit_line.match(line) for line in lines if line.startswith("acquisition-runs: exit")]
        if len(ends) != 1 or not ends[0]:
            problems.append(f"{log.name}: no single exit line")
            continue
        runs += 1
        fails = [line for line in lines if line.startswith("BENCH FAIL")]
        for line in lines:
            m = start_line.match(line)
            if m and int(m.group(4)) >= 0:
                adapting[int(m.group(1))].append(int(m.group(4)))
        if ends[0].group(1) != "0" or fails or "BENCH PASS" not in lines:
            failures.append(f"{log.name}: " + (fails[0] if fails else "exit " + ends[0].group(1)))
            if fails and wrong.match(fails[0]):
                wrong_runs += 1
            continue
        starts = [start_line.match(line) for line in lines if line.startswith("acquisition: start")]
        found = [checked.match(line) for line in lines if line.startswith("profile ")]
        if len(starts) != 3 or not all(starts) or not found or not all(found):
            problems.append(f"{log.name}: unparsed acquisition or profile lines")
            continue
        passed += 1
        for m in found:
            if int(m.group(1)) in totals:
                totals[int(m.group(1))] += int(m.group(2))
    spans = " / ".join("%d to %d" % (min(a), max(a)) if a else "none" for a in adapting)
    out.append("| %s | %d | %d | %d | %d | %s | %d, %d, %d |" % (units, runs, passed, runs - passed, wrong_runs, spans,
                                                              totals[2], totals[4], totals[6]))
report = work / "report.txt"
report.write_text("\n".join(out) + "\n")
print("\n".join(out))
for line in (failures + problems)[:40]:
    print("acquisition-runs: " + line, file=sys.stderr)
if failures or problems:
    print("acquisition-runs: fail: %d failed runs, %d unreadable or missing logs" % (len(failures), len(problems)),
          file=sys.stderr)
    sys.exit(1)
print("acquisition-runs: pass")
PYTHON
