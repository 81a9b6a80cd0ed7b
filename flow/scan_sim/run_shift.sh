#!/bin/sh
set -e
netlist=$1
chains=$2
out=$3
mkdir -p "$out"

# CELL MODELS
# Combinational cells come from the slow Liberty. The scan flop and lockup latch are replaced
# by the models in cells.sv, which give Q a delay.
yosys -q -p "read_liberty -ignore_miss_func $CELL_LIB_SLOW; delete sg13g2_sdfrbpq_1 sg13g2_dllrq_1; write_verilog -noattr $out/liberty_cells.v"

# BUILD
iverilog -g2012 -s scan_shift_tb -o "$out/scan_shift.vvp" \
  flow/scan_sim/cells.sv "$out/liberty_cells.v" "$netlist" flow/scan_sim/scan_shift_tb.sv > "$out/build.log" 2>&1 \
  || { cat "$out/build.log"; exit 1; }

# SHIFT
lengths=$(awk 'NR > 1 {printf " +length%d=%d", $1, $5}' "$chains")
vvp -n "$out/scan_shift.vvp" $lengths > "$out/shift.log" 2>&1 || true
cat "$out/shift.log"
# Icarus prints its $finish note after the verdict, so the verdict line is searched for
grep -qx "SCAN PASS" "$out/shift.log"
! grep -q "SCAN FAIL" "$out/shift.log"
