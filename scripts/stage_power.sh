#!/bin/bash
# ==============================================================================
# stage_power.sh      Window power of a placed or clock-tree database
# ==============================================================================
#
# scripts/stage_power.sh DATABASE [OUT]: the coef run's power window by default
set -euo pipefail
cd "$(dirname "$0")/.."

fail() { echo "STAGE POWER FAIL: $*"; exit 1; }

[ $# -ge 1 ] || fail "usage: scripts/stage_power.sh DATABASE [OUT]"
DATABASE=$1
[ -r "$DATABASE" ] || fail "cannot read $DATABASE"
OUT=$(realpath -m "${2:-build/stage_power/$(basename "$DATABASE" .odb)}")

# Bench run, the FIGUREs that bound its window, and the design file that names
# the bench and the RTL package
TEST=${STAGE_TEST:-coef}
FROM=${STAGE_FROM:-coef_power_from_ns}
TO=${STAGE_TO:-coef_power_to_ns}
DESIGN=${STAGE_DESIGN:-design.json}
CORES=${STAGE_CORES:-4}
PERIOD=7.142

KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
CELL_LIB=$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_MACROS="RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist"

rm -rf "$OUT"
mkdir -p "$OUT"

# ------------------------------------------------------------------------------
# Libraries at the typical corner
# ------------------------------------------------------------------------------

# The SRAM clock-to-output arcs become combinational, so that the timer gives
# the output nets a slew without a clock.
LIBS=$CELL_LIB
for macro in $SRAM_MACROS; do
  sed -E 's/timing_type\s*:\s*"?(rising|falling)_edge"?/timing_type : combinational/' \
    $KIT/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib > "$OUT/$macro.lib"
  LIBS="$LIBS $OUT/$macro.lib"
done

# ------------------------------------------------------------------------------
# Netlist, cell models and the bench
# ------------------------------------------------------------------------------

STAGE_DB=$DATABASE STAGE_OUT=$OUT STAGE_STEP=netlist STAGE_LIBS="$LIBS" STAGE_SDC=${STAGE_SDC:-constraints/cdfe_func.sdc} \
  openroad -exit -no_splash scripts/stage_power.tcl > "$OUT/netlist.log" 2>&1 || { tail -5 "$OUT/netlist.log"; fail "no netlist"; }
grep -E '^set_(load|driving_cell) ' "$OUT/mode.sdc" > "$OUT/ports.sdc" || fail "the mode sets no port driver or load"

yosys -q -p "read_liberty -ignore_miss_func $CELL_LIB; write_verilog -noattr $OUT/cells.v" > "$OUT/cells.log" 2>&1 \
  || fail "no cell models, see $OUT/cells.log"

read -r PACKAGES BENCH BENCH_TOP < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
packages = [name for name in design["files"] if name.endswith("_pkg.sv")]
print(",".join(packages), ",".join(design["bench"]["files"]), design["bench"]["top"])' "$DESIGN")

SRAM_MODELS=""
for macro in $SRAM_MACROS; do SRAM_MODELS="$SRAM_MODELS $KIT/sg13g2_sram/verilog/$macro.v"; done
SRAM_MODELS="$SRAM_MODELS $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# Only the device's own nets are traced.
cat > "$OUT/trace.vlt" <<EOF
\`verilator_config
tracing_off -file "$OUT/cells.v"
tracing_off -file "$PWD/scripts/stage_power_cells.sv"
tracing_off -file "$KIT/sg13g2_sram/verilog/*"
EOF

verilator --binary --timing --trace-saif -O1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique --top-module $BENCH_TOP -j $CORES --Mdir "$OUT/obj" -o bench \
  "$OUT/trace.vlt" ${PACKAGES//,/ } "$OUT/cells.v" "$PWD/scripts/stage_power_cells.sv" $SRAM_MODELS \
  "$OUT/netlist.v" ${BENCH//,/ } scripts/stage_power_window.sv > "$OUT/build.log" 2>&1 \
  || { grep -m3 '%Error' "$OUT/build.log"; fail "the bench does not build on the netlist"; }

# ------------------------------------------------------------------------------
# Window from a whole run, then the trace of the window
# ------------------------------------------------------------------------------

"$OUT/obj/bench" +verilator+seed+1 +test=$TEST +period_ns=$PERIOD > "$OUT/run.log" 2>&1 || true
[ "$(grep -v '^-' "$OUT/run.log" | grep -v '^$' | tail -1)" = "BENCH PASS" ] || fail "the $TEST run fails on the netlist, see $OUT/run.log"
FROM_NS=$(awk -v name=$FROM '$1 == "FIGURE" && $2 == name { print $3 }' "$OUT/run.log")
TO_NS=$(awk -v name=$TO '$1 == "FIGURE" && $2 == name { print $3 }' "$OUT/run.log")
[ -n "$FROM_NS" ] && [ -n "$TO_NS" ] || fail "the $TEST run prints no FIGURE $FROM or $TO"

"$OUT/obj/bench" +verilator+seed+1 +test=$TEST +period_ns=$PERIOD \
  +window_from_ns=$FROM_NS +window_to_ns=$TO_NS +window_saif=$OUT/window.saif > "$OUT/window.log" 2>&1 || true
grep -q '^WINDOW END' "$OUT/window.log" || fail "the traced run ended before the window did, see $OUT/window.log"

# ------------------------------------------------------------------------------
# Power with placement parasitics
# ------------------------------------------------------------------------------

STAGE_DB=$DATABASE STAGE_OUT=$OUT STAGE_STEP=power STAGE_LIBS="$LIBS" STAGE_SAIF=$OUT/window.saif \
  STAGE_FROM_NS=$FROM_NS STAGE_TO_NS=$TO_NS \
  openroad -exit -no_splash scripts/stage_power.tcl > "$OUT/power.log" 2>&1 || { tail -5 "$OUT/power.log"; fail "no power"; }

echo "Database $DATABASE, run test=$TEST, window $FROM_NS to $TO_NS ns"
grep -E '^Pins with simulated activity|^Window power' "$OUT/power.log"
