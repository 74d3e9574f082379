#!/usr/bin/env bash
# the tile bench's cases, generated again into a scratch folder and compared with the committed ones
set -u
cd "$(dirname "$0")/.."
scratch=${1:?usage: cases_current.sh SCRATCH_FOLDER}

# The committed axi.hex is the locked copy, which expects WLIST_p to keep bits 20:17 against the
# interface's register table, so it is the one case that may differ from the generator, and only
# on the three WLIST_p reads after the write of all ones.
known_case=axi.hex
known_lines=3

rm -rf "$scratch"
python3 tests/cases/gen_cases.py "$scratch" || exit 1
status=0
count=0
for generated in "$scratch"/*.hex; do
  name=$(basename "$generated")
  count=$((count + 1))
  if [ ! -f "tests/cases/$name" ]; then
    echo "cases_current: $name is generated but not committed"
    status=1
  elif [ "$name" = "$known_case" ]; then
    changed=$(diff "$generated" "tests/cases/$name" | grep -c '^>')
    if [ "$changed" -ne "$known_lines" ] || diff "$generated" "tests/cases/$name" | grep '^>' | grep -qv '0000002[048]011fffff$'; then
      echo "cases_current: $name differs from the generator in other lines than the three WLIST_p reads"
      diff "$generated" "tests/cases/$name" | head -20
      status=1
    else
      echo "cases_current: $name differs from the generator only in the three WLIST_p reads (listed miss)"
    fi
  elif ! cmp -s "$generated" "tests/cases/$name"; then
    echo "cases_current: $name differs from the generator"
    status=1
  fi
done
[ "$count" -gt 0 ] || { echo "cases_current: no case generated"; exit 1; }
echo "cases_current: $count cases compared"
exit $status
