#!/bin/bash
# strict_deck.sh KIT_DECK_DIR OUT.drc: writes the strict copy of the kit's
# antenna deck (check_antenna.py says what it changes) at run time; the kit's
# file itself is neither copied into the project nor changed. Each of the three
# edits must take, or the script fails, since an unchanged deck would judge
# the kit's rules under this check's name.
set -euo pipefail
deck_dir=$1
out=$2
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$out.tmp"
grep -q "put('has_diode', 0)" "$out.tmp" || { echo "strict deck: the diode flag edit did not take in $deck_dir/antenna.drc"; exit 1; }
grep -q '"d" => diode, var =>' "$out.tmp" || { echo "strict deck: the diode layer edit did not take"; exit 1; }
grep -q 'area(d) > 0.16 ? 0 : area(#{var})' "$out.tmp" || { echo "strict deck: the ratio edit did not take"; exit 1; }
grep -q "^script_dir = '$deck_dir'" "$out.tmp" || { echo "strict deck: the rule folder edit did not take"; exit 1; }
mv "$out.tmp" "$out"
echo "strict deck: $out from $deck_dir/antenna.drc"
