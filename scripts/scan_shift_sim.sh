#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail

project=$(cd "$(dirname "$0")/.." && pwd -P)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
database=""
hook=""
listing=""
stil=""
changes=""
work=""
full=0
threads=${NUM_CORES:-4}

# Stop when the run cannot be made, with 2 rather than the 1 of a failed shift
give_up() {
  echo "scan-shift: ERROR $*"
  echo "SCAN-SHIFT ERROR"
  exit 2
}

# Read the options
usage="scripts/scan_shift_sim.sh --db ODB [--hook TCL] [--listing FILE] [--stil FILE] [--changes FILE] [--work DIR] [--full]"
while [ $# -gt 0 ]; do
  case "$1" in
    --db) [ $# -ge 2 ] || give_up "--db needs a database"; database=$(realpath -e "$2") || give_up "no database $2"; shift 2 ;;
    --hook) [ $# -ge 2 ] || give_up "--hook needs a file"; hook=$(realpath -e "$2") || give_up "no hook $2"; shift 2 ;;
    --listing) [ $# -ge 2 ] || give_up "--listing needs a file"; listing=$2; shift 2 ;;
    --stil) [ $# -ge 2 ] || give_up "--stil needs a protocol"; stil=$2; shift 2 ;;
    --changes) [ $# -ge 2 ] || give_up "--changes needs a file"; changes=$(realpath -e "$2") || give_up "no file $2"; shift 2 ;;
    --work) [ $# -ge 2 ] || give_up "--work needs a folder"; work=$2; shift 2 ;;
    --full) full=1; shift ;;
    *) give_up "unknown option $1, use $usage" ;;
  esac
done
[ -n "$database" ] || give_up "no database given, use $usage"

# Check the tools
for tool in openroad yosys iverilog vvp timeout tclsh; do
  command -v "$tool" > /dev/null || give_up "$tool is not on PATH"
done
[ -d "$platform/lib/NLDM" ] || give_up "no ASAP7 platform at $platform"
echo "scan-shift: $(iverilog -V 2>/dev/null | head -1)"

# Make a work folder outside the project unless one is given
if [ -z "$work" ]; then
  work=$(mktemp -d "${TMPDIR:-/tmp}/raq-scan-shift.XXXXXX") || give_up "cannot make a work folder"
  trap 'rm -rf "$work"' EXIT
