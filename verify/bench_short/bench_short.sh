#!/bin/bash
# ==============================================================================
# bench_short.sh: build the bench with Verilator and run one case
# ==============================================================================
# bench_short.sh WORK RTL_DIR PLUSARGS...

set -u
work=$1
rtl=$(readlink -f "$2")
shift 2
root=$(cd "$(dirname "$0")/../.." && pwd)
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "bench-short: FAIL: $*"
  exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
command -v python3 > /dev/null || fail "python3 not found"
models=("$root/verify/bench_short/clock_gate_cell.sv"
        "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "missing $model"
done

# design and bench files as sign-off reads them, the RTL from RTL_DIR
files=$(cd "$root" && python3 -c "
import json
design = json.load(open('designs/cleat_tf.json'))
for name in design['files'] + design['bench']['files']:
    print(name)
") || fail "designs/cleat_tf.json not read"
sources=()
for name in $files; do
  case $name in
    rtl/*) sources+=("$rtl/${name#rtl/}") ;;
    *)     sources+=("$root/$name") ;;
  esac
done

rm -rf "$work"
mkdir -p "$work"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module cleat_tf_tb --x-initial unique --x-assign unique \
  --Mdir "$work/obj" -o bench -j 4 -I"$rtl" "${models[@]}" "${sources[@]}" \
  > "$work/build.log" 2>&1 || fail "the build failed, see $work/build.log"

# the bench reads its cases from the project's root
cd "$root"
"$work/obj/bench" "$@" > "$work/run.log" 2>&1
status=$?
tail -n 5 "$work/run.log"
[ $status -eq 0 ] || fail "the run exited with $status"
grep -q "BENCH FAIL\|%Error" "$work/run.log" && fail "the run reported a failure"
# Verilator's report lines ("- ") and the assertions' final FIGURE lines
# follow the bench's last line
[ "$(grep -v '^- \|^FIGURE ' "$work/run.log" | tail -n 1)" = "BENCH PASS" ] || fail "no BENCH PASS at the end"
echo "bench-short: PASS ($*)"
