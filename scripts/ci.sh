#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

CONFIG=signoff/raq.toml
BUILD_DIR=${BUILD_DIR:-$PWD/build/raq}
FLOW_CORES=${FLOW_CORES:-8}
SIGNOFF_CORES=${SIGNOFF_CORES:-6}
LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0

# Report one step
record() {
  if [ "$2" -eq 0 ]; then
    echo "ci: PASS $1"
    passed=$((passed + 1))
  else
    echo "ci: FAIL $1 (see $LOGS/$1.log)"
    tail -20 "$LOGS/$1.log" | sed 's/^/  /'
    failed=$((failed + 1))
  fi
}

# Run the function checks, coverage included, beside the flow, since they share no files
echo "ci: starting bench, coverage and mutants on $SIGNOFF_CORES cores"
signoff run "$CONFIG" --only lock,design,bench,coverage,mutants -j "$SIGNOFF_CORES" --out build/signoff-function \
  > "$LOGS/function.log" 2>&1 &
function_pid=$!

# Build the flow through global placement
# Every make call below passes the same thread count, because it is part of each stage's signature.
echo "ci: running the flow through placement on $FLOW_CORES cores"
make place NUM_CORES="$FLOW_CORES" BUILD_DIR="$BUILD_DIR" > "$LOGS/flow.log" 2>&1
record flow $?

# Judge the placed design's constraints and taps
if [ -f "$BUILD_DIR/3_2_place.odb" ]; then
  signoff run "$CONFIG" --early "$BUILD_DIR/3_2_place.odb" --out build/signoff-early > "$LOGS/early.log" 2>&1
  record early $?
  make check-floorplan NUM_CORES="$FLOW_CORES" BUILD_DIR="$BUILD_DIR" > "$LOGS/check-floorplan.log" 2>&1
  record check-floorplan $?
else
  echo "ci: FAIL early and check-floorplan, because the placed database is missing"
  failed=$((failed + 2))
fi

# Hold the scan netlist to the starting utilization, and show the check failing on a bad case
if [ -f "$BUILD_DIR/3_1_scan.odb" ]; then
  make check-targets NUM_CORES="$FLOW_CORES" BUILD_DIR="$BUILD_DIR" > "$LOGS/check-targets.log" 2>&1
  record check-targets $?
else
  echo "ci: FAIL check-targets, because the scan database is missing"
  failed=$((failed + 1))
fi
make check-targets-bad NUM_CORES="$FLOW_CORES" BUILD_DIR="$BUILD_DIR" > "$LOGS/check-targets-bad.log" 2>&1
record check-targets-bad $?

# Count the SLVT share on the placed database too, as an early figure, since make signoff holds the final one to it
if [ -f "$BUILD_DIR/3_2_place.odb" ]; then
  make check-slvt SLVT_ODB="$BUILD_DIR/3_2_place.odb" NUM_CORES="$FLOW_CORES" BUILD_DIR="$BUILD_DIR" > "$LOGS/check-slvt.log" 2>&1
  record check-slvt $?
else
  echo "ci: FAIL check-slvt, because the placed database is missing"
  failed=$((failed + 1))
fi
make check-slvt-bad NUM_CORES="$FLOW_CORES" BUILD_DIR="$BUILD_DIR" > "$LOGS/check-slvt-bad.log" 2>&1
record check-slvt-bad $?

# Run the four-state simulation after reset, and show it failing on a lost reset
make four-state NUM_CORES="$FLOW_CORES" BUILD_DIR="$BUILD_DIR" > "$LOGS/four-state.log" 2>&1
record four-state $?
make four-state-bad NUM_CORES="$FLOW_CORES" BUILD_DIR="$BUILD_DIR" > "$LOGS/four-state-bad.log" 2>&1
record four-state-bad $?

# Simulate the group roots from power-up, and show it failing on a switch without the test_mode qualifier
make ring-roots-sim NUM_CORES="$FLOW_CORES" BUILD_DIR="$BUILD_DIR" > "$LOGS/ring-roots-sim.log" 2>&1
record ring-roots-sim $?
make ring-roots-sim-bad NUM_CORES="$FLOW_CORES" BUILD_DIR="$BUILD_DIR" > "$LOGS/ring-roots-sim-bad.log" 2>&1
record ring-roots-sim-bad $?

# Show that the floorplan check rejects a broken case
make check-floorplan-bad NUM_CORES="$FLOW_CORES" BUILD_DIR="$BUILD_DIR" > "$LOGS/check-floorplan-bad.log" 2>&1
record check-floorplan-bad $?

# Show that the hold-buffer check and the GDS stream reject their bad cases
make hold-buffers-bad NUM_CORES="$FLOW_CORES" BUILD_DIR="$BUILD_DIR" > "$LOGS/hold-buffers-bad.log" 2>&1
record hold-buffers-bad $?
make gds-bad NUM_CORES="$FLOW_CORES" BUILD_DIR="$BUILD_DIR" > "$LOGS/gds-bad.log" 2>&1
record gds-bad $?

wait "$function_pid"
record function $?
grep -E "^(PASS|FAIL|OPEN|SIGNOFF)|figures:" "$LOGS/function.log" | sed 's/^/  /'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
