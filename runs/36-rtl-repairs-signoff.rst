Run 36: sign-off of the RTL repairs
===================================

Run 36 is the first whole ``make signoff`` on the RTL of the four repairs (range apply, ring reset handshake,
ring roots outside test mode, ``scan_en`` window) with the placement stage that returns chain flip-flops to their
slices. It ran as ``make signoff NUM_CORES=12`` in a clean clone of 06e5bbb with an empty build folder and the
lock beside the checkout. The bench changes of 8c92d38 and aa2e9de were pulled into the clone while the flow was
in detailed route, before the sign-off command started. They touch only the testbench and documents, which no
flow stage reads. So the sign-off command and the own checks ran on the inputs of aa2e9de.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Done at
   * - Synthesis, floorplan, scan swap
     - 52.44% starting utilization, SLVT 16.7% of cells
     - 09:29
   * - Global placement, placement
     - -157.5 ps setup at SS with ideal clocks, two chain flip-flops returned to their slices
     - 10:06
   * - Clock trees and repair
     - setup -210.1 ps at SS, 3,956 hold buffers (2.05%)
     - 10:20
   * - Global route
     - no overflow, worst cut 75.9% (cut 4)
     - 10:22
   * - Detailed route
     - 0 violations after 5 passes, 854.9 mm of wire
     - 11:04
   * - ECO, first route session
     - 5,543 cells added, 9,815 nets rerouted, 28.5 min, 0 violations
     - about 11:53
   * - ECO, routed hold mending and second route session
     - 106 buffers, 210 nets rerouted, 13.0 min, 0 violations
     - about 12:13
   * - Fill, final views, GDS
     - 315,391 fillers, 871.9 mm of wire
     - 12:20

The flow took 2 hours 56 minutes on 12 threads, against 2 hours 34 for run 35. A local CI of aa2e9de ran beside
it from 11:06 to 12:10 on 3 flow and 3 sign-off threads, which overlapped both ECO route sessions; the first took
28.5 minutes against run 35's 19.7. Excerpt of ``eco.log``::

    eco: before: setup -221.6 ps at SS, 172.9 ps at FF, TNS -92952.3 ps, hold -96.5 ps at SS, -102.1 ps at FF, 401 slew and capacitance violations
    eco: 5543 cells added (425.1 um2), 2253 Vt swapped in place, 0 resized or moved, 0 removed, 9815 nets to reroute
    eco: after: setup -186.5 ps at SS, 182.8 ps at FF, TNS -67512.2 ps, hold 11.0 ps at SS, -21.1 ps at FF, 0 slew and capacitance violations
    eco: routed hold mending, 81 functional and 105 capture pins under 10 ps, 102 pins mended, 106 buffers added
    eco: mended: setup -185.7 ps at SS, 181.6 ps at FF, TNS -67654.8 ps, hold 17.7 ps at SS, 2.2 ps at FF, 0 slew and capacitance violations

.. image:: images/run36_final.png

Sign-off command
----------------

``signoff run signoff/raq.toml -j 12 --record`` first started at 12:20 on the final database, inside ``make
signoff``. Its shift timing audit at SS, which runs on one thread, had not ended when that session stopped, and the
stop ended the command. The build folder was kept, so the command ran again, alone on the machine, in the same
clone brought to 041d577 (run records and README only since aa2e9de, which no check reads), on the same final
database, from 16:57 to 20:38 (3 hours 41 minutes). Its shift audit at SS ran from 17:15 to 20:38, and
clocks, sdc, constrained and exceptions reported after 13,237 s. Its verdict::

    SIGNOFF FAIL raq (not signed off): 26 passed; failed: clocks; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Checks
     - Outcome
   * - lock, design, size, structure, placement, grid, macros, routing, equiv, rtl, drc, lvs, crossings,
       parasitics, corners, electrical, gatesim, power, ir, sdc, constrained, exceptions, goals
     - pass (antenna, frozen, rebuilt, levels and faults N/A; record N/A, since ``--record`` wrote the figures);
       lock passes with the locked limits beside the checkout
   * - bench, coverage, mutants
     - pass: bench 16 of 16 (8.00 renamed and dispatched a cycle, latency 5 through the banks and 4 through the
       bypass), every line and branch, mutants 28 of 30 and 19 of 20. The inverted ring reset term of the loop
       clear is caught now, by the config run's timing of the copy loop
   * - slack
     - open: setup -185.7 ps at SS in func at 1,400 of 21,195 endpoints, TNS -67.58 ns, from
       ``g_pool[2].u_pool.room_shared_sat[14]`` to ``g_pool[3].u_pool.room_shared_sat[8]``, the credit loop. Hold
       is met in every mode at every corner (worst 2.2 ps). Pulse width is met
   * - power, ir
     - pass: 91.99 mW at TT at the workload's steady state; 2.25% on VDD and 1.95% on VSS at its peak (both
       estimates, typical-only macro view)
   * - clocks
     - fail, 21 of 30 items, none of them on the pending list when the command ran; see below

