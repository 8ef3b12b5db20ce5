#!/usr/bin/env bash
# Antenna ratios of a GDS under the kit's antenna deck with the diode counted layer by layer.
#
#   scripts/antenna_strict.sh <gds> <top cell> <folder> <threads>
#
# The kit's deck takes a gate as protected when any diffusion joins its net through any metal, so a driver that only a
# higher metal joins still guards the lower layers' ratios. The copy made here at run time, in the given folder,
# counts a layer's area only where no diffusion joins the gate through that layer and those below it, and checks
# every gate against the limit without a diode (Ant.b, Ant.d). The kit's files are read where they lie.
set -euo pipefail
gds=$1 top=$2 out=$3 threads=$4
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
test -f "$deck_dir/antenna.drc" || { echo "antenna_strict: no kit deck at $deck_dir/antenna.drc" >&2; exit 1; }
test -f "$gds" || { echo "antenna_strict: missing $gds" >&2; exit 1; }
mkdir -p "$out"
# KLayout takes a relative report path from the layout's folder, so both are made absolute
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
# each edit must have taken, or the copy is the kit's deck under another name
for pattern in '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'" "put('has_diode', 0)"; do
  grep -qF "$pattern" "$out/strict.drc" || { echo "antenna_strict: the deck copy lacks: $pattern" >&2; exit 1; }
done
rm -f "$out/antenna.lyrdb"
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  -rd threads="$threads" -rd log="$out/antenna_drc.log" > "$out/antenna_klayout.log" 2>&1
test -f "$out/antenna.lyrdb" || { echo "antenna_strict: klayout wrote no report" >&2; exit 1; }
