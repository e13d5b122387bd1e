#!/bin/bash
# ============================================================================
# icg_liberty.sh : run-time copy of a kit SEQ Liberty for OpenSTA read-back
# ============================================================================
# Usage: icg_liberty.sh IN.lib OUT.lib
# The kit's ICG cells give GCLK one conditional fall arc from CLK, with
# when : "(ENA) + (!ENA * SE)". With SE held at 1 by case analysis (shift
# mode), OpenSTA then passes no clock edge through the gate and leaves every
# register behind it untimed. The copy drops that condition from the timing
# groups of GCLK (power groups and the clock pulse width checks keep theirs); delays and every other arc stay as the
# kit gives them. The script fails unless it dropped exactly one condition in
# each ICG cell.
set -euo pipefail
in=$1; out=$2
mkdir -p "$(dirname "$out")"
awk '
  /^[ \t]*cell[ \t]*\(/      { cell = $0; icg = ($0 ~ /cell[ \t]*\(ICG/); if (icg) cells++ }
  /^[ \t]*pin[ \t]*\(/       { gclk = ($0 ~ /pin[ \t]*\(GCLK\)/) }
  /^[ \t]*timing[ \t]*\(\)/  { group = "timing" }
  /^[ \t]*internal_power[ \t]*\(\)/ { group = "power" }
  icg && gclk && group == "timing" && /^[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";/ { dropped++; next }
  { print }
  END {
    if (cells == 0 || dropped != cells) {
      printf "icg_liberty.sh: %d ICG cells, %d conditions dropped\n", cells, dropped > "/dev/stderr"; exit 1
    }
  }' "$in" > "$out.tmp"
mv "$out.tmp" "$out"
