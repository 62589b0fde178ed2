# Seaway-RAQ

Seaway-RAQ is the allocation queue between rename and dispatch in one core of an SMT4 server processor. Each
cycle it accepts a group of up to eight renamed 64-bit micro-ops from one thread, holds them in eight
`fakeregfile_64x64` SRAM banks, and releases up to eight micro-ops of one thread to dispatch, in program order
for that thread, whenever the ROB, load queue, store queue and scheduler credits cover them. Caps, reserves and
bank ranges are set over the core's register ring. The block is one flat level, `raq`, in ASAP7 at 850 MHz,
with functional, shift and capture modes.

![Routed raq, run 08](runs/images/run08_final.png)

The picture shows the routed block of run 08 without its supply grid: the 5:1 strip with the eight macros in a
row across the middle and the centre slice, which holds the arbiter and pools, without a macro. The signal wires
crowd the middle third, where the rename and dispatch pins and both crossbars meet.

## Targets and results

The design is not signed off. Only a `SIGNOFF PASS` of the full `signoff run signoff/raq.toml` signs it off,
and the one whole run so far, on the routed block of run 08, missed setup, hold, slew and IR drop. Every figure
below names the run that made it; the runs are recorded in [runs/](runs/README.rst). Figures that rest on the
macros' typical-only Liberty are estimates.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Rename rate, workload run | 8 per cycle (7.98) | 8.00 | bench, `+test=workload` |
| Dispatch rate, workload run | 8 per cycle (7.98) | 8.00 | bench, `+test=workload` |
| Latency through the banks | at most 8 cycles | 5 | bench, `+test=latency` |
| Latency through the bypass | at most 5 cycles | 4 | bench, `+test=latency` |
| Mutants caught | 26 of 30 and 14 of 20 | 26 of 30 and 19 of 20 | `signoff --only mutants`, commit b528f5f |
| Code coverage | 90% of lines and branches | 100% and 100% | `signoff --only coverage`, commit b528f5f |
| Control outputs known after reset | none unknown | none unknown | four-state Icarus run |
| Cells | about 50,000 planned, 100,000 bar | 87,993 in all (`SCHED_PARTS` = 2; run 01 gives the choice) | run 09 synthesis |
| Starting utilization | 52% | 52.00%, core 358.99 x 71.82 um | run 09 |
| SLVT share | at most 35% of cells | 20.3% | run 09 |
| Setup at SS, routed and extracted | slack >= 0 | -197.5 ps (2,283 endpoints) in run 08; -256.0 ps (2,269 endpoints) in run 09, without its ECO | runs 08 and 09, sign-off |
| Hold at SS and FF, func | slack >= 0 | -25.4 ps at FF (244 endpoints) in run 08; -128.8 ps at FF in run 09 | runs 08 and 09, sign-off |
| Hold in shift and capture | slack >= 0 | -253.7 ps at SS | run 08, sign-off |
| Slew, capacitance | Liberty's | 365 pins over at SS, mostly one tie cell's loads | run 08, sign-off |
| Clock slew, port-register skew | 60 ps at TT; registers at ports near the mean | 122.5 ps on 63 of 10,431 clock pins; port skew passes | run 08, sign-off |
| Power at the workload's steady state | (for IR) | 85.7 mW, of which the macros 49.6 mW (estimate, typical-only macro view) | run 08, sign-off |
| Cut-line use at global route | about 70% derated (review R4) | 77.3% at cut 4, 71.2% at cut 5, others 56% or less, 1 overflow (run 08); 78.4% at worst, 48 overflows (run 09); both routed without violation | runs 08 and 09 |
| Detailed route, DRC, LVS | clean | 0 router violations; LVS passes; DRC passes on the 60 of 296 windows that the command draws | run 08, sign-off |
| Static IR drop, functional | 2.4% at peak workload | 19.4% (VDD) and 17.0% (VSS) at the macros; 1.8% median for cells | run 08, sign-off |
| Static IR drop, full shift activity | 3% | 1.46% (VDD), 1.30% (VSS) at 25 mW | run 08 tree, `make ir-shift` |
| 16 scan chains within 1% | 1% | 652 to 656 flip-flops a chain (0.6%) | run 09 |
| Shift-edge spacing of adjacent groups | 400 ps at SS and FF | roots 904 ps (SS) and 498 ps (FF) apart; 186 ps (SS) and 140 ps (FF) at the flip-flops of a trial tree | trial tree, not a flow run |
| Hold buffers | under 8% of cell area | 3.19% (run 08), 3.22% (run 09 tree) | `make hold-buffers` |

## What is closed and what is open

Closed: the specification, interface, review table and the Murphi model checks; the full-size RTL with the
shift-group clock roots; the self-checking testbench, whose eleven runs pass and cover every line and branch;
the constraints for all three modes; the flow from synthesis to GDS; global and detailed
routing without overflow or violation (run 08). On run 08's routed block the sign-off command passed lock,
design, bench, coverage, mutants, gate simulation, size, structure, equivalence, RTL match, crossings,
placement, macros, grid, routing, antenna, power, DRC, LVS, corners and parasitics.

Five mutants survive at commit b528f5f, and no test catches them yet: two inverted constants in a pool's
saturation of its shared room (no run reaches a value that tells them apart), the clock-gate enable of staging slot 5
(power only), the shift select stuck at 1 (in the RTL every register sits on group 0, whose two branches are
the same clock), and bank 2's write gate on `scan_en` stuck open (visible only in test mode, after which the
bench must reset).

Not yet run: `make views` and a whole `make signoff` from a clean checkout.

Open, each listed with its figure in `signoff/pending`: setup and hold timing, where the credit loop misses at
SS once the wires are extracted; slew (365 pins over in run 08, 97 in run 09); IR drop at the macros, whose M6 straps were
cleared for the crossbars; the shift-edge spacing on a flow-built tree; RTL freeze, which waits for the last RTL
change that timing calls for.

## Using the repository

You need the installed tools of the machine: `signoff` (the project's sign-off command), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with `read_slang`, Verilator, KLayout,
Icarus Verilog, and for `make model` Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants, the flow through placement, `signoff run --early` on the placed database, the floorplan and scan check, the utilization and SLVT check and the four-state reset simulation, each of the last three also on its bad case, and the bad cases of the hold-buffer check and the GDS stream |
| `make signoff` | Builds every stage to GDS, runs the sign-off command with `--record` (which rewrites `runs/signoff.csv`), writes the views and runs the project's own checks with their bad cases (outside CI, three to four hours on 8 threads) |
| `make views` | Writes the hand-off views under `build/raq/views`: GDS, LEF, Liberty at SS, TT and FF (one session a corner), netlist, SPEF and the SDC of every mode (written, not yet run) |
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
