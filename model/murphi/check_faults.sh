#!/bin/sh
# Deliberately broken models
#
# Usage: check_faults.sh MODEL_DIR CASE_DIR BUILD_DIR
# Each case is a patch to one model, named MODEL-FAULT.patch, and may begin
# with a line "settings: NAME=VALUE ..." for the model's constants. The
# patched model must stop on an error. A case that passes, does not apply
# or runs out of time fails the target.

set -u

models=$1
cases=$2
build=$3
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}
failures=0
total=0

mkdir -p "$build"
for patch in "$cases"/*.patch; do
  [ -e "$patch" ] || { echo "faults: no cases in $cases" >&2; exit 1; }
  total=$((total + 1))
  name=$(basename "$patch" .patch)
  model=${name%%-*}
  work="$build/$name"
  rm -rf "$work"
  mkdir -p "$work"
  cp "$models/$model.m" "$work/$model.m"

  # Apply the case to a copy of its model
  if ! patch --quiet --no-backup-if-mismatch -d "$work" -p1 < "$patch"; then
    echo "faults: $name: patch does not apply" >&2
    failures=$((failures + 1))
    continue
  fi

  # Set the constants named in the case
  settings=$(sed -n 's/^settings: //p' "$patch")
  for setting in $settings; do
    sed -i "s/^  ${setting%%=*}: [0-9]*;/  ${setting%%=*}: ${setting#*=};/" "$work/$model.m"
  done

  echo "faults: $name: checking ${settings:-at full size}"
  rumur --quiet --threads "$threads" --deadlock-detection stuck --pack-state off \
    --counterexample-trace off --output "$work/$model.c" "$work/$model.m" \
    && cc -std=c11 -O2 -mcx16 -o "$work/$model" "$work/$model.c" -lpthread
  if [ $? -ne 0 ]; then
    echo "faults: $name: does not build" >&2
    failures=$((failures + 1))
    continue
  fi
  timeout "$limit" "$work/$model" > "$work/$model.log" 2>&1
  status=$?

  # Expect the verifier to report an error, not a time-out or a crash
  if [ "$status" -eq 1 ] && grep -q "error(s) found" "$work/$model.log"; then
    reason=$(grep -A2 "error trace for the error" "$work/$model.log" | tail -1 | sed 's/^[[:space:]]*//')
    [ -n "$reason" ] || reason=$(grep -m1 -E "failed|deadlock|liveness" "$work/$model.log" | sed 's/^[[:space:]]*//')
    echo "faults: $name: caught ($reason)"
  else
    echo "faults: $name: not caught (exit $status)" >&2
    failures=$((failures + 1))
  fi
done

echo "faults: $((total - failures)) of $total cases caught"
[ "$failures" -eq 0 ]
