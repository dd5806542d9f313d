#!/usr/bin/env bash
# Strict antenna check of a GDS, the macros' own metal and gates included.
#
# The deck is written at run time into OUT from the kit's antenna deck: a diode, or a driver's
# diffusion, counts for a layer only where metal of that layer or below joins it to the gate, and
# the ratio without a diode applies everywhere. scripts/antenna_strict.py judges its report.
#
# Usage: scripts/antenna_strict.sh GDS TOPCELL OUT [THREADS]
set -euo pipefail
gds=$1 top=$2 out=$3 threads=${4:-4}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$gds" ] || { echo "FAIL strict antenna: no layout $gds"; exit 1; }
[ -f "$deck_dir/antenna.drc" ] || { echo "FAIL strict antenna: no kit deck in $deck_dir"; exit 1; }
mkdir -p "$out"
out=$(realpath "$out")
rm -f "$out/antenna.lyrdb" "$out/summary.txt"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
# Each of the four edits must have taken
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var})" "script_dir = '$deck_dir'"; do
    grep -qF "$pattern" "$out/strict.drc" || { echo "FAIL strict antenna: the deck edit '$pattern' did not apply"; exit 1; }
done
klayout -b -r "$out/strict.drc" -rd input="$(realpath "$gds")" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
    -rd threads="$threads" > "$out/klayout.log" 2>&1 || { echo "FAIL strict antenna: klayout stopped, see $out/klayout.log"; exit 1; }
grep -q "Executing rule Ant.i" "$out/klayout.log" || { echo "FAIL strict antenna: the deck did not finish"; exit 1; }
python3 "$(dirname "$0")/antenna_strict.py" "$out/antenna.lyrdb" "$top" "$out/summary.txt"
