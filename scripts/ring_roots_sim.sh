#!/usr/bin/env bash
# Shift group root simulation
set -uo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
switch_file=""
work=""

# Stop when the run cannot be made, with 2 rather than the 1 of a failing root
give_up() {
  echo "ring-roots: ERROR $*"
  echo "RING-ROOTS ERROR"
  exit 2
}

# Read the options
while [ $# -gt 0 ]; do
  case "$1" in
    --switch) [ $# -ge 2 ] || give_up "--switch needs a file"; switch_file=$(realpath -e "$2") || give_up "no switch model $2"; shift 2 ;;
    --work) [ $# -ge 2 ] || give_up "--work needs a folder"; work=$2; shift 2 ;;
    *) give_up "unknown option $1, use scripts/ring_roots_sim.sh [--switch FILE] [--work DIR]" ;;
  esac
done

# Check the tools
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || give_up "$tool is not on PATH"
done
echo "ring-roots: $(iverilog -V 2>/dev/null | head -1)"

# Make a work folder outside the project unless one is given
if [ -z "$work" ]; then
  work=$(mktemp -d "${TMPDIR:-/tmp}/raq-ring-roots.XXXXXX") || give_up "cannot make a work folder"
  trap 'rm -rf "$work"' EXIT
fi
mkdir -p "$work" || give_up "cannot make $work"
work=$(cd "$work" && pwd)
case "$work/" in
  "$project"/rtl/*|"$project"/tests/*) give_up "work folder $work is inside the sources" ;;
esac

# Copy the clock root sources, so edits elsewhere during the run change nothing
tree=$work/tree
rm -rf "$tree"
mkdir -p "$tree/rtl" "$tree/tests"
cp "$project/design.json" "$tree/" || give_up "cannot copy design.json"
for name in raq_clock_mux raq_clock_delay raq_clock_switch raq_shift_roots; do
  cp "$project/rtl/$name.sv" "$tree/rtl/" || give_up "cannot copy rtl/$name.sv"
done
cp "$project/tests/raq_ring_roots_tb.sv" "$tree/tests/" || give_up "cannot copy the testbench"
echo "ring-roots: sources copied to $tree"

# Put the given switch model in place of the RTL one
if [ -n "$switch_file" ]; then
  cp "$switch_file" "$tree/rtl/raq_clock_switch.sv" || give_up "cannot copy $switch_file"
  echo "ring-roots: switch model taken from $switch_file"
fi

# Read the clock periods
periods=$(cd "$tree" && python3 - <<'EOF'
import json
periods = {}
for clock in json.load(open("design.json"))["clocks"]:
    periods[clock["port"]] = clock["period_ns"] or clock["target_ns"]
print(periods["clk"], periods["ring_clk"], periods["scan_clk"])
EOF
) || give_up "cannot read the clocks from design.json"
read -r clk_period ring_period scan_period <<< "$periods"
[ -n "$scan_period" ] || give_up "design.json lacks a clock period"
echo "ring-roots: clk $clk_period ns, ring_clk $ring_period ns, scan_clk $scan_period ns"

# Compile the roots and the testbench
echo "ring-roots: compiling with iverilog -g2012"
(cd "$tree" && iverilog -g2012 -o "$work/ring_roots.vvp" -s raq_ring_roots_tb \
  -Praq_ring_roots_tb.CLK_PERIOD_NS="$clk_period" \
  -Praq_ring_roots_tb.RING_PERIOD_NS="$ring_period" \
  -Praq_ring_roots_tb.SCAN_PERIOD_NS="$scan_period" \
  rtl/raq_clock_mux.sv rtl/raq_clock_delay.sv rtl/raq_clock_switch.sv rtl/raq_shift_roots.sv \
  tests/raq_ring_roots_tb.sv) > "$work/compile.log" 2>&1 \
  || { head -20 "$work/compile.log"; give_up "compilation failed"; }
echo "ring-roots: compiled"

# Simulate
# The testbench stops with 1 on a failing root, so the exit status alone does not tell a crash.
echo "ring-roots: simulating"
timeout_seconds=${RING_ROOTS_TIMEOUT:-120}
timeout "$timeout_seconds" vvp -n "$work/ring_roots.vvp" 2>&1 | tee "$work/simulate.log"
status=${PIPESTATUS[0]}
[ "$status" -ne 124 ] || give_up "simulation passed the time limit of $timeout_seconds s"
! grep -q '^VVP ERROR' "$work/simulate.log" || give_up "vvp reported an internal error"

# Judge the verdict lines
if grep -q '^RING-ROOTS FAIL' "$work/simulate.log"; then
  [ "$status" -ne 0 ] || give_up "the testbench failed but vvp exited with 0"
  echo "ring-roots: a group root missed edges or chose the wrong branch"
  exit 1
fi
[ "$status" -eq 0 ] || give_up "vvp exited with $status"
grep -q '^RING-ROOTS PASS' "$work/simulate.log" || give_up "the testbench printed no verdict"
echo "ring-roots: every group root passes its clock"
