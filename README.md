# Seaway-RAQ

Seaway-RAQ is the allocation queue between rename and dispatch in one core of an SMT4 server processor. Each
cycle it accepts a group of up to eight renamed 64-bit micro-ops from one thread, holds them in eight
`fakeregfile_64x64` SRAM banks, and releases up to eight micro-ops of one thread to dispatch, in program order
for that thread, whenever the ROB, load queue, store queue and scheduler credits cover them. Caps, reserves and
bank ranges are set over the core's register ring. The block is one flat level, `raq`, in ASAP7 at 850 MHz,
with functional, shift and capture modes.

![Routed raq, run 37](runs/images/run37_final.png)

The picture shows the routed block of runs 37 and 38, the same layout, without its supply grid: the 5:1 strip with the eight macros in a
row across the middle and the centre slice without a macro. The signal wires crowd the middle third, where the
rename and dispatch pins and both crossbars meet.

## Targets and results

The design is not signed off. Only a `SIGNOFF PASS` of the full `signoff run signoff/raq.toml` signs it off.
Run 22, `make signoff NUM_CORES=14` in a clean clone of c2a91bc with an empty build folder, built every stage
to GDS in 2 hours 10 minutes and ran the sign-off command to the end, 5 hours 53 minutes in all: `SIGNOFF OPEN`, 25 checks pass, slack and clocks open, each with its figures on the pending list. The views
and every own check passed, and every bad case failed as it must ([its record](runs/22-make-signoff-capture-mending.rst)).
Since then the RTL has changed three times: in the credit pools (run 23: their counts follow the grant one cycle late, reviewed and model-checked), in the range apply, the ring reset handshake and the clock switches (run 35), and in the copy handshake's resets (run 37). The floorplan keeps the frozen outline, the scan chains end next to their ports (run 24), the tree stage bounds clock leaves to 40 um and delays the gated branches (runs 26 and 29), and the ECO mends hold again on its routed wires (run 25). Run 30 built all of these together from an empty build folder with the lock beside the checkout ([its record](runs/30-release-run.rst)): the flow took 4 hours 11 minutes, about 2 hours 40 of them in the ECO, and the sign-off command passed lock, design, size, structure, placement, bench, grid, coverage, equivalence, LVS, mutants, crossings, gate simulation, DRC, power, macros, RTL match, IR drop, parasitics, electrical, corners and routing, and read the slack figures below, but its shift timing audit, which runs on one thread for over 3 hours, had not ended when the session closed, so run 30 has no verdict. Where a row below names run 30, the figure is the sign-off command's own line from that run; the other sign-off rows are still run 22's. Every figure below names the run that made it; the runs are
recorded in [runs/](runs/README.rst). Figures that rest on the macros' typical-only Liberty are estimates.

Run 36 is `make signoff NUM_CORES=12` in a clean clone of 06e5bbb with an empty build folder and the lock beside the checkout, with the bench of aa2e9de pulled in before the sign-off command started ([its record](runs/36-rtl-repairs-signoff.rst)). It built the RTL repairs (range changes, the ring reset handshake, the ring roots outside test mode, the `scan_en` window) in 2 hours 56 minutes, and every own check and bad case passed. The sign-off command first ran inside that `make signoff` and was stopped in its shift timing audit; it then ran again, whole and alone, on the same final database and inputs, for 3 hours 41 minutes. Its verdict is SIGNOFF FAIL: 26 checks pass, slack is open (setup), and clocks fails on port-register skew in func and shift and on one clock pin's slew, none of which is mended. Rows that name run 36 come from that run.

Run 37 is `make signoff NUM_CORES=12` in a clean clone of 86ec7be with an empty build folder and the lock beside the checkout, brought to a13e58e during its ECO stage, which it then redid ([its record](runs/37-handshake-resets.rst)). It builds the two mends of the configuration handshake on top of run 36's repairs: a ring reset starts no copy, and a core reset holds the acknowledge high for 16 `clk` edges. Its ECO stage also swaps the data cells of the paths short of setup to SLVT. The flow and every own check passed. The sign-off command started on its final database at 02:26 and had not ended when the session closed, so run 37 has no verdict yet. By then 22 checks had passed, slack was open at -192.5 ps, and clocks, sdc, constrained, exceptions and goals had not reported. Rows that name run 37 come from that run.

