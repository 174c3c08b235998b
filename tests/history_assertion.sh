#!/bin/sh
# usage: tests/history_assertion.sh
# the 2.0 RTL with tests/cases/mutants/history_read_twice.patch reads a bank again in the clock
# after its own read; the subframe-order bench must then stop on the read-spacing assertion.
# HISTORY_PATCH names another patch, so that one that leaves the reads alone can be seen to fail
set -u
cd "$(dirname "$0")/.."

build=build/history_assertion
patch=${HISTORY_PATCH:-tests/cases/mutants/history_read_twice.patch}
rm -rf "$build"
mkdir -p "$build/rtl"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design_100.json"))["files"]))') || {
  echo "HISTORY ASSERTION FAIL: no file list in design_100.json"
  exit 1
}
case " $files " in
  *" rtl_100/history_bank.sv "*) ;;
  *) echo "HISTORY ASSERTION FAIL: design_100.json does not name rtl_100/history_bank.sv"; exit 1 ;;
esac
if ! patch -s -o - rtl_100/history_bank.sv "$patch" > "$build/rtl/history_bank.sv"; then
  echo "HISTORY ASSERTION FAIL: $patch does not apply"
  exit 1
fi
mutated=$(echo "$files" | sed "s|rtl_100/history_bank.sv|$build/rtl/history_bank.sv|")

RTL_FILES="$mutated" ORDER_BENCH_BUILD=$build tests/order_bench.sh slot_reuse > "$build/order_bench.log" 2>&1
status=$?
cat "$build/order_bench.log"
log=$build/design/slot_reuse.log
if [ $status -eq 0 ]; then
  echo "HISTORY ASSERTION FAIL: the bench passed on the mutated RTL"
  exit 1
fi
if [ ! -f "$log" ] || ! grep -q "history bank read on consecutive clocks" "$log"; then
  echo "HISTORY ASSERTION FAIL: the run failed without the read-spacing assertion ($log)"
  exit 1
fi
echo "HISTORY ASSERTION PASS: $(grep -m 1 'history bank read on consecutive clocks' "$log")"
exit 0
