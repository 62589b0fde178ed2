Run 13: the second make signoff, with a true ECO route
======================================================

Run 13 is ``make signoff NUM_CORES=8`` on a clean clone in an empty build folder. It started from commit
cce3cdf, and the clone took later commits before each stage that they change began: port buffers
(f307e9b) before placement, the tree's balancing from each multiplexer and the scan_en hold repair (5c9aeb7)
before the tree, the held functional inputs in shift (8e3a972) before sign-off, and the ECO's own route
session (3a98fd1) and the net renaming of the final stage (2216088) before those stages. The first ECO, from
the older script, was stopped in its route, and ``make signoff`` was started again on 2216088. Every stage's
inputs were then those of 2216088, so the build is that commit's. The delay line is still 21 delay cells a
step (the inverters came in ea20f6c, run 14).

Synthesis to GDS
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Minutes
   * - Synthesis
     - 87,407 cells
     - 5
   * - Floorplan, pins, taps, grid, scan swap
     - core 357.75 x 71.82 um at 52.00%
     - 1
   * - Global placement
     -
     - 20
   * - Placement, chains, group clocks, port buffers
     - -125.6 ps setup at SS with ideal clocks, 689 input and 591 output buffers
     - 8
   * - Clock trees and repair
     - -186.2 ps setup, +1.4 ps hold, 4,655 hold buffers (2.50%)
     - 12
   * - Global route
     - 56 overflows, worst cut 77.5% (cut 4)
     - 5
   * - Detailed route
     - 0 violations, 891 mm of wire
     - 56
   * - ECO, three route sessions
     - see below
     - 74
   * - Fill, views of the final stage, GDS
     - 342,277 fillers, 19 nets renamed
     - 4

Balancing from each tree's multiplexer left the core groups' mean arrivals at SS within 2.9 ps
(436.0 to 438.9 ps), against 23 ps in run 12::

    cts: core groups after balancing at ss, mean/latest arrival: 436.9/491.6 436.5/489.3 436.0/473.5 438.9/474.2 ps

ECO
---

::

    eco: before: setup -249.5 ps at SS, 154.4 ps at FF, TNS -158284.7 ps, hold -20.9 ps at SS, -42.3 ps at FF, 82 slew and capacitance violations
    eco: 1516 cells added (111.7 um2), 1506 Vt swapped in place, 0 resized or moved, 0 removed, 2982 nets to reroute
    eco: attempt 1 stopped on u_arbiter.g_window\[0\].u_window.prefix\[128\]$_SDFF_PP0_/SI, rerouting net _006258_ as well
    eco: attempt 2 stopped on g_pool\[0\].u_pool.room_shared_sat\[10\]$_SDFF_PN0_/SE, rerouting net net37709 as well
    eco: 0 violations after routing
    eco: after: setup -206.9 ps at SS, 154.4 ps at FF, TNS -144931.7 ps, hold -10.3 ps at SS, -29.4 ps at FF, 69 slew and capacitance violations

Each route attempt now runs in a session of its own, so its count is true. Run 10's 5,841 markers were
left in the router from the attempt that DRT-1231 stopped: a fresh check of that ECO database found as few
markers as of the routed one. DRT-1231 came twice here, each time in the router's first guide-tiles pass,
after the earlier passes had reached 52 markers, and each cost about 22 minutes. Its cause is not known.

Sign-off
--------

``signoff run signoff/raq.toml -j 8 --record`` on the final database::

    SIGNOFF OPEN raq (not signed off): 20 passed; open: ir, slack, clocks, electrical, sdc, constrained, exceptions; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

No check failed outright. Structure and crossings pass without pending rows, and the 176 ports of run 10
now meet a buffer each. Every open item is in ``signoff/pending`` with its figure.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 10
     - Run 13
   * - Setup, func, SS
     - -283.1 ps, 2,362 endpoints
     - -205.6 ps, 2,048 endpoints
   * - Hold, func, SS / TT / FF
     - -60.4 / -56.1 / -63.6 ps
     - -10.3 / -22.4 / -29.4 ps
   * - Setup, shift, SS
     - +615.2 ps
     - -152.8 ps from ``ren_tid`` (29 endpoints)
   * - Hold, capture, SS / FF
     - -262.5 / -200.7 ps
     - -30.1 / -40.7 ps
   * - Pulse width, group 3's delayed latch, SS
     - -206.0 ps
     - -497.6 ps
   * - Slew
     - 6 pins
     - 55 pins at SS, most of them SE pins
   * - Ports without a buffer
     - 176
     - 0
   * - Static IR drop, VDD
     - 18.7%
     - 2.87% at bank 7
   * - Power at the workload's steady state
     - 92.0 mW
     - 91.3 mW, 49.6 mW of it the macros' (estimate)