Run 38 is `make signoff NUM_CORES=12` in a clean clone of 8f8f865 with an empty build folder and the lock beside the checkout ([its record](runs/38-rebuild-signoff.rst)). It builds run 37's inputs again, since run 37's build folder was lost before its sign-off command ended; 8f8f865 changes only a comment in the RTL, and the netlist, every figure of the flow and of the own checks, and the layout picture came out as run 37's. The flow took 2 hours 8 minutes, and every own check and bad case passed. The sign-off command ran on its final database for 2 hours 59 minutes. Its verdict is SIGNOFF OPEN: 26 checks pass, slack is open at -192.5 ps (setup), and clocks is open on the port-register skew of `scan_clk` in shift, both on the pending list; the skew of `clk` in func and the clock-pin slew, which run 36 missed, pass. This is the whole sign-off of the handshake's reset mends. Rows that name run 38 come from that run.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Rename rate, workload run | 8 per cycle (7.98) | 8.00 | run 38, sign-off |
| Dispatch rate, workload run | 8 per cycle (7.98) | 8.00 | run 38, sign-off |
| Latency through the banks | at most 8 cycles | 5 | run 38, sign-off |
| Latency through the bypass | at most 5 cycles | 4 | run 38, sign-off |
| Mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | run 38, sign-off |
| Code coverage | 90% of lines and branches | passes, 3 of 3 items | run 38, sign-off |
| Control outputs known after reset | none unknown | none unknown | run 38, `four-state` |
| Cells | about 50,000 planned, 100,000 bar | 89,374 in all (`SCHED_PARTS` = 2; run 01 gives the choice; run 36: 89,639) | run 38, sign-off |
| Starting utilization | 52% | 52.28% in the frozen core of 357.97 x 71.82 um (die 26,642 um2, at most 26,650 locked) | run 38, `check-targets` |
| SLVT share | at most 35% of cells | 21.5% of the final database's cells (15.6% before placement; run 36: 17.7%, before the ECO's SLVT passes) | run 38, `check-slvt` |
| Setup at SS, routed and extracted | slack >= 0 | -192.5 ps, through the credit loop in pool 4, from group 3's tree to group 2's (658 of 21,236 endpoints, TNS -29.25 ns); output setup met (run 36: -185.7 ps at 1,400 endpoints, run 35: -164.7 ps, run 30: -184.8 ps) | run 38, sign-off |
| Hold | slack >= 0 | met in every mode at every corner, shift included, where `scan_en` in its window times the registers behind the slot clock gates too; worst 1.3 ps at FF in func (run 30: -2.4 ps at FF in func, -2.9 ps in capture) | run 38, sign-off |
| Setup in shift and capture, `scan_en` window included | slack >= 0 | met at every corner | run 38, sign-off |
| Minimum pulse width | slack >= 0 | met in every mode and corner | run 38, sign-off |
| Slew, capacitance | Liberty's | met in every mode and corner, 19 of 19 items | run 38, sign-off |
| Clock slew, port-register skew | 60 ps at TT; port registers within 58.8 ps of the mean | open: port skew 1,085.6 ps on `scan_clk` in shift at SS against 500 ps (TT 745.9 ps, FF 561.1 ps), 8 of 8 port registers over, the switches' aligned latches that take `scan_en`; met: clock slew 47.3 ps at TT, port skew on `clk` in func 43.7 ps at SS, on the ring clock 27.7 ps (run 36: 60.265 ps slew and 78.9 ps skew on `clk`, both over) | run 38, sign-off |
| Power at the workload's steady state | (for IR) | 92.92 mW at TT (estimate, typical-only macro view; run 36: 91.99 mW) | run 38, sign-off |
| Cut-line use at global route | about 70% derated (review R4) | 75.6% at cut 4, with 1,042 overflow on M6 and M7, cleared by detailed route (run 36: 75.9%, no overflow) | run 38, global route |
| Detailed route, DRC, LVS | clean | 0 router violations after the ECO's two route sessions; sign-off's DRC, LVS, routing, equivalence and RTL match pass | run 38, sign-off |
| Static IR drop, full shift activity | 3% | 1.19% (VDD), 1.11% (VSS) | run 38, `ir-shift` |
| Static IR drop, functional | 2.4% at peak workload | 2.26% worst on VDD, 1.97% on VSS (estimate, typical-only macro view) | run 38, sign-off |
| 16 scan chains within 1% | 1% | 633 or 634 flip-flops in each chain, 144 slices (widest 12.39 um), every flip-flop inside its group's slices, chain ends at most 47.6 um from their ports | run 38, `check-floorplan` |
| Shift-edge spacing of adjacent groups | 400 ps at SS and FF | 1,117.9 ps at SS and 530.9 ps at FF between groups 0 and 1 | run 38, `shift-edges` |
| Scan shift simulation, every chain across changes of `scan_en` in its window | every chain cell holds its last shift, one edge a period at every root | passes at SS and FF for changes at 5.50, 5.85 and 6.20 ns after the rise, all 10,132 chain cells read; fails, as it must, for changes at 1.0 ns and between the edges of groups 1 and 2 and of groups 2 and 3 | run 38, `scan-shift-sim` and its bad case |
| Hold buffers | under 8% of cell area | 3.91% (7,660 buffers, 558.41 of 14,281.72 um2) | run 38, `hold-buffers` |

