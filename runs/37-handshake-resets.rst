Run 37: the handshake's reset mends in a new layout
====================================================

Run 37 builds the two mends of the configuration handshake (commit 86ec7be) on top of run 36's RTL repairs. A ring
reset now starts no copy, and the acknowledge that a core reset raises stays high for 16 ``clk`` edges after it.
The run is ``make signoff NUM_CORES=12`` in a clean clone of 86ec7be with an empty build folder and the lock beside
the checkout, started at 23:02.

The ECO stage first ran as in run 36. Its setup repair left -193.2 ps at SS on the placement estimates, 9.6 ps
worse than run 36's -183.6 ps. That ECO was stopped at 01:07 in its first route session. The clone was brought to a13e58e,
which adds the SLVT passes to the ECO stage and, besides that, only the bench and documents of ba99514 and
1d3f249, which no flow stage reads. ``make signoff NUM_CORES=12`` then ran again in the same build folder from
01:08, and its signatures redid the ECO stage and every stage after it.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Done at
   * - Synthesis, floorplan, scan swap
     - 52.28% starting utilization, SLVT 15.6% of cells
     - 23:08
   * - Global placement, placement
     - -187.4 ps setup at SS with ideal clocks (run 36: -157.5 ps), no chain flip-flop to return
     - 23:47
   * - Clock trees and repair
     - setup -227.9 ps at SS (run 36: -210.1 ps), 3,642 hold buffers (1.89%)
     - 00:00
   * - Global route
     - worst cut 75.6% (cut 4), 1,042 overflow, 1,041 of them on M6 and M7
     - 00:03
   * - Detailed route
     - 0 violations, 874.8 mm of wire, 39.6 min
     - 00:47
   * - ECO, first route session (second start)
     - 4,242 cells added, 8,311 Vt swaps, 8,054 nets rerouted, 28.4 min, 0 violations
     - about 01:55
   * - ECO, routed hold mending and second route session
     - 63 buffers, 126 nets rerouted, 12.8 min, 0 violations
     - about 02:15
   * - Fill, final views, GDS
     - 318,764 fillers
     - 02:21

Excerpt of ``eco.log``::

    eco: before: setup -202.1 ps at SS, 148.3 ps at FF, TNS -114327.2 ps, hold -24.1 ps at SS, -27.9 ps at FF, 277 slew and capacitance violations
    eco: SLVT pass 1, 4946 cells swapped, setup -191.7 ps at SS, TNS -31846.0 ps
    eco: SLVT pass 2, 1106 cells swapped, setup -191.7 ps at SS, TNS -24207.4 ps
    eco: 4242 cells added (333.5 um2), 8311 Vt swapped in place, 2 resized or moved, 0 removed, 8054 nets to reroute
    eco: after: setup -192.6 ps at SS, 174.1 ps at FF, TNS -29219.1 ps, hold 4.2 ps at SS, -2.5 ps at FF, 0 slew and capacitance violations
    eco: routed hold mending, 62 functional and 56 capture pins under 10 ps, 61 pins mended, 63 buffers added
    eco: mended: setup -192.5 ps at SS, 172.9 ps at FF, TNS -29253.2 ps, hold 15.8 ps at SS, 1.3 ps at FF, 0 slew and capacitance violations

The global route's overflow was not seen before detailed route started, since the stages ran unattended. Run 36
had none, and this run's demand on M7, where the clock trees are routed, is about 20% higher (20,495 against
16,861). Detailed route cleared it in 39.6 minutes.

After the run, ``runs/37-clock-guides.tcl`` counted the guides of run 36's and run 37's global routes on M6 and M7
in each routing cell of 0.57 um, clock nets apart from the others. These are guide counts, not the router's
capacities or overflow, so they show which nets grew, not where each overflow lies. The signal nets' use stayed
the same (M7 5,184 guide-cells against 5,168, M6 218,256 against 218,486). The clock nets, which the flow routes on
M6 and M7 only, grew: M7 18,702 against 14,297 (+31%), M6 35,291 against 30,935 (+14%), with 2,824 clock nets
against 2,763. Every group's leaf nets grew, group 3's most (3,945 against 3,162 guide-cells), and the nets that
the tree builder named after ``core_group_clock[3]``, ahead of group 3's registers, nearly doubled (1,592 against
847; group 2's 1,441 against 965). M6 routing cells with eight or more clock guides rose from 31 to 78, 26 of them
in the 10 um square at x 170 um, y 60 um, under the ``clk`` port on the north edge, and a new cluster of them lies
at x 200 to 230 um on the south edge. Why the tree stage built longer group trees from run 37's placement was not
examined. That group 3's trees grew most agrees with its launch clock being late on the worst path (see Setup).
The script fails on a database without a global route, as it did on run 37's ``4_1_cts.odb``.

