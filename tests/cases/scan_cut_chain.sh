#!/bin/bash
# ============================================================================
# scan_cut_chain.sh
# Bank netlist copy with chain 5 cut at its output
# ============================================================================
# expect: chain 5

set -euo pipefail

netlist=$1
copy=$2

# The scan_out[5] port buffer is tied low, so the last link of chain 5 is
# open while the chain's flops stay in place.
perl -0pe 's/\(\.A\([^)]*\)(,\s*\.Y\(scan_out\[5\]\)\))/(.A(1\x27b0)$1/' "$netlist" > "$copy"

cmp -s "$netlist" "$copy" && { echo "no scan_out[5] buffer in $netlist"; exit 1; }
echo "$copy: scan_out[5] is cut from chain 5"