## What is closed and what is open

Closed: the specification, interface, review table and the Murphi model checks; the full-size RTL with the
shift-group clock roots; the self-checking testbench, whose runs pass and cover every line and branch; the
constraints for all three modes; the flow from synthesis to GDS, with an ECO stage that routes in a session of
its own; `make signoff` runs from a clean checkout, of which runs 21, 22 and 38 built every stage from an
empty build folder and ran the sign-off command to the end with every miss on the pending list, and run 30 built
every stage but did not finish the sign-off command in the session. On run 30's final database the command's
clocks, constrained, exceptions and sdc checks, run on their own afterwards, passed their items: clock slew
50.57 ps at TT and port skew 55.7 ps at SS, so the tree stage of runs 26 and 29 closed run 22's clock misses.
Run 36's layout missed three clock items again, and run 38's misses one (see Open below). The RTL was frozen after
commit b35bf6f with the outline (core 357.97 x 71.82 um, die 360.13 x 73.98 um), and has changed since in the
credit pools, for run 22's setup line, in the range apply, the ring reset handshake and the clock switches (run 35),
and in the copy handshake's resets (run 37), each of the last four for a bench or clock-root test that failed
before the change (the specification's RTL freeze section). A later RTL change needs a
reason from a report, a review or a failing test. The hand-off targets `make views`, `make stil` with
`make stil-check`, `make reports` and `make ir-capture` write the views, the scan test protocol, the timing and
IR reports of each mode, and the capture IR check, each tried on run 22's final database; run 30's `make signoff`
wrote the views and ran `stil-check` and `ir-capture` on its own final database, and they passed. On run 22's block the
sign-off command passed design, size, structure, bench, grid, placement, coverage, mutants, equivalence, LVS, macros, gate simulation, DRC, crossings, power, electrical, parasitics, corners, RTL match, IR drop, routing, constrained, exceptions, sdc and goals.

Three mutants of run 36's draw survive the bench, each with the reason no bench run catches it: an inverted
constant in a pool's saturation of its shared room (equivalent), the clock-gate enable of staging slot 5 (power
only, and sign-off's bench rules keep the testbench from counting the gated clock's edges), and bank 2's write gate on `scan_en` stuck
open (only the macro wrapper's assertion sees it). The specification's Mutants section gives the reasoning and the
trial run behind the last one.

Open, each listed with its figure in `signoff/pending`:
- Setup. The credit loop misses by 192.5 ps at SS in runs 37 and 38 (the same layout), 7.7 ps past run 30's 184.8 ps (run 36: 185.7 ps,
  run 35: 164.7 ps), from `g_pool[4].u_pool.held[33]` to `g_pool[4].u_pool.room_shared_sat[0]`. Every cell of the
  path is SLVT after the ECO stage's SLVT passes, which cut the total negative slack from run 36's 67.58 ns to
  29.25 ns but gained only 1.5 ps on the worst path. The path runs from group 3's tree to group 2's, and the
  launch clock arrives 63.6 ps after the capture clock, 25.2 ps of it ahead of the trees (group 3's root gate is
  slower, and group 2 has a balance buffer) and the rest in the trees. Run 36's worst path also started on group
  3's tree, 121.6 ps after its capture clock. A tree stage that brings group 3 in line is untried. Run 23 found
  the one-cycle recurrence (575 registers, 17,930 cells, 1,016.3 ps of logic without wire against the 1,176 ps period) and moved the pools'
  counts and full-width rooms one grant late, which took placement from -146.7 to -126.5 ps. Run 28's registers for
  the pool path gained 174.8 ps on it but raised utilization to 55.70% and lost the block 72.7 ps. Run 31 fenced
  the recurrence alone on the centre slice and placed at -312.0 ps, because the fence keeps the registers outside
  the recurrence away. These are three different attempts under the current RTL that missed; run 16's fence of the
  whole loop (-49.9 ps at placement) is not in the flow. The chain ends of run 24 closed the `scan_out[10]` miss:
  output setup passes in run 30.
