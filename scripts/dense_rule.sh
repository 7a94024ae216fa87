#!/usr/bin/env bash
# A measurement that chooses the operating rule's figures, not a check of
# the design: it fails only when a run or its summary line fails.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
check=dense-rule
work=${DENSE_RULE_BUILD:-$root/build/checks/dense_rule}
threads=${DENSE_RULE_THREADS:-4}
summary_only=${DENSE_RULE_SUMMARY_ONLY:-0}
first=${DENSE_RULE_FIRST:-1}
last=${DENSE_RULE_LAST:-300}
tables=${DENSE_RULE_TABLES:-early steps distance limits sweep window acquisition}
# wrong decisions at the switch into 64-QAM are rare, so they are counted on more seeds
acquisition_first=${DENSE_RULE_ACQUISITION_FIRST:-1001}
acquisition_last=${DENSE_RULE_ACQUISITION_LAST:-4000}
run_limit=300
source "$root/scripts/bench_common.sh"

require_tools verilator python3 timeout patch xargs
bench_models
cd "$root"
read_design

# the bench copy with the probe's patch
if [[ $summary_only != 1 ]]; then
  rm -rf "$work"
  mkdir -p "$work/logs"
  bench_copy "$work/copy" scripts/dense_rule.patch
  verilator_options=()
  verilate_bench "$work/obj" "$work/copy/tb" "${sources[@]}"
fi

# settings: table, name, plusargs
settings=()
for profile in 6 7 8 9 10; do
  for control in 0883 0bb3; do
    settings+=("early p$profile.$control +test=probe +probe_schedule=0 +probe_profile=$profile +probe_control=$control")
  done
done
for control in 0883 0aa3 0ab3 0ba3 0bb3 0bc3 0cb3 0cc3; do
  settings+=("steps $control +test=probe +probe_settle=2000 +probe_steps=$control +probe_control=$control")
done
for settle in 0 500 1000 2000 4000; do
  settings+=("distance s$settle +test=probe +probe_settle=$settle +probe_steps=0bb3")
done
for profile in 2 3 4 5 6 7 8 9 10; do
  settings+=("limits p$profile +test=probe +probe_settle=3000 +probe_steps=0bb3 +probe_profile=$profile +probe_count=4000")
done
settings+=("sweep profiles +test=profiles +rule_limit=1000")
settings+=("window trace +test=probe +probe_settle=6144 +probe_trace=256 +probe_steps=0bb3 +probe_count=1000")
settings+=("acquisition former +test=probe +probe_schedule=0 +probe_profile=6 +probe_control=0443 +probe_count=2000")
settings+=("acquisition entry +test=probe +probe_schedule=2 +probe_profile=6 +probe_control=0663 +probe_count=2000")
settings+=("acquisition longer +test=probe +probe_schedule=3 +probe_profile=6 +probe_control=0663 +probe_count=2000")
settings+=("acquisition rule +test=probe +probe_schedule=1 +probe_profile=6 +probe_control=0663 +probe_count=2000")

chosen=()
jobs=$work/jobs.txt
: >"$jobs"
for setting in "${settings[@]}"; do
  read -r table name args <<<"$setting"
  [[ " $tables " == *" $table "* ]] || continue
  chosen+=("$setting")
  range=$(seq "$first" "$last")
  [[ $table != acquisition ]] || range=$(seq "$acquisition_first" "$acquisition_last")
  for seed in $range; do
    echo "$table.$name.$seed $args +seed=$seed" >>"$jobs"
  done
