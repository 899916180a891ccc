#!/bin/bash
# ==============================================================================
# reset_check.sh      Icarus run of the four-state reset check
# ==============================================================================
#
# scripts/reset_check.sh [NETLIST]: the RTL of design.json, or a netlist
set -euo pipefail
cd "$(dirname "$0")/.."

KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
OUT=build/reset_check
mkdir -p $OUT

if [ $# -gt 0 ]; then
  DESIGN="$1"
else
  DESIGN=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
fi

# The kit's timing checks are of no use here and Icarus skips them with a note
iverilog -g2012 -DFUNCTIONAL -o $OUT/reset_check.vvp -s reset_check \
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $DESIGN scripts/reset_check.sv > $OUT/compile.log 2>&1 || { cat $OUT/compile.log; exit 1; }

vvp -n $OUT/reset_check.vvp | tee $OUT/run.log
grep -q "^RESET CHECK PASS" $OUT/run.log