- Hold is met in runs 36, 37 and 38 in every mode at every corner. In run 30 one endpoint at FF missed by 2.4 ps, from
  `ren_count[0]` into `u_input_stage.in_avail[2]`, whose capture clock arrives 84 ps after the mean register
  arrival that the port's hold budget counts from. Runs 32 and 34 (hold repair at the global route, a level above
  the gate trees' leaves) stay out of the flow as patches, `runs/33-eco-full-reroute.patch` and
  `runs/34-gate-tree-branches.patch`, which apply at commit 9281790. Runs 36 to 38 need neither, and no other ECO
  script or metal patch stands outside the flow.
- Clocks. Run 38 misses one of sign-off's clock items. Port-register skew on `scan_clk` in shift is 1,085.6 ps at
  SS against 500 ps (run 36: 1,066.8 ps): since the `scan_en` window of run 35 the shift constraints time
  `scan_en` instead of holding it at 1, so the eight aligned latches of the clock switches, clocked at about 71 ps,
  became port registers, while the mean arrival of 1,157 ps also counts the eight delayed latches on the delay
  line's taps. It is not mended: it needs a constraint change with its own reason, or a new layout, and a run.
  Run 36 also missed port-register skew on `clk` in func (78.9 ps against 58.8 ps, the input stage's gated
  branches late, `runs/36-port-skew-leaves.tcl`) and clock-pin slew (60.265 ps against 60 ps); both pass in run 38
  (43.7 ps and 47.3 ps), and why they came out better was not examined.
- Cut lines and overflow (not on the pending list). Cut 4 is the worst cut at 75.6% in runs 37 and 38 (run 36: 75.9%),
  against the plan's 70% line, and the block routes clean with it. Run 37's global route, like run 38's, left 1,042 overflow on
  M6 and M7, which detailed route cleared. Against run 36 only the clock nets' guides grew there (M7 +31%), group
  3's trees most; why the tree stage built longer trees was not examined (run 37's record).
- Time. The flow took 2 hours 56 minutes in run 36 on 12 threads (run 35: 2 hours 34 minutes). Run 37 reached
  detailed route in 1 hour 45 minutes, and its ECO, final and GDS stages took 1 hour 18 minutes after the
  restart. Run 38 took 2 hours 8 minutes from an empty build folder with nothing else on the machine. The
  sign-off command's shift timing audit at SS runs on one thread for 2.5 to 4 hours, with the clocks, sdc,
  constrained and exceptions checks waiting for it. In run 36 the command took 3 hours 41 minutes alone on the
  machine, and those four checks reported after 13,237 s; in run 38 it took 2 hours 59 minutes beside the own
  checks, and they reported after 10,732 s.

## Release

