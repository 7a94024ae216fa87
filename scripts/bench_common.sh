# sourced by the checks that build the bench with Verilator outside the sign-off

fail() {
  echo "$check: fail: $*" >&2
  exit 1
}

require_tools() {
  local tool
  for tool in "$@"; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
  done
  [[ -n "${PDK_ROOT:-}" ]] || fail "PDK_ROOT is not set"
}

# the kit's SRAM models and the clock gate cell
bench_models() {
  local sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog macro
  models=()
  for macro in RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist; do
    models+=("$sram/$macro.v")
  done
  models+=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
           "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
           "$root/scripts/scan_shift_cells.v")
}

# sources, runs and clock period as the sign-off bench has them
design() {
  python3 -c "import json, sys; design = json.load(open('design.json')); $1" || fail "cannot read design.json"
}

read_design() {
  mapfile -t rtl < <(design 'print(*design["files"], sep="\n")')
  mapfile -t bench < <(design 'print(*design["bench"]["files"], sep="\n")')
  mapfile -t plusargs < <(design 'print(*design["bench"]["plusargs"], sep="\n")')
  top=$(design 'print(design["bench"]["top"])')
  period=$(design 'print(design["clocks"][0]["period_ns"])')
  [[ ${#rtl[@]} -gt 0 && ${#bench[@]} -gt 0 && -n $top && -n $period ]] || fail "incomplete design.json"
}

# bench_copy DIR PATCH: the bench copied to DIR with PATCH applied, and what builds it in sources
bench_copy() {
  local copy=$1 patch_file=$2 file
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$root/tb" "$copy/"
  patch -s -p1 -d "$copy" <"$patch_file" || fail "$(basename "$patch_file") does not apply"
  sources=("${models[@]}" "${rtl[@]}")
  for file in "${bench[@]}"; do
    sources+=("$copy/$file")
  done
}

# verilate_bench OBJ_DIR INCLUDE_DIR SOURCE..., with extra options in verilator_options
verilate_bench() {
  local obj=$1 include=$2 file
  shift 2
  for file in "$@"; do
    [[ -f $file ]] || fail "missing file $file"
  done
  timeout "${build_limit:-300}" verilator --binary --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= "${verilator_options[@]}" \
    --output-groups "$threads" --output-split-cfuncs 1000 --build-jobs "$threads" \
    -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 \
    --top-module "$top" --Mdir "$obj" -o bench -I"$include" -I"$root/rtl" -I"$root" \
    "$@" >"$obj.log" 2>&1 \
    || { grep "%Error" "$obj.log" | head -20 >&2; fail "build failed, see $obj.log"; }
}
