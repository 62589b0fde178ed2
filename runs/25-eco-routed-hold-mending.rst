Run 25: hold mending on the ECO's routed wires, and the ECO's DRT-1231 stop
===========================================================================

Run 25 changes the ECO stage (``flow/eco.tcl``) in two ways. After its route the ECO now mends hold once more
on the extracted wires and routes only that change. Before each route it also takes the wires off the nets that
stopped the first route session of runs 18 to 22 with DRT-1231. Both were measured with 4 threads on run 22's
databases: the mending on run 22's ECO output (a copy of ``6_1_eco.odb`` with its ``6_1_eco.spef``), and the
whole stage by ``make eco NUM_CORES=4`` from run 22's detailed route. Sign-off has not run on either result.

Hold left after run 22's ECO
----------------------------

Sign-off of run 22 read these hold misses at FF::

    fail hold/func/FF: -0.005348 ns (at least 0), u_input_stage.g_slot_data[7].slot_input_uop[58]$_DFF_P_/QN to u_arbiter.g_window[1].u_window.entry[73]$_SDFF_PP0_/SI; 13 of 21585 endpoints miss, by 0.0361 ns in all
    fail hold/shift/FF: -0.005348 ns (at least 0), u_input_stage.g_slot_data[7].slot_input_uop[58]$_DFF_P_/QN to u_arbiter.g_window[1].u_window.entry[73]$_SDFF_PP0_/SI; 2 of 20369 endpoints miss, by 0.0063 ns in all
    fail hold/capture/FF: -0.006136 ns (at least 0), scan_in[5] to g_bank[2].u_bank.write_uop[57]$_DFF_P_/SI; 13 of 32218 endpoints miss, by 0.04228 ns in all

The ECO's mending rounds time the nets of their new buffers on estimated wires, and the routed buffers come out
faster. The scan link into ``entry[73]`` read -16.3 ps on the detailed route and above 15 ps in the ECO's last
mending round, which gave it one buffer. Routed, that buffer has 14.2 ps of delay and the link read -5.35 ps.

Two more causes showed up on run 22's ECO output. The ECO timed ports unlike sign-off. The constraints pick the
register that a port's delay refers to (``at_mean_arrival``) by its clock arrival at the moment they are read.
Sign-off reads the parasitics first and one corner a session, while the ECO read the constraints first, with
both corners. The two picks differ by several picoseconds at FF:

.. list-table::
   :header-rows: 1

   * - Hold at FF on run 22's ECO output
     - ECO's timing (both corners, constraints first)
     - One corner, parasitics first
     - Sign-off
   * - Capture, ``scan_in[5]`` to ``g_bank[2].u_bank.write_uop[57]/SI``
     - +3.0 ps
     - -6.1 ps
     - -6.1 ps
   * - Func, the same path
     - +3.2 ps
     - -4.9 ps
     - -4.9 ps
   * - Func, ``crd_sch_tid[9]`` to ``g_pool[3].u_pool.ret_raw[11]/D``
     - +3.6 ps
     - -4.4 ps
     - -4.4 ps
   * - Func, the scan link into ``entry[73]``
     - -5.3 ps
     - -5.3 ps
     - -5.3 ps

The credit pools' return registers (``ret_raw``) also lack setup slack for a buffer at 50 ps of guard: their D
pins read 66.8 to 71.4 ps of setup at SS, through a counter of about 330 ps from the ``crd_*`` ports, and the
first pass left them short for that reason (``eco: hold not mended at g_pool[3].u_pool.ret_raw[11]$_SDFF_PN0_/D
(setup)`` in run 22's log).

Fix
---

After the route and extraction, a session of its own reads the routed database and its parasitics and lists
every pin under 10 ps of hold. Func (with ``scan_en`` free, which covers the shift links) and capture are each
timed at SS and at FF in a session of their own that reads the parasitics before the constraints, as sign-off
does. Each pin gets ``BUFx2`` buffers sized by 12 ps each, as in the first pass, where every setup check at
the pin keeps 25 ps after them. A path from an input port takes its buffer in front of the port's first load,
which delays only that port's paths, or in front of the endpoint where that load lacks the setup slack. The
session then legalizes the new cells with every other cell locked, reroutes the nets that they touch, extracts
again and reports.

The margin of 10 ps covers what the second route can still move. A buffer's routed delay came out 2.2 ps
longer than the 12 ps that it is sized by, at most two buffers go on a pin here, and the nets next to it are
rerouted. The timing sessions read run 22's worst endpoints exactly as sign-off did (-6.1 ps in capture,
-5.3 ps in func), so no margin is kept for a difference in timing. The setup guard is 25 ps rather than the
first pass's 50 ps, because each buffer sits next to its pin on a short new net and only its own delay at SS
is uncertain (up to 39 ps seen on a loaded ``BUFx2``, against the 24 ps assumed).

Mending on run 22's ECO output
------------------------------

