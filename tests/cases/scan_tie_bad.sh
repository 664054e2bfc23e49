#!/usr/bin/env bash
# ============================================================================
# scan_tie_bad.sh: netlist with one scan input tied low
# ============================================================================
#
# Usage: tests/cases/scan_tie_bad.sh NETLIST_IN NETLIST_OUT

set -euo pipefail

# The first scan flop of the netlist loses its link, which breaks one chain.
sed '0,/\.SI([^)]*)/s//.SI(1'"'"'b0)/' "$1" > "$2"
if cmp -s "$1" "$2"; then
  echo "no scan input found in $1" >&2
  exit 1
fi
