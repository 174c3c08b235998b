#!/bin/sh
set -u

self_test=0
if [ "${1:-}" = "--self-test" ]; then
  self_test=1
  shift
fi
if [ $# -ne 1 ]; then
  echo "usage: tests/scan_shift.sh [--self-test] DB"
  exit 2
fi
database=$(realpath -m "$1")
cd "$(dirname "$0")/.."

build=${SCAN_BUILD:-build/scan}
liberty=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
export TMPDIR=/tmp

# tools and inputs
for tool in openroad yosys verilator python3 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "SCAN FAIL: $tool is not installed"
    exit 1
  fi
done
for file in "$database" "$liberty" tests/scan_shift_tb.sv tests/scan_shift_clock_gate.v \
    tests/scan_shift_netlist.tcl tests/scan_shift_trace.py; do
  if [ ! -f "$file" ]; then
    echo "SCAN FAIL: missing $file"
    exit 1
  fi
done

# one run from the database to the shift simulation
check() {
  run=$build/$1
  fault=$2
  rm -rf "$run"
  mkdir -p "$run"

  if ! SCAN_DB=$database SCAN_NETLIST=$run/paua_tdn.v SCAN_FAULT=$fault \
      openroad -no_splash -exit -threads 2 tests/scan_shift_netlist.tcl > "$run/openroad.log" 2>&1 \
      || [ ! -s "$run/paua_tdn.v" ]; then
    tail -5 "$run/openroad.log"
    echo "SCAN FAIL: no netlist written from $database"
    return 1
  fi
  grep '^scan_shift:' "$run/openroad.log"

  # models of the kit cells in the netlist; the clock gate has no liberty function
  cells=$(awk '$1 ~ /^sg13g2_/ && $1 != "sg13g2_slgcp_1" {print $1}' "$run/paua_tdn.v" | sort -u | tr '\n' ' ')
  if ! yosys -q -p "read_liberty -ignore_miss_func $liberty; select -none; select $cells; write_verilog -noattr -selected $run/cells.v" \
      > "$run/yosys.log" 2>&1; then
    tail -5 "$run/yosys.log"
    echo "SCAN FAIL: Yosys could not write the cell models"
    return 1
  fi

  # empty SRAM views, since no chain passes through a macro
  : > "$run/macros.v"
  for macro in $(awk '$1 ~ /^RM_IHPSG13_/ {print $1}' "$run/paua_tdn.v" | sort -u); do
    if [ ! -f "$sram/$macro.v" ]; then
      echo "SCAN FAIL: missing $sram/$macro.v"
      return 1
    fi
    { sed -n '/^module/,/);/p' "$sram/$macro.v"; grep -E '^ *(input|output) ' "$sram/$macro.v"; echo endmodule; } >> "$run/macros.v"
  done

  models="$run/cells.v tests/scan_shift_clock_gate.v $run/macros.v"
  if ! python3 tests/scan_shift_trace.py "$run/paua_tdn.v" $models --lengths "$run/lengths.txt"; then
    echo "SCAN FAIL: the chains do not trace, the shift simulation is not run"
    return 1
  fi

  if ! timeout 600 verilator --binary --timing -j 2 --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style \
      --x-assign unique --x-initial unique -Mdir "$run/obj" -o scan_shift_sim \
      tests/scan_shift_tb.sv "$run/paua_tdn.v" $models > "$run/verilator.log" 2>&1; then
    grep -m 10 '%Error' "$run/verilator.log"
    echo "SCAN FAIL: Verilator could not build the simulation"
    return 1
  fi

  # random flop contents at the start, so only the shifted pattern can match
  timeout 120 "$run/obj/scan_shift_sim" $(cat "$run/lengths.txt") +verilator+rand+reset+2 +verilator+seed+7 \
    > "$run/simulation.log" 2>&1
  status=$?
  grep '^SCAN' "$run/simulation.log"
  passed=$(grep -c '^SCAN PASS chain' "$run/simulation.log")
  if [ $status -ne 0 ] || [ "$passed" -ne 9 ] || grep -q '^SCAN FAIL' "$run/simulation.log"; then
    [ $status -eq 124 ] && echo "SCAN FAIL: the simulation timed out"
    echo "SCAN FAIL: $passed of 9 chains shift correctly"
    return 1
  fi
  return 0
}

if [ $self_test -eq 0 ]; then
  if check shift none; then
    echo "SCAN PASS: all 9 chains shift in $database"
    exit 0
  fi
  echo "SCAN FAIL: $database"
  exit 1
fi

# each damaged netlist must fail, on the chain that was damaged
expect_failure() {
  fault=$1
  shift
  log=$build/self_test_$fault.log
  if check "self_test_$fault" "$fault" > "$log" 2>&1; then
    cat "$log"
    echo "SCAN SELF-TEST FAIL: the $fault netlist passed"
    return 1
  fi
  sed 's/^/  /' "$log"
  for line in "$@"; do
    if ! grep -q "$line" "$log"; then
      echo "SCAN SELF-TEST FAIL: the $fault netlist failed without the line '$line'"
      return 1
    fi
  done
  echo "SCAN SELF-TEST PASS: the $fault netlist is rejected"
  return 0
}

mkdir -p $build
failures=0
expect_failure broken "^SCAN FAIL chain 3: broken after 399 flops" || failures=$((failures + 1))
expect_failure swapped "^SCAN FAIL chain 0: mixes clocks" "^SCAN FAIL chain 8: mixes clocks" || failures=$((failures + 1))
expect_failure held "^SCAN FAIL chain 5: " "^SCAN FAIL: 8 of 9 chains" || failures=$((failures + 1))
expect_failure bypassed "^SCAN FAIL netlist: 1 scan flops are on no chain" || failures=$((failures + 1))
expect_failure untied_spare "^SCAN FAIL netlist: 1 scan flops are on no chain, first spare_scan_shift_flop" \
  "^[0-9]* spare flops skipped" || failures=$((failures + 1))
if [ $failures -ne 0 ]; then
  echo "SCAN SELF-TEST FAIL: $failures damaged netlists were not rejected as expected"
  exit 1
fi
echo "SCAN SELF-TEST PASS: all damaged netlists are rejected"