::

    fail setup/func/SS: -0.20558 ns (at least 0), g_pool[4].u_pool.room_shared_sat[12]$_SDFF_PN0_/QN to g_pool[1].u_pool.shared_room[19]$_SDFF_PN0_/D; 2048 of 21588 endpoints miss
    fail setup/shift/SS: -0.15283 ns (at least 0), ren_tid[1] to u_input_stage.tail_next_row[14]$_DFFE_PP_/D; 29 of 20806 endpoints miss
    fail drop/VDD: 2.8653 % (at most 2.4), 20.1 mV at g_bank[7].u_bank.u_ram.u_macro (344.164, 36.912)

The shift setup miss is new. Held by case analysis, the rename controls left the input stage's registers
unclocked in a trial (1,226 unconstrained endpoints), so they stay timed from group 3's edge, and 21 delay
cells a step leave them about 0.4 ns before group 0's next edge. Commit e3c2b30 drops their setup to the
earlier groups. The pulse width is run 14's fix. The slew misses sit behind the ECO's hold buffers on
``scan_en``, which the ECO's design-rule repair left alone under case analysis, and on the root
multiplexers' ``test_mode`` inputs; e3c2b30 repairs both.

The timing audit of shift at SS again had not finished after 60 minutes, so clocks, SDC, constrained and
exceptions did not run. Holding the functional inputs did not cure it: the audit spent its hour in the pairs
of the eight group clocks, before it reached the ports. The func and capture audits took 18 and 21 minutes.
``signoff/raq.toml`` now sets ``patience = 3``, which has not been run.

Own checks and views
--------------------

``make signoff`` then wrote the views and ran the project's own checks, 15 passing and 2 failing:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan (``check-floorplan``)
     - pass, 16 chains of 653 flip-flops each, every flip-flop on its group's root and inside its slices
   * - Utilization and SLVT (``check-targets``)
     - pass, 52.00% and 17.7% SLVT
   * - Four-state reset simulation
     - pass, every control output known after reset
   * - Hold buffers
     - pass, 6,164 buffers, 449.5 um2, 3.31% of the cell area
   * - Static IR at full shift activity
     - pass, 0.95% on VDD and 0.94% on VSS at 27.2 mW
   * - Shift-edge spacing
     - pass, 1,009.6 ps at SS and 522.2 ps at FF, on the routed block with placement parasitics
   * - Scan shift simulation
     - fail at SS, pass at FF
   * - Bad cases
     - every one fails as it must, except the shift-edge bad case, which could not run (below)

The scan shift simulation failed at SS in all five of its cases, the same way each time::

    scan-shift: 63 delay line cells HB4xp67_ASAP7_75t_L, rise and fall 65.6 and 81.2 ps at SS, 35.4 and 40.5 ps at FF
    SCAN-SHIFT FAIL SS, scan_en changed in the middle (5.00 ns): root core 3 saw 0 edges in capture period 1

Group 3's delayed clock rises 4.16 ns after the ``scan_clk`` rise at SS, but falls about 1 ns later than
that after the half period, at about 10.1 ns, so it is still high at the next ``scan_clk`` rise, where the
switch must move to the aligned branch, and group 3 on both trees loses its capture edge. This is the
duty-cycle fault of the pulse-width check, seen in a simulation. Run 14's line passes the same simulation at
both corners.

The shift-edge bad case stopped before it judged anything, because the fault it applies rewires nets inside
the clock root block, which the placement stage marks dont_touch::

    [ERROR ODB-0372] Attempt to disconnect iterm u_core_shift_roots.u_switch2.delayed_latch/CLK of dont_touch net u_core_shift_roots.g_line.u_delay2.clk_out

The bad case now lifts that mark first. Run by hand on run 13's final database it fails as it must, with
-187.7 ps between groups 1 and 2 at SS.

.. image:: images/run13_final.png
