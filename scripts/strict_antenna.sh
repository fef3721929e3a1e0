#!/usr/bin/env bash
# icic: the kit's antenna rules read strictly, on one GDS
#
# The kit's antenna deck counts any source or drain diffusion on a net as a
# diode for the whole net, whatever layer joins it. This reading counts a
# diffusion only in the nets of the layers that join it, and drops the
# relaxed ratio for nets with a diode, so that a gate joined to its driver
# only on a higher metal is measured as it stands while the lower metal is
# etched. The deck is a run-time copy of the kit's, edited in three places
# and written to the output folder; nothing of the kit is kept in the
# project.
#
# Usage: scripts/strict_antenna.sh GDS OUTPUT_FOLDER
set -euo pipefail
gds=$(realpath -m "$1")
out=$(realpath -m "$2")
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$out"
rm -f "$out/antenna.lyrdb" "$out/report.txt"
if [ ! -f "$gds" ]; then echo "antenna_strict: no GDS $gds"; echo "antenna_strict: FAIL"; exit 1; fi

sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"

# Each edit must have taken, or the run would measure the kit's reading
edits_ok=1
grep -qF "put('has_diode', 0)" "$out/strict.drc" || edits_ok=0
grep -qF '{ "d" => diode, var => eval(layer.to_s) }' "$out/strict.drc" || edits_ok=0
grep -qF "area(d) > 0.16 ? 0 : area(#{var}) / area" "$out/strict.drc" || edits_ok=0
grep -qF "script_dir = '$decks'" "$out/strict.drc" || edits_ok=0
if [ $edits_ok = 0 ]; then
  echo "antenna_strict: the kit's antenna deck no longer takes the edits"
  echo "antenna_strict: FAIL"
  exit 1
fi

start=$(date +%s)
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell=icic -rd report="$out/antenna.lyrdb" \
  -rd threads=4 -rd log="$out/deck.log" > "$out/klayout.log" 2>&1 || {
  echo "antenna_strict: KLayout stopped with status $? (see $out/klayout.log)"; echo "antenna_strict: FAIL"; exit 1; }
echo "antenna_strict: $gds read in $(( $(date +%s) - start )) s"
python3 scripts/antenna_report.py "$out/antenna.lyrdb" | tee "$out/report.txt"
