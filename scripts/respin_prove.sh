#!/bin/bash
# ==============================================================================
# respin_prove.sh      Cones of the A1 change simulated exhaustively
# ==============================================================================
#
# scripts/respin_prove.sh A0_DATABASE A1_DATABASE
set -uo pipefail
cd "$(dirname "$0")/.."

KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
OUT=${RESPIN_PROOF_BUILD:-build/respin/proof}

fail() {
  echo "$1"
  echo "RESPIN PROOF FAIL"
  exit 1
}

[ $# -eq 2 ] || fail "Usage: scripts/respin_prove.sh A0_DATABASE A1_DATABASE"
mkdir -p $OUT
rm -f $OUT/*_cone.v $OUT/respin_cone_map.svh $OUT/respin_prove.vvp

# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------

RESPIN_A0_DB="$1" RESPIN_A1_DB="$2" RESPIN_PROOF_OUT=$OUT \
  openroad -exit -no_splash scripts/respin_prove.tcl > $OUT/cones.log 2>&1
EXTRACTED=$?
grep -E "cone|RESPIN PROOF FAIL|^Error" $OUT/cones.log
[ $EXTRACTED -eq 0 ] || fail "Cone extraction failed, see $OUT/cones.log"

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

iverilog -g2012 -DFUNCTIONAL -o $OUT/respin_prove.vvp -s respin_prove -I $OUT \
  $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $OUT/clamp_cone.v $OUT/flag_cone.v $OUT/read_a0_cone.v $OUT/read_a1_cone.v \
  scripts/respin_prove.sv > $OUT/compile.log 2>&1 \
  || { grep -v "sorry: ifnone" $OUT/compile.log; fail "Icarus could not compile the cones"; }

vvp -n $OUT/respin_prove.vvp > $OUT/run.log 2>&1 || { tail -20 $OUT/run.log; fail "Icarus stopped"; }
grep -E "^(MISS|Clamp|Checks)" $OUT/run.log
grep -q "^RESPIN PROOF PASS$" $OUT/run.log || fail "The cones differ from the A1 function"
echo "RESPIN PROOF PASS"
