#!/bin/bash
# ============================================================================
# scan_top_bank_link.sh
# Top netlist copy with one bank chain link cut
# ============================================================================
# expect: chain 21

set -euo pipefail

netlist=$1
copy=$2

# Top chain 21 runs through chain 5 of u_bank2. Its scan_in pin is tied low,
# so the bank chain loses its source while both sides stay in place.
perl -0pe 's/(wcb_bank\s+u_bank2\s+\([^;]*?\.scan_in\(\{\s*[^,]+,\s*[^,]+,\s*)[^,]+/${1}1\x27b0/' \
  "$netlist" > "$copy"

cmp -s "$netlist" "$copy" && { echo "no u_bank2 scan_in bus in $netlist"; exit 1; }
echo "$copy: u_bank2 scan_in[5] is cut from chain 21"
