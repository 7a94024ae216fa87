#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${FOUR_STATE_RTL:-$root/rtl}
testbench=${FOUR_STATE_TB:-$root/scripts/four_state_tb.sv}
work=${FOUR_STATE_BUILD:-$root/build/checks/four_state}
limit=${FOUR_STATE_TIMEOUT:-300}

fail() {
  echo "four-state: fail: $*" >&2
  exit 1
}

# tools and kit files
for tool in yosys iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[[ -n "${PDK_ROOT:-}" ]] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram_macros="RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist"
liberty=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
models=()
for macro in $sram_macros; do
  liberty+=("$kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib")
  models+=("$kit/sg13g2_sram/verilog/$macro.v")
done
models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
         "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
         "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
         "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
sources=("$rtl/rxeq_pkg.sv")
for file in "$rtl"/*.sv; do
  [[ $file == */rxeq_pkg.sv ]] || sources+=("$file")
done
for file in "$testbench" "${liberty[@]}" "${models[@]}" "${sources[@]}"; do
  [[ -f $file ]] || fail "missing file $file"
done

rm -rf "$work"
mkdir -p "$work"

# Icarus 13 cannot elaborate this RTL as written, so the synthesis front end
# elaborates it and writes plain Verilog, which keeps X values. The kit cells
# and macros stay black boxes here and are simulated from the kit's models.
script=""
for file in "${liberty[@]}"; do
  script+="read_liberty -lib $file; "
done
script+="read_slang --top rxeq --ignore-assertions ${sources[*]}; bwmuxmap; write_verilog $work/rxeq_elab.v"
timeout "$limit" yosys -m slang -q -l "$work/elaborate.log" -p "$script" >/dev/null \
  || fail "elaboration failed, see $work/elaborate.log"

timeout "$limit" iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$work/four_state.vvp" \
  "$testbench" "$work/rxeq_elab.v" "${models[@]}" >"$work/compile.log" 2>&1 \
  || { grep -v "ifnone" "$work/compile.log" | head -20 >&2; fail "compile failed, see $work/compile.log"; }

status=0
timeout "$limit" vvp -n "$work/four_state.vvp" >"$work/simulate.log" 2>&1 || status=$?
grep -v "^VCD info" "$work/simulate.log"
[[ $status -eq 0 ]] || fail "simulation exited with $status"
grep -qx "four-state: pass" "$work/simulate.log" || fail "no pass line in $work/simulate.log"
