#!/usr/bin/env bash
# ============================================================================
# cell_models.sh: kit cell models for every threshold flavour
# ============================================================================
#
# Usage: scripts/cell_models.sh FOLDER

set -euo pipefail

folder=$1
kit_verilog=${KIT_VERILOG:-$FLOW_HOME/platforms/asap7/verilog}
mkdir -p "$folder"

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------

# The kit has models of the R flavour only. The L and SL cells have the same
# function, so their models are renamed copies.
sources=("$kit_verilog"/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
if [[ ${#sources[@]} -ne 5 ]]; then
  echo "FAIL expected five kit cell model files in $kit_verilog/stdcell, found ${#sources[@]}" >&2
  exit 1
fi

# The timing section of each cell is dropped, with the gates that only its
# checks read, and the checks' delayed inputs become the pins themselves. The
# run then evaluates the function alone, about three times faster.
#
# Flop and latch outputs are delayed by 20 ps. In a zero-delay netlist the
# clock tree's buffers add delta cycles, and without the delay a flop late on
# the tree would take its neighbour's new value.
output=$folder/asap7_cells.v
: > "$output"
for flavour in R L SL; do
  sed -e '/^\t\/\/ Timing$/,/^\tendspecify$/d' \
      -e 's/\bdelayed_//g' \
      -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" \
      -e 's/^\tbuf (\(Q\|QN\), /\tbuf #0.02 (\1, /' \
      "${sources[@]}" >> "$output"
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$kit_verilog/stdcell/empty.v" >> "$output"
done

for flavour in R L SL; do
  if ! grep -q "^module SDFHx1_ASAP7_75t_${flavour} " "$output"; then
    echo "FAIL no scan flop model for flavour $flavour" >&2
    exit 1
  fi
done
if [[ $(grep -c 'buf #0.02 (Q' "$output") -lt 30 ]] || grep -q 'specify' "$output"; then
  echo "FAIL the cell models were not rewritten as expected" >&2
  exit 1
fi

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Icarus cannot read the edge paths of the RAM models' specify blocks, which
# carry only zero delays, so the blocks are dropped.
bash tb/simulation_models.sh "$folder/macros"
rm -f "$folder/macros"/ICG*.v
sed -i '/^ *specify/,/^ *endspecify/d' "$folder/macros"/*.v
cp macros/fakeregfile_128x64.v "$folder/macros/"
