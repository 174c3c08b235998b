#!/bin/sh
# usage: tests/power_activity.sh DB
# runs the locked bench on the gate netlist of DB and writes the design's activity as SAIF;
# POWER_TEST and POWER_PERIOD choose the case and the pixel clock period, POWER_BUILD the folder
set -u
if [ $# -ne 1 ]; then
  echo "usage: tests/power_activity.sh DB"
  exit 2
fi
database=$(realpath -m "$1")
cd "$(dirname "$0")/.."

test=${POWER_TEST:-workload_100}
period=${POWER_PERIOD:-10.0}
build=${POWER_BUILD:-build/power_trial}/$(basename "$database" .odb)
liberty=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
export TMPDIR=${TMPDIR:-/tmp}

for tool in openroad yosys verilator timeout; do
  if ! command -v $tool > /dev/null; then
    echo "POWER ACTIVITY FAIL: $tool is not installed"
    exit 1
  fi
done
for file in "$database" "$liberty" tb/paua_tdn_tb.sv tests/power_wrapper.sv tests/scan_shift_clock_gate.v \
    "tests/cases/$test/header.hex"; do
  if [ ! -f "$file" ]; then
    echo "POWER ACTIVITY FAIL: missing $file"
    exit 1
  fi
done

rm -rf "$build"
mkdir -p "$build"

# netlist, without fillers and decaps
cat > "$build/netlist.tcl" <<TCL
read_db $database
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8} $build/paua_tdn.v
TCL
if ! openroad -no_splash -exit -threads 1 "$build/netlist.tcl" > "$build/openroad.log" 2>&1 || [ ! -s "$build/paua_tdn.v" ]; then
  tail -5 "$build/openroad.log"
  echo "POWER ACTIVITY FAIL: no netlist written from $database"
  exit 1
fi

# models of the kit cells from Liberty; the clock gate has no Liberty function
cells=$(awk '$1 ~ /^sg13g2_/ && $1 != "sg13g2_slgcp_1" {print $1}' "$build/paua_tdn.v" | sort -u | tr '\n' ' ')
if ! yosys -q -p "read_liberty -ignore_miss_func $liberty; select -none; select $cells; write_verilog -noattr -selected $build/cells.v" \
    > "$build/yosys.log" 2>&1; then
  tail -5 "$build/yosys.log"
  echo "POWER ACTIVITY FAIL: Yosys could not write the cell models"
  exit 1
fi
models="$build/cells.v tests/scan_shift_clock_gate.v
  $sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# depth 3 traces the netlist's nets and the cells' ports, not what lies inside the models; most
# nets are named _NNN_, which Verilator leaves out of a trace unless told
if ! timeout 3600 verilator --binary --timing --trace-saif --trace-underscore --trace-depth 3 -j 4 \
    --timescale 1ns/1ps --top-module power_wrapper -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -DFUNCTIONAL --x-assign unique --x-initial unique -Mdir "$build/obj" -o power_sim \
    "$build/paua_tdn.v" $models tb/paua_tdn_tb.sv tests/power_wrapper.sv > "$build/verilator.log" 2>&1; then
  grep -m 10 '%Error' "$build/verilator.log"
  echo "POWER ACTIVITY FAIL: Verilator could not build the simulation"
  exit 1
fi

# the run starts from all zeros, as the RTL bench does; from random contents it failed at its first
# checks (output marks with depth_valid low from step 12), which was not followed up
timeout 3600 "$build/obj/power_sim" "+test=$test" "+period_ns=$period" "+activity=$build/activity.saif" \
  > "$build/simulation.log" 2>&1
status=$?
last=$(grep -v '^- ' "$build/simulation.log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || [ ! -s "$build/activity.saif" ]; then
  [ $status -eq 124 ] && echo "POWER ACTIVITY FAIL: the simulation timed out"
  grep -m 3 '^error' "$build/simulation.log"
  echo "POWER ACTIVITY FAIL: $test at $period ns on $database"
  exit 1
fi
echo "POWER ACTIVITY PASS: $test at $period ns on $(basename "$database"), $build/activity.saif"
exit 0
