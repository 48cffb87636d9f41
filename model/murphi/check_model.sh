#!/bin/sh
# Model check run
#
# Usage: check_model.sh MODEL.m OUTPUT_PREFIX [NAME=VALUE ...]
# Each NAME=VALUE replaces the value of one constant of the model. Exits 0
# only when the verifier explores every state and finds no error.

set -u

model=$1
prefix=$2
shift 2
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}

mkdir -p "$(dirname "$prefix")"
cp "$model" "$prefix.m"

# Set the constants for this run
for setting in "$@"; do
  name=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $name: [0-9]*;" "$prefix.m" || { echo "model: $model has no constant $name" >&2; exit 1; }
  sed -i "s/^  $name: [0-9]*;/  $name: $value;/" "$prefix.m"
  echo "model: $name = $value"
done

echo "model: generating $prefix.c from $model"
rumur --quiet --threads "$threads" --deadlock-detection stuck --pack-state off \
  --output "$prefix.c" "$prefix.m" || { echo "model: rumur failed on $model" >&2; exit 1; }

echo "model: compiling $prefix"
cc -std=c11 -O2 -mcx16 -o "$prefix" "$prefix.c" -lpthread \
  || { echo "model: compiling $prefix.c failed" >&2; exit 1; }

echo "model: checking $model on $threads threads, limit ${limit}s"
start=$(date +%s)
timeout "$limit" "$prefix" > "$prefix.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))

# Report the verifier's own summary lines
summary=$(sed -n '/^State Space Explored:/,$p' "$prefix.log" | grep "states,")
echo "model: $(basename "$prefix"):${summary} (${elapsed}s wall)"

if [ "$status" -eq 124 ]; then
  echo "model: $model ran past ${limit}s" >&2
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q "No error found" "$prefix.log"; then
  echo "model: $model failed, see $prefix.log" >&2
  sed -n '/error trace for the error/,/^$/p' "$prefix.log" | head -4 >&2
  exit 1
fi
echo "model: $model passed"