The clocks check fails on three counts:

- Port-register skew on ``clk`` in func, at every corner: 78.9 ps at SS against 58.8 ps, 48 of 4,243 port
  registers over, the worst ``u_input_stage.in_prefix[136]`` at 514.7 ps against the mean of 435.8 ps (TT 75.9 ps,
  44 over; FF 73.4 ps, 42 over). Run 30 passed it at 55.7 ps. ``runs/36-port-skew-leaves.tcl`` names the clock
  drivers of the input-stage registers that lie over the bound at SS, from the command's timing table and the
  final database: 56 registers (the 48 port registers among them), all late, at 495 to 515 ps. 52 hang behind the
  input stage's slot clock gates, 7 straight on a gate and 45 on ten leaves of the gate trees below them, the
  latest 14 on ``cts_gate_leaf68``; 4 hang on one leaf of the input clock's tree. So the gated branches of the
  input stage arrive too late in this layout. Why they came out later than in run 30 was not examined. The script
  stops with a failure on a table without ``clk`` rows, as it was seen to.
- Port-register skew on ``scan_clk`` in shift, at every corner: 1,066.8 ps at SS against 500 ps, 8 of 8 port
  registers over (TT 732.8 ps, FF 551.6 ps). The eight are the aligned latches of the clock switches, which take
  ``scan_en`` from the port at 73 to 76 ps. The mean counts all 16 latches on ``scan_clk``, and the eight delayed
  latches are clocked from the taps of the delay line, at up to 4,364 ps, so the mean lies at 1,140 ps. The shift
  constraints time ``scan_en`` since the ``scan_en`` window of run 35; before it, shift held ``scan_en`` at 1 and
  no latch was a port register, so this is the first run in which the item exists.
- Clock-pin slew at TT in every mode: 60.265 ps against 60 ps at one of 10,144 pins,
  ``g_pool[1].u_pool.gap[8]``.

Lines of the command's log::

    OPEN  slack        59 of 60 items passed, 1070 s
            fail setup/func/SS: -0.18566 ns (at least 0), g_pool[2].u_pool.room_shared_sat[14]$_SDFF_PN0_/QN to g_pool[3].u_pool.room_shared_sat[8]$_SDFF_PN0_/D; 1400 of 21195 endpoints miss, by 67.58 ns in all
    FAIL  clocks       21 of 30 items passed, 13237 s
            fail port_skew/func/SS/clk: 0.078923 ns (at most 0.0588), u_input_stage.in_prefix[136]$_SDFF_PN0_/CLK at 0.5147, mean 0.4358; 48 of 4243 port registers over
            fail slew/func/TT: 60.265 ps (at most 60), g_pool[1].u_pool.gap[8]$_SDFF_PN0_/CLK; 1 of 10144 pins over
            fail port_skew/shift/SS/scan_clk: 1.0668 ns (at most 0.5), u_ring_shift_roots.u_switch0.aligned_latch/CLK at 0.07328, mean 1.14; 8 of 8 port registers over
    PASS  exceptions   3 of 3 items passed, 13237 s
    PASS  constrained  26 of 26 items passed, 13237 s
    PASS  sdc          31 of 31 items passed, 13238 s

