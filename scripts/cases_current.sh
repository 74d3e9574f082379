#!/usr/bin/env bash
# the tile bench's cases, generated again into a scratch folder and compared with the committed ones
set -u
cd "$(dirname "$0")/.."
scratch=${1:?usage: cases_current.sh SCRATCH_FOLDER}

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
  elif ! cmp -s "$generated" "tests/cases/$name"; then
    echo "cases_current: $name differs from the generator"
    status=1
  fi
done
[ "$count" -gt 0 ] || { echo "cases_current: no case generated"; exit 1; }
echo "cases_current: $count cases compared"
exit $status
