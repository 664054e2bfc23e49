#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh: gate-level scan shift through every chain
# ============================================================================
#
# Usage: scripts/scan_shift.sh LEVEL CHAINS_JSON NETLIST...

set -euo pipefail

level=$1
chains=$2
shift 2
netlists=("$@")
work=build/checks/scan/$level/$(basename "${netlists[-1]}" .v)
models=build/checks/models

for file in "$chains" "${netlists[@]}" tb/scan_shift_tb.sv; do
  if [[ ! -s $file ]]; then
    echo "SCAN FAIL $file is missing or empty"
    exit 1
  fi
done
for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || { echo "SCAN FAIL $tool is not installed"; exit 1; }
done

mkdir -p "$work"
bash scripts/cell_models.sh "$models" || { echo "SCAN FAIL cell models"; exit 1; }

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

defines=()
if [[ $level == sched_top ]]; then
  defines=(-DSCAN_TOP)
fi

start=$SECONDS
iverilog -g2012 "${defines[@]}" -o "$work/sim" -s scan_shift_tb \
  "$models/asap7_cells.v" "$models"/macros/*.v "${netlists[@]}" tb/scan_shift_tb.sv \
  > "$work/build.log" 2>&1 || {
    tail -20 "$work/build.log"
    echo "SCAN FAIL the netlist did not build"
    exit 1
  }

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

mapfile -t arguments < <(python3 - "$chains" "$level" <<'PYTHON'
import json
import sys

description = json.load(open(sys.argv[1]))[sys.argv[2]]
for number, chain in enumerate(description["chains"]):
    print(f"+length{number}={chain['length']}")
    print(f"+inverted{number}={int(chain['inverted'])}")
PYTHON
)
if [[ ${#arguments[@]} -ne 16 ]]; then
  echo "SCAN FAIL $chains does not describe eight chains of $level"
  exit 1
fi

vvp -n "$work/sim" "${arguments[@]}" > "$work/run.log" 2>&1 || true
grep '^chain ' "$work/run.log" || true
echo "$level: ${netlists[*]} against $chains, $((SECONDS - start)) s"
if [[ $(grep -c '^SCAN PASS$' "$work/run.log") -ne 1 ]] || grep -q 'SCAN FAIL' "$work/run.log"; then
  grep -m 1 'SCAN FAIL' "$work/run.log" || echo "SCAN FAIL the run ended without a result"
  exit 1
fi
echo "SCAN PASS"