``runs/signoff.csv`` holds this run's figures. The ``clocks`` row of ``signoff/pending`` now lists the three
misses with these figures. None of them is mended: each needs a new layout or a constraint change and a run of
its own, which did not fit in the time left.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan``
     - pass: every chain flip-flop on its group's root and inside its slices, chain ends at most 42.3 um from
       their ports. Run 35's miss is closed by the placement stage's return of chain flip-flops
   * - ``check-slvt``
     - 17.7% of cells are SLVT on the final database, at most 35%
   * - ``check-targets``
     - 52.44% starting utilization
   * - ``hold-buffers``
     - 9,331 hold buffers, 680.40 um2, 4.73% of the standard cell area
   * - ``shift-edges``
     - worst spacing 1,117.3 ps at SS and 530.4 ps at FF between groups 1 and 2, at least 400 ps
   * - ``ir-shift``, ``ir-capture``
     - VDD 0.96% and 0.98%, VSS 1.08% and 1.09% of 0.70 V at TT, at most 3%
   * - ``scan-shift-sim``
     - every one of the 10,128 chain cells holds its shifted bit after changes of ``scan_en`` at 5.50, 5.85 and
       6.20 ns, at SS and FF
   * - ``four-state``, ``stil-check``, ``views``
     - pass
   * - ``timing-reports``
     - pass
   * - every ``-bad`` target
     - fails as it must

Notes
-----

No ECO script or metal patch is needed outside the flow for this layout. The patches of runs 33 and 34
(``33-eco-full-reroute.patch`` and ``34-gate-tree-branches.patch``) are experiments that were not kept; they
apply to commit 9281790 and stay outside the build and CI.

Setup at SS is 21.0 ps worse than run 35's -164.7 ps on the same RTL and thread count. The two placements diverge
where the placement stage returned two chain flip-flops to their slices. The worst paths of the two runs' sign-off
reports (func, SS) were compared line by line. The logic and wire of run 36's path take 1,182.1 ps, 6.0 ps less
than run 35's. What changed is the clock. Run 36's path starts on group 3's tree and ends on group 0's, and the
launch clock arrives 121.6 ps after the capture clock. Run 35's path ran from group 0 to group 2 with 89.4 ps
between them. Of the 121.6 ps, 42.5 ps lie ahead of the group trees, 39.8 ps of them in the balance buffer on group
3's root, and 79.1 ps in the trees, where the launch flip-flop hangs on a slower leaf. Only the worst path was
compared, not the other 1,399 endpoints that miss. The pending row gives run 36's figures.

The bench changes pulled into the clone add a timing of the copy loop to the config run, which catches the
inverted ring reset term of the loop clear, core resets through a copy at slow ``clk`` to the resets run, and a
queued burst to the ranges run for any head bank that its stalls miss.

Reports after the command
-------------------------

``make ir-reports reports-summary NUM_CORES=12``, the step that ``make signoff`` runs after the command, ran in
the same clone on the same build folder from about 20:58 to 21:05. It rebuilt no stage. It passed. Its IR reports read
the views' SPEF for the signal nets, so they differ a little from the own checks above, which ran before the
views were written. Excerpt of its summary::

    mode     corner     setup  setup TNS  fails      hold   hold TNS  fails      port check worst port
    func     SS        -185.7   -67579.0   1400      17.7        0.0      0     -92.9 setup crd_sq_valid[0]
    func     TT          88.5        0.0      0      16.3        0.0      0      16.3 hold  crd_sch_tid[3]
    func     FF         173.9        0.0      0       2.2        0.0      0       3.4 hold  crd_sch_tid[3]
    shift: shift power 34.383 mW at TT
    shift: PASS ir_drop_VDD: 1.01% (7.1 mV) of 0.70 V at TT, at most 3.0% allowed
    shift: PASS ir_drop_VSS: 1.13% (7.9 mV) of 0.70 V at TT, at most 3.0% allowed
    capture: capture power 36.189 mW at TT
    capture: PASS ir_drop_VDD: 1.04% (7.3 mV) of 0.70 V at TT, at most 3.0% allowed
    capture: PASS ir_drop_VSS: 1.14% (8.0 mV) of 0.70 V at TT, at most 3.0% allowed

The worst port path at SS in func, from ``crd_sq_valid[0]`` at -92.9 ps, is among the 1,400 setup misses of the
same report, the count that the sign-off command's slack check also gives.
