#!/bin/sh
# check.sh MODEL BUILD_DIR NAME [CONSTANT=VALUE...] [--bound STEPS] [--expect MESSAGE]
#
# Without --expect the checker must finish with no error. With it, the run is
# a fault run: the constants are changed in a copy of the model and the
# checker must stop on MESSAGE.
set -eu

model=$1
build=$2
name=$3
shift 3

threads=${MODEL_THREADS:-4}
limit=${MODEL_SECONDS:-300}
source=$(dirname "$0")/$model.m
constants=
bound=0
expected=
while [ $# -gt 0 ]; do
  case $1 in
    --bound) bound=$2; shift 2 ;;
    --expect) expected=$2; shift 2 ;;
    *=*) constants="$constants $1"; shift ;;
    *) echo "$name: unknown argument $1"; exit 1 ;;
  esac
done

mkdir -p "$build"
cp "$source" "$build/$name.m"
for pair in $constants; do
  key=${pair%%=*}
  value=${pair#*=}
  grep -q "^  $key: " "$build/$name.m" || { echo "$name: FAIL, no constant $key in $model.m"; exit 1; }
  sed -i "s/^  $key: [A-Za-z0-9]*;/  $key: $value;/" "$build/$name.m"
done

# generate and compile
rumur --quiet --threads "$threads" --deadlock-detection stuck --bound "$bound" \
  --output "$build/$name.c" "$build/$name.m"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# check
start=$(date +%s)
status=0
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

if [ $status -eq 124 ]; then
  echo "$name: FAIL, no verdict within $limit s"
  exit 1
fi
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)
if [ -z "$states" ]; then
  echo "$name: FAIL, no state count in $build/$name.log (exit $status)"
  exit 1
fi

if [ -z "$expected" ]; then
  if [ $status -ne 0 ] || ! grep -q "No error found" "$build/$name.log"; then
    echo "$name: FAIL after $states states, see $build/$name.log"
    grep -A2 "error trace for" "$build/$name.log" | tail -n 1
    exit 1
  fi
  echo "$name: pass, $states states, $seconds s"
else
  if [ $status -eq 0 ] || ! grep -q "$expected" "$build/$name.log"; then
    echo "$name: FAIL, expected \"$expected\", see $build/$name.log"
    exit 1
  fi
  echo "$name: found \"$expected\" as expected, $states states, $seconds s"
fi
