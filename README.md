# Seaway-RAQ

Seaway-RAQ is the allocation queue between rename and dispatch in one core of an SMT4 server processor. Each
cycle it accepts a group of up to eight renamed 64-bit micro-ops from one thread, holds them in eight
`fakeregfile_64x64` SRAM banks, and releases up to eight micro-ops of one thread to dispatch, in program order
for that thread, whenever the ROB, load queue, store queue and scheduler credits cover them. Caps, reserves and
bank ranges are set over the core's register ring. The block is one flat level, `raq`, in ASAP7 at 850 MHz,
with functional, shift and capture modes.

![Routed raq, run 19](runs/images/run19_final.png)

The picture shows the routed block of run 19 without its supply grid: the 5:1 strip with the eight macros in a
row across the middle and the centre slice, which holds the arbiter and pools, without a macro. The signal wires
crowd the middle third, where the rename and dispatch pins and both crossbars meet.

## Targets and results

The design is not signed off. Only a `SIGNOFF PASS` of the full `signoff run signoff/raq.toml` signs it off.
Run 21, `make signoff NUM_CORES=14` in a clean clone of c7789fb with an empty build folder, built every stage to GDS in 2 hours 24 minutes and ran the sign-off command to the end in 6 hours 3 minutes in all: `SIGNOFF OPEN`, 25 checks pass, slack and clocks open, every own check and bad case as it must be ([its record](runs/21-make-signoff-from-empty.rst)); its timing figures are in `runs/signoff.csv`, and the table below still names run 19 where its figures were not yet compared. Run 17, the fourth `make signoff` from a clean checkout (the inputs of commit de708e6), built the block
to GDS from an empty build folder in 3 hours 43 minutes; its sign-off command was completed by a second
`make signoff` in the same clone. Runs 18 and 19 then rebuilt the stages from global route on, in clean clones,
with the clocks routed on M6 and M7 and the ECO's hold mending and split of slow nets. Run 19's `make signoff`
(the inputs of 9a5ce53, every stage up to date by its inputs' signature) ran to the end in 3 hours 31 minutes:
`SIGNOFF OPEN`, 25 checks pass, and slack and clocks are open, each with its figures on the pending list. The
views and every own check passed, and every bad case failed as it must. Every figure below names the run that
made it; the runs are recorded in [runs/](runs/README.rst). Figures that rest on the macros' typical-only
Liberty are estimates.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Rename rate, workload run | 8 per cycle (7.98) | 8.00 | run 19, sign-off's bench |
| Dispatch rate, workload run | 8 per cycle (7.98) | 8.00 | run 19, sign-off's bench |
| Latency through the banks | at most 8 cycles | 5 | run 19, sign-off's bench |
| Latency through the bypass | at most 5 cycles | 4 | run 19, sign-off's bench |
| Mutants caught | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 | run 19, sign-off |
| Code coverage | 90% of lines and branches | 100% of lines and branches | run 19, sign-off |
| Control outputs known after reset | none unknown | none unknown | run 19, `four-state` |
| Cells | about 50,000 planned, 100,000 bar | 88,021 in all (`SCHED_PARTS` = 2; run 01 gives the choice) | run 17 synthesis |
| Starting utilization | 52% | 51.99%, core 357.97 x 71.82 um | run 19, `check-targets` |
| SLVT share | at most 35% of cells | 17.6% | run 19, `check-targets` |
| Setup at SS, routed and extracted | slack >= 0 | -194.9 ps, through the credit loop (2,017 endpoints); -15.4 ps to `scan_out[10]` in func | run 19, sign-off |
| Hold | slack >= 0 | -5.5 ps at FF in func and shift (a scan link); -8.2 / -19.2 / -26.0 ps at SS / TT / FF in capture (ring stop into the core); met at the other corners | run 19, sign-off |
| Setup in shift | slack >= 0 | met at every corner | run 19, sign-off |
| Minimum pulse width | slack >= 0 | met in every mode and corner | run 19, sign-off |
| Slew, capacitance | Liberty's | met in every mode and corner (run 17: 98 SE pins over at FF) | run 19, sign-off |
| Clock slew, port-register skew | 60 ps at TT; port registers within 58.8 ps of the mean | clock slew up to 111.86 ps at TT at 62 of 10,464 clock pins; port skew 69.3 ps at SS in func (210 of 4,550 port registers), met at TT and FF | run 19, sign-off |
| Power at the workload's steady state | (for IR) | 91.8 mW (estimate, typical-only macro view) | run 19, sign-off's power log |
| Cut-line use at global route | about 70% derated (review R4) | 76.4% at cut 5, no overflow (run 17: 75.2%, 192 overflows) | run 18, the global route of run 19's block |
| Detailed route, DRC, LVS | clean | 0 router violations after the ECO; sign-off's DRC (60 sampled windows) and LVS pass | run 19, sign-off |
| Static IR drop, full shift activity | 3% | 0.78% (VDD), 0.89% (VSS) | run 19, `ir-shift` |
| Static IR drop, functional | 2.4% at peak workload | 2.25% on VDD, 2.05% on VSS (estimate, typical-only macro view) | run 19, sign-off |
| 16 scan chains within 1% | 1% | 653 flip-flops in every chain, 84 slices (widest 10.42 um) | run 19, `check-floorplan` |
| Shift-edge spacing of adjacent groups | 400 ps at SS and FF | 1,073.8 ps at SS and 501.3 ps at FF between groups 2 and 3 | run 19, `shift-edges` |
| Scan shift simulation, every chain across changes of `scan_en` | one edge a period at every root | passes at SS and FF in all five cases | run 19, `scan-shift-sim` |
| Hold buffers | under 8% of cell area | 4.57% (8,675 buffers, 632.5 of 13,831.2 um2) | run 19, `hold-buffers` |

## What is closed and what is open

Closed: the specification, interface, review table and the Murphi model checks; the full-size RTL with the
shift-group clock roots; the self-checking testbench, whose runs pass and cover every line and branch; the
constraints for all three modes; the flow from synthesis to GDS, with an ECO stage that routes in a session of
its own; four `make signoff` runs from a clean checkout (runs 10, 13, 15 and 17), of which run 15's sign-off command
had not ended when it was recorded and run 17's was completed by a second `make signoff` in its own build
folder, and run 19's `make signoff` on stages that runs 17 to 19 built in clean clones, which ran to the end with
every miss on the pending list. The RTL is frozen as it stands after commit b35bf6f: the specification's RTL
freeze section gives the reasons and the outline (core 357.97 x 71.82 um, die 360.13 x 73.98 um at 52% starting
utilization). A later RTL change needs a reason from a report, a review or a failing test. On run 19's block the
sign-off command passed design, size, structure, placement, bench, coverage, grid, crossings, gate simulation,
equivalence, DRC, LVS, macros, mutants, power, RTL match, parasitics, corners, routing, IR drop, electrical,
constrained, exceptions, sdc and goals.

Four mutants survive, and no run can tell them apart at the ports: an inverted constant in a pool's saturation
of its shared room (equivalent), the clock-gate enable of staging slot 5 (power only), the core tree's shift
select stuck at 1 (in the RTL every register sits on group 0, whose two branches are the same clock), and bank
2's write gate on `scan_en` stuck open (only the macro wrapper's assertion sees it, and sign-off's mutant check
runs without assertions). The specification's Mutants section gives the reasoning.

