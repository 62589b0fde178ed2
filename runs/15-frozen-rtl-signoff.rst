Run 15: make signoff on the new delay line
==========================================

Run 15 is ``make signoff NUM_CORES=8`` on a clean clone of commit 0f0fe5c in an empty build folder, with no
later commit taken. It is the first routed block with the balanced delay line (ea20f6c), the slew repair with
``scan_en`` and ``test_mode`` free (e3c2b30), the setup exception from the rename controls in shift, and
``patience = 3``. The RTL is the frozen RTL of b35bf6f.

Synthesis to GDS
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Minutes
   * - Synthesis
     - 88,029 cells
     - 5
   * - Floorplan, pins, taps, grid, scan swap
     - core 357.97 x 71.82 um, die 360.13 x 73.98 um, 51.99% starting utilization
     - 1
   * - Global placement
     -
     - 27
   * - Placement, chains, group clocks, port buffers
     - -176.0 ps setup at SS with ideal clocks, 84 scan slices (widest 11.93 um), 679 input and 591 output buffers
     - 23
   * - Clock trees and repair
     - -212.1 ps setup, +4.1 ps hold, 4,529 hold buffers (2.42%)
     - 10
   * - Global route
     - 204 overflows, worst cut 75.0% (cut 4)
     - 5
   * - Detailed route
     - 0 violations, 899 mm of wire
     - 57
   * - ECO, two route sessions
     - see below
     - 69
   * - Fill, views of the final stage, GDS
     - 337,043 fillers
     - 4

The core groups' mean arrivals at SS lie within 4.2 ps of each other after balancing, and the ring groups
within 3.2 ps::

    cts: core groups after balancing at ss, mean/latest arrival: 435.1/500.0 437.4/493.9 435.4/485.7 433.2/471.2 ps
    cts: ring groups after balancing at ss, mean/latest arrival: 551.0/558.6 551.7/555.9 548.5/554.7 550.2/558.8 ps

ECO
---

::

    eco: before: setup -204.1 ps at SS, 89.4 ps at FF, TNS -166323.1 ps, hold -37.1 ps at SS, -59.5 ps at FF, 89 slew and capacitance violations
    eco: 2381 cells added (176.3 um2), 1950 Vt swapped in place, 0 resized or moved, 0 removed, 4663 nets to reroute
    eco: attempt 1 stopped on g_bank\[6\].u_bank.class_array\[34\]\[3\]$_DFFE_PP_/SE, rerouting net net38509 as well
    eco: 0 violations after routing
    eco: after: setup -199.1 ps at SS, 90.0 ps at FF, TNS -152749.8 ps, hold -30.0 ps at SS, -43.6 ps at FF, 0 slew and capacitance violations

The slew and capacitance violations are all repaired. Hold repair found 1,805 endpoints short. Its closing
line counts 15 buffers, but that is its last pass only: the stage added 2,381 cells (176.3 um2), and the
repair's own table shows total hold slack at FF going from -19,363 ps to -1,554 ps while the worst endpoint
stayed at -33.6 ps (``RSZ-0064``). This paragraph first said that the 50 ps setup margin had held the repair
back; a later reading of the log and of the routed block (see run 17) showed that to be wrong, since 401 of
the 408 endpoints still short at FF on the final block keep more than their shortfall plus 50 ps of setup
slack at SS. DRT-1231 stopped the first route session on the SE pin
of a bank's class register, and the same pin stopped a trial ECO with more buffers on the same routed database,
so the stop follows from the database rather than from chance.

Sign-off
--------

``signoff run signoff/raq.toml -j 8 --record`` started on the final database at 09:03. Its timing audit of
the shift constraints at SS started at 09:25 and was still running at 10:47, 82 minutes later, inside the
180 minutes that ``patience = 3`` allows (run 13's stopped at 60). This record was written then, so the
command's verdict, ``runs/signoff.csv`` and the views are not part of it. The figures below are read from the
command's own timing reports and IR logs for this run, which were complete:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 15
   * - Setup, func, SS
     - -205.6 ps
     - -199.1 ps
   * - Hold, func and shift, SS / TT / FF
     - -10.3 / -22.4 / -29.4 ps
     - -30.0 / -36.8 / -43.6 ps
   * - Hold, capture, SS / FF
     - -30.1 / -40.7 ps
     - -30.0 / -43.6 ps
   * - Setup, shift, SS
     - -152.8 ps (``ren_tid``)
     - -19.0 ps (``dsp_valid[1]``)
   * - Slew and capacitance at SS
     - 55 pins over the slew limit
     - none over either limit (worst slew slack +12.8 ps)
   * - IR drop, VDD / VSS
     - 2.87% / 2.12%
     - 2.92% / 1.97%
   * - Power at the workload
     - 91.3 mW
     - 92.3 mW

Setup still misses in the credit loop (run 16 has the fence trial). The slew repair of e3c2b30 cleared every
slew miss. The shift setup exception of e3c2b30 removed the ``ren_tid`` miss. The three left run from registers to
``dsp_valid[1]``, ``ren_ready[3]`` and ``ren_ready[1]`` (-19.0, -16.8 and -2.2 ps), counted against group 0's
edge, and the constraints of bceef35 count their setup from the last group's edge instead. Hold got
worse by about 14 ps at FF. The ECO's repair stopped at -33.6 ps on its estimate, and the routed block read
-43.6 ps (see the correction under ECO above). IR drop and power are estimates on the macros' typical-only view.

Own checks
----------

The project's checks ran on the final database by hand, with the same make targets and build folder that
``make signoff`` uses after the command, while the command was running:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan``
     - pass, 16 chains of 653 flip-flops, 84 slices, widest 11.93 um
   * - ``check-targets``
     - pass, 51.99% starting utilization, 17.6% SLVT
   * - ``four-state``
     - pass, every control output known after reset
   * - ``hold-buffers``
     - pass, 6,896 buffers, 3.66% of 13,736.2 um2
   * - ``ir-shift``
     - pass, 0.92% on VDD and 0.89% on VSS at 27.6 mW
   * - ``scan-shift-sim``
     - pass at SS and FF, one edge a period at every root in all five cases
   * - ``shift-edges``
     - pass, 1,065.6 ps at SS and 505.0 ps at FF between groups 1 and 2

::

    scan-shift: FF shift edges after the scan_clk rise (ns), core 0 0.000, core 1 0.735, core 2 1.470, core 3 2.205, ring 0 0.000, ring 1 0.735, ring 2 1.470, ring 3 2.205
    PASS shift_edges SS: worst spacing 1065.6 ps between groups 1 and 2, limit 400 ps, with the shift constraints' derates

The scan shift simulation failed at SS on run 13's block and passes here, which confirms the delay line of
ea20f6c on a routed block. The bad cases were not run by hand.

.. image:: images/run15_final.png

Not done in this run
--------------------

The command's verdict, the checks that wait on the shift audit (clocks, SDC, constrained, exceptions) and
those it runs after, the views and the bad cases of the own checks. A trial of hold repair in capture on this
routed database, in a session of its own before the ECO's route, was stopped when the machine ran out of memory
during its route, so it gave no figure.
