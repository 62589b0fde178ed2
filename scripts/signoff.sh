#!/usr/bin/env bash
# Full build and sign-off
set -uo pipefail
cd "$(dirname "$0")/.."

CONFIG=signoff/raq.toml
BUILD_DIR=${BUILD_DIR:-$PWD/build/raq}
NUM_CORES=${NUM_CORES:-8}
LOGS=build/signoff-logs
FINAL_ODB=$BUILD_DIR/final/raq.odb
mkdir -p "$LOGS"
RESULTS=$LOGS/results.txt
: > "$RESULTS"

# Run one step and record its outcome in the results file, which steps in the background share
step() {
  local name=$1
  shift
  echo "signoff: running $name"
  "$@" > "$LOGS/$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "PASS $name" >> "$RESULTS"
  else
    echo "FAIL $name (exit $status, see $LOGS/$name.log)" >> "$RESULTS"
  fi
  tail -3 "$LOGS/$name.log" | sed "s/^/  $name: /"
}

# Build every stage to GDS, with the same thread count as every other make call
step flow make final gds NUM_CORES="$NUM_CORES" BUILD_DIR="$BUILD_DIR"
if [ ! -f "$FINAL_ODB" ] || [ ! -f "$BUILD_DIR/final/raq.gds" ]; then
  echo "signoff: FAIL the flow left no final database or GDS, so nothing else can run"
  exit 1
fi

# Write the hand-off views and run the project's own checks on the final layout, each with its bad case,
# one after another in the background while the sign-off command runs. Neither reads what the other writes.
make_final=(make NUM_CORES="$NUM_CORES" BUILD_DIR="$BUILD_DIR")
(
step views "${make_final[@]}" views
step stil-check "${make_final[@]}" stil-check
step check-floorplan "${make_final[@]}" check-floorplan
step check-targets "${make_final[@]}" check-targets
step check-slvt "${make_final[@]}" check-slvt
step four-state "${make_final[@]}" four-state
step hold-buffers "${make_final[@]}" hold-buffers HOLD_ODB="$FINAL_ODB"
step ir-shift "${make_final[@]}" ir-shift IR_SHIFT_ODB="$FINAL_ODB"
step ir-capture "${make_final[@]}" ir-capture IR_CAPTURE_ODB="$FINAL_ODB"
step scan-shift-sim "${make_final[@]}" scan-shift-sim SCAN_SHIFT_ODB="$FINAL_ODB"
step shift-edges "${make_final[@]}" shift-edges SHIFT_EDGES_ODB="$FINAL_ODB"
step check-floorplan-bad "${make_final[@]}" check-floorplan-bad
step check-targets-bad "${make_final[@]}" check-targets-bad
step check-slvt-bad "${make_final[@]}" check-slvt-bad
step four-state-bad "${make_final[@]}" four-state-bad
step hold-buffers-bad "${make_final[@]}" hold-buffers-bad
step ir-shift-bad "${make_final[@]}" ir-shift-bad IR_SHIFT_ODB="$FINAL_ODB"
step ir-capture-bad "${make_final[@]}" ir-capture-bad IR_CAPTURE_ODB="$FINAL_ODB"
step scan-shift-sim-bad "${make_final[@]}" scan-shift-sim-bad SCAN_SHIFT_ODB="$FINAL_ODB"
step shift-edges-bad "${make_final[@]}" shift-edges-bad SHIFT_EDGES_ODB="$FINAL_ODB"
step stil-check-bad "${make_final[@]}" stil-check-bad
# The timing reports of each mode read only the final database and the views, so they run here too, on the
# cores that the sign-off command's single-threaded shift audit leaves idle, instead of after it (about 40
# minutes on run 22's database)
step timing-reports "${make_final[@]}" timing-reports
) &
own_checks=$!

# Run the sign-off command on the final layout, and write its figures to runs/signoff.csv
step signoff-command signoff run "$CONFIG" -j "$NUM_CORES" --record
wait $own_checks

# Write the IR reports of each mode, whose functional figures come from the sign-off command's analysis, and
# gather them with the timing reports in one summary
step reports "${make_final[@]}" ir-reports reports-summary

# Summarize
passed=$(grep -c '^PASS ' "$RESULTS")
failed=$(grep -c '^FAIL ' "$RESULTS")
echo "signoff: summary"
sed 's/^/  /' "$RESULTS"
grep -E '^SIGNOFF ' "$LOGS/signoff-command.log" | sed 's/^/  /'
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