.. image:: images/run37_final.png

Setup
-----

.. list-table::
   :header-rows: 1

   * - Figure at SS in func, the ECO stage's own timing
     - Run 36
     - Run 37
   * - Before the ECO
     - -221.6 ps
     - -202.1 ps
   * - After setup repair, on estimates for the changed nets
     - -183.6 ps
     - -193.2 ps
   * - After the SLVT passes, on the same estimates
     -
     - -191.7 ps, TNS -24.2 ns
   * - Mended and rerouted
     - -185.7 ps, TNS -67.65 ns
     - -192.5 ps, TNS -29.25 ns

The layout misses the -184.8 ps of run 30 by 7.7 ps. The SLVT passes cut the total negative slack by 57% against
run 36, but moved the worst slack by only 1.5 ps, because the worst paths were already mostly SLVT. Before the ECO
the worst path runs from ``g_pool[4].u_pool.held[33]`` to ``g_pool[4].u_pool.room_shared_sat[10]`` through 34
cells, 30 of them SLVT, with 1,259.7 ps from the launch clock to the data. After the ECO it runs from the same
flip-flop to ``room_shared_sat[0]`` through 35 cells, all SLVT. Both start on group 3's tree and end on group
2's. Before the ECO the launch clock reaches its flip-flop at 460.3 ps and the capture clock at 396.1 ps, so 64.2 ps of the miss is the
difference between the two group clocks (63.6 ps after the ECO). Of the 64.2 ps, 25.2 ps lie ahead of the group
trees and 39.0 ps in them. Group 3's ``combine`` gate takes 49.5 ps against group 2's 21.3 ps, and group 2 has a
balance buffer of 27.6 ps ahead of its tree. Run 36's worst path also started on group 3's tree. A tree stage
that brings group 3 in line with the other groups is the next step. It was not tried, because it needs a new tree
and route, which did not fit in the session. Only the worst path was read.

Tests
-----

Commit ba99514 adds two parts to the bench's resets run. The bench was built with Verilator outside the
sign-off command, from the same sources, and run with seeds 1 to 8.

.. list-table::
   :header-rows: 1

   * - Part
     - RTL before 86ec7be
     - RTL of 86ec7be
   * - Ring resets in streaming traffic (40 of 2 to 5 ring cycles, one of 200)
     - fails: 5 of 40 short resets leave two reloads, and the long one leaves 25 idle pairs during it and a grant
       to thread 3 under its cap of 0
     - passes, seeds 1 to 8
   * - Short core resets before a cap write (60, ``clk`` from 1.176 to 10 ns)
     - fails: 5, 7 and 8 of 60 writes without their reload, seeds 1 to 3
     - passes, seeds 1 to 8

A probe of the mend, with the acknowledge allowed to fall at the second edge after the reset, failed the second
part in seeds 1 to 4 (1 to 5 writes each). The same probe with the third edge passed seeds 1 to 4. So the bench
does not tell the 16-edge hold from a 3-edge one. The case that needs the longer hold, a copy that the ring side
starts on its stale view of the acknowledge up to three ring cycles after it rises, one of them for metastability,
rests on the review (H9) and is
not shown by a test. A second probe with the 3-edge hold aimed at that case: the second part ran 120 resets, all at
``clk`` periods from 6.0 to 7.5 ns, where the 5 ns ring cycle is two thirds to five sixths of a ``clk`` cycle, so
that a stale start can follow the first request samples after the reset. It passed seeds 1 to 4, and so did the 16-edge RTL with the
same bench change. Neither the probe nor its bench change is in the tree.

