#!/usr/bin/env bash
# ============================================================================
# run.sh: build the top-level testbench and run every run
# ============================================================================
#
# Usage: tb/run.sh [RUN ...]   (default: every run; RUN is the +test= name)

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=build/tb
period_ns=1.0
all_runs=(sustained backlog latency concentrated stream starve newround mixed
          core_reset apb_reset config registers)
runs=("$@")
if [[ ${#runs[@]} -eq 0 ]]; then
  runs=("${all_runs[@]}")
fi

mkdir -p "$build/models" "$build/logs"

# ----------------------------------------------------------------------------
# Macro and cell models
# ----------------------------------------------------------------------------

bash tb/simulation_models.sh "$build/models" || { echo "BENCH FAIL simulation models"; exit 1; }

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

design_json=designs/sched_top.json
if [[ -f $design_json ]]; then
  mapfile -t rtl_files < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print("\n".join(f for f in design["files"] if not f.startswith(("tb/", "macros/"))))' "$design_json")
else
  rtl_files=(rtl/*.sv)
fi

verilator --binary --timing -j "${THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style \
  --top-module sched_tb -Mdir "$build/obj" -o sched_tb \
  "$build"/models/*.v macros/fakeregfile_128x64.v "${rtl_files[@]}" tb/sched_tb.sv \
  > "$build/logs/build.log" 2>&1 || {
    tail -30 "$build/logs/build.log" >&2
    echo "BENCH FAIL the testbench did not build" >&2
    exit 1
  }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

failed=0
start=$SECONDS
for run in "${runs[@]}"; do
  log="$build/logs/$run.log"
  # Verilator's own report follows $finish on lines that start with "- ".
  if timeout 60 "$build/obj/sched_tb" "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1 \
     && [[ $(grep -v '^- ' "$log" | tail -n 1) == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL' "$log"; then
    printf '%-14s PASS  %s\n' "$run" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    printf '%-14s FAIL  %s\n' "$run" "$(grep -m 1 'BENCH FAIL' "$log" || tail -n 1 "$log")"
    failed=1
  fi
done
echo "runs took $((SECONDS - start)) s"
exit $failed
