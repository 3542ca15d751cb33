#!/usr/bin/env bash
set -u -o pipefail

root=${1:-.}
work=${2:-build/checks/reset_gating}
cell_models=tests/models/icg_cells.v
time_limit=${RESET_GATING_TIMEOUT:-600}
outputs=(raster_ready retire0_ready retire1_ready retire2_ready retire3_ready
         grant0_valid grant1_valid grant2_valid grant3_valid)

fail() {
  echo "FAIL reset_gating: $*"
  exit 1
}

# INPUTS
for tool in yosys jq timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -f "$root/design.json" ] || fail "$root/design.json is missing"
[ -f "$cell_models" ] || fail "$cell_models is missing"

mapfile -t design_files < <(jq -r '.files[]' "$root/design.json") || fail "design.json has no file list"
[ "${#design_files[@]}" -gt 0 ] || fail "design.json lists no files"
sources=()
for file in "${design_files[@]}"; do
  [ -f "$root/$file" ] || fail "$root/$file is missing"
  sources+=("$root/$file")
done
macro_models=("$root"/rtl/macros/*.sv)
[ -f "${macro_models[0]}" ] || fail "no SRAM models in $root/rtl/macros"

# PROOF
# The check is combinational, so every register is a free input, the
# synchronizer's two among them, and rst_n = 0 alone must force each output
# low, whatever the synchronizer's path, which static timing does not trace.
mkdir -p "$work"
proves=()
for port in "${outputs[@]}"; do
  proves+=(-prove "$port" 0)
done
cat > "$work/reset_gating.ys" <<SCRIPT
read_slang --top rop_top ${sources[*]} ${macro_models[*]} $cell_models
hierarchy -top rop_top
proc
opt_clean
sat -ignore_unknown_cells -set rst_n 0 ${proves[*]} -show-inputs -verify rop_top
SCRIPT
if ! TMPDIR=/tmp timeout "$time_limit" yosys -q -l "$work/yosys.log" "$work/reset_gating.ys" > /dev/null 2>&1; then
  if grep -q "SAT proof finished - model found" "$work/yosys.log"; then
    grep -A40 "model found" "$work/yosys.log" | grep -E "\\\\(rst_n|${outputs[0]}|retire|grant)" | head -20
    fail "an output can be high while rst_n is low (see $work/yosys.log)"
  fi
  tail -20 "$work/yosys.log"
  fail "yosys did not finish the proof (see $work/yosys.log)"
fi
grep -q "SAT proof finished - no model found: SUCCESS" "$work/yosys.log" \
  || fail "the proof's result is not in $work/yosys.log"
echo "PASS reset_gating: ${#outputs[@]} outputs are low whenever rst_n is low"
