#!/bin/sh
# Check one Murphi model with rumur: check.sh MODEL [NAME=VALUE ...]
set -eu

model=$1
shift
here=$(cd "$(dirname "$0")" && pwd)
out=${OUT:-$here/../build/model}
threads=${THREADS:-4}
time_limit=${TIME_LIMIT:-300}
source=$here/$model.m
tag=$model
mkdir -p "$out"

# Constant overrides
for setting in "$@"; do
  name=${setting%%=*}
  tag=${tag}_${name}_${setting#*=}
done
work=$out/$tag.m
cp "$source" "$work"
for setting in "$@"; do
  name=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $name: [0-9]*;" "$work" || { echo "$model: no constant $name" >&2; exit 1; }
  sed -i "s/^  $name: [0-9]*;/  $name: $value;/" "$work"
done

# The messages model has no cycle that stalls, so a state without a rule to fire is the deadlock.
case $model in
  messages) deadlock=stuck ;;
  *) deadlock=stuttering ;;
esac

rumur --quiet --threads "$threads" --pack-state off --deadlock-detection "$deadlock" --output "$out/$tag.c" "$work"
cc -O2 -mcx16 -o "$out/$tag" "$out/$tag.c" -lpthread

status=0
timeout "$time_limit" "$out/$tag" > "$out/$tag.log" 2>&1 || status=$?
tail -n 4 "$out/$tag.log"
if [ "$status" -eq 124 ]; then
  echo "$tag: unfinished after $time_limit s" >&2
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q "No error found" "$out/$tag.log"; then
  grep -m 1 -A 2 "error trace for" "$out/$tag.log" >&2 || grep "not hit" "$out/$tag.log" >&2 || true
  echo "$tag: FAIL, trace in $out/$tag.log" >&2
  exit 1
fi
echo "$tag: PASS"
