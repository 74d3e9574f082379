#!/bin/bash
# usage: check.sh NAME MODEL EXPECT [CONSTANT=VALUE ...], where EXPECT is "pass" or text that the failing run must print
set -euo pipefail

name=$1
model=$2
expect=$3
shift 3
build=${MURPHI_BUILD:-build/murphi}
if ! command -v rumur > /dev/null; then
  echo "$name: rumur not found (Debian package rumur)"
  exit 1
fi
threads=${MURPHI_THREADS:-4}
mkdir -p "$build"

# configuration
cp "model/murphi/$model.m" "$build/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant : " "$build/$name.m"; then
    echo "$name: $model.m has no constant $constant"
    exit 1
  fi
  sed -i "s/^  $constant : .*;/  $constant : $value;/" "$build/$name.m"
done

# one thread searches strictly breadth first, so an error comes with its shortest trace
if [ "$expect" != pass ]; then
  threads=1
fi

# verifier
rumur --quiet --threads "$threads" --output "$build/$name.c" "$build/$name.m"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

start=$(date +%s)
status=0
"$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
explored=$(grep -E '^\s+[0-9]+ states,' "$build/$name.log" | sed -E 's/^\s+([0-9]+) states, ([0-9]+) rules.*/\1 states, \2 rules/')

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    echo "$name: no error, $explored, $seconds s"
    exit 0
  fi
  echo "$name: FAILED, see $build/$name.log"
  exit 1
fi

if [ "$status" -eq 1 ] && grep -qF "$expect" "$build/$name.log"; then
  echo "$name: found as expected ($expect), $explored, $seconds s"
  exit 0
fi
echo "$name: FAILED, expected \"$expect\", see $build/$name.log"
exit 1
