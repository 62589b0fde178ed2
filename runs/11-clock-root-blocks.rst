Run 11: clock root blocks, balanced group trees and the grid over the macros
==========================================================================

Run 11 took commit 636bbc8 from synthesis to global route on 6 threads, to judge three changes before detailed
routing: the root multiplexers, switches and delay lines fixed in two blocks beside ``clk`` and ``scan_clk``,
the eight group trees balanced to one insertion below their switches, and the power grid with M6 back over the
register files. The delay step is 21 cells in this run. Synthesis gave 87,462 cells and a core of
357.97 x 71.82 um at 51.99%, with 17.7% SLVT cells.

Clock roots and trees
---------------------

Placement fixed 89 cells of each tree beside the north-edge clock pins, and the repair left the 170 nets inside
the blocks alone::

    clock roots: 89 core cells fixed in 5.94 x 5.40 um at (174.80, 67.50)
    clock roots: 89 ring cells fixed in 6.10 x 5.13 um at (179.98, 67.77)

``clk`` now reaches a group root 137 ps after the pin at SS, with no buffer between a switch's gates. The four
core groups came out of the tree builder within 4.4 ps of each other in mean insertion below their switches,
so the balancing step added buffers only to the ring groups, 11 in all::

    cts: balancing every group to 276.3 ps of insertion below its switch at ss
    cts: core balancing pass 1, means 273.2 275.4 271.9 276.3 ps against 276.3 ps at ss, 0 buffers added
    cts: ring balancing pass 4, means 266.8 279.8 276.0 275.7 ps against 276.3 ps at ss, 0 buffers added

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Run 09 (tree)
     - Run 11 (tree)
   * - Mean ``clk`` arrival at the registers
     - 530.2 ps
     - 381.0 ps
   * - Setup WNS before repair
     - -194.2 ps
     - -172.9 ps
   * - Setup WNS after repair
     - -170.2 ps
     - -206.9 ps
   * - Hold WNS after repair (SS and FF)
     - +4.1 ps
     - +4.9 ps
   * - Hold buffers
     - 6,093 (3.22%)
     - 4,603 (2.46%)

Placement alone read -101.9 ps, against -83.8 ps for run 10's placement of the older netlist, and setup got
worse through the tree's repair: the worst path after repair runs from a pool's cap room in group 3 to another
pool's shared room in group 1, with 69 ps of skew between the two leaves (428 and 359 ps). The group means are
balanced, but the spread inside each group (up to 78 ps between the mean and the latest register at SS) is not.
The credit loop's data path alone is 1,264 ps on this path.

Shift-edge spacing
------------------

``scripts/shift_edges.tcl`` on the tree, with the shift constraints' derates and placement parasitics::

    0 to 1     core, core      1020.0        8.6       1028.6        400 pass
    1 to 2     core, ring       865.3        0.0        865.3        400 pass
    2 to 3     ring, core       643.1        0.0        643.1        400 pass
    PASS shift_edges SS: worst spacing 643.1 ps between groups 2 and 3, limit 400 ps

    0 to 1     core, core       536.6        4.1        540.8        400 pass
    1 to 2     core, ring       443.1        0.0        443.1        400 pass
    2 to 3     core, ring       354.8        0.0        354.8        400 FAIL
    FAIL shift_edges FF: worst spacing 354.8 ps between groups 2 and 3, limit 400 ps

The worst pairs at FF join a core group to the next ring group, and each tree had its own delay line, so
nothing of the two lines was common to the pair and the derates counted on all of both. Commit b35bf6f feeds
the ring roots from the core roots' line (run 12).

Grid and global route
---------------------

With M6 back over the macros, their own M5 straps and M7 at 5.4 um, global route after the tree left 67
overflows, against 41 for run 10's grid, and the cuts at the centre slice's edges came to 75.7% and 75.9%
(run 10: 76.5% and 78.4%). Detailed routing, sign-off's IR check and DRC were not run on this grid.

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
   * - Run 11, after the tree
     - 26.6
     - 51.9
     - 60.9
     - 75.7
     - 75.9
     - 45.1
     - 44.6
     - 35.1
     - 67

.. image:: images/run11_groute.png

Not done in this run
--------------------

Detailed routing, the ECO, fill, GDS and sign-off were not run. The grid's drop is an estimate from OpenROAD's
grid analysis (section Power of the specification), not sign-off's figure.