fi
mkdir -p "$work" || give_up "cannot make $work"
work=$(cd "$work" && pwd -P)
case "$work/" in
  "$project"/*) give_up "work folder $work is inside the project" ;;
esac
rm -f "$work"/*.txt "$work"/*.v "$work"/*.log "$work"/*.vvp

# Read the test protocol first, so that a broken one stops the run before the database is read.
# The testbench raises scan_clk in the middle of each period, so the protocol must do the same.
scan_period=$(python3 -c "import json; print(next(c['period_ns'] or c['target_ns'] for c in json.load(open('$project/design.json'))['clocks'] if c['port'] == 'scan_clk'))") \
  || give_up "cannot read the scan_clk period from design.json"
export SCAN_STIL=""
if [ -n "$stil" ]; then
  SCAN_STIL=$(realpath -e "$stil") || give_up "no protocol at $stil"
  echo "scan-shift: reading the protocol $SCAN_STIL"
  tclsh "$project/scripts/stil_read.tcl" "$SCAN_STIL" > "$work/protocol.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ]; then
    sed 's/^stil-read: ERROR /scan-shift: ERROR protocol /' "$work/protocol.log" | head -5
    give_up "the protocol could not be read"
  fi
  sed "s/^stil-read:/scan-shift: protocol/" "$work/protocol.log"
  expected=$(python3 -c "print(f'period {round($scan_period * 1000)} ps, scan_clk rises at {round($scan_period * 500)} ps')")
  grep -q ": $expected\$" "$work/protocol.log" || give_up "the protocol's period or scan_clk rise differs from $expected"
fi

# Write the shift netlist and trace the chains at the slow corner, and take the delay line's fast figures
export SCAN_WORK=$work SCAN_DB=$database SCAN_HOOK=$hook SCAN_FULL=$full PROJECT_DIR=$project
export SCAN_LISTING=""
export SCAN_DELAY_CELLS=${SCAN_DELAY_CELLS:-'^u_core_shift_roots\.g_line\.u_delay[0-9]+\.'}
if [ -n "$listing" ]; then
  SCAN_LISTING=$(realpath -e "$listing") || give_up "no chain listing at $listing"
fi
export ASAP7_USE_VT=${ASAP7_USE_VT:-LVT RVT SLVT}
echo "scan-shift: tracing the chains in $database"
SCAN_CORNER=SS SCAN_NETLIST=1 timeout 900 openroad -no_init -no_splash -exit -threads "$threads" \
  "$project/scripts/scan_shift_netlist.tcl" > "$work/netlist.log" 2>&1
status=$?
grep '^scan-shift:' "$work/netlist.log"
[ "$status" -ne 124 ] || give_up "the netlist step passed its time limit"
if [ "$status" -eq 1 ] && grep -q '^scan-shift: FAIL' "$work/netlist.log"; then
  echo "SCAN-SHIFT FAIL chain structure"
  exit 1
fi

# Simulate a protocol that differs from the netlist too, to show what it does on the tester
protocol_differs=0
if [ "$status" -eq 3 ] && [ -n "$SCAN_STIL" ] && grep -q '^scan-shift: FAIL' "$work/netlist.log"; then
  protocol_differs=1
  status=0
fi
[ "$status" -eq 0 ] || { tail -20 "$work/netlist.log"; give_up "openroad exited with $status"; }
[ -s "$work/raq_shift.v" ] && [ -s "$work/chains.txt" ] || give_up "the netlist step wrote no netlist"
[ -s "$work/chain_cells.v" ] || give_up "the netlist step wrote no chain cell probes"
if [ -s "$work/delay_cells.txt" ]; then
  SCAN_CORNER=FF SCAN_NETLIST=0 timeout 900 openroad -no_init -no_splash -exit -threads "$threads" \
    "$project/scripts/scan_shift_netlist.tcl" > "$work/delays_ff.log" 2>&1 \
    || { tail -20 "$work/delays_ff.log"; give_up "the fast corner's delays could not be measured"; }
  grep '^scan-shift:' "$work/delays_ff.log" | grep -v 'chain\|kept\|wrote'
fi

# Build the cell models from the Liberty files, which leave out the clock gates' function
echo "scan-shift: building cell models from Liberty"
commands=""
for vt in $ASAP7_USE_VT; do
  for group in AO OA SIMPLE INVBUF SEQ; do
    for lib in "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2[12]*; do
      commands="$commands read_liberty -ignore_miss_func $lib;"
    done
  done
done
yosys -q -l "$work/cells.log" -p "$commands write_verilog -noattr $work/cells.v" > /dev/null 2>&1 \
  || give_up "yosys could not read the Liberty files, see $work/cells.log"

# Write the clock gate model: the enable is latched while the clock is low
{
  echo '`timescale 1ns/1ps'
  for vt in $ASAP7_USE_VT; do
    suffix=$(sed 's/VT$//' <<< "$vt")
    for gate in $(grep -ho "cell (ICG[^_]*_ASAP7_75t_$suffix)" "$platform"/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_2*.lib | sed 's/cell (\(.*\))/\1/'); do
      cat <<EOF
module $gate (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @* if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
    done
  done
} > "$work/clock_gates.v"

# Check that every master of the netlist has a model
modelled=$(grep -ho '^module [A-Za-z0-9_]*' "$work/cells.v" "$work/clock_gates.v" | sed 's/^module //')
missing=""
macro_model=""
for master in $(cat "$work/masters.txt"); do
  if [ "$master" = fakeregfile_64x64 ]; then
    macro_model=$project/model/fakeregfile_64x64.sv
  elif ! grep -qx "$master" <<< "$modelled"; then
    missing="$missing $master"
  fi
done
[ -z "$missing" ] || give_up "no model for$missing"

# Give the delay line cells the mean Liberty delay of their master at each corner; every other cell has none.
# One figure a master keeps the core and ring lines equal, because the simulation has no clock-to-output delay
# that would cover a difference between them at the chain link from the ring tree to the core tree.
delay_models=$work/delay_cells.v
: > "$delay_models"
if [ -s "$work/delay_cells.txt" ]; then
  python3 - "$work" <<'EOF' || give_up "cannot model the delay line cells"
import re, statistics, sys
work = sys.argv[1]
figures = {}
names = {}
for corner in ("SS", "FF"):
    for line in open(f"{work}/delays_{corner}.txt"):
        name, master, rise, fall = line.split()
        figures.setdefault((master, corner), []).append((float(rise), float(fall)))
        names[name] = master
netlist = open(f"{work}/raq_shift.v").read()
for name, master in names.items():
    if not re.match(r"(BUF|HB|INV)", master):
        sys.exit(f"scan-shift: cannot model delay cell {name} ({master})")
    token = re.escape("\\" + name + " ") if re.search(r"[^A-Za-z0-9_]", name) else re.escape(name) + r"\b"
    pattern = re.compile(r"^ " + re.escape(master) + r" (?=" + token + r")", re.M)
    netlist, count = pattern.subn(lambda match: f" {master}_delayed ", netlist)
    if count != 1:
        sys.exit(f"scan-shift: found delay cell {name} {count} times in the netlist")
open(f"{work}/raq_shift.v", "w").write(netlist)
with open(f"{work}/delay_cells.v", "w") as out:
    out.write("`timescale 1ns/1ps\n")
    for master in sorted(set(names.values())):
        delay = {}
        for corner in ("SS", "FF"):
            if (master, corner) not in figures:
                sys.exit(f"scan-shift: no {corner} delay for {master}")
            delay[corner] = [statistics.mean(edge) / 1000.0 for edge in zip(*figures[(master, corner)])]
        value = "~A" if master.startswith("INV") else "A"
        out.write(f"""module {master}_delayed (A, Y);
  input A;
  output reg Y;
  wire next = {value};
  always @(next)
    if (raq_scan_shift_tb.slow_corner)
      Y <= #(next ? {delay['SS'][0]:.4f} : {delay['SS'][1]:.4f}) next;
    else
      Y <= #(next ? {delay['FF'][0]:.4f} : {delay['FF'][1]:.4f}) next;
endmodule
""")
        count = len(figures[(master, "SS")])
        print(f"scan-shift: {count} delay line cells {master}, rise and fall {delay['SS'][0] * 1000:.1f} and "
              f"{delay['SS'][1] * 1000:.1f} ps at SS, {delay['FF'][0] * 1000:.1f} and {delay['FF'][1] * 1000:.1f} ps at FF")
EOF
fi

# Compile the testbench with the netlist
echo "scan-shift: compiling the shift netlist with iverilog"
monitor=()
if [ -n "$SCAN_STIL" ]; then
  [ -s "$work/protocol_cells.v" ] || give_up "the netlist step wrote no protocol monitor"
  monitor=(-s raq_protocol_cells "$work/protocol_cells.v")
fi
iverilog -g2012 -o "$work/scan_shift.vvp" -s raq_scan_shift_tb -Praq_scan_shift_tb.SCAN_PERIOD_NS="$scan_period" \
  -s raq_chain_cells "$project/tests/raq_scan_shift_tb.sv" "$work/raq_shift.v" "$work/cells.v" "$work/clock_gates.v" \
  "$delay_models" "$work/chain_cells.v" $macro_model "${monitor[@]}" > "$work/compile.log" 2>&1 || { head -30 "$work/compile.log"; give_up "compilation failed"; }
echo "scan-shift: compiled"

# Simulate
echo "scan-shift: simulating with scan_clk at $scan_period ns"
timeout_seconds=${SCAN_SHIFT_TIMEOUT:-900}
points=()
[ -z "$changes" ] || points=(+changes="$changes")
timeout "$timeout_seconds" vvp -n "$work/scan_shift.vvp" +chains="$work/chains.txt" "${points[@]}" 2>&1 | tee "$work/simulate.log"
status=${PIPESTATUS[0]}
[ "$status" -ne 124 ] || give_up "simulation passed the time limit of $timeout_seconds s"
[ "$status" -eq 0 ] || give_up "vvp exited with $status"

# Judge the verdict lines
if [ -n "$SCAN_STIL" ]; then
  judged=$(grep -c '^scan-shift: protocol chain *[0-9]* \(holds\|misses\)' "$work/simulate.log")
  [ "$judged" -eq 16 ] || give_up "the protocol monitor judged $judged of 16 chains"
fi
if grep -q '^SCAN-SHIFT FAIL' "$work/simulate.log" || [ "$protocol_differs" -eq 1 ]; then
  [ "$protocol_differs" -eq 0 ] || echo "SCAN-SHIFT FAIL the protocol differs from the netlist"
  exit 1
fi
grep -q '^SCAN-SHIFT PASS$' "$work/simulate.log" || give_up "the testbench printed no verdict"
