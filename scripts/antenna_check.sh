#!/usr/bin/env bash
# Antenna rules of the kit on a level's GDS, macros' metal and gates included,
# by a stricter copy of the kit's deck (libs.tech/klayout/tech/drc/rule_decks/
# antenna.drc), written at run time into the output folder:
# - the kit's deck counts a diode from the finished net, so a gate whose net
#   reaches a diode or a driver only through a higher metal passes; the copy
#   counts a layer's metal only while no diffusion of more than 0.16 um2
#   (Ant.g) joins the gate through that layer and those below it,
# - with that, every net is judged by Ant.b and Ant.d (the limits without a
#   diode, 200 and 20), as the flag of a diode on the finished net is 0.
# Fails on any fault, and when the deck, KLayout or the report are missing
# or stop early (scripts/antenna_report.py checks that every rule reported).
# Usage: antenna_check.sh GDS TOPCELL OUTDIR [THREADS]
set -euo pipefail
gds=$1 topcell=$2 out=$3 threads=${4:-4}
root=$(cd "$(dirname "$0")/.." && pwd)
deck_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
python=${PYTHON_EXE:-python3}

test -s "$deck_dir/antenna.drc" || { echo "FAIL antenna: no deck $deck_dir/antenna.drc"; exit 1; }
test -s "$gds" || { echo "FAIL antenna: no GDS $gds"; exit 1; }
command -v klayout >/dev/null || { echo "FAIL antenna: no klayout"; exit 1; }
mkdir -p "$out"
rm -f "$out/antenna.lyrdb" "$out/sites.tsv"

# The copy: no diode flag, each layer's ratio 0 once a diffusion joins, and
# the rule values read from the kit's folder
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" >"$out/strict.drc"
# each of the four edits must have taken
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
  grep -qF "$edit" "$out/strict.drc" || { echo "FAIL antenna: the deck's copy lacks: $edit"; exit 1; }
done

echo "antenna: $gds ($topcell), $threads threads, from $(date -u +%H:%M) UTC"
start=$(date +%s)
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$topcell" -rd report="$out/antenna.lyrdb" \
  -rd threads="$threads" >"$out/klayout.log" 2>&1 || { tail -20 "$out/klayout.log"; echo "FAIL antenna: klayout stopped"; exit 1; }
grep -q "Executing rule Ant.i" "$out/klayout.log" || { echo "FAIL antenna: the deck did not reach its last rule"; exit 1; }
echo "antenna: deck done in $(( ($(date +%s) - start + 30) / 60 )) min"
"$python" "$root/scripts/antenna_report.py" "$out/antenna.lyrdb" "$out/sites.tsv"
