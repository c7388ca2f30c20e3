#!/bin/bash
# ============================================================================
# scan_closed_gate.sh
# Bank netlist copy with one clock gate held closed
# ============================================================================
# expect: does not shift its pattern

set -euo pipefail

netlist=$1
copy=$2

# The first clock gate gets its enable and test enable tied low, as
# synthesis leaves the test enable, so its flops hold during shift while
# every chain link is still in place.
perl -0pe 's/(ICGx1_ASAP7_75t_\w+ +(\S+) +\(\.ENA\()[^)]*(\),\s*\.GCLK\([^)]*\),\s*\.SE\()[^)]*\)/${1}1\x27b0${3}1\x27b0)/' \
  "$netlist" > "$copy"

cmp -s "$netlist" "$copy" && { echo "no clock gate in $netlist"; exit 1; }
echo "$copy: $(diff "$netlist" "$copy" | grep -o 'ICGx1[^ ]* [^ ]*' | head -1) is held closed"
