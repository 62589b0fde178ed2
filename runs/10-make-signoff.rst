Run 10: the first whole make signoff from a clean checkout
==========================================================

Run 10 is ``make signoff NUM_CORES=8`` on a clean clone of commit f8baa04, in an empty build folder. It built
every stage from synthesis to GDS, ran ``signoff run signoff/raq.toml -j 8 --record``, wrote the hand-off views
and ran the project's own checks with their bad cases. The netlist is run 09's (group clock roots, one-hot input
thread, registered slot decode), with the ring flip-flops at the end of each group's last chain and the tree
builder's clock gate clones joined to their clock. The grid still has the M6 straps cleared over the macros, and
each group root's cells are still left to the placer.

Synthesis to routing
--------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Minutes
   * - Synthesis
     - 87,993 cells, 20.3% SLVT
     - 6
   * - Floorplan, pins, taps, grid, scan swap
     - core 358.99 x 71.82 um at 52.00%
     - 1
   * - Global placement
     -
     - 28
   * - Placement, chains and group clocks
     - -83.8 ps setup at SS with ideal clocks
     - 19
   * - Clock trees and repair
     - -168.6 ps setup, +4.2 ps hold, 6,059 hold buffers (3.20%)
     - 12
   * - Global route
     - 41 overflows, worst cut 78.4%
     - 7
   * - Detailed route
     - 0 violations, 919 mm of wire, 1.29 million vias
     - 56
   * - ECO, with a full reroute
     - see below
     - 85

The clock tree stage joined the clone of bank 3's write clock gate that broke run 09::

    cts: joined clone_1_g_bank\[3\].u_bank.u_write_gate.gate to the clock of g_bank\[3\].u_bank.u_write_gate.gate

.. list-table::
   :header-rows: 1

   * - Cut
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - Overflow
   * - Run 10, after the tree
     - 25.5
     - 52.1
     - 61.4
     - 76.5
     - 78.4
     - 49.9
     - 45.3
     - 38.4
     - 41

ECO
---

On the extracted routed block the ECO stage read::

    eco: before: setup -233.4 ps at SS, 122.3 ps at FF, TNS -221894.4 ps, hold -70.0 ps at SS, -105.6 ps at FF, 68 slew and capacitance violations

Setup repair resized 1,302 cells and stopped at -222.1 ps. Hold repair reached its bound of 2% new buffers
(2,189) at -64.6 ps. The incremental route then stopped with DRT-1231 on a flip-flop's SE pin that the ECO had
not touched, and the stage routed every signal net again on the kept guides::

    [ERROR DRT-1231] Pin u_read_xbar.read_bank\[0\]$_SDFFE_PN0P_/SE does not have access point
    eco: detailed route stopped (DRT-1231), routing every signal net again

The reroute converged to 5,841 markers by its eighth pass and stayed there for the other 56 (2,811 shorts,
2,210 end-of-line keep-outs, 333 spacing, the rest cut rules), for example::

    violation type: Short
        srcs: net:net30232 net:test_mode
        bbox = (3.1320, 35.8510) - (3.1500, 35.9190) on Layer M3

After extraction the stage read::

    eco: after: setup -283.1 ps at SS, 146.7 ps at FF, TNS -291992.8 ps, hold -47.7 ps at SS, -63.6 ps at FF, 6 slew and capacitance violations

so the ECO traded 50 ps of setup for 42 ps of hold. Commit b17b893 reroutes only the net of the pin that
DRT-1231 names, and tries again. On a copy of this run's routed database that retry fired once, the second
attempt routed, and it ended at the same 5,841 markers, so they come from the ECO's placement changes, not
from the full reroute. Their cause is not yet known.

Sign-off
--------

``signoff run signoff/raq.toml -j 8 --record`` on the final database passed design, size, bench, coverage,
placement, grid, equivalence, gate simulation, macros, DRC (on its sampled windows), LVS, mutants, power, RTL
match, parasitics, corners, routing and goals. Structure, crossings and the record failed only because their
pending rows, written for run 09's unclocked clock gate clone and for the first recorded run, found nothing left
to cover, so the rows are removed, and ``runs/signoff.csv`` holds this run's figures. The verdict::

    SIGNOFF FAIL raq (not signed off): 18 passed; failed: structure, crossings, sdc, constrained, exceptions, record; open: ir, slack, clocks, electrical

Open under their pending rows:

.. list-table::
   :header-rows: 1

   * - Check
     - Worst figure
   * - Setup, func, SS
     - -283.1 ps, 2,362 of 21,588 endpoints, from one pool's ``room_shared_sat`` to another's
   * - Hold, func
     - -60.4 ps at SS, -56.1 ps at TT, -63.6 ps at FF (1,165 endpoints), led by the input stage's uop registers
   * - Hold, shift
     - -24.4 ps at SS, -32.9 ps at TT, -47.5 ps at FF
   * - Hold, capture
     - -262.5 ps at SS (999 endpoints), from the ring stop's held configuration into the core's copy
   * - Output hold
     - -11.6 ps at FF on ``dsp_uop`` in func
   * - Pulse width
     - -206.0 ps on ``u_core_shift_roots.u_switch3.delayed_latch/CLK`` in func
   * - Slew
     - 6 pins at SS, worst 515 ps against 320 ps; 176 ports meet logic with no buffer between
   * - Static IR drop
     - 18.7% on VDD at bank 5 and 17.4% on VSS at bank 3, against 2.4%

::

    fail setup/func/SS: -0.28313 ns (at least 0), g_pool[4].u_pool.room_shared_sat[8]$_SDFF_PN0_/QN to g_pool[3].u_pool.room_shared_sat[6]$_SDFF_PN0_/D; 2362 of 21588 endpoints miss
    fail drop/VDD: 18.743 % (at most 2.4), 131 mV at g_bank[5].u_bank.u_ram.u_macro (265.594, 36.912)

The command's timing audit of the shift constraints at SS did not finish in its 60 minutes, so clocks, SDC,
constrained and exceptions did not run::

    run error openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../timing/shift/SS/audit.log

Run 08's shift constraints, without the group clocks, passed these checks. The audits of func and capture
finished in about 16 minutes. Power at the workload's steady state was 92.0 mW, 49.6 mW of it in the macros
(an estimate, because the macros have a typical view only).

Own checks and views
--------------------

After the command, ``make signoff`` wrote the views (GDS, LEF, SPEF, netlist, Liberty at SS, TT and FF in a
session each, and the SDC of every mode) and went on to the own checks. Their results when this record was
written:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan (``check-floorplan``)
     - pass, every flip-flop inside its group's slices
   * - Utilization and SLVT (``check-targets``)
     - pass, 52.00%
   * - Four-state reset simulation
     - pass, every control output known after reset
   * - Hold buffers
     - 8,248 buffers, 601.3 um2, 4.34% of the cell area (under 8%), pass
   * - Static IR at full shift activity
     - 1.52% on VDD and 1.46% on VSS at 27.4 mW (at most 3%), pass
   * - Scan shift simulation
     - did not run: the script took its work folder, under the ``build`` link, for a folder inside the project,
       because it compared logical paths (fixed in commit 3976311, not run again)
   * - Shift-edge spacing (15-cell step, a line for each tree)
     - 187.1 ps at SS and 67.9 ps at FF between groups 2 and 3 (at least 400 ps), fail, from the same script run by
       hand on the final database
   * - The bad cases of every check
     - not reached when this record was written

.. image:: images/run10_final.png