A first version of the step (f1b1b49 without its handling of port paths, which names each path by its
endpoint) ran on a copy of run 22's ``6_1_eco.odb``, from 22:40 to 23:19::

    eco: capture hold at SS: 8.6 ps, 8.6 ps in all under the margin, 1 endpoints there under 10 ps behind 1 pins
    eco: capture hold at FF: -6.1 ps, -6.1 ps in all under the margin, 212 endpoints there under 10 ps behind 212 pins
    eco: routed hold mending, 192 functional endpoints and 212 capture pins under 10 ps, 207 pins mended, 214 buffers added
    eco: 214 cells added (15.6 um2), 0 Vt swapped in place, 0 resized or moved, 0 removed, 423 nets to reroute
    eco: 33 untouched nets split on a pin at a gcell line, rerouted as well: ...
    eco: 0 violations after routing
    eco: route session 1 took 30.0 min
    eco: mended: setup -188.1 ps at SS, 175.3 ps at FF, TNS -117288.6 ps, hold 19.5 ps at SS, -3.5 ps at FF, 0 slew and capacitance violations
    eco: capture hold at SS: 16.4 ps, no path in all under the margin, 0 endpoints there under 0 ps behind 0 pins
    eco: capture hold at FF: -3.7 ps, -3.7 ps in all under the margin, 2 endpoints there under 0 ps behind 2 pins

.. list-table::
   :header-rows: 1

   * - Figure, ECO's timing of the extracted wires
     - Run 22's ECO
     - After the mending step
   * - Setup, SS / FF
     - -188.9 / 165.1 ps
     - -188.1 / 175.3 ps
   * - TNS, SS
     - -119.6 ns
     - -117.3 ns
   * - Hold, SS / FF (both corners in one session)
     - +19.9 / -5.3 ps
     - +19.5 / -3.5 ps
   * - Hold at FF, func / capture, one corner a session
     - -5.3 / -6.1 ps
     - -2.7 / -3.7 ps, 2 endpoints each
   * - Slew and capacitance misses
     - 0
     - 0
   * - Router's violations
     - 0
     - 0
   * - Route sessions
     - 2 (the first stopped by DRT-1231)
     - 1 (30.0 min on 4 threads)

The scan link into ``entry[73]`` and the path from ``scan_in[5]`` no longer miss. The two endpoints left short
are ``g_pool[2].u_pool.ret_raw[11]`` (from ``crd_sq_tid[5]``) and ``g_pool[4].u_pool.ret_raw[15]`` (from
``crd_sch_tid[20]``), which that version skipped for setup at the endpoint. The setup figures did not get
worse.

The final version (b4d5985) was run on that result up to its route (an own copy of the script that stops
there), which showed what it adds::

    eco: func hold at FF: -2.7 ps, -2.7 ps in all under the margin, 14 endpoints there under 10 ps behind 13 pins
    eco: capture hold at FF: -3.7 ps, -3.7 ps in all under the margin, 13 endpoints there under 10 ps behind 12 pins
    eco: routed hold not mended at g_pool[3].u_pool.ret_raw[14]$_SDFF_PN0_/D (setup)
    eco: routed hold not mended at g_pool[3].u_pool.ret_raw[10]$_SDFF_PN0_/D (setup)
    eco: routed hold not mended at g_pool[4].u_pool.ret_raw[10]$_SDFF_PN0_/D (setup)
    eco: routed hold mending, 13 functional and 12 capture pins under 10 ps, 10 pins mended, 10 buffers added

The two short return registers take a buffer each at their D pins. The three left out read +7.0 to +9.3 ps.

DRT-1231
--------

In runs 18 to 22 the ECO's first route session stopped in its third iteration (run 22, 14 threads, about 10
minutes in)::

    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_input_stage.g_slot_data\[7\].slot_stage_uop\[16\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_read_xbar.g_output_slot\[7\].slot_output_uop\[50\]$_DFF_P_/SE does not have access point
    eco: detailed route stopped: DRT-1231

Neither pin nor its surroundings changed in the ECO. Both flip-flops keep their place, no cell was added or
moved within 1.7 um of them in their own row or the rows next to them (the nearest new cells are hold
buffers), and three neighbours were only swapped to another Vt on the same footprint. The access points that
the route sessions stored in the databases are the same in run 22's ``5_2_droute.odb`` and ``6_1_eco.odb``,
and the router's own count at the start of the session was ``#stdCellPinNoAp = 0``.

The cause lies in the detailed route's wires. On ``SDFHx1`` both pins have a bar on M2 (SE is 1.02 um long, SI
0.12 um), and each net joins its bar on M2 at the access point nearest the net's via. The detailed route had
split each of these wires where one of its worker boxes ended, on a gcell line (570 nm grid) that crosses the
bar beyond the pin's last access point:

