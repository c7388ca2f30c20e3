#!/usr/bin/env bash
# ============================================================================
# late_code.sh
# Sensor view whose code comes 6 ns after the edge
# ============================================================================

# Usage: tests/cases/sensor/late_code.sh SENSOR_LIB OUTPUT_LIB

set -euo pipefail

# Every clock to output table starts at 1601.6 ps in the slow view, so 4.4 ns
# is added to each entry of those tables.
awk '
  /cell_(rise|fall) \(output_load_5\)/ {
    match($0, /values \("[^"]*"\)/)
    split(substr($0, RSTART + 9, RLENGTH - 11), entries, ", ")
    text = ""
    for (i = 1; i <= length(entries); i++) {
      text = text (i > 1 ? ", " : "") sprintf("%.1f", entries[i] + 4400)
    }
    $0 = substr($0, 1, RSTART + 8) text substr($0, RSTART + RLENGTH - 2)
  }
  { print }
' "$1" > "$2"

if ! grep -q 'values ("6001.6' "$2"; then
  echo "late_code.sh: no clock to output table changed in $1"
  exit 1
fi
