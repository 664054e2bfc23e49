#!/usr/bin/env bash
# ============================================================================
# run.sh: build the top-level testbench and run every run
# ============================================================================
#
# Usage: tb/run.sh [RUN ...]                     every run at G = 12, then the
#                                                scoreboard runs at G = 16 and 24
#        GROUPS_PER_SLICE=G tb/run.sh [RUN ...]  one build at G
# With RUN names (the +test= names) and no GROUPS_PER_SLICE, only G = 12 runs.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=build/tb
period_ns=1.0
all_runs=(sustained backlog latency concentrated stream starve newround mixed
          core_reset apb_reset config registers)

# The trace runs compare with case files written at G = 12.
group_runs=(core_reset apb_reset config registers)
other_group_counts=(16 24)

mkdir -p "$build/models"

# ----------------------------------------------------------------------------
# Macro and cell models
# ----------------------------------------------------------------------------

bash tb/simulation_models.sh "$build/models" || { echo "BENCH FAIL simulation models"; exit 1; }

design_json=designs/sched_top.json
if [[ -f $design_json ]]; then
  mapfile -t rtl_files < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print("\n".join(f for f in design["files"] if not f.startswith(("tb/", "macros/"))))' "$design_json")
else
  rtl_files=(rtl/*.sv)
fi

# ----------------------------------------------------------------------------
# Build and runs at one group count
# ----------------------------------------------------------------------------

# build_and_run(G, RUN...): a build at another G than the sizes package's
# takes a copy of the package with G, and gives G to the bench.
failed=0
build_and_run() {
  local groups=$1
  shift
  local work=$build
  local defines=(+define+ANSWER_HOLD_CHECK)
  local files=("${rtl_files[@]}")
  if [[ $groups != 12 ]]; then
    work=$build/g$groups
    defines+=(+define+GROUP_COUNT="$groups")
    mkdir -p "$work"
    sed -E "s/(GROUPS_PER_SLICE = )[0-9]+;/\1$groups;/" rtl/sched_sizes.sv > "$work/sched_sizes.sv"
    grep -q "GROUPS_PER_SLICE = $groups;" "$work/sched_sizes.sv" \
      || { echo "BENCH FAIL no sizes package at G = $groups"; failed=1; return; }
    files=("${files[@]/#rtl\/sched_sizes.sv/$work/sched_sizes.sv}")
    [[ " ${files[*]} " == *" $work/sched_sizes.sv "* ]] \
      || { echo "BENCH FAIL the design files hold no rtl/sched_sizes.sv"; failed=1; return; }
  fi
  mkdir -p "$work/logs"

  if ! verilator --binary --timing -j "${THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style \
         --top-module sched_tb -Mdir "$work/obj" -o sched_tb "${defines[@]}" \
         "$build"/models/*.v macros/fakeregfile_128x64.v "${files[@]}" tb/sched_tb.sv \
         > "$work/logs/build.log" 2>&1; then
    tail -30 "$work/logs/build.log" >&2
    echo "BENCH FAIL the testbench did not build at G = $groups" >&2
    failed=1
    return
  fi

  local run log
  local start=$SECONDS
  for run in "$@"; do
    log="$work/logs/$run.log"
    # Verilator's own report follows $finish on lines that start with "- ".
    if timeout 60 "$work/obj/sched_tb" "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1 \
       && [[ $(grep -v '^- ' "$log" | tail -n 1) == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL' "$log"; then
      printf 'G=%-3s %-14s PASS  %s\n' "$groups" "$run" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
    else
      printf 'G=%-3s %-14s FAIL  %s\n' "$groups" "$run" "$(grep -m 1 'BENCH FAIL' "$log" || tail -n 1 "$log")"
      failed=1
    fi
  done
  echo "runs at G = $groups took $((SECONDS - start)) s"
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

runs=("$@")
if [[ -n ${GROUPS_PER_SLICE:-} ]]; then
  if [[ ${#runs[@]} -eq 0 ]]; then
    if [[ $GROUPS_PER_SLICE == 12 ]]; then
      runs=("${all_runs[@]}")
    else
      runs=("${group_runs[@]}")
    fi
  fi
  build_and_run "$GROUPS_PER_SLICE" "${runs[@]}"
elif [[ ${#runs[@]} -eq 0 ]]; then
  build_and_run 12 "${all_runs[@]}"
  for groups in "${other_group_counts[@]}"; do
    build_and_run "$groups" "${group_runs[@]}"
  done
else
  build_and_run 12 "${runs[@]}"
fi
exit $failed
