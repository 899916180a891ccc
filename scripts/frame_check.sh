#!/bin/bash
# ==============================================================================
# frame_check.sh       Outline, pins and macros against a start database
# ==============================================================================
set -euo pipefail

START_DB=${1:?start database}
DB=${2:?database to check}
OUT=${FRAME_BUILD:-build/frame}
mkdir -p "$OUT"

for side in start check; do
  db=$START_DB
  [ "$side" = check ] && db=$DB
  test -s "$db" || { echo "FAIL  frame: $db not found"; exit 1; }
  FRAME_DB=$db FRAME_OUT=$OUT/$side.txt openroad -exit -no_splash scripts/frame_dump.tcl > "$OUT/$side.log" 2>&1 \
    || { tail -5 "$OUT/$side.log"; echo "FAIL  frame: dump of $db"; exit 1; }
done

# Pin order follows from equal shapes, so one diff holds the lot.
ports=$(grep -c '^port ' "$OUT/start.txt")
macros=$(grep -c '^macro ' "$OUT/start.txt")
if diff "$OUT/start.txt" "$OUT/check.txt" > "$OUT/frame.diff"; then
  echo "PASS  frame: die, core, $ports ports with their pin shapes and $macros macros equal to $START_DB"
else
  head -20 "$OUT/frame.diff"
  echo "FAIL  frame: $(grep -c '^[<>]' "$OUT/frame.diff") lines differ from $START_DB (full diff in $OUT/frame.diff)"
  exit 1
fi
