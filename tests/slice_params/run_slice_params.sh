#!/usr/bin/env bash
# ============================================================================
# run_slice_params.sh: slice counter layout at G = 12, 16 and 24
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=build/tb/slice_params
kit_verilog=${KIT_VERILOG:-/opt/orfs/flow/platforms/asap7/verilog}
group_counts=(12 16 24)

mkdir -p "$build/models"

# ----------------------------------------------------------------------------
# Macro and cell models
# ----------------------------------------------------------------------------

# The kit's RAM model ORs each write into the old word; write the data alone.
source_model="$kit_verilog/fakeram7_256x32.v"
if [[ ! -f $source_model ]]; then
  echo "SLICE FAIL kit model $source_model is missing" >&2
  exit 1
fi
sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$source_model" > "$build/models/fakeram7_256x32.v"
if ! grep -q '<= wd_in;' "$build/models/fakeram7_256x32.v"; then
  echo "SLICE FAIL the write of fakeram7_256x32 could not be corrected" >&2
  exit 1
fi

cat > "$build/models/ICGx1_ASAP7_75t_R.v" <<'EOF'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable_latched;
  always @(*) if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF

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
