Run 12: one delay line for both trees
=====================================

Run 12 took commit b35bf6f from synthesis to the clock tree on 6 threads, to measure the shift-edge spacing
once the ring roots take their delayed branches from the core roots' line. Everything else is as in run 11.
Synthesis gave a core of 357.75 x 71.82 um at 52.00%, with 17.7% SLVT cells. The ring root block shrank from
89 to 26 cells, since it no longer has a line of its own.

Shift-edge spacing
------------------

``scripts/shift_edges.tcl`` on the tree, with the shift constraints' derates and placement parasitics, now
passes at both corners. Every worst pair is a pair of core groups, and each pair is credited with the part of
the line that both groups share::

    0 to 1     core, core      1032.7        8.6       1041.3        400 pass
    1 to 2     core, core       798.8      247.4       1046.2        400 pass
    2 to 3     core, core       572.2      485.8       1058.0        400 pass
    PASS shift_edges SS: worst spacing 1041.3 ps between groups 0 and 1, limit 400 ps

    0 to 1     core, core       537.5        4.2        541.7        400 pass
    1 to 2     core, core       418.5      122.2        540.7        400 pass
    2 to 3     core, core       316.9      239.5        556.4        400 pass
    PASS shift_edges FF: worst spacing 540.7 ps between groups 1 and 2, limit 400 ps

.. list-table::
   :header-rows: 1

   * - Worst spacing with derates
     - SS
     - FF
   * - Run 11, a line for each tree
     - 643.1 ps
     - 354.8 ps (FAIL)
   * - Run 12, one line
     - 1,041.3 ps
     - 540.7 ps

At FF group 3's flip-flops see their shift edge between 2,169 and 2,657 ps after the ``scan_clk`` rise, so the
spread inside one group (up to 488 ps with derates) is now the largest term, and the step keeps 140 ps over the
limit.

Clock tree
----------

Setup after repair was -197.7 ps at SS and hold +0.9 ps, with 4,797 hold buffers (2.58%). Balancing now
measures each group's insertion below its switch, which suits shift, where the edge reaches every switch from
the one line. In func the four core switches' outputs are not reached at exactly the same time, so the core
groups' mean arrivals spread over 23 ps after balancing (387.0 to 410.5 ps at SS), against 10 ps before it. The
core groups should be balanced on their absolute arrival and the ring groups to the core groups' insertion,
which is the next change to this step::

    cts: core groups before balancing at ss, mean/latest arrival: 400.2/442.4 402.2/455.3 410.5/447.3 401.9/440.2 ps
    cts: core groups after balancing at ss, mean/latest arrival: 390.0/432.2 402.2/455.3 410.5/447.3 387.0/425.3 ps

Not done in this run
--------------------

Global and detailed routing, the ECO and sign-off were not run. The spacing was measured on placement
parasitics, not on an extracted tree.
