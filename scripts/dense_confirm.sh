#!/usr/bin/env bash
# Every bench run that reaches a profile above the rule's dense limit, on
# seeds kept apart from those that chose the rule, on the base RTL and on the
# respin's. It fails on any failed run or unreadable log. A second call with
# the same sources goes on from the logs already written.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
check=dense-confirm
work=${DENSE_CONFIRM_BUILD:-$root/build/checks/dense_confirm}
threads=${DENSE_CONFIRM_THREADS:-4}
first=${DENSE_CONFIRM_FIRST:-100001}
seeds=${DENSE_CONFIRM_SEEDS:-3000}
variants=${DENSE_CONFIRM_VARIANTS:-base respin}
tests=${DENSE_CONFIRM_TESTS:-profiles history}
bench_patch=${DENSE_CONFIRM_PATCH:-}
summary_only=${DENSE_CONFIRM_SUMMARY_ONLY:-0}
run_limit=120
source "$root/scripts/bench_common.sh"

require_tools verilator python3 timeout patch xargs sha256sum date
bench_models
cd "$root"
read_design
mkdir -p "$work/logs"

# sources of one variant; the respin's come from make respin-src
variant_sources() {
  local variant=$1 file base
  case $variant in
    base) base=$root ;;
    respin)
      base=$root/build/respin/src
      [[ -f $base/.patched ]] || fail "no patched respin sources; run make respin-src"
      ;;
    *) fail "unknown variant $variant" ;;
  esac
  sources=("${models[@]}")
  for file in "${rtl[@]}"; do
    sources+=("$base/$file")
  done
  copy=$work/$variant/copy
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$base/tb" "$copy/"
  if [[ -n $bench_patch ]]; then
    patch -s -p1 -d "$copy" <"$root/$bench_patch" || fail "$bench_patch does not apply to the $variant bench"
  fi
  for file in "${bench[@]}"; do
    sources+=("$copy/$file")
  done
}

# a build is reused, and its logs kept, only while its sources are the same
for variant in $variants; do
  variant_sources "$variant"
  stamp=$(cat "${sources[@]}" | sha256sum | cut -c1-16)
  if [[ $summary_only != 1 && $(cat "$work/$variant/stamp" 2>/dev/null) != "$stamp" ]]; then
    rm -f "$work/logs/$variant."* "$work/wall.txt"
    verilator_options=()
    verilate_bench "$work/$variant/obj" "$copy/tb" "${sources[@]}"
    echo "$stamp" >"$work/$variant/stamp"
  fi
done

# jobs without a finished log; a summary alone writes no job list, since a running call reads its own
jobs=$work/jobs.$$.txt
: >"$jobs"
for variant in $variants; do
  for test in $tests; do
    for seed in $(seq "$first" $((first + seeds - 1))); do
      log=$work/logs/$variant.$test.$seed.log
      [[ $summary_only == 1 ]] || grep -qs "^confirm: exit" "$log" || echo "$variant $test $seed" >>"$jobs"
    done
  done
done
if [[ -s $jobs ]]; then
  echo "dense-confirm: $(wc -l <"$jobs") runs to go, $threads at a time"
  start=$(date +%s)
  export work period run_limit
  xargs -P "$threads" -L 1 sh -c 'log=$work/logs/$0.$1.$2.log; begin=$(date +%s%N); status=0; \
    timeout "$run_limit" "$work/$0/obj/bench" +test=$1 +seed=$2 +period_ns="$period" >"$log.part" 2>&1 || status=$?; \
    end=$(date +%s%N); echo "confirm: exit $status ms $(( (end - begin) / 1000000 ))" >>"$log.part"; mv "$log.part" "$log"' \
    <"$jobs"
  echo $(( $(date +%s) - start )) >>"$work/wall.txt"
  echo "dense-confirm: $(( $(date +%s) - start )) s for these runs"
fi
rm -f "$jobs"

python3 - "$work" "$first" "$seeds" "$variants" "$tests" <<'PYTHON'
import collections, pathlib, re, sys

