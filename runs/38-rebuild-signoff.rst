Run 38: run 37's layout built again from an empty build folder, with the whole sign-off
=========================================================================================

Run 37's build folder was lost when its machine was shut down, before the sign-off command had run to its end on
the final database. Run 38 builds the same layout again: ``make signoff NUM_CORES=12`` in a clean clone of
8f8f865 with an empty build folder and the lock beside the checkout, started at 06:58. Against run 37's inputs
(a13e58e), 8f8f865 changes only the comment on sequencing the handshake in ``raq_config_sync.sv``, with the same
number of lines, and besides that only documents, run records and a script under ``runs/``, which no flow stage
reads. A synthesis of c35ed70 beside this run's gave the
same netlist, line for line apart from the build folder's path in the source attributes, so the comment changes
nothing downstream. The later commit 1e15525 changes documents only.

Flow
----

Every stage ran once, from synthesis to GDS, in 2 hours 8 minutes on 12 threads. Each figure that run 37's record
gives came out the same.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result, each the same as run 37's
     - Done at
   * - Synthesis, floorplan, scan swap
     - 52.28% starting utilization, SLVT 15.6% of cells
     - 07:03
   * - Global placement, placement
     - -187.4 ps setup at SS with ideal clocks, no chain flip-flop to return
     - 07:30
   * - Clock trees and repair
     - setup -227.9 ps at SS, hold 4.0 ps, 3,642 hold buffers (1.89%)
     - 07:39
   * - Global route
     - worst cut 75.6% (cut 4), 1,042 overflow
     - 07:41
   * - Detailed route
     - 0 violations, 874,834 um of wire, 28.6 min
     - 08:14
   * - ECO, first route session
     - 4,242 cells added, 8,311 Vt swaps, 8,054 nets rerouted, 21.4 min, 0 violations
     - about 08:45
   * - ECO, routed hold mending and second route session
     - 63 buffers, 126 nets rerouted, 10.4 min, 0 violations
     - 09:01
   * - Fill, final views, GDS
     - 318,764 fillers
     - 09:07

Excerpt of ``eco.log``::

    eco: before: setup -202.1 ps at SS, 148.3 ps at FF, TNS -114327.2 ps, hold -24.1 ps at SS, -27.9 ps at FF, 277 slew and capacitance violations
    eco: SLVT pass 1, 4946 cells swapped, setup -191.7 ps at SS, TNS -31846.0 ps
    eco: SLVT pass 2, 1106 cells swapped, setup -191.7 ps at SS, TNS -24207.4 ps
    eco: after: setup -192.6 ps at SS, 174.1 ps at FF, TNS -29219.1 ps, hold 4.2 ps at SS, -2.5 ps at FF, 0 slew and capacitance violations
    eco: mended: setup -192.5 ps at SS, 172.9 ps at FF, TNS -29253.2 ps, hold 15.8 ps at SS, 1.3 ps at FF, 0 slew and capacitance violations

The layout picture that the final stage wrote is the same file, byte for byte, as run 37's
(``images/run37_final.png``), so it is not committed again. The stage times are shorter than run 37's because
nothing else ran on the machine and the ECO ran once. Run 37's record holds the analysis of its worst path and of
its global-route overflow; with the same layout, it holds for run 38 too.

.. image:: images/run37_final.png

Own checks
----------

The own checks ran beside the sign-off command in ``make signoff`` and gave run 37's figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan``
     - pass: chains of 633 or 634 flip-flops, every chain flip-flop on its group's root and inside its slices,
       chain ends at most 47.6 um from their ports
   * - ``check-slvt``
     - 21.5% of cells are SLVT on the final database, at most 35%
   * - ``check-targets``
     - 52.28% starting utilization
   * - ``hold-buffers``
     - 7,660 hold buffers, 558.41 um2, 3.91% of the standard cell area
   * - ``shift-edges``
     - worst spacing 1,117.9 ps at SS and 530.9 ps at FF between groups 0 and 1, at least 400 ps
   * - ``ir-shift``, ``ir-capture``
     - VDD 1.19% and 1.21%, VSS 1.11% and 1.14% of 0.70 V at TT, at most 3%
   * - ``scan-shift-sim``, ``four-state``, ``stil-check``, ``views``, ``timing-reports``
     - pass
   * - every ``-bad`` target
     - fails as it must

Sign-off command
----------------

