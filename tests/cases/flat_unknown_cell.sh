#!/bin/bash
# ============================================================================
# flat_unknown_cell.sh
# Netlist copy with one cell that no library has
# ============================================================================

set -euo pipefail

netlist=$1
copy=$2

# The first BUFx2 of any threshold flavor becomes BUFx2_ASAP7_75t_Q, a name
# that no ASAP7 library defines.
instance=$(grep -m1 -o '^ *BUFx2_ASAP7_75t_[A-Z]* [^ ]*' "$netlist" | awk '{print $2}')
sed '0,/^\( *\)BUFx2_ASAP7_75t_[A-Z]* /s//\1BUFx2_ASAP7_75t_Q /' "$netlist" > "$copy"

cmp -s "$netlist" "$copy" && { echo "no BUFx2 in $netlist"; exit 1; }
echo "$copy: $instance is now a BUFx2_ASAP7_75t_Q"
