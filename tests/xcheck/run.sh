#!/bin/sh
# Usage: tests/xcheck/run.sh [RTL_DIR]
set -eu
cd "$(dirname "$0")/../.."

rtl_dir=${1:-rtl}
out=build/xcheck
mkdir -p "$out"

# TOOLS
for tool in iverilog vvp python3 timeout; do
  if ! command -v "$tool" > /dev/null 2>&1; then
    echo "XCHECK FAIL: $tool not found"
    exit 1
  fi
done

# SOURCES
# The file list comes from design.json, with each file taken from RTL_DIR
rtl_files=$(python3 -c '
import json, os, sys
for name in json.load(open("design.json"))["files"]:
    print(os.path.join(sys.argv[1], os.path.basename(name)))
' "$rtl_dir")

sram_models=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in $rtl_files "$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
            "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  if [ ! -f "$file" ]; then
    echo "XCHECK FAIL: $file not found"
    exit 1
  fi
done

# BUILD
# Icarus cannot run the concurrent assertions of the RTL, and -gsupported-assertions
# leaves them out instead of stopping. cells.sv goes first for its timescale.
if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s xcheck_tb -o "$out/xcheck.vvp" \
    tests/xcheck/cells.sv \
    "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    $rtl_files \
    tests/xcheck/xcheck_tb.sv > "$out/build.log" 2>&1; then
  cat "$out/build.log"
  echo "XCHECK FAIL: compile error, see $out/build.log"
  exit 1
fi

# RUN
status=0
timeout 60 vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1 || status=$?
cat "$out/xcheck.log"

if [ "$status" -eq 0 ] && grep -qx 'XCHECK PASS' "$out/xcheck.log" && ! grep -q '^XCHECK FAIL' "$out/xcheck.log"; then
  exit 0
fi
if ! grep -q '^XCHECK FAIL' "$out/xcheck.log"; then
  echo "XCHECK FAIL: simulator exit status $status without a result line"
fi
exit 1