done
[[ ${#chosen[@]} -gt 0 ]] || fail "no table among $tables"
export work period run_limit
[[ $summary_only == 1 ]] || xargs -P "$threads" -L 1 sh -c 'log=$0; timeout "$run_limit" "$work/obj/bench" "$@" \
  +period_ns="$period" >"$work/logs/$log.log" 2>&1 || true' <"$jobs"

python3 - "$work" "$first" "$last" "$acquisition_first" "$acquisition_last" "${chosen[@]}" <<'PYTHON'
import collections, math, pathlib, re, sys

work = pathlib.Path(sys.argv[1])
seeds = range(int(sys.argv[2]), int(sys.argv[3]) + 1)
acquisition_seeds = range(int(sys.argv[4]), int(sys.argv[5]) + 1)
settings = [s.split(maxsplit=2) for s in sys.argv[6:]]
tables = {s[0] for s in settings}
probe = re.compile(r"^probe: profile (\d+) schedule (\d+) settle (\d+) control (\w+) distance ([0-9.]+) "
                   r"early (\d+) (\d+) ([0-9.]+) (\d+) ([0-9.]+) late (\d+) (\d+) ([0-9.]+) (\d+) ([0-9.]+)$")
worst = re.compile(r"^rule: profile (\d+): (\d+) decisions, decision error up to ([0-9.]+), limit (\d+)$")
trace = re.compile(r"^trace: (\d+) set distance ([0-9.]+) decision error ([0-9.]+)$")
problems = []

def runs(table, name):
    for seed in (acquisition_seeds if table == "acquisition" else seeds):
        log = work / "logs" / f"{table}.{name}.{seed}.log"
        text = log.read_text() if log.exists() else ""
        lines = text.splitlines()
        if "BENCH PASS" not in lines or "BENCH FAIL" in text:
            problems.append(f"{log.name}: no BENCH PASS")
            continue
        yield log.name, lines

def probe_runs(table, name):
    for log, lines in runs(table, name):
        found = [probe.match(line) for line in lines if line.startswith("probe:")]
        if len(found) != 1 or not found[0]:
            problems.append(f"{log}: no single probe line")
            continue
        g = found[0].groups()
        yield dict(distance=float(g[4]), count=(int(g[5]), int(g[10])), errors=(int(g[6]), int(g[11])),
                   rms=(float(g[7]), float(g[12])), peak=(int(g[8]), int(g[13])), worst=(float(g[9]), float(g[14])))

def totals(records):
    t = dict(runs=0, seeds=0, count=[0, 0], errors=[0, 0], square=[0.0, 0.0], peak=[0, 0], worst=[0.0, 0.0],
             distance=[])
    for r in records:
        t["runs"] += 1
        t["seeds"] += sum(r["errors"]) > 0
        for p in (0, 1):
            t["count"][p] += r["count"][p]
            t["errors"][p] += r["errors"][p]
            t["square"][p] += r["rms"][p] ** 2 * r["count"][p]
            t["peak"][p] = max(t["peak"][p], r["peak"][p])
            t["worst"][p] = max(t["worst"][p], r["worst"][p])
        t["distance"].append(r["distance"])
    return t

def rms(t, p):
    return math.sqrt(t["square"][p] / t["count"][p]) if t["count"][p] else 0.0

out = ["operating rule figures, seeds %d to %d; deviation from the sent point in soft units, 256 at the "
       "decision boundary; set distance in LSBs of Q3.13" % (seeds[0], seeds[-1]), ""]
header = ("| setting | runs | seeds with errors | errors, first 1000 | errors, later | rms first 1000 / later | "
          "peak first 1000 / later | decision error first 1000 / later | set distance at the switch |")
rule = "|---|---|---|---|---|---|---|---|---|"
for table, title in (("early", "switch at the former schedule, by profile and CONTROL"),
                     ("steps", "tracking steps, 2000 decisions in 64-QAM, then profile 10"),
                     ("distance", "decisions in 64-QAM at 0x0BB3 before profile 10"),
                     ("limits", "3000 decisions in 64-QAM at 0x0BB3, then the profile")):
    if table not in tables:
        continue
    out += [title, "", header, rule]
    for t_name, name, _ in settings:
        if t_name != table:
            continue
        t = totals(probe_runs(table, name))
        if t["runs"] == 0:
            out.append(f"| {name} | 0 |")
            continue
        out.append("| %s | %d | %d | %d of %d | %d of %d | %.1f / %.1f | %d / %d | %.1f / %.1f | %.0f to %.0f |" % (
            name, t["runs"], t["seeds"], t["errors"][0], t["count"][0], t["errors"][1], t["count"][1], rms(t, 0),
            rms(t, 1), t["peak"][0], t["peak"][1], t["worst"][0], t["worst"][1], min(t["distance"]),
            max(t["distance"])))
    out.append("")

# peak of the first 1000 profile-10 decisions against the set distance at the switch
bins = collections.defaultdict(lambda: [0, 0, 0, 0.0])
for t_name, name, _ in settings:
    if t_name == "distance":
        for r in probe_runs(t_name, name):
            b = bins[int(r["distance"] // 10) * 10]
            b[0] += 1
            b[1] += sum(r["errors"])
            b[2] = max(b[2], r["peak"][0])
            b[3] = max(b[3], r["worst"][0])
if "distance" in tables:
  out += ["profile 10 by set distance at the switch", "",
          "| set distance | runs | errors | peak first 1000 | decision error first 1000 |", "|---|---|---|---|---|"]
  for low in sorted(bins):
      b = bins[low]
      out.append("| %d to %d | %d | %d | %d | %.1f |" % (low, low + 10, b[0], b[1], b[2], b[3]))
  out.append("")

# decision error of the profile sweep, limits out of the way
sweep = collections.defaultdict(float)
for log, lines in (runs("sweep", "profiles") if "sweep" in tables else []):
    found = [worst.match(line) for line in lines if line.startswith("rule: profile")]
    if not found or not all(found):
        problems.append(f"{log}: unparsed decision error lines")
        continue
    for m in found:
        sweep[int(m.group(1))] = max(sweep[int(m.group(1))], float(m.group(3)))
if "sweep" in tables:
    out += ["profiles run, largest decision error by profile (acquisition included below 7)", "",
            "| profile | decision error |", "|---|---|"]
    out += ["| %d | %.1f |" % (p, sweep[p]) for p in sorted(sweep)]
    out.append("")

# decision error and set distance after the tracking steps are written in 64-QAM
points = collections.defaultdict(lambda: [0.0, 0.0, 0])
for log, lines in (runs("window", "trace") if "window" in tables else []):
    found = [trace.match(line) for line in lines if line.startswith("trace:")]
    if len(found) != 24 or not all(found):
        problems.append(f"{log}: expected 24 trace lines")
        continue
    for m in found:
        p = points[int(m.group(1))]
        p[0] = max(p[0], float(m.group(3)))
        p[1] = max(p[1], float(m.group(2)))
        p[2] += float(m.group(2)) <= 40.0
if "window" in tables:
    out += ["64-QAM after the tracking steps are written", "",
            "| decisions | largest decision error | largest set distance | runs at 40 LSB or less |",
            "|---|---|---|---|"]
    out += ["| %d | %.1f | %.1f | %d |" % (d, points[d][0], points[d][1], points[d][2]) for d in sorted(points)]
    out.append("")

# the switch into 64-QAM: a wrong decision there ends the run, since its decisions are checked
wrong = re.compile(r"^BENCH FAIL probe: decision (\d+) is .* in profile (\d+) ")
if "acquisition" in tables:
    out += ["acquisition into 64-QAM, then 2000 decisions in 64-QAM, seeds %d to %d" % (acquisition_seeds[0],
            acquisition_seeds[-1]), "",
            "| schedule | runs | wrong decision in the acquisition | 16-QAM decision error, median / 99.9 % / "
            "largest | seeds with errors after it | errors after it | peak first 1000 / later |",
            "|---|---|---|---|---|---|---|"]
    for t_name, name, _ in settings:
        if t_name != "acquisition":
            continue
        failed, rest, sixteen = 0, [], []
        for seed in acquisition_seeds:
            log = work / "logs" / f"acquisition.{name}.{seed}.log"
            text = log.read_text() if log.exists() else ""
            lines = text.splitlines()
            fails = [line for line in lines if line.startswith("BENCH FAIL")]
            if fails and wrong.match(fails[0]):
                failed += 1
                continue
            found = [worst.match(line) for line in lines if line.startswith("rule: profile 4:")]
            if len(found) == 1 and found[0]:
                sixteen.append(float(found[0].group(3)))
            found = [probe.match(line) for line in lines if line.startswith("probe:")]
            if "BENCH PASS" not in lines or len(found) != 1 or not found[0]:
                problems.append(f"{log.name}: no BENCH PASS, wrong decision or single probe line")
                continue
            g = found[0].groups()
            rest.append(dict(distance=float(g[4]), count=(int(g[5]), int(g[10])), errors=(int(g[6]), int(g[11])),
                             rms=(float(g[7]), float(g[12])), peak=(int(g[8]), int(g[13])),
                             worst=(float(g[9]), float(g[14]))))
        t = totals(rest)
        if len(sixteen) != t["runs"] or not sixteen:
            problems.append(f"acquisition {name}: no 16-QAM decision error line in some runs")
            continue
        sixteen.sort()
        out.append("| %s | %d | %d | %.1f / %.1f / %.1f | %d | %d | %d / %d |" % (
            name, failed + t["runs"], failed, sixteen[len(sixteen) // 2], sixteen[int(len(sixteen) * 0.999)],
            sixteen[-1], t["seeds"], sum(t["errors"]), t["peak"][0], t["peak"][1]))

report = work / "report.txt"
report.write_text("\n".join(out) + "\n")
print("\n".join(out))
for problem in problems[:40]:
    print("dense-rule: " + problem, file=sys.stderr)
if len(problems) > 40:
    print("dense-rule: %d more problems" % (len(problems) - 40), file=sys.stderr)
sys.exit(1 if problems else 0)
PYTHON
