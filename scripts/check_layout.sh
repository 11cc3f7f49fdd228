#!/usr/bin/env bash
# Routed layout checks

set -uo pipefail

# Arguments: layout stem (of its .odb and .gds), floorplan DEF, output folder.
# PNR_RUN and KLAYOUT run a layout script and a GDS script, and LAYER_MAP is
# the kit's GDS layer map.
layout=$1
floorplan_def=$2
output=$3
step_limit=${CHECK_TIMEOUT:-1800}
: "${PNR_RUN:?}" "${KLAYOUT:?}" "${LAYER_MAP:?}"

mkdir -p "$output"
rm -f "$output"/*.log "$output"/*.rpt "$output"/summary.txt "$output"/chains.f "$output"/keepout.txt
failed=0

# Run one step into its log
# Its results are shown as they come. A step that stops on an error, runs
# out of time or prints no result fails.
step() {
  local name=$1
  shift
  echo "check-layout: $name"
  timeout "$step_limit" "$@" 2>&1 | tee "$output/$name.log" \
    | grep --line-buffered -E '^(PASS|FAIL|Layout:|Clock tree:|Keep-out GDS:|Scan chains:|  )'
  local status=${PIPESTATUS[0]}
  if [ "$status" -eq 124 ]; then
    echo "FAIL $name ran out of its $step_limit s" | tee -a "$output/$name.log"
  elif [ "$status" -ne 0 ] && ! grep -q '^FAIL' "$output/$name.log"; then
    echo "FAIL $name stopped with status $status, see $output/$name.log" | tee -a "$output/$name.log"
  fi
  if [ "$status" -ne 0 ]; then
    failed=1
  fi
}

for file in "$layout.odb" "$layout.gds" "$floorplan_def" "$LAYER_MAP"; do
  if [ ! -r "$file" ]; then
    echo "FAIL missing $file" | tee -a "$output/inputs.log"
    failed=1
  fi
done

if [ "$failed" -eq 0 ]; then
  # Trace the scan chains
  step chains env RSS_IN="$layout.odb" RSS_OUT="$output/chains.f" $PNR_RUN scripts/scan_chains.tcl
  if [ ! -s "$output/chains.f" ]; then
    echo "FAIL no scan chains traced" | tee -a "$output/chains.log"
    failed=1
  fi

  # Check the database
  step layout env RSS_IN="$layout.odb" RSS_FLOORPLAN_DEF="$floorplan_def" RSS_CHAINS="$output/chains.f" \
    RSS_OUT="$output/keepout.txt" $PNR_RUN scripts/check_layout.tcl

  # Check the corner in the GDS
  step gds $KLAYOUT -zz -r scripts/check_keepout_gds.py -rd gds="$layout.gds" -rd map="$LAYER_MAP" \
    -rd region="$output/keepout.txt"

  # Check the clock trees, one corner a session
  for corner in slow fast; do
    step "clock_$corner" env RSS_IN="$layout.odb" RSS_CORNER="$corner" RSS_OUT="$output" $PNR_RUN \
      scripts/check_clock_tree.tcl
  done
fi

# Sum up
grep -h '^PASS\|^FAIL' "$output"/*.log > "$output/summary.txt" || true
passes=$(grep -c '^PASS' "$output/summary.txt" || true)
failures=$(grep -c '^FAIL' "$output/summary.txt" || true)
echo "check-layout: $passes passed, $failures failed, results in $output/summary.txt"
if [ "$failed" -ne 0 ] || [ "$failures" -ne 0 ] || [ "$passes" -eq 0 ]; then
  exit 1
fi
