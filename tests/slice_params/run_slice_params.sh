#!/usr/bin/env bash
# ============================================================================
# run_slice_params.sh: slice counter layout at G = 12, 16 and 24
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=build/tb/slice_params
group_counts=(12 16 24)

mkdir -p "$build/models"

# ----------------------------------------------------------------------------
# Macro and cell models
# ----------------------------------------------------------------------------

bash tb/simulation_models.sh "$build/models" || { echo "SLICE FAIL simulation models"; exit 1; }

# ----------------------------------------------------------------------------
# One build and run per group count
# ----------------------------------------------------------------------------

failed=0
for groups in "${group_counts[@]}"; do
  work="$build/g$groups"
  mkdir -p "$work"

  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
         --top-module slice_params_tb -GGROUPS_PER_SLICE="$groups" \
         -Mdir "$work/obj" -o slice_params_tb \
         "$build"/models/*.v macros/fakeregfile_128x64.v rtl/*.sv \
         tests/slice_params/slice_params_tb.sv > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log" >&2
    echo "SLICE FAIL G=$groups did not build"
    failed=1
    continue
  fi

  if timeout 120 "$work/obj/slice_params_tb" > "$work/run.log" 2>&1 \
     && grep -q "^SLICE PASS G=$groups" "$work/run.log" && ! grep -q 'SLICE FAIL' "$work/run.log"; then
    grep '^SLICE PASS' "$work/run.log"
  else
    grep -m 1 'SLICE FAIL\|%Error' "$work/run.log" || echo "SLICE FAIL G=$groups did not finish"
    failed=1
  fi
done

exit $failed