Open, each listed with its figure in `signoff/pending`:
- Setup. The credit loop misses by 194.9 ps at SS in run 19 (210.3 ps in run 17). Its worst paths cross the
  strip twice, between pools spread along it and the pick, on long buffered wires, and launch and capture on
  different group trees, whose common clock path ends at the multiplexer. Run 16's trial fence, which keeps
  the loop's cells on the centre slice during global placement, placed the loop at -49.9 ps against -125.7 ps,
  but the tree then clocked the input stage's gated offer registers late, and a second trial left the strip's
  east end without flip-flops for the scan slices. The fence is not in the flow. A bank register's path to
  `scan_out[10]` misses its func budget by 15.4 ps.
- Hold. -5.5 ps at FF in func and shift on a scan link, and -26.0 ps at FF in capture from ring-stop registers
  into the core: in capture both trees take `scan_clk`, while the ECO repairs hold on the functional
  constraints, where the ring and the core are different clocks.
- Clocks. Clock slew reaches 111.86 ps at TT against 60 ps at 62 clock pins, on leaves whose few sinks lie up
  to 100 um apart, and the port registers' skew is 69.3 ps at SS against 58.8 ps, because the builder does
  not balance the slot gates' trees against the rest. Run 20's trial of the tree stage (a patch in `runs/`,
  not in the flow) splits such leaves and delays the gated branches: on an own probe of its detailed route, 8 clock pins read over 60 ps at TT (up to 78.8 ps).
  Its ECO route did not converge (4,386 violations after ten iterations, most of them under the staging slots
  at cut 5, where the new clock buffers and 162 more hold buffers went), so run 20 was stopped before its GDS.
- The ECO's route sessions stop with DRT-1231 on scan pins of nets that it did not touch: two of three
  sessions in run 19 and the first in run 20, about 25 minutes each.
- A `make signoff` from an empty build folder takes about 3 hours 45 minutes of flow and 3 hours 30 minutes of
  sign-off command, over 7 hours in all; run 19's sign-off judged stages built across three runs.

## Using the repository

You need the installed tools of the machine: `signoff` (the project's sign-off command), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with `read_slang`, Verilator, KLayout,
Icarus Verilog, and for `make model` Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants, the flow through placement, `signoff run --early` on the placed database, the floorplan and scan check, the utilization and SLVT check and the four-state reset simulation, each of the last three also on its bad case, and the bad cases of the hold-buffer check and the GDS stream |
| `make signoff` | Builds every stage to GDS, runs the sign-off command with `--record` (which rewrites `runs/signoff.csv`), writes the views and runs the project's own checks with their bad cases beside the command (outside CI; the flow takes about 3 hours 45 minutes on 8 threads and the command over 3 hours more) |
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
