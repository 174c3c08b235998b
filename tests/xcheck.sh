#!/bin/sh
# usage: tests/xcheck.sh [--x-input]
# --x-input drives ring_in_valid unknown after reset, so the check must fail
set -u
cd "$(dirname "$0")/.."

plusargs=""
if [ "${1:-}" = "--x-input" ]; then
  plusargs="+x_input"
fi

build=build/tb/xcheck
mkdir -p "$build"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
macros="RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist"

for file in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" rtl/paua_tdn.sv tb/xcheck_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "XCHECK FAIL: missing $file"
    exit 1
  fi
done

# blackbox views of the kit cells for elaboration
stubs=$build/kit_stubs.v
: > "$stubs"
for macro in $macros; do
  model=$sram/$macro.v
  if [ ! -f "$model" ]; then
    echo "XCHECK FAIL: missing $model"
    exit 1
  fi
  { echo "(* blackbox *)"; sed -n '/^module/,/);/p' "$model"; grep -E '^ *(input|output) ' "$model"; echo endmodule; } >> "$stubs"
done
{ echo "(* blackbox *)"; sed -n '/^module sg13g2_slgcp_1 /,/^endmodule/p' "$cells/sg13g2_stdcell.v" | grep -E '^module|^\s*(input|output)'; echo endmodule; } >> "$stubs"

# Icarus does not read the RTL's SystemVerilog, so Yosys elaborates it into
# plain Verilog with the hierarchy kept; the kit models stay as they are
sources=$(ls rtl/*.sv | grep -v paua_tdn_pkg.sv | tr "\n" " ")
# XCHECK_DESIGN names a design file whose list replaces rtl/'s (design_100.json for release 2.0)
if [ -n "${XCHECK_DESIGN:-}" ]; then
  sources=$(python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.endswith("paua_tdn_pkg.sv")))' "$XCHECK_DESIGN") || {
    echo "XCHECK FAIL: no file list in $XCHECK_DESIGN"
    exit 1
  }
  for file in $sources; do
    if [ ! -f "$file" ]; then
      echo "XCHECK FAIL: missing $file"
      exit 1
    fi
  done
  build=build/tb/xcheck_$(basename "$XCHECK_DESIGN" .json)
  mkdir -p "$build"
fi
cat > "$build/elaborate.ys" <<SCRIPT
read_slang rtl/paua_tdn_pkg.sv $sources $stubs --top paua_tdn
hierarchy -top paua_tdn
proc
opt_clean
write_verilog -noattr -blackboxes $build/blackboxes.v
write_verilog -noattr $build/paua_tdn.v
SCRIPT
if ! TMPDIR=/tmp yosys -q -s "$build/elaborate.ys" > "$build/yosys.log" 2>&1; then
  tail -20 "$build/yosys.log"
  echo "XCHECK FAIL: Yosys could not elaborate the RTL"
  exit 1
fi

# the SRAM models' timing views need specify support, so their functional views are used
if ! iverilog -g2012 -DFUNCTIONAL -o "$build/xcheck.vvp" -s xcheck_tb \
    "$build/paua_tdn.v" \
    "$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    tb/xcheck_tb.sv > "$build/compile.log" 2>&1; then
  cat "$build/compile.log"
  echo "XCHECK FAIL: iverilog could not build the design"
  exit 1
fi

vvp -n "$build/xcheck.vvp" $plusargs > "$build/run.log" 2>&1
status=$?
cat "$build/run.log"
if [ $status -ne 0 ] || ! grep -q "^XCHECK PASS" "$build/run.log"; then
  grep -q "^XCHECK FAIL" "$build/run.log" || echo "XCHECK FAIL: simulation ended without a verdict"
  exit 1
fi
exit 0
