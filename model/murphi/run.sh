#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MURPHI_BUILD:-$here/../../build/murphi}
threads=4
budget=300

# TOOLS

if ! command -v rumur > /dev/null; then
  if [ "$(id -u)" = 0 ]; then
    apt-get install -y rumur > /dev/null || exit 1
  else
    echo "rumur is not installed (apt-get install -y rumur)" >&2
    exit 1
  fi
fi
mkdir -p "$build" || exit 1

# CONFIGURATIONS
# Each line is model, name and the sed script that sets its sizes. A cover
# that cannot be reached at a size is deleted with it.

configs=(
  "messages|one_slot_two_tiles|"
  "messages|two_slots_one_pixel|s/^  SLOTS: 1; /  SLOTS: 2; /;s/^  PIXELS: 2;/  PIXELS: 1;/;/cover \"slot taken over by another tile\"/,+1d"
  "slice_pipeline|two_banks|"
  "slice_pipeline|one_bank|s/^  BANKS: 2; /  BANKS: 1; /;s/^  SLICE_SHARE: 2; /  SLICE_SHARE: 1; /;/cover \"two grants in one cycle\"/d"
  "slice_pipeline|one_word_two_pixels|s/^  WORDS: 2; /  WORDS: 1; /;s/^  BANKS: 2; /  BANKS: 1; /;s/^  PIXELS: 1;/  PIXELS: 2;/;/cover \"two grants in one cycle\"/d;/cover \"raster quad dropped behind a stall\"/d"
  "order|two_slices|"
)

# RUNS
# The time budget is per model, shared by its configurations.

passed=0
failed=0
declare -A spent
for config in "${configs[@]}"; do
  IFS='|' read -r model name script <<< "$config"
  base=$build/${model}_$name
  used=${spent[$model]:-0}
  left=$((budget - used))

  sed -e "$script" "$here/$model.m" > "$base.m"
  if ! rumur --threads $threads --deadlock-detection stuttering --colour off \
         "$base.m" -o "$base.c" > "$base.rumur.log" 2>&1 \
     || ! cc -O2 -mcx16 -pthread "$base.c" -o "$base" > "$base.cc.log" 2>&1; then
    echo "FAIL $model $name: build, see $base.rumur.log and $base.cc.log"
    failed=$((failed + 1))
    continue
  fi

  start=$(date +%s)
  if [ $left -gt 0 ]; then
    timeout $left "$base" > "$base.log" 2>&1
    status=$?
  else
    status=124
  fi
  seconds=$(( $(date +%s) - start ))
  spent[$model]=$((used + seconds))

  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$base.log" | tail -1)
  if [ $status -eq 124 ]; then
    echo "FAIL $model $name: over the ${budget} s budget of the model"
    failed=$((failed + 1))
  elif [ $status -ne 0 ] || ! grep -q "No error found" "$base.log"; then
    echo "FAIL $model $name: see $base.log"
    grep -E "Assertion failed|invariant|liveness|deadlock|not hit" "$base.log" | head -5
    failed=$((failed + 1))
  else
    echo "PASS $model $name: $states states in $seconds s"
    passed=$((passed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
