Run 14: a delay line that keeps its duty cycle
==============================================

Run 14 took commit ea20f6c from synthesis to the clock tree on 4 threads (``make cts NUM_CORES=4`` in a
clean clone), to check the new delay step before it goes to routing. Each step is now six groups of three
``HB4xp67`` cells and one ``INVx2``, in place of 21 delay cells in a row. Everything else is as in run 13.
Synthesis gave 88,029 cells and a core of 357.97 x 71.82 um.

Pulse width at the switch latches
---------------------------------

A delay cell falls about 18 ps slower than it rises at SS, so 63 cells in a row widen the high phase of
``clk`` by about 1 ns before group 3's delayed latch. Run 10's sign-off read -206.0 ps of pulse-width slack
there with 15 cells a step. An OpenSTA session by hand on each tree, in func at SS with placement
parasitics, took the late rise and fall arrivals at every delayed latch's clock pin:

.. list-table::
   :header-rows: 1

   * - Delayed latch, core tree
     - Run 13, 21 cells a step
     - Run 14, groups of three and an inverter
   * - Group 1, high phase of ``clk``
     - 934 ps
     - 582 ps
   * - Group 2
     - 1,273 ps
     - 577 ps
   * - Group 3
     - 1,612 ps (no low phase left)
     - 571 ps

The period is 1,176 ps, so run 13's tree leaves group 3's latch a low phase of -436 ps, and run 14's leaves
605 ps. The ring tree's latches of groups 1 to 3 take the same taps and read the same. The session took
the late arrivals of both edges, and it is not the sign-off command's pulse-width check, which has not
been run on this tree.

Shift-edge spacing and the tree
-------------------------------

``make shift-edges`` on the tree passes at both corners::

    PASS shift_edges SS: worst spacing 1065.7 ps between groups 1 and 2, limit 400 ps, with the shift constraints' derates
    PASS shift_edges FF: worst spacing 505.1 ps between groups 1 and 2, limit 400 ps, with the shift constraints' derates

The step is 680 ps at FF against run 12's 697 ps, and the worst spacing fell from 540.7 to 505.1 ps.
The clock reaches group 3's delayed latch 4.60 ns after the edge at the port at SS, which stays below the
5 ns high phase of ``scan_clk``.

``make scan-shift-sim`` on the tree passes at both corners, where run 13's routed block, with 21 delay cells
a step, lost group 3's capture edge at SS::

    scan-shift: 54 delay line cells HB4xp67_ASAP7_75t_L, rise and fall 66.5 and 82.1 ps at SS, 35.9 and 41.0 ps at FF
    scan-shift: 18 delay line cells INVx2_ASAP7_75t_L, rise and fall 15.4 and 12.7 ps at SS, 7.5 and 5.9 ps at FF
    scan-shift: SS, scan_en changed in the middle (5.00 ns): shift, capture, shift, shift, one edge a period at every root
    SCAN-SHIFT PASS

Balancing from each tree's multiplexer left the four core groups' mean arrivals within 4.2 ps of each other
at SS (434.4 to 438.6 ps) and the ring groups within 3.2 ps::

    cts: core groups after balancing at ss, mean/latest arrival: 436.3/501.2 438.6/495.1 436.5/486.9 434.4/472.4 ps
    cts: ring groups after balancing at ss, mean/latest arrival: 552.2/559.8 552.9/557.1 549.7/555.9 551.3/560.0 ps

Setup after repair was -213.2 ps at SS, from one pool's cap room to another's shared room, and hold +3.6 ps,
with 4,577 hold buffers (2.44% of the cell area). Placement had read -176.0 ps with ideal clocks, against
run 13's -125.6 ps on the same RTL, so the credit loop's figure moves by about 50 ps from one synthesis to the
next.

.. image:: images/run14_cts.png

Not done in this run
--------------------

Global and detailed routing, the ECO and sign-off were not run, and the pulse width was not measured on an
extracted tree.
