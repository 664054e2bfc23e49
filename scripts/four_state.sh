#!/usr/bin/env bash
# ============================================================================
# four_state.sh: Icarus run with every control output known
# ============================================================================
#
# Usage: scripts/four_state.sh NAME VERILOG...

set -euo pipefail

name=$1
shift
sources=("$@")
work=build/checks/four_state/$name
models=build/checks/models

for file in "${sources[@]}" tb/four_state_tb.sv; do
  if [[ ! -s $file ]]; then
    echo "FOUR-STATE FAIL $file is missing or empty"
    exit 1
  fi
done
for tool in iverilog vvp; do
  command -v "$tool" > /dev/null || { echo "FOUR-STATE FAIL $tool is not installed"; exit 1; }
done

mkdir -p "$work"
bash scripts/cell_models.sh "$models" || { echo "FOUR-STATE FAIL cell models"; exit 1; }

start=$SECONDS
iverilog -g2012 -o "$work/sim" -s four_state_tb \
  "$models/asap7_cells.v" "$models"/macros/*.v "${sources[@]}" tb/four_state_tb.sv \
  > "$work/build.log" 2>&1 || {
    tail -20 "$work/build.log"
    echo "FOUR-STATE FAIL the design did not build"
    exit 1
  }

# PLUSARGS reaches the testbench, e.g. +reset_cycles=20 for a short reset.
read -r -a plusargs <<< "${PLUSARGS:-}"
vvp -n "$work/sim" "${plusargs[@]}" > "$work/run.log" 2>&1 || true
grep -v '^warning' "$work/run.log" | grep -v 'finish called' | head -24
echo "$name: ${sources[*]}, $((SECONDS - start)) s"
if [[ $(grep -c '^FOUR-STATE PASS$' "$work/run.log") -ne 1 ]] || grep -q 'FOUR-STATE FAIL' "$work/run.log"; then
  grep -q 'FOUR-STATE FAIL' "$work/run.log" || echo "FOUR-STATE FAIL the run ended without a result"
  exit 1
fi
