#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow=$(realpath -ms "${FLOW_BUILD:-$root/build/flow}")
work=$(realpath -ms "${CLOCK_FIGURES_BUILD:-$root/build/clock_figures}")
threads=${CLOCK_FIGURES_THREADS:-4}
modes=(func shift)
corners=(slow typ fast)

fail() {
  echo "clock-figures: fail: $*" >&2
  exit 1
}

command -v openroad >/dev/null || fail "missing tool openroad"
[[ -n "${FLOW_HOME:-}" && -n "${PDK_ROOT:-}" ]] || fail "FLOW_HOME or PDK_ROOT is not set"
[[ -r $flow/6_final.odb ]] || fail "no final database in $flow"
mkdir -p "$work"
rm -f "$work"/figures_*.csv "$work"/clock_figures.csv "$work"/clock_figures.txt

# one openroad session per mode and corner
cd "$root"
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    log=$work/${mode}_$corner.log
    FLOW_BUILD=$flow CLOCK_FIGURES_OUT=$work CLOCK_FIGURES_MODE=$mode CLOCK_FIGURES_CORNER=$corner \
      CLOCK_FIGURES_THREADS=$threads QT_QPA_PLATFORM=offscreen \
      openroad -exit -no_init -no_splash -threads "$threads" scripts/clock_figures.tcl >"$log" 2>&1 \
      || { tail -n 5 "$log" >&2; fail "$mode $corner, see $log"; }
    grep "^$mode $corner " "$log"
    rows=$(grep -c . "$work/figures_${mode}_$corner.csv" || true)
    [[ $rows == 2 ]] || fail "$mode $corner gave $rows rows instead of 2"
  done
done

# table
{
  echo "mode,corner,clock,flop_sinks,sram_sinks,min_ns,mean_ns,max_ns,skew_ns,local_skew_ns"
  for mode in "${modes[@]}"; do
    for corner in "${corners[@]}"; do
      cat "$work/figures_${mode}_$corner.csv"
    done
  done
} >"$work/clock_figures.csv"
column -s, -t "$work/clock_figures.csv" | tee "$work/clock_figures.txt"