The sign-off command's bench, coverage and mutants checks on a13e58e passed in the local CI: 16 of 16 runs,
every line and branch, mutants 28 of 30 and 19 of 20, with the same three survivors as in run 36. None of the
drawn mutants falls in the new lines.

Own checks
----------

The own checks ran beside the sign-off command in ``make signoff``, and all of them ended before the session closed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan``
     - pass: chains of 633 or 634 flip-flops in 144 slices (widest 12.39 um), every chain flip-flop on its
       group's root and inside its slices, chain ends at most 47.6 um from their ports
   * - ``check-slvt``
     - 21.5% of cells are SLVT on the final database, at most 35% (run 36: 17.7%)
   * - ``check-targets``
     - 52.28% starting utilization
   * - ``hold-buffers``
     - 7,660 hold buffers, 558.41 um2, 3.91% of the standard cell area (run 36: 4.73%)
   * - ``shift-edges``
     - worst spacing 1,117.9 ps at SS and 530.9 ps at FF between groups 0 and 1, at least 400 ps
   * - ``ir-shift``, ``ir-capture``
     - VDD 1.19% and 1.21%, VSS 1.11% and 1.14% of 0.70 V at TT, at most 3%
   * - ``scan-shift-sim``
     - every one of the 10,132 chain cells holds its shifted bit after changes of ``scan_en`` at 5.50, 5.85 and
       6.20 ns, at SS and FF
   * - ``four-state``, ``stil-check``, ``views``
     - pass
   * - ``timing-reports``
     - pass
   * - every ``-bad`` target
     - fails as it must

Sign-off command
----------------

``signoff run signoff/raq.toml -j 12 --record`` started at 02:26 on the final database, inside ``make signoff``,
in the clone at a13e58e. Its shift timing audit at SS, which runs on one thread for hours, had not ended when the
session closed, and the stop ended the command, so run 37 has no verdict. By then these checks had reported:

.. list-table::
   :header-rows: 1

   * - Checks
     - Outcome
   * - lock, design, size, placement, structure, grid, macros, crossings, lvs, equiv, drc, electrical,
       parasitics, corners, power, rtl, routing
     - pass (antenna, rebuilt and frozen N/A); lock passes with the locked limits beside the checkout
   * - bench, coverage, mutants
     - pass: bench 16 of 16, gate simulation 22 of 22 (the resets run on the netlist included), every line and
       branch, mutants 28 of 30 and 19 of 20 with survivors 20, 25 and 103 as before
   * - slack
     - open: setup -192.5 ps at SS in func at 658 of 21,236 endpoints, TNS -29.25 ns, from
       ``g_pool[4].u_pool.held[33]`` to ``g_pool[4].u_pool.room_shared_sat[0]``. Hold is met in every mode at
       every corner, and the other 58 items pass
   * - ir
     - pass: 2.26% on VDD and 1.97% on VSS at the workload's peak (estimates, typical-only macro view)
   * - clocks, sdc, constrained, exceptions, goals
     - had not reported; they wait for the shift timing audit at SS

Lines of the command's log::

    PASS  gatesim      22 of 22 items passed, 688 s
    PASS  mutants      2 of 2 items passed, 840 s
    OPEN  slack        59 of 60 items passed, 1085 s
            fail setup/func/SS: -0.19251 ns (at least 0), g_pool[4].u_pool.held[33]$_SDFF_PN0_/QN to g_pool[4].u_pool.room_shared_sat[0]$_SDFF_PN0_/D; 658 of 21236 endpoints miss, by 29.25 ns in all
    PASS  power        4 of 4 items passed, 1096 s
    PASS  ir           2 of 2 items passed, 1266 s
    PASS  routing      6 of 6 items passed, 2452 s

The build folder was lost when the machine was shut down, so the command could not run again on this final
database. Run 38 built the same layout again from an empty build folder, with every flow figure and the layout
picture the same, and ran the command to its end (`run 38's record <38-rebuild-signoff.rst>`_). Its figures stand
for this layout in ``runs/signoff.csv`` and ``signoff/pending``.

Notes
-----

No ECO script or metal patch is needed outside the flow for this layout. The patches of runs 33 and 34 apply to
commit 9281790 and stay outside the build and CI, as before.