``signoff run signoff/raq.toml -j 12 --record`` ran inside ``make signoff``, in the clone at 8f8f865, on the
final database, from 09:07 to 12:06 (2 hours 59 minutes). Its shift timing audit at SS started at 09:20 on one
thread, and clocks, sdc, constrained and exceptions reported after 10,732 s, when it ended. The mode timing reports
ran beside it. Its verdict::

    SIGNOFF OPEN raq (not signed off): 26 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Checks
     - Outcome
   * - lock, design, size, structure, placement, grid, crossings, equiv, lvs, macros, drc, parasitics,
       electrical, corners, rtl, routing, sdc, constrained, exceptions, goals
     - pass (antenna, frozen, rebuilt, levels and faults N/A; record N/A, since ``--record`` wrote the figures);
       lock passes with the locked limits beside the checkout, and rtl passes on the changed comment
   * - bench, coverage, gatesim, mutants
     - pass: bench 16 of 16 (8 renamed and dispatched a cycle, latency 5 through the banks and 4 through the
       bypass), every line and branch, gate simulation 22 of 22, mutants 28 of 30 and 19 of 20 with survivors 20, 25
       and 103 as in runs 36 and 37
   * - slack
     - open: setup -192.5 ps at SS in func at 658 of 21,236 endpoints, TNS -29.25 ns, from
       ``g_pool[4].u_pool.held[33]`` to ``g_pool[4].u_pool.room_shared_sat[0]``, the credit loop. Hold is met in
       every mode at every corner (worst 1.3 ps), and the other 59 items pass
   * - power, ir
     - pass: 92.92 mW at TT at the workload's steady state (run 36: 91.99 mW); 2.26% on VDD and 1.97% on VSS at
       its peak (both estimates, typical-only macro view)
   * - clocks
     - open, 27 of 30 items pass; the three misses are the ``scan_clk`` items that the clocks row of the pending
       list already named

The clocks check now misses only port-register skew on ``scan_clk`` in shift: 1,085.6 ps at SS against 500 ps
(TT 745.9 ps, FF 561.1 ps), 8 of 8 port registers over, the aligned latches of the clock switches at 71.0 ps
against a mean of 1,157 ps, for the reason that run 36's record gives. The two clock items that run 36 missed
pass on this layout: port-register skew on ``clk`` in func is 43.7 ps at SS against 58.8 ps (TT 39.1 ps, FF
36.8 ps, worst ``u_read_xbar.read_bank[0]``), and the worst clock-pin slew is 47.3 ps at TT against 60 ps, at
``g_bank[6].u_bank.write_class[1]``. Why they came out better than in run 36 was not examined. Capture's
``scan_clk`` port skew passes at 358.5 ps at SS.

Lines of the command's log::

    OPEN  slack        59 of 60 items passed, 788 s
            fail setup/func/SS: -0.19251 ns (at least 0), g_pool[4].u_pool.held[33]$_SDFF_PN0_/QN to g_pool[4].u_pool.room_shared_sat[0]$_SDFF_PN0_/D; 658 of 21236 endpoints miss, by 29.25 ns in all
    PASS  routing      6 of 6 items passed, 1753 s
    OPEN  clocks       27 of 30 items passed, 10732 s
            fail port_skew/shift/SS/scan_clk: 1.0856 ns (at most 0.5), u_ring_shift_roots.u_switch0.aligned_latch/CLK at 0.07102, mean 1.157; 8 of 8 port registers over
            fail port_skew/shift/TT/scan_clk: 0.74594 ns (at most 0.5), u_ring_shift_roots.u_switch0.aligned_latch/CLK at 0.04899, mean 0.7949; 8 of 8 port registers over
            fail port_skew/shift/FF/scan_clk: 0.56106 ns (at most 0.5), u_ring_shift_roots.u_switch0.aligned_latch/CLK at 0.03702, mean 0.5981; 8 of 8 port registers over
    PASS  sdc          31 of 31 items passed, 10734 s

``runs/signoff.csv`` holds this run's figures. The ``clocks`` row of ``signoff/pending`` now gives the
``scan_clk`` miss alone with these figures, and the ``slack`` row names run 38. ``make signoff`` then wrote the IR
reports of each mode and their summary, and ended at 12:12 with 25 of its 25 steps passing. Excerpt of the
summary::

    mode     corner     setup  setup TNS  fails      hold   hold TNS  fails      port check worst port
    func     SS        -192.5   -29254.6    658      15.8        0.0      0     -27.6 setup rst_n
    func     TT         104.0        0.0      0       8.2        0.0      0      17.8 hold  ren_uop[168]
    func     FF         173.4        0.0      0       1.3        0.0      0      10.5 hold  ring_in_data[34]
    shift    SS           0.0        0.0      0      19.6        0.0      0       0.0 setup scan_en
    capture  FF           0.0        0.0      0       1.4        0.0      0       0.0 setup scan_en
    func: ir_drop_VDD: 2.26% (15.8 mV) of 0.70 V, from sign-off's report
    func: ir_drop_VSS: 1.97% (13.8 mV) of 0.70 V, from sign-off's report
    shift: PASS ir_drop_VDD: 1.24% (8.7 mV) of 0.70 V at TT, at most 3.0% allowed
    capture: PASS ir_drop_VDD: 1.26% (8.8 mV) of 0.70 V at TT, at most 3.0% allowed

The worst port path at SS in func, from ``rst_n`` at -27.6 ps (run 36: -92.9 ps from ``crd_sq_valid[0]``), is
among the 658 setup misses of the same report, the count that the sign-off command's slack check also gives. It
was not read further.

Notes
-----

No ECO script or metal patch is needed outside the flow for this layout. The patches of runs 33 and 34 apply to
commit 9281790 and stay outside the build and CI, as before.
