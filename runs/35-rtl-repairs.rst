Run 35: the layout of the RTL repairs
=====================================

Four faults were found in the frozen design, and each now has a test that fails on the RTL before its mend:

* A range change could be applied in a cycle where ``hold_ready`` was still low, so a ``ren_ready`` loaded at
  the edge that applied the ranges and a group arrived at the edge that moves the tails. The range apply now
  waits for ``hold_ready`` as well as the empty core (``+test=ranges``).
* A ring reset abandoned a configuration copy that the core side could still act on, at any ``clk`` period over
  about 4.6 ns and whenever ``clk`` stopped inside the copy. The core then held the defaults without the reload.
  The copy loop now runs through a ring reset and is cleared only while the core acknowledges, and a core reset
  holds the acknowledge high (``+test=resets``, and the design review's handshake reset review).
* A ring group root whose delayed latch came up at 1 stayed high while ``clk`` was parked high. Every clock
  switch's delayed branch is now closed by ``test_mode`` (``make ring-roots-sim``).
* ``scan_en`` reached every ``SE`` pin and clock gate test enable straight from the port, while the documents let
  it change at any time in the period. It now has a window after group 3's last shift edge, which the ``shift``
  and ``capture`` constraints time (``make scan-shift-sim``, which now reads every chain cell).

The flow ran from an empty build folder on the RTL of e50cd7b (``make signoff NUM_CORES=12`` in a clone), and
was stopped after GDS. The sign-off command and the project's own checks then ran on that final database in a
clone of e08b7d1, into which the constraints, sign-off configuration and scan shift testbench of 1949936 and the
bench of 4c41f2d were copied. No flow stage input differs between these commits. The checks ran as separate
``--only`` runs with their own ``--out``, because a whole run cannot end in one session (the shift timing audit
at SS runs on one thread for over 3 hours). So this is not a sign-off run, and ``runs/signoff.csv`` is
unchanged. The placement stage changed afterwards (3877c30), so a rebuild from a later commit will differ.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Done at
   * - Synthesis, floorplan, scan swap
     - 52.44% starting utilization, SLVT 16.7% of cells
     - 01:49
   * - Global placement, placement
     - -157.5 ps setup at SS with ideal clocks, TNS -82.2 ns
     - 02:24
   * - Clock trees and repair
     - setup -227.7 ps at SS, hold +1.7 ps (estimate), 3,982 hold buffers (2.06%)
     - 02:36
   * - Global route
     - no overflow, worst cut 75.8% (cut 4)
     - 02:38
   * - Detailed route
     - 0 violations after 5 passes, 854.4 mm of wire
     - 03:11
   * - ECO, first route session
     - 4,822 cells added, 8,881 nets rerouted, 19.7 min, 0 violations
     - about 03:50
   * - ECO, routed hold mending and second route session
     - 61 buffers, 123 nets rerouted, 12.3 min, 0 violations
     - 04:16
   * - Fill, final views, GDS
     - 317,145 fillers
     - 04:18

The flow took 2 hours 34 minutes on 12 threads, against 4 hours 11 minutes for run 30 on 14. The ECO's first
route session converged in 8 passes (19,808, 2,982, 2,374, 203, 15, 10, 10 and 0 violations) where run 30's
took 44 passes and 113.0 minutes for a like number of cells and nets. Why it converged so much faster here was
not examined; run 30 shared the machine with other runs, and its placement differs. Excerpt of ``eco.log``::

    eco: before: setup -199.1 ps at SS, 173.7 ps at FF, TNS -88964.1 ps, hold -60.8 ps at SS, -64.0 ps at FF, 411 slew and capacitance violations
    eco: 4822 cells added (370.4 um2), 2184 Vt swapped in place, 0 resized or moved, 0 removed, 8881 nets to reroute
    eco: route session 1 took 19.7 min
    eco: mended: setup -164.7 ps at SS, 180.7 ps at FF, TNS -60228.1 ps, hold 13.6 ps at SS, 9.3 ps at FF, 0 slew and capacitance violations

.. image:: images/run35_final.png

Sign-off command
----------------

.. list-table::
   :header-rows: 1

   * - Checks (``--only``)
     - Outcome
   * - size, structure, placement, grid, macros, routing, equiv, rtl, drc, lvs
     - pass (antenna N/A)
   * - crossings
     - failed first with 1,245 crossings from ``ren_count``, ``ren_tid`` and ``ren_valid`` into the input stage's D pins
       and clock gate enables in ``shift``, which ``scan_en`` held at 1 had hidden. They are now listed as scheme
       other in ``shift`` with the reason, and crossings passes 11 of 11 items
   * - corners, parasitics, electrical
     - pass
   * - slack
     - open: setup -164.7 ps at SS in func at 1,326 of 21,196 endpoints, TNS -60.27 ns, from
       ``g_pool[2].u_pool.room_shared_sat[8]`` to ``g_pool[3].u_pool.room_shared_sat[12]``, the credit loop. Hold
       is met in every mode at every corner, ``shift`` included, where the registers behind the slot clock gates
       are now timed
   * - clocks, sdc, constrained, exceptions
     - had not reported at the record, behind the shift timing audit at SS
   * - lock, design, bench, coverage, mutants, gatesim, power, ir, goals
     - pass: bench 16 of 16 (8.00 renamed and dispatched a cycle, latency 5 through the banks and 4 through the
       bypass), coverage, mutants (27 of 30 and 19 of 20), gate simulation 22 of 22, power 91.95 mW at TT and IR
       drop 2.25% (estimates, typical-only macro view); lock N/A in the clone, which had no lock beside it; goals
       not run. A new survivor is the ring reset term of ``loop_clear`` inverted, which only delays the next copy by
       up to two ring cycles, and no bench run yet catches it

The first timing run used the window's first constraints (``scan_en`` up to 6.3 ns after the mean capture edge,
about 6.8 ns after the rise at SS). It gave -233.1 ps in ``capture`` and -164.8 ps in ``shift`` at SS, from
``scan_en`` into the ``SE`` pins of ``u_arbiter.g_window[2]``, which the chain of buffers on ``scan_en`` reaches
3.6 to 3.8 ns after the port. The window now closes at 6.2 ns, and the second run met it with no negative slack.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-slvt``
     - 17.9% of cells are SLVT on the final database, at most 35%
   * - ``check-targets``
     - 52.44% starting utilization
   * - ``check-floorplan``
     - fail: one chain flip-flop (``u_input_stage.g_slot_data[1].slot_input_uop[3]``, chain 13) lay 4.0 um past its
       group's 2 um slice at 169.3 to 171.3 um after placement's repair, against the 2 um allowed. The placement
       stage now returns such flip-flops to their slices and legalizes again (two were returned in a trial at 3
       threads, after which the check passed); run 35 was built before that change
   * - ``hold-buffers``
     - 8,601 hold buffers, 627.1 um2, 4.38% of the standard cell area
   * - ``shift-edges``
     - worst spacing 1,135.3 ps at SS and 546.3 ps at FF between groups 0 and 1, at least 400 ps
   * - ``ir-shift``, ``ir-capture``
     - VDD 0.96% and 0.98%, VSS 1.08% and 1.09% of 0.70 V at TT
   * - ``scan-shift-sim``
     - every one of the 10,128 chain cells holds its shifted bit, and every root takes one edge a period, after
       changes of ``scan_en`` at 5.50, 5.85 and 6.20 ns at SS and FF; the bad case fails for changes at 1.0 ns and
       between the edges of groups 1 and 2 and of groups 2 and 3
   * - ``four-state``, ``ring-roots-sim``, ``stil-check``, ``views``
     - pass
   * - every ``-bad`` target
     - fails as it must

Not done: a whole sign-off run, and with it the clocks, sdc, constrained, exceptions, goals and record checks,
and the timing reports of each mode.
