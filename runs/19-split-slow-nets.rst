Run 19: the ECO splits its slow high-fanout nets
================================================

Run 19 is ``make gds NUM_CORES=8`` on a clone of 295d599, whose ECO splits slow high-fanout nets. Its stages
up to the detailed route have the same inputs as run 18's and were taken from run 18's build folder, so the
run started at the ECO at 22:42 and ended with the GDS at 23:58. ``make signoff`` then ran in the same clone
and build folder; its verdict is at the end.

Why
---

In run 18 the ECO's slew repair hung 58 to 91 loads on single ``BUFx24`` cells. Routed, such a net is a chain
of about 90 um, mostly on M2 and M3, and its far loads read up to 370 ps at FF against 320 ps. ``repair_design``
found 3 of the 76 misses with the extracted wires loaded (run 18), so it cannot repair them.

295d599 gives each run of 16 loads, in x order, a ``BUFx4`` at its centre, on two kinds of net: before any
repair, each net of more than 16 loads that reads over the slew limit on the extracted wires; after the
repairs, each net of more than 32 loads whose driver the repairs added.

ECO
---

::

    eco: before: setup -192.1 ps at SS, 147.7 ps at FF, TNS -131502.7 ps, hold -23.9 ps at SS, -41.6 ps at FF, 48 slew and capacitance violations
    eco: 3 of 8 nets over the slew limit split, 12 buffers
    eco: 288 hold buffers added by mending
    eco: 24 nets of more than 32 loads behind new drivers split, 95 buffers
    eco: 4229 cells added (323.9 um2), 942 Vt swapped in place, 3 resized or moved, 0 removed, 8011 nets to reroute
    eco: attempt 1 stopped on u_read_xbar.g_output_slot\[7\].slot_output_uop\[50\]$_DFF_P_/SE, rerouting net net38612 as well
    eco: attempt 2 stopped on u_input_stage.g_slot_data\[7\].slot_stage_uop\[16\]$_DFF_P_/SI, rerouting net net43379 as well
    eco: 0 violations after routing
    eco: after: setup -194.9 ps at SS, 165.2 ps at FF, TNS -128430.4 ps, hold 19.8 ps at SS, -5.5 ps at FF, 0 slew and capacitance violations

The route sessions stopped at the same two pins as in run 18.

.. list-table::
   :header-rows: 1

   * - Figure, ECO's timing of the extracted wires
     - Run 18
     - Run 19
   * - Setup, SS
     - -188.2 ps (TNS -125.1 ns)
     - -194.9 ps (TNS -128.4 ns)
   * - Hold, SS / FF
     - +20.0 / -5.2 ps
     - +19.8 / -5.5 ps
   * - Slew and capacitance misses
     - 76
     - 0
   * - Hold buffers (own check on the final block)
     - 8,675, 4.58%
     - 8,675, 4.57% of 13,831.2 um2
   * - Fillers
     - 334,285
     - 333,951

The split costs 6.7 ps of setup at SS. These figures come from the ECO's own session and the hold-buffer
check.

.. image:: images/run19_final.png

Verdict
-------

``make signoff NUM_CORES=8`` ran in the run's clone at 9a5ce53 from 00:42 the next day. The commits after
295d599 change only records and the pending list, which no stage reads, and the flow step found every stage
up to date. The pending list had been brought to the ECO's figures first: the electrical row was taken out,
since the ECO read no slew miss on the extracted wires. Every stage of this block was built by ``make gds`` in
a clean clone (runs 17, 18 and 19) and taken over only where its inputs' signature matched, so the command
judged what the committed files build; no single `make signoff` has built it from an empty build folder.

The command took 12,631 s, against 15,449 s on run 17::

    SIGNOFF OPEN raq (not signed off): 25 passed; open: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every miss is on the pending list. The views and all 16 own checks passed, and all seven bad cases failed as
they must (``signoff: 17 passed, 0 failed``).

.. list-table::
   :header-rows: 1

   * - Item
     - Run 17
     - Run 19
   * - Setup, func, SS
     - -210.3 ps
     - -194.9 ps, 2,017 endpoints, ``g_pool[1].u_pool.room_shared_sat[0]`` to
       ``g_pool[2].u_pool.shared_room[30]``
   * - Output setup, func, SS
     - -7.1 ps (``scan_out[14]``)
     - -15.4 ps, ``g_bank[4].u_bank.class_array[6][2]`` to ``scan_out[10]``
   * - Hold, func and shift
     - -61.7 ps at FF
     - -5.5 ps at FF, 14 endpoints in func and 2 in shift, a scan link from the input stage into a window entry
   * - Hold, capture, SS / TT / FF
     - -59.3 / -59.3 / -61.7 ps (from ``ren_uop[445]``)
     - -8.2 / -19.2 / -26.0 ps, 6 / 59 / 172 endpoints, from ``u_ring_stop.hold_base[10]`` to
       ``u_config_sync.pending_base[10]``
   * - Slew and capacitance
     - 46 / 62 / 98 SE pins over at SS / TT / FF
     - pass, 19 of 19 items
   * - Clock slew at TT, every mode
     - 100.3 ps at 97 of 10,464 pins
     - 111.86 ps at 62 of 10,464 pins, worst ``g_bank[2].u_bank.write_row[3]``
   * - Port skew, func
     - 78.5 ps at SS, 63.2 ps at TT
     - 69.3 ps at SS (210 of 4,550 port registers; the worst, ``u_read_xbar.g_output_slot[0].slot_output_uop[1]``,
       is clocked at 362.2 ps against a mean of 431.4 ps); TT passes
   * - Power, steady state (estimate, typical-only macro view)
     - 92.3 mW
     - 91.8 mW
   * - Static IR drop, VDD / VSS (estimate)
     - 2.26% / 2.09%
     - 2.25% / 2.05%

The capture hold misses run from ring-stop registers into the core. In capture both trees take ``scan_clk``,
and the ring tree's leaf reached such a register at 224.1 ps at FF, against 295.3 ps for the core register that
captures. In func the two are different clocks, so the ECO's hold repair, which reads the functional
constraints, does not see these paths. The clock-slew figures equal those of an own probe of the ECO's
database on its extracted wires at TT (62 pins, 111.86 ps), which run 20 takes up.

The other checks passed: design, size, structure, placement, bench, coverage, grid, crossings, gate
simulation, equivalence, DRC (on 60 of the die's 296 windows), LVS, macros, mutants, power, RTL match,
parasitics, corners, routing, IR drop, constrained, exceptions, sdc and goals. The exceptions check notes again
the two false paths inside one clock in the shift constraints, whose structural proof is in the specification,
and that the paths through the arcs that the capture constraints disable are not timed. The run wrote
``runs/signoff.csv``.
