Run 21: make signoff from an empty build folder
===============================================

Run 21 is ``make signoff NUM_CORES=14`` in a clean clone of c7789fb with an empty build folder, started at
06:40. It built every stage to GDS and ran the sign-off command and the own checks to the end::

    SIGNOFF OPEN raq (not signed off): 25 passed; open: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    signoff: 17 passed, 0 failed

Every miss is on the pending list. The views, all 16 own checks and all seven bad cases passed as they must.

Flow, 2 hours 24 minutes on 14 threads
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Done at
   * - Synthesis, floorplan, scan swap
     - as run 17
     - 06:46
   * - Global placement
     -
     - 07:07
   * - Placement
     - -146.7 ps setup at SS with ideal clocks
     - 07:18
   * - Clock trees and repair
     - -198.5 ps setup, +4.4 ps hold, 4,607 hold buffers (2.47%)
     - 07:27
   * - Global route
     - no overflow, worst cut 76.4% (cut 5)
     - 07:29
   * - Detailed route
     - 0 violations, 870.0 mm of wire
     - 08:06
   * - ECO, two route sessions
     - see below
     - 09:00
   * - Fill, final views, GDS
     - 333,951 fillers
     - 09:04

The figures up to the tree stage equal runs 17 to 19. ECO::

    eco: before: setup -192.1 ps at SS, 147.7 ps at FF, TNS -131502.7 ps, hold -23.9 ps at SS, -41.6 ps at FF, 48 slew and capacitance violations
    eco: 4229 cells added (323.9 um2), 942 Vt swapped in place, 3 resized or moved, 0 removed, 8011 nets to reroute
    eco: attempt 1 stopped on u_input_stage.g_slot_data\[7\].slot_stage_uop\[16\]$_DFF_P_/SI, ...
    eco: attempt 1 stopped on u_read_xbar.g_output_slot\[7\].slot_output_uop\[50\]$_DFF_P_/SE, ...
    eco: 0 violations after routing
    eco: after: setup -190.9 ps at SS, 164.2 ps at FF, TNS -122437.8 ps, hold 19.6 ps at SS, -5.6 ps at FF, 0 slew and capacitance violations

The first route session named both pins that stopped runs 18 and 19 in turn, so one session was lost, not two.

Sign-off
--------

The command started at 09:04 and ended at 12:43, so the whole ``make signoff`` took 6 hours 3 minutes; its shift timing audit at SS, from 09:20, was the last to end. The
command's figures are in ``runs/signoff.csv``, which it wrote. Its per-item figures were not read into this
record before it landed; the pending rows still give run 19's figures.

.. image:: images/run21_final.png

Capture hold in the ECO (trial on this run's detailed route)
------------------------------------------------------------

After run 21, the ECO gained a capture-mode session (this record's commit). It times hold in capture on the
routed database, lists the paths between the ring and core trees under 15 ps, and puts ``BUFx2`` buffers in
front of the first load after the launching register, where every setup check keeps 50 ps. On a copy of run
21's detailed route, with 8 threads::

    eco: capture hold: -24.3 ps at SS, -41.5 ps at FF, -26.0 ps between the trees, 316 endpoints there under 15 ps behind 316 pins
    eco: capture hold mending, 316 pins under 15 ps, 569 buffers added
    eco: 0 violations after routing
    eco: after: setup -188.9 ps at SS, 165.1 ps at FF, TNS -119619.9 ps, hold 19.9 ps at SS, -5.3 ps at FF, 0 slew and capacitance violations
    eco: capture hold: 19.9 ps at SS, -5.3 ps at FF, no path between the trees under the margin

The last line came from the capture session run by hand on the trial's routed database, because the trial's
own call stopped on a leftover route setting (fixed in the commit). The -5.3 ps left at FF is the functional
scan link. Sign-off has not run on this trial, and the mending count was moved into one procedure after the
trial without a new run.