.. list-table::
   :header-rows: 1

   * - Pin (net)
     - M2 bar, x
     - Access points on the bar, x
     - Wire on the bar
   * - ``slot_output_uop[50]/SE`` (``net38612``, 70 pins)
     - 235.543 to 236.561 um
     - 235.557 to 236.529 um, 36 nm apart; M1 up to 236.547 um
     - 236.529 to 236.550 um, split at 236.550 um (gcell line 415)
   * - ``slot_stage_uop[16]/SI`` (``net43379``)
     - 196.541 to 196.664 um
     - 196.569, 196.605, 196.641 um
     - 196.641 to 196.650 um, split at 196.650 um (gcell line 345)

A repair worker whose box starts on that line finds the end of the split wire on the pin inside its box, so it
takes the pin into the net, but none of the pin's access points lies in the box, and the router stops with
DRT-1231. The ECO's session places such boxes in its later iterations around its own changes. The detailed
route stage had finished before any of its boxes started there.

The ECO now looks for every wire with a vertex exactly on a gcell line that lies on one of its own pins' shapes,
on the shape's layer, and takes those wires off before each route, with those of the touched nets. Run 22's
detailed route holds 33 such nets, all on the M2 bars of ``SDFH*`` scan pins, the two above among them. The
retry after a DRT-1231 stays as it was, in case another kind of stop comes up. A first search, for any wire
point inside a pin's bounding box across a gcell line from its preferred access point, named 54,538 pins and
was dropped.

Full stage
----------

``make eco NUM_CORES=4`` ran the stage at b4d5985 from run 22's detailed route, from 23:44. Reading the
parasitics before the constraints changed the first report from run 22's, because the ports now refer to
another register (hold at SS -38.6 ps against -23.9 ps, on the path from ``scan_in[5]``), and the first pass gave 70 cells more
than run 22's. The first route session ran through, on 4 threads, in one go::

    eco: 4858 cells added (369.8 um2), 942 Vt swapped in place, 2 resized or moved, 0 removed, 8964 nets to reroute
    eco: 31 untouched nets split on a pin at a gcell line, rerouted as well: ... net38612 ... net43379
    eco: routing, attempt 1
    [INFO DRT-0195] Start 2nd optimization iteration.
    [INFO DRT-0199]   Number of violations = 2998.
    eco: 0 violations after routing
    eco: route session 1 took 51.5 min
    eco: after: setup -190.3 ps at SS, 176.2 ps at FF, TNS -121968.7 ps, hold 10.5 ps at SS, -5.5 ps at FF, 0 slew and capacitance violations
    eco: func hold at FF: -5.5 ps, -5.5 ps in all under the margin, 117 endpoints there under 10 ps behind 115 pins
    eco: capture hold at FF: -5.5 ps, -5.5 ps in all under the margin, 115 endpoints there under 10 ps behind 113 pins

Run 22 lost its first session (about 10 minutes on 14 threads) and needed a second one of 25 minutes. Here the
session passed the third iteration, where runs 18 to 22 stopped, and ended with no violation and no DRT-1231.
The worst hold at FF is the same scan link into ``entry[73]`` as in run 22, and at SS now a port path from
``ren_uop[317]``, timed against the new reference register.

.. list-table::
   :header-rows: 1

   * - Figure, ECO's timing of the extracted wires
     - Run 22's ECO (14 threads)
     - This run's first route (4 threads)
   * - Setup, SS / FF
     - -188.9 / 165.1 ps
     - -190.3 / 176.2 ps
   * - TNS, SS
     - -119.6 ns
     - -122.0 ns
   * - Hold, SS / FF (both corners in one session)
     - +19.9 / -5.3 ps
     - +10.5 / -5.5 ps
   * - Slew and capacitance misses
     - 0
     - 0
   * - Router's violations
     - 0
     - 0
   * - Route sessions
     - 2, the first stopped by DRT-1231
     - 1, 51.5 min

The mending step then listed and buffered, from 00:56::

    eco: routed hold not mended at dsp_uop[490] (port)
    eco: routed hold not mended at dsp_uop[474] (port)
    eco: routed hold mending, 115 functional and 113 capture pins under 10 ps, 113 pins mended, 121 buffers added
    eco: 121 cells added (8.8 um2), 0 Vt swapped in place, 0 resized or moved, 0 removed, 236 nets to reroute
    eco: 26 untouched nets split on a pin at a gcell line, rerouted as well: ...
    eco: routing, attempt 1

The two outputs left out read +8.3 and +9.9 ps. The first route had left 26 new splits of its own on pins, so
the search runs before every route. The second route, its extraction and the final report were still running
when this record was written (``build/raq/logs/eco.log`` and ``eco_mend.log`` of the run), so the stage's
final figures are not given here.

Not done
--------

Sign-off has not run on either database, and the shift mode was not timed by the ECO itself: its short paths are
the functional scan links, which the func sessions time with ``scan_en`` free. A first ``make eco`` of this run
stopped at 23:24 with ``[ERROR STA-0341] incomplete command at end of file``, because ``eco.tcl`` was replaced
while the stage was still reading it: OpenROAD reads its script one command at a time. The run was started
again at 23:44.
