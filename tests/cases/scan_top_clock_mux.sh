#!/bin/bash
# ============================================================================
# scan_top_clock_mux.sh
# Top netlist copy without the sensor test clock
# ============================================================================
# expect: does not shift its pattern

set -euo pipefail

netlist=$1
copy=$2

# The test clock input of the sensor clock mux is tied low, so the sensor
# domain's flops get no clock in test mode while every chain link is still in
# place.
perl -0pe 's/(u_clock_mux\.u_clock_ao22\s+\([^;]*?\.B1\()[^)]*\)/${1}1\x27b0)/' "$netlist" > "$copy"

cmp -s "$netlist" "$copy" && { echo "no sensor clock mux in $netlist"; exit 1; }
echo "$copy: the sensor clock mux has no test clock"
