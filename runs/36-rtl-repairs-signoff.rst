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

``signoff run signoff/raq.toml -j 12 --record`` started at 12:20 on the final database.

The command had not ended when this record was written at 15:00. Its shift timing audit at SS, which runs on one
thread, started at 12:34 and was still running, so clocks, sdc, constrained, exceptions, levels, goals, faults and
record had not reported, there is no verdict, and ``runs/signoff.csv`` is unchanged. The audits of func and
capture at SS ended at 12:51 and 12:54. Every other check reported:

.. list-table::
   :header-rows: 1

   * - Checks
     - Outcome
   * - lock, design, size, structure, placement, grid, macros, routing, equiv, rtl, drc, lvs, crossings,
       parasitics, corners, electrical, gatesim, power, ir
     - pass (antenna, frozen and rebuilt N/A); lock passes with the locked limits beside the checkout
   * - bench, coverage, mutants
     - pass: bench 16 of 16 (8.00 renamed and dispatched a cycle, latency 5 through the banks and 4 through the
       bypass), every line and branch, mutants 28 of 30 and 19 of 20. The inverted ring reset term of the loop
       clear is caught now, by the config run's timing of the copy loop
   * - slack
     - open: setup -185.7 ps at SS in func at 1,400 of 21,195 endpoints, TNS -67.58 ns, from
       ``g_pool[2].u_pool.room_shared_sat[14]`` to ``g_pool[3].u_pool.room_shared_sat[8]``, the credit loop. Hold
       is met in every mode at every corner
   * - ir
     - pass: 2.25% on VDD and 1.95% on VSS at the workload's peak (estimate, typical-only macro view)
   * - clocks, sdc, constrained, exceptions
     - not reported at the record, behind the shift timing audit at SS

Lines of the command's log::

    OPEN  slack        59 of 60 items passed, 962 s
            fail setup/func/SS: -0.18566 ns (at least 0), g_pool[2].u_pool.room_shared_sat[14]$_SDFF_PN0_/QN to g_pool[3].u_pool.room_shared_sat[8]$_SDFF_PN0_/D; 1400 of 21195 endpoints miss, by 67.58 ns in all
    PASS  mutants      2 of 2 items passed, 746 s
    PASS  routing      6 of 6 items passed, 2288 s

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
where the placement stage returned two chain flip-flops to their slices. Why the credit loop came out
worse was not examined, and its pending row now gives run 36's figures.

The bench changes pulled into the clone add a timing of the copy loop to the config run, which catches the
inverted ring reset term of the loop clear, core resets through a copy at slow ``clk`` to the resets run, and a
queued burst to the ranges run for any head bank that its stalls miss.

Not done: the verdict and the checks behind the shift audit, and the IR reports and summary that ``make signoff``
writes after the command.
