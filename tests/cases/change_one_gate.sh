#!/bin/bash
# ============================================================================
# change_one_gate.sh
# Netlist copy with its first AND2 made an OR2
# ============================================================================

set -euo pipefail

netlist=$1
copy=$2

# AND2x2 and OR2x2 share their pins (A, B, Y) at every threshold flavor.
instance=$(grep -m1 -o '^ *AND2x2_ASAP7_75t_[A-Z]* [^ ]*' "$netlist" | awk '{print $2}')
sed '0,/^\( *\)AND2x2_\(ASAP7_75t_[A-Z]*\) /s//\1OR2x2_\2 /' "$netlist" > "$copy"

cmp -s "$netlist" "$copy" && { echo "no AND2x2 in $netlist"; exit 1; }
echo "$copy: $instance is now an OR2x2"
