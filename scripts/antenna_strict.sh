#!/bin/bash
# ==============================================================================
# antenna_strict.sh      The kit's antenna deck without its driver credit
# ==============================================================================
#
# scripts/antenna_strict.sh GDS [OUT]: runs a run-time copy of the kit's
# antenna.drc on GDS (top cell cdfe) in which no net is credited with a
# protection diode for its driver's diffusion, and only a net that reaches a
# diode of more than 0.16 um2 is exempt. The kit's deck, which the sign-off's
# drc check runs, counts a driver that only a higher metal joins as protecting
# the lower metals' etch; this copy does not. The report goes to
# OUT/antenna_strict.lyrdb (OUT defaults to build/antenna-strict), and each
# flagged gate is printed with its largest cumulative ratio. It fails if any
# gate is flagged, and if the deck, the GDS or KLayout is missing, KLayout
# fails or the report cannot be read. This is a probe beside the sign-off, not
# part of it; it takes about 20 minutes on one thread.
set -uo pipefail
cd "$(dirname "$0")/.."

GDS=${1:-}
OUT=${2:-build/antenna-strict}
DECKS=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

fail() {
  echo "$1"
  echo "ANTENNA STRICT FAIL"
  exit 1
}

[ -n "$GDS" ] || fail "Usage: scripts/antenna_strict.sh GDS [OUT]"
[ -f "$GDS" ] || fail "No GDS $GDS"
[ -f "$DECKS/antenna.drc" ] || fail "No antenna deck in $DECKS"
command -v klayout > /dev/null || fail "No klayout"
mkdir -p "$OUT"
rm -f "$OUT/strict.drc" "$OUT/antenna_strict.lyrdb"

# The run-time copy: has_diode is never set, a net's ratio counts only when it
# reaches no diode over 0.16 um2, and the deck's own folder is named, since
# the copy lies elsewhere. Each edit must take, or the copy is the kit's deck.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$DECKS'|" "$DECKS/antenna.drc" > "$OUT/strict.drc"
grep -q "put('has_diode', 0)" "$OUT/strict.drc" || fail "The deck's diode flag was not found to edit"
grep -q '"d" => diode, var =>' "$OUT/strict.drc" || fail "The deck's ratio inputs were not found to edit"
grep -q "area(d) > 0.16 ? 0 : area" "$OUT/strict.drc" || fail "The deck's ratio was not found to edit"
grep -q "^script_dir = '$DECKS'" "$OUT/strict.drc" || fail "The deck's folder was not found to edit"

klayout -b -r "$OUT/strict.drc" -rd input="$GDS" -rd topcell=cdfe \
  -rd report="$OUT/antenna_strict.lyrdb" > "$OUT/antenna_strict.log" 2>&1 \
  || fail "KLayout failed, see $OUT/antenna_strict.log"

python3 - "$OUT/antenna_strict.lyrdb" <<'EOF'
import sys
import xml.etree.ElementTree as ET

try:
    root = ET.parse(sys.argv[1]).getroot()
except (OSError, ET.ParseError) as error:
    print(f"Report {sys.argv[1]} not read: {error}")
    print("ANTENNA STRICT FAIL")
    sys.exit(1)
if root.find("categories") is None or not list(root.iter("category")):
    print(f"Report {sys.argv[1]} holds no rule categories")
    print("ANTENNA STRICT FAIL")
    sys.exit(1)

gates = {}
for item in root.iter("item"):
    rule = item.find("category").text.strip("'")
    values = [value.text or "" for value in item.iter("value")]
    shape = next((v for v in values if v.startswith("polygon:") or v.startswith("box:")), None)
    ratios = [float(v.split("float:")[1]) for v in values if "sum_" in v and "float:" in v]
    if shape is None:
        print(f"An item of {rule} has no shape")
        print("ANTENNA STRICT FAIL")
        sys.exit(1)
    worst, rules = gates.get(shape, (0.0, set()))
    gates[shape] = (max([worst] + ratios), rules | {rule})

for shape, (worst, rules) in sorted(gates.items()):
    print(f"gate {shape.split(':', 1)[1].strip()}  ratio {worst:.1f}  {len(rules)} rules: {', '.join(sorted(rules))}")
print(f"{len(gates)} gates flagged")
print("ANTENNA STRICT " + ("PASS" if not gates else "FAIL"))
sys.exit(0 if not gates else 1)
EOF