Release 1.0 has not been made. It needs one `make signoff` from a clean checkout with an empty build folder and the
locked limits beside the checkout, landed with its record; runs 30 and 36 were such runs. Run 30's command did not
end, and run 36's ended only when run again on its final database, with SIGNOFF FAIL. Run 37 restarted its ECO
stage on a later commit, so it does not count as such a run. Run 38 is such a run, and its command ended inside
it with SIGNOFF OPEN; the IR reports that `make signoff` writes after the command had not ended when the session
closed. No release commit has been named. Once one lands, this section
names the release commit, what is signed off, and what stays on the pending list. The views are rebuilt from a
final database with `make views`, the scan test protocol with `make stil`, and the mode reports with `make
reports`.

## Using the repository

You need the installed tools of the machine: `signoff` (the project's sign-off command), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with `read_slang`, Verilator, KLayout,
Icarus Verilog, and for `make model` Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants, the flow through placement, `signoff run --early` on the placed database, the floorplan and scan check, the starting utilization check, the SLVT count on the placed database, the four-state reset simulation and the clock-root simulation, each of these also on its bad case, and the bad cases of the hold-buffer check and the GDS stream |
| `make signoff` | Builds every stage to GDS, runs the sign-off command with `--record` (which rewrites `runs/signoff.csv`), writes the views and runs the project's own checks with their bad cases beside the command (outside CI; the flow took 2 hours 8 minutes on 12 threads in run 38, and the command 2 hours 59 minutes beside the own checks in run 38); the mode timing reports run beside the command, the IR reports and their summary after it |
| `make views` | Writes the hand-off views under `build/raq/views`: GDS, LEF, Liberty at SS, TT and FF (one session a corner), netlist, SPEF and the SDC of every mode |
| `make lint` | Verilator lint of the RTL |
| `make model` | The two Murphi models (outside CI, about two minutes) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make groute`, `make droute`, `make eco`, `make final`, `make gds` | The flow stages; each saves a database under `build/raq` |
| `make groute-trial` | A global route of the placed database, for judging a floorplan before the tree is built |
| `make four-state`, `make ring-roots-sim`, `make check-targets`, `make check-slvt`, `make check-floorplan` | The four-state reset simulation, the simulation of both trees' group roots from power-up with `clk` parked, the starting utilization check on the scan-swapped floorplan, the SLVT share on the final database (`SLVT_ODB` names another), and the floorplan and scan check; each has a `-bad` target that must fail |
| `make hold-buffers`, `make ir-shift`, `make ir-capture`, `make scan-shift-sim`, `make shift-edges` | The hold-buffer area, the static IR drop at full shift activity and with every flip-flop toggling in one capture cycle, the scan shift simulation through every chain, and the shift-edge spacing at SS and FF; each has a `-bad` target that must fail |
| `make stil`, `make stil-check` | Writes the scan test protocol (STIL) under `build/raq/handoff` from the routed chains and each group's edges at SS and FF, and shifts the final netlist through the protocol's chains; `make stil-check-bad` must fail on three broken protocols |
| `make reports` | The hand-off reports of each mode under `build/raq/reports/modes` from the final database and the views' SPEF: setup and hold slack, worst paths, port budgets and clock arrival by tree and group at SS, TT and FF (`make timing-reports`, one session a mode and corner, 2 to 8 minutes each on 2 threads and about 40 in all), and the static IR drop of each mode (`make ir-reports`, the functional one read from sign-off's own analysis in `build/signoff/raq`), gathered in `summary.txt` |
| `make bump-sources` | Writes sign-off's IR feed points from the grid's M9 straps (`signoff/raq.bumps.toml`, generated) |

Make `build/` a link to a folder under `/var/cache` before you run the flow. A stage is redone when the
content of its inputs changes, not their dates. The stage signatures include `NUM_CORES`, so give every make call on one build
folder the same thread count: in run 30 a report target with another count started synthesis again.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file |
| `model/` | The reference model, the macro model and the Murphi models |
| `tb/` | The testbench |
| `tests/` | The four-state, clock-root and scan shift testbenches and, in `tests/cases/`, the bad inputs of the project's own checks |
| `constraints/` | SDC by mode |
| `flow/` | Synthesis settings and the OpenROAD stage scripts |
| `scripts/` | The project's own checks and the CI script |
| `signoff/` | The sign-off configuration, the locked limits and the pending list |
| `doc/` | Specification, interface, design review, model checks and integration notes |
| `runs/` | The table of runs and a record of each run that decided something |
