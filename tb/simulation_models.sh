#!/usr/bin/env bash
# ============================================================================
# simulation_models.sh: macro and clock-gate models for local runs
# ============================================================================

set -euo pipefail

folder=$1
kit_verilog=${KIT_VERILOG:-/opt/orfs/flow/platforms/asap7/verilog}
mkdir -p "$folder"

# The kit's RAM models OR each write into the old word; write the data alone.
for macro in fakeram_256x128 fakeram7_256x32; do
  source_model="$kit_verilog/$macro.v"
  if [[ ! -f $source_model ]]; then
    echo "FAIL kit model $source_model is missing" >&2
    exit 1
  fi
  sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$source_model" > "$folder/$macro.v"
  if ! grep -q '<= wd_in;' "$folder/$macro.v"; then
    echo "FAIL the write of $macro could not be corrected" >&2
    exit 1
  fi
done

cat > "$folder/ICGx1_ASAP7_75t_R.v" <<'EOF'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable_latched;
  always @(*) if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF
