#!/usr/bin/env bash
# The kit's antenna rules (IHP SG13G2 antenna deck, rules 7.1 Ant.a to
# Ant.i) on a GDS, in a stricter reading of the cumulative rules Ant.b and
# Ant.d: a layer's metal (or via) counts against a gate for as long as no
# diffusion, neither a diode nor a driver, joins the gate's piece of the net
# on that layer or below it. The kit's deck exempts a whole net from Ant.b
# once any diffusion of more than 0.16 um2 sits anywhere on it, so it passes
# a gate whose driver only a higher metal reaches. The deck is edited at run
# time from the kit's copy (three substitutions, each checked) into OUTDIR,
# run by KLayout on the whole GDS with the macros' own layout, and judged by
# scripts/antenna_report.py.
#
#   scripts/antenna_strict.sh GDS TOPCELL OUTDIR [THREADS]
set -euo pipefail

gds=$1
top=$2
out=$3
threads=${4:-4}
here=$(cd "$(dirname "$0")" && pwd)
decks=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

fail() { echo "antenna: $*"; echo "antenna: FAIL"; exit 1; }
[ -s "$decks/antenna.drc" ] || fail "no kit deck $decks/antenna.drc"
[ -s "$gds" ] || fail "no GDS $gds"
command -v klayout >/dev/null || fail "no klayout"
mkdir -p "$out"
rm -f "$out/antenna.lyrdb" "$out/summary.txt" "$out/points.txt" "$out/gates.txt"

sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" >"$out/strict.drc"
grep -q "put('has_diode', 0)" "$out/strict.drc" || fail "deck edit: the net-wide diode flag was not found"
grep -q '{ "d" => diode, var => ' "$out/strict.drc" || fail "deck edit: the per-layer diode was not found"
grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" "$out/strict.drc" || fail "deck edit: the per-layer ratio was not found"
grep -q "^script_dir = '$decks'" "$out/strict.drc" || fail "deck edit: the rule file folder was not found"

start=$SECONDS
klayout -b -r "$out/strict.drc" -rd input="$(realpath "$gds")" -rd topcell="$top" \
  -rd report="$out/antenna.lyrdb" -rd threads="$threads" >"$out/klayout.log" 2>&1 \
  || fail "klayout stopped, see $out/klayout.log"
grep -q "Executing rule Ant.i" "$out/klayout.log" || fail "the deck did not reach its last rule, see $out/klayout.log"
echo "antenna: deck ran in $((SECONDS - start)) s"
python3 "$here/antenna_report.py" "$out/antenna.lyrdb" --top "$top" --out "$out/summary.txt" --points "$out/points.txt"