work = pathlib.Path(sys.argv[1])
first, count = int(sys.argv[2]), int(sys.argv[3])
variants, tests = sys.argv[4].split(), sys.argv[5].split()
exit_line = re.compile(r"^confirm: exit (\d+) ms (\d+)$")
checked = re.compile(r"^profile (\d+): (\d+) decisions checked, deviation rms ([0-9.]+) peak (\d+)$")
worst = re.compile(r"^rule: profile (\d+): (\d+) decisions, decision error up to ([0-9.]+), limit (\d+)$")
events = re.compile(r"^rule: (\d+) step ups, (\d+) step downs, (\d+) core resets seen$")
step_up = re.compile(r"^rule: step up from profile \d+ to \d+ at decision \d+, set distance ([0-9.]+) LSB")
wrong = re.compile(r"^BENCH FAIL \w+: decision \d+ is .* in profile (\d+) ")
problems, failures = [], []
lines_out = ["dense-confirm, seeds %d to %d" % (first, first + count - 1), "",
             "| RTL | run | runs | passed | failed | run time mean / longest (s) | step ups | step downs | "
             "core resets seen | set distance at a step up |",
             "|---|---|---|---|---|---|---|---|---|---|"]
profile_rows = []
total_ms = 0
for variant in variants:
    for test in tests:
        runs = passed = ups = downs = resets = 0
        times, distances = [], []
        profiles = collections.defaultdict(lambda: [0, 0, 0.0, 0, None])
        for seed in range(first, first + count):
            log = work / "logs" / f"{variant}.{test}.{seed}.log"
            if not log.exists():
                problems.append(f"{log.name}: missing")
                continue
            lines = log.read_text(errors="replace").splitlines()
            ends = [exit_line.match(line) for line in lines if line.startswith("confirm: exit")]
            if len(ends) != 1 or not ends[0]:
                problems.append(f"{log.name}: no single exit line")
                continue
            runs += 1
            times.append(int(ends[0].group(2)) / 1000.0)
            fail_lines = [line for line in lines if line.startswith("BENCH FAIL")]
            ok = ends[0].group(1) == "0" and not fail_lines and "BENCH PASS" in lines
            for line in fail_lines:
                m = wrong.match(line)
                if m:
                    profiles[int(m.group(1))][1] += 1
            if not ok:
                failures.append(f"{log.name}: " + (fail_lines[0] if fail_lines else "exit " + ends[0].group(1)))
                continue
            found = [checked.match(line) for line in lines if line.startswith("profile ")]
            rule_lines = [worst.match(line) for line in lines if line.startswith("rule: profile ")]
            totals = [events.match(line) for line in lines if line.startswith("rule: ") and "core resets seen" in line]
            if not found or not all(found) or not all(rule_lines) or len(totals) != 1 or not totals[0]:
                problems.append(f"{log.name}: unparsed profile or rule lines")
                continue
            passed += 1
            for m in found:
                p = profiles[int(m.group(1))]
                n = int(m.group(2))
                p[0] += n
                p[2] += float(m.group(3)) ** 2 * n
                p[3] = max(p[3], int(m.group(4)))
            for m in rule_lines:
                p = profiles[int(m.group(1))]
                p[4] = max(p[4] or 0.0, float(m.group(3)))
            ups += int(totals[0].group(1))
            downs += int(totals[0].group(2))
            resets += int(totals[0].group(3))
            distances += [float(m.group(1)) for m in (step_up.match(line) for line in lines) if m]
        total_ms += sum(times) * 1000
        lines_out.append("| %s | %s | %d | %d | %d | %.2f / %.2f | %d | %d | %d | %s |" % (
            variant, test, runs, passed, runs - passed, sum(times) / max(len(times), 1), max(times, default=0.0),
            ups, downs, resets, "%.1f to %.1f" % (min(distances), max(distances)) if distances else "none"))
        for p in sorted(profiles):
            n, errors, square, peak, error = profiles[p]
            profile_rows.append("| %s | %s | %d | %d | %d | %.1f | %d | %s |" % (
                variant, test, p, n, errors, (square / n) ** 0.5 if n else 0.0, peak,
                "not polled" if error is None else "%.1f" % error))

walls = [int(line) for line in (work / "wall.txt").read_text().split()] if (work / "wall.txt").exists() else []
lines_out += ["", "run time %.0f s in all runs, %d s of wall time in %d calls" % (total_ms / 1000, sum(walls), len(walls)),
              "", "| RTL | run | profile | decisions checked | wrong decisions | deviation rms | peak deviation | "
              "largest decision error |", "|---|---|---|---|---|---|---|---|"] + profile_rows
report = work / "report.txt"
report.write_text("\n".join(lines_out) + "\n")
print("\n".join(lines_out))
for line in (failures + problems)[:40]:
    print("dense-confirm: " + line, file=sys.stderr)
if failures or problems:
    print("dense-confirm: fail: %d failed runs, %d unreadable or missing logs" % (len(failures), len(problems)),
          file=sys.stderr)
    sys.exit(1)
print("dense-confirm: pass")
PYTHON
