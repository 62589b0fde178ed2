# Seaway-RAQ

Seaway-RAQ is the allocation queue between rename and dispatch in one core of an SMT4 server processor. Each
cycle it accepts a group of up to eight renamed 64-bit micro-ops from one thread, holds them in eight
`fakeregfile_64x64` SRAM banks, and releases up to eight micro-ops of one thread to dispatch, in program order
for that thread, whenever the ROB, load queue, store queue and scheduler credits cover them. Caps, reserves and
bank ranges are set over the core's register ring. The block is one flat level, `raq`, in ASAP7 at 850 MHz,
with functional, shift and capture modes.

![Routed raq, run 10](runs/images/run10_final.png)

The picture shows the routed block of run 10 without its supply grid: the 5:1 strip with the eight macros in a
row across the middle and the centre slice, which holds the arbiter and pools, without a macro. The signal wires
crowd the middle third, where the rename and dispatch pins and both crossbars meet.

## Targets and results

The design is not signed off. Only a `SIGNOFF PASS` of the full `signoff run signoff/raq.toml` signs it off.
Run 10, the first whole `make signoff` from a clean checkout (commit f8baa04), missed setup, hold, slew, IR drop
and the pulse width of one clock switch latch, and its clocks, SDC, constrained and exceptions checks did not run,
because the command's timing audit of the shift constraints at SS passed its 60-minute limit. Every figure below names the run that made it; the runs are
recorded in [runs/](runs/README.rst). Figures that rest on the macros' typical-only Liberty are estimates.
Runs 11 and 12 are trials of later commits, taken to global route and to the clock tree.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Rename rate, workload run | 8 per cycle (7.98) | 8.00 | bench, `+test=workload`, run 10 |
| Dispatch rate, workload run | 8 per cycle (7.98) | 8.00 | bench, `+test=workload`, run 10 |
| Latency through the banks | at most 8 cycles | 5 | bench, `+test=latency`, run 10 |
| Latency through the bypass | at most 5 cycles | 4 | bench, `+test=latency`, run 10 |
| Mutants caught | 26 of 30 and 14 of 20 | 26 of 30 and 19 of 20 | `signoff --only mutants`, commit b35bf6f |
| Code coverage | 90% of lines and branches | 100% of 727 lines and 280 branches | `signoff --only coverage`, commit b35bf6f |
| Control outputs known after reset | none unknown | none unknown | four-state Icarus run, CI at b35bf6f |
| Cells | about 50,000 planned, 100,000 bar | 87,993 in all (`SCHED_PARTS` = 2; run 01 gives the choice) | run 10 synthesis |
| Starting utilization | 52% | 52.00%, core 358.99 x 71.82 um | run 10 |
| SLVT share | at most 35% of cells | 20.3% | run 10 |
| Setup at SS, routed and extracted | slack >= 0 | -283.1 ps (2,362 of 21,588 endpoints), through the credit loop | run 10, sign-off |
| Hold, func | slack >= 0 | -60.4 ps at SS, -56.1 ps at TT, -63.6 ps at FF (1,165 endpoints at FF) | run 10, sign-off |
| Hold, shift and capture | slack >= 0 | -24.4 ps at SS and -47.5 ps at FF in shift; -262.5 ps at SS in capture (999 endpoints, ring stop into the core's configuration copy) | run 10, sign-off |
| Minimum pulse width | slack >= 0 | -206.0 ps on group 3's delayed latch in func | run 10, sign-off |
| Slew, capacitance | Liberty's | 6 pins over at SS (worst 515 ps against 320 ps), 176 ports with no buffer | run 10, sign-off |
| Clock slew, port-register skew | 60 ps at TT; registers at ports near the mean | not measured (shift audit time-out) | run 10, sign-off |
| Power at the workload's steady state | (for IR) | 92.0 mW, of which the macros 49.6 mW (estimate, typical-only macro view) | run 10, sign-off |
| Cut-line use at global route | about 70% derated (review R4) | 76.5% at cut 4, 78.4% at cut 5, 41 overflows (run 10); 75.9% at worst, 67 overflows with the new grid (run 11) | runs 10 and 11 |
| Detailed route, DRC, LVS | clean | 0 router violations before the ECO, 5,841 router markers after its reroute; sign-off's routing, DRC (sampled windows) and LVS pass | run 10, sign-off |
| Static IR drop, full shift activity | 3% | 1.52% (VDD), 1.46% (VSS) at 27.4 mW | run 10 final, `make ir-shift` run by hand |
| Static IR drop, functional | 2.4% at peak workload | 18.7% (VDD) and 17.4% (VSS) at the macros with M6 cleared over them; about 3.0% at bank 7 and under 2.4% elsewhere with the new grid (estimate, OpenROAD's grid analysis) | run 10, sign-off; run 11 grid |
| 16 scan chains within 1% | 1% | 652 to 656 flip-flops a chain (0.6%) | run 10 |
| Shift-edge spacing of adjacent groups | 400 ps at SS and FF | 187.1 ps at SS and 67.9 ps at FF on run 10's final block (15-cell step, a line for each tree); 1,041.3 ps at SS and 540.7 ps at FF on run 12's tree (21-cell step, one line, placement parasitics) | runs 10 and 12 |
| Hold buffers | under 8% of cell area | 4.34% on the final block (8,248 buffers); 2.58% on run 12's tree | `make hold-buffers` run by hand on run 10's final database; run 12 |

## What is closed and what is open

Closed: the specification, interface, review table and the Murphi model checks; the full-size RTL with the
shift-group clock roots; the self-checking testbench, whose runs pass and cover every line and branch; the
constraints for all three modes; the flow from synthesis to GDS; one whole `make signoff` from a clean
checkout (run 10). On run 10's block the sign-off command passed design, size, bench, coverage, placement,
grid, equivalence, gate simulation, macros, DRC, LVS, mutants, power, RTL match, parasitics, corners and
routing, and the structure and crossing checks found nothing under their pending rows (run 09's unclocked
clock gate clone is fixed).

Five mutants survive at commit b35bf6f, and no test catches them yet: two inverted constants in a pool's
saturation of its shared room (no run reaches a value that tells them apart), the clock-gate enable of staging slot 5
(power only), the shift select stuck at 1 (in the RTL every register sits on group 0, whose two branches are
the same clock), and bank 2's write gate on `scan_en` stuck open (visible only in test mode, after which the
bench must reset).

Open, each listed with its figure in `signoff/pending`:
- Setup. The credit loop misses by about 200 to 280 ps at SS in every routed run, and needs an RTL change. A
  first restructuring (the window stored ahead of the pick, a one-hot grant to the pools) passed the bench,
  coverage and mutants, but gained nothing measurable in synthesis, and is not in the RTL.
- Hold after the ECO. The ECO's hold repair stops at its bound of 2% new buffers, and the rerouted block keeps
  5,841 router markers, which sign-off's sampled DRC and LVS did not find.
- Hold in capture, from the ring stop's held configuration into the core's copy (-262.5 ps at SS).
- The command's timing audit of the shift constraints at SS did not finish in its 60 minutes, so clocks, SDC,
  constrained and exceptions did not run. Run 08's constraints, without the group clocks, passed them.
- The shift-edge spacing on a routed block, and the scan shift simulation on a routed block.
- Slew on six pins and 176 ports without a buffer, the pulse width of group 3's delayed latch, and IR drop at
  the macros, whose grid is reworked in commit e758476 but not yet signed off.
- The RTL is not frozen, because the credit loop still needs its change.

## Using the repository

You need the installed tools of the machine: `signoff` (the project's sign-off command), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with `read_slang`, Verilator, KLayout,
Icarus Verilog, and for `make model` Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants, the flow through placement, `signoff run --early` on the placed database, the floorplan and scan check, the utilization and SLVT check and the four-state reset simulation, each of the last three also on its bad case, and the bad cases of the hold-buffer check and the GDS stream |
| `make signoff` | Builds every stage to GDS, runs the sign-off command with `--record` (which rewrites `runs/signoff.csv`), writes the views and runs the project's own checks with their bad cases (outside CI, three to four hours on 8 threads) |
| `make views` | Writes the hand-off views under `build/raq/views`: GDS, LEF, Liberty at SS, TT and FF (one session a corner), netlist, SPEF and the SDC of every mode |
| `make lint` | Verilator lint of the RTL |
| `make model` | The two Murphi models (outside CI, about two minutes) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make groute`, `make droute`, `make eco`, `make final`, `make gds` | The flow stages; each saves a database under `build/raq` |
| `make groute-trial` | A global route of the placed database, for judging a floorplan before the tree is built |
| `make four-state`, `make check-targets`, `make check-floorplan` | The four-state reset simulation, the utilization and SLVT check, and the floorplan and scan check |
| `make hold-buffers`, `make ir-shift`, `make scan-shift-sim`, `make shift-edges` | The hold-buffer area, the static IR drop at full shift activity, the scan shift simulation through every chain, and the shift-edge spacing at SS and FF; each has a `-bad` target that must fail |
| `make bump-sources` | Writes sign-off's IR feed points from the grid's M9 straps (`signoff/raq.bumps.toml`, generated) |

Make `build/` a link to a folder under `/var/cache` before you run the flow. A stage is redone when the
content of its inputs changes, not their dates.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file |
| `model/` | The reference model, the macro model and the Murphi models |
| `tb/` | The testbench |
| `tests/` | The four-state testbench and, in `tests/cases/`, the bad inputs of the project's own checks |
| `constraints/` | SDC by mode |
| `flow/` | Synthesis settings and the OpenROAD stage scripts |
| `scripts/` | The project's own checks and the CI script |
| `signoff/` | The sign-off configuration, the locked limits and the pending list |
| `doc/` | Specification, interface, design review, model checks and integration notes |
| `runs/` | The table of runs and a record of each run that decided something |
