#!/bin/bash
# ==============================================================================
# scan_flush.sh      Icarus flush of every scan chain
# ==============================================================================
#
# scripts/scan_flush.sh [DATABASE [NETLIST]]: the chains traced in DATABASE
# (build/flow/placed.odb), simulated in its own netlist or in NETLIST
set -uo pipefail
cd "$(dirname "$0")/.."

DATABASE=${1:-build/flow/placed.odb}
NETLIST=${2:-}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
OUT=${SCAN_BUILD:-build/scan}
mkdir -p $OUT
rm -f $OUT/netlist.v $OUT/chains.txt $OUT/cells.v $OUT/scan_flush.vvp

fail() {
  echo "$1"
  echo "SCAN FLUSH FAIL"
  exit 1
}

# ------------------------------------------------------------------------------
# Netlist and chain lengths
# ------------------------------------------------------------------------------

[ -f "$DATABASE" ] || fail "No database $DATABASE"
SCAN_DB="$DATABASE" SCAN_OUT=$OUT openroad -exit -no_splash -threads 4 scripts/scan_flush.tcl \
  > $OUT/trace.log 2>&1
TRACED=$?
grep -E "^(Traced|Trace fault)" $OUT/trace.log
[ $TRACED -eq 0 ] || fail "Chain trace failed, see $OUT/trace.log"
[ $(wc -l < $OUT/chains.txt) -eq 9 ] || fail "Chain trace gave $(wc -l < $OUT/chains.txt) chains, not 9"

if [ -n "$NETLIST" ]; then
  [ -f "$NETLIST" ] || fail "No netlist $NETLIST"
else
  NETLIST=$OUT/netlist.v
fi

PLUSARGS=$(awk '{ printf "+length%d=%d +invert%d=%d ", $1, $2, $1, $3 }' $OUT/chains.txt)

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# With zero-delay models a flop behind more clock buffers than its neighbour
# in the chain takes the neighbour's new value and the bit is lost. A run-time
# copy of the kit's models gives each flop output 1 ns.
awk '/^module / { flop = ($2 ~ /^sg13g2_s?df/) }
     flop && /^[ \t]*buf \(Q/ { sub(/buf \(/, "buf #1 ("); changed++ }
     { print }
     END { if (changed == 0) exit 1 }' \
  $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v > $OUT/cells.v || fail "No flop output found in the cell models"
grep -q "buf #1 (Q, int_fwire_IQ)" <(sed -n '/^module sg13g2_sdfrbpq_1 /,/^endmodule/p' $OUT/cells.v) \
  || fail "sg13g2_sdfrbpq_1 output not delayed in the cell models"

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

iverilog -g2012 -DFUNCTIONAL -o $OUT/scan_flush.vvp -s scan_flush \
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $OUT/cells.v "$NETLIST" scripts/scan_flush.sv > $OUT/compile.log 2>&1 \
  || { cat $OUT/compile.log; fail "Icarus could not compile $NETLIST"; }

vvp -n $OUT/scan_flush.vvp $PLUSARGS > $OUT/run.log 2>&1 || { tail -20 $OUT/run.log; fail "Icarus stopped"; }
grep -E "^chain" $OUT/run.log
[ $(grep -c "^chain .*PASS$" $OUT/run.log) -eq 9 ] && grep -q "^SCAN FLUSH PASS$" $OUT/run.log \
  || { echo "SCAN FLUSH FAIL"; exit 1; }
echo "SCAN FLUSH PASS"
