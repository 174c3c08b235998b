#!/bin/sh
# usage: tests/window_bench.sh [--release-2.0] WINDOW RUN ...
# WINDOW is 3, 5 or 7. A RUN is a case folder under tests/cases for the locked bench (window5/NAME),
# order/NAME for the subframe-order bench or status/NAME for the status bench. RTL_ROOT names a
# folder that holds rtl/ and rtl_100/ in place of the checkout's, WINDOW_BENCH_BUILD the build folder
set -u
cd "$(dirname "$0")/.."

design=design.json
if [ "${1:-}" = "--release-2.0" ]; then
  design=design_100.json
  shift
fi
window=${1:-}
[ $# -gt 0 ] && shift
case "$window" in
  3|5|7) ;;
  *)
    echo "usage: tests/window_bench.sh [--release-2.0] WINDOW RUN ..."
    echo "WINDOW BENCH FAIL: the window size must be 3, 5 or 7"
    exit 1
    ;;
esac
if [ $# -eq 0 ]; then
  echo "WINDOW BENCH FAIL: no run named"
  exit 1
fi
runs=$*
rtl_root=${RTL_ROOT:-.}
build=${WINDOW_BENCH_BUILD:-build/window_bench}/$(basename "$design" .json)_$window
export TMPDIR=${TMPDIR:-/tmp}

for tool in verilator python3 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "WINDOW BENCH FAIL: $tool is not installed"
    exit 1
  fi
done

# the design's files, with a copy of the top whose default window size is WINDOW
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || {
  echo "WINDOW BENCH FAIL: no file list in $design"
  exit 1
}
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") || {
  echo "WINDOW BENCH FAIL: no clock period in $design"
  exit 1
}
rm -rf "$build"
mkdir -p "$build/rtl"
top=$build/rtl/paua_tdn.sv
sed -E "s/(parameter int +WINDOW_SIZE *= *)[0-9]+/\1$window/" "$rtl_root/rtl/paua_tdn.sv" > "$top" 2> /dev/null
if [ "$(grep -c -E "parameter int +WINDOW_SIZE *= *$window," "$top")" != 1 ]; then
  echo "WINDOW BENCH FAIL: no WINDOW_SIZE default to set in $rtl_root/rtl/paua_tdn.sv"
  exit 1
fi
rtl_files=""
for file in $files; do
  if [ "$file" = rtl/paua_tdn.sv ]; then
    rtl_files="$rtl_files $top"
  else
    rtl_files="$rtl_files $rtl_root/$file"
  fi
done

sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tests/scan_shift_clock_gate.v"
for file in $rtl_files $models tb/paua_tdn_tb.sv tb/subframe_order_tb.sv tests/status_resend_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "WINDOW BENCH FAIL: missing $file"
    exit 1
  fi
done

# each run's bench, and its case made for this window size
benches=""
for run in $runs; do
  case "$run" in
    order/*) bench=subframe_order_tb; header=tests/cases/$run/header.hex ;;
    status/*) bench=status_resend_tb; header="" ;;
    *) bench=paua_tdn_tb; header=tests/cases/$run/header.hex ;;
  esac
  if [ -n "$header" ]; then
    if [ ! -f "$header" ]; then
      echo "WINDOW BENCH FAIL: no case files for $run"
      exit 1
    fi
    made=$(sed -n 3p "$header")
    if [ "$made" != "$(printf '%08x' "$window")" ]; then
      echo "WINDOW BENCH FAIL: $run is not made for window $window (its header gives $made)"
      exit 1
    fi
  fi
  case " $benches " in
    *" $bench "*) ;;
    *) benches="$benches $bench" ;;
  esac
done

# build
echo "$design's files from $rtl_root, WINDOW_SIZE $window" > "$build/files.txt"
echo $rtl_files $models | tr ' ' '\n' >> "$build/files.txt"
for bench in $benches; do
  case $bench in
    paua_tdn_tb) source=tb/paua_tdn_tb.sv ;;
    subframe_order_tb) source=tb/subframe_order_tb.sv ;;
    status_resend_tb) source=tests/status_resend_tb.sv ;;
  esac
  if ! timeout 1800 verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module $bench \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -DFUNCTIONAL \
      --x-assign unique --x-initial unique -Mdir "$build/$bench" -o sim \
      $rtl_files $models $source > "$build/$bench.log" 2>&1; then
    grep -m 10 '%Error' "$build/$bench.log"
    echo "WINDOW BENCH FAIL: Verilator could not build $bench ($build/$bench.log)"
    exit 1
  fi
done

# runs
failed=0
for run in $runs; do
  case "$run" in
    order/*) sim=$build/subframe_order_tb/sim; test=${run#order/} ;;
    status/*) sim=$build/status_resend_tb/sim; test=${run#status/} ;;
    *) sim=$build/paua_tdn_tb/sim; test=$run ;;
  esac
  log=$build/$(echo "$run" | tr / _).log
  timeout 600 "$sim" "+test=$test" "+period_ns=$period" > "$log" 2>&1
  status=$?

  # verilator's own report follows the verdict
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed|%Warning.*assert' "$log"; then
    echo "PASS $run"
  else
    failed=$((failed + 1))
    [ $status -eq 124 ] && echo "  $run timed out"
    echo "FAIL $run (exit $status, $log)"
    grep -m 3 -E '^error|%Error|Assertion' "$log" | sed 's/^/  /'
  fi
done

count=$(echo $runs | wc -w)
if [ $failed -ne 0 ]; then
  echo "WINDOW BENCH FAIL: $failed of $count runs failed at ${window}x$window on $design's files from $rtl_root"
  exit 1
fi
echo "WINDOW BENCH PASS: $count runs at ${window}x$window on $design's files from $rtl_root"
exit 0
