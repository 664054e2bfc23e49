#!/usr/bin/env bash
# ============================================================================
# run.sh: stage reruns of the slice's early chain under make
# ============================================================================
#
# Usage: tests/make_stamps/run.sh [STEP...]
# Steps: build touch comment script setting database dates. With no step,
# all but dates run in that order; build starts the slice from nothing.

set -euo pipefail
cd "${REPOSITORY:-$(dirname "$0")/../..}"

threads=${THREADS:-2}
level=sched_slice
target=build/$level/4_2_scan_chains.odb
stages=(1_synth.v 2_floorplan.odb 3_pdn.odb 4_1_global_place.odb 4_2_scan_chains.odb)
settings=flow/config/$level.tcl
work=build/make_stamps
failed=0

mkdir -p "$work/originals"
edited=()

# scratch_edit(file): keep the file to put back on exit
scratch_edit() {
  cp "$1" "$work/originals/$(basename "$1")"
  edited+=("$1")
}

put_back() {
  for file in "${edited[@]}"; do
    cp "$work/originals/$(basename "$file")" "$file"
  done
}
trap put_back EXIT

# ----------------------------------------------------------------------------
# Observation
# ----------------------------------------------------------------------------

# A stage has run when its database was written again.
snapshot() {
  for stage in "${stages[@]}"; do
    stat -c "$stage %i %y" "build/$level/$stage" 2>/dev/null || echo "$stage missing"
  done
}

# make_step(step, stages expected to run...)
make_step() {
  local step=$1
  shift
  local expected="$*"
  local before after ran=()
  before=$(snapshot)
  echo "== $step: make $target"
  make THREADS="$threads" "$target" > "$work/$step.log" 2>&1 || {
    tail -20 "$work/$step.log"
    echo "FAIL $step: make failed"
    exit 1
  }
  grep -E '^Stamp |^LEVEL=' "$work/$step.log" | cut -c1-160 || true
  after=$(snapshot)
  for stage in "${stages[@]}"; do
    if [[ $(grep "^$stage " <<< "$before") != $(grep "^$stage " <<< "$after") ]]; then
      ran+=("$stage")
    fi
  done
  if [[ "${ran[*]}" == "$expected" ]]; then
    echo "PASS $step: ran ${ran[*]:-nothing}"
  else
    echo "FAIL $step: ran ${ran[*]:-nothing}, expected ${expected:-nothing}"
    failed=1
  fi
}

# set_setting(name, value)
set_setting() {
  sed -i "s/^set $1 .*/set $1 $2/" "$settings"
  grep -q "^set $1 $2\$" "$settings" || { echo "FAIL: $1 not found in $settings"; exit 1; }
}

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

step_build() {
  rm -rf "build/$level"
  make_step build "${stages[@]}"
  cp "build/$level/3_pdn.odb" "$work/3_pdn_first.odb"
}

# Outputs first and sources last, so every source is newer than every output.
step_touch() {
  find build -type f -exec touch {} +
  find . -path ./build -prune -o -path ./.git -prune -o -type f -exec touch {} +
  make_step touch
}

# A comment and a realigned value in the settings file
step_comment() {
  scratch_edit "$settings"
  echo "# scratch comment" >> "$settings"
  sed -i 's/^set core_utilization 0.56$/set core_utilization    0.56/' "$settings"
  make_step comment
  put_back
}

# A comment in the floorplan script: the floorplan runs again and writes
# the same database, so no later stage runs.
step_script() {
  scratch_edit flow/floorplan.tcl
  echo "# scratch comment" >> flow/floorplan.tcl
  make_step script 2_floorplan.odb
  put_back
  make_step script_back 2_floorplan.odb
}

# A floorplan setting in scratch, then the file as it was
step_setting() {
  scratch_edit "$settings"
  set_setting core_utilization 0.55
  make_step setting 2_floorplan.odb 3_pdn.odb 4_1_global_place.odb 4_2_scan_chains.odb
  cp "build/$level/3_pdn.odb" "$work/3_pdn_scratch.odb"
  put_back
  make_step restore 2_floorplan.odb 3_pdn.odb 4_1_global_place.odb 4_2_scan_chains.odb
}

# Another power grid database in place, then the first one back
step_database() {
  cp "$work/3_pdn_scratch.odb" "build/$level/3_pdn.odb"
  make_step database 4_1_global_place.odb 4_2_scan_chains.odb
  cp "$work/3_pdn_first.odb" "build/$level/3_pdn.odb"
  make_step database_back 4_1_global_place.odb 4_2_scan_chains.odb
}

# Outputs dated 2001 and signatures 2002, every source newer, then a
# question to make alone, which runs no stage. STAMP_TARGETS may name
# other targets.
step_dates() {
  local targets=(${STAMP_TARGETS:-$target})
  local folders
  folders=$(printf '%s\n' "${targets[@]}" | xargs -n 1 dirname | sort -u)
  find $folders -type f -exec touch -d 2001-01-01 {} +
  find $folders -path '*/stamps/*.sig' -exec touch -d 2002-01-01 {} +
  echo "== dates: make -q ${targets[*]}"
  local status=0
  make -q THREADS="$threads" "${targets[@]}" > "$work/dates.log" 2>&1 || status=$?
  cat "$work/dates.log"
  if [[ $status -eq 0 ]]; then
    echo "PASS dates: nothing to run"
  elif [[ $status -eq 1 ]]; then
    local remade
    remade=$(make -n --debug=b THREADS="$threads" "${targets[@]}" 2>&1 \
      | sed -n "s/^ *Must remake target '\(.*\)'\.\$/\1/p" | grep -v -e '/stamps/' -e '^FORCE$' || true)
    echo "FAIL dates: stages to run:" $remade
    failed=1
  else
    echo "FAIL dates: make -q stopped with an error"
    failed=1
  fi
}

steps=("$@")
if [[ ${#steps[@]} -eq 0 ]]; then
  steps=(build touch comment script setting database)
fi
for step in "${steps[@]}"; do
  "step_$step"
done
exit $failed
