Run 22: make signoff with the ECO's capture-mode hold mending
=============================================================

Run 22 is ``make signoff NUM_CORES=14`` in a clean clone of c2a91bc with an empty build folder, started at
15:17. Its inputs are those of run 21 with the ECO's capture-mode hold mending added. It built every stage to
GDS and ran the sign-off command and the own checks to the end::

    SIGNOFF OPEN raq (not signed off): 25 passed; open: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    signoff: 17 passed, 0 failed

Every miss is on the pending list. The views, all 16 own checks and all seven bad cases passed as they must.

Flow, 2 hours 10 minutes on 14 threads
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Done at
   * - Synthesis, floorplan, scan swap
     - as run 21
     - 15:21
   * - Global placement
     -
     - 15:40
   * - Placement
     - -146.7 ps setup at SS with ideal clocks
     - 15:51
   * - Clock trees and repair
     - 4,607 hold buffers (2.47%), as run 21
     - 15:58
   * - Global route
     - no overflow, worst cut 76.4% (cut 5)
     - 15:59
   * - Detailed route
     - 0 violations, 870.0 mm of wire
     - 16:31
   * - ECO, capture session, two route sessions, capture session
     - see below
     - 17:26
   * - Fill, final views, GDS
     - 332,543 fillers
     - 17:27

The stages up to the detailed route have the same inputs as run 21's and gave the same figures. ECO (excerpt of
``eco.log``)::

    eco: before: setup -192.1 ps at SS, 147.7 ps at FF, TNS -131502.7 ps, hold -23.9 ps at SS, -41.6 ps at FF, 48 slew and capacitance violations
    eco: capture hold: -24.3 ps at SS, -41.5 ps at FF, -26.0 ps between the trees under the margin, 316 endpoints there under 15 ps behind 316 pins
    eco: capture hold mending, 316 pins under 15 ps, 569 buffers added
    eco: hold mending round 1, 219 endpoints under 15 ps, 287 buffers added
    eco: hold mending round 2, 8 endpoints under 15 ps, 1 buffers added
    eco: hold mending round 3, 7 endpoints under 15 ps, 0 buffers added
    eco: 4788 cells added (364.7 um2), 942 Vt swapped in place, 3 resized or moved, 0 removed, 8824 nets to reroute
    eco: attempt 1 stopped on u_input_stage.g_slot_data\[7\].slot_stage_uop\[16\]$_DFF_P_/SI, ...
    eco: attempt 1 stopped on u_read_xbar.g_output_slot\[7\].slot_output_uop\[50\]$_DFF_P_/SE, ...
    eco: 0 violations after routing
    eco: after: setup -188.9 ps at SS, 165.1 ps at FF, TNS -119619.9 ps, hold 19.9 ps at SS, -5.3 ps at FF, 0 slew and capacitance violations
    eco: capture hold: 19.9 ps at SS, -5.3 ps at FF, no path between the trees under the margin, 0 endpoints there under 0 ps behind 0 pins

These equal the trial on run 21's detailed route in the record of run 21. The ECO's second route session
(17:22) took 25 minutes; the first was lost to DRT-1231 on the same two pins as in run 21.

.. image:: images/run22_final.png

Sign-off
--------

The command started at 17:27 and ended at 21:10, so the whole ``make signoff`` took 5 hours 53 minutes. Excerpt of its
log, with the pending reason and the lock line left out::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 34 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 54 s
    PASS  bench        16 of 16 items passed, 88 s
    PASS  grid         7 of 7 items passed, 103 s
    PASS  placement    4 of 4 items passed, 105 s
    PASS  coverage     3 of 3 items passed, 144 s
    PASS  mutants      2 of 2 items passed, 240 s
    PASS  equiv        6 of 6 items passed, 349 s
    PASS  lvs          7 of 7 items passed, 356 s
    PASS  macros       7 of 7 items passed, 406 s
    PASS  gatesim      22 of 22 items passed, 522 s
    PASS  drc          3 of 3 items passed, 574 s
    PASS  crossings    8 of 8 items passed, 690 s
    PASS  power        4 of 4 items passed, 826 s
    PASS  electrical   19 of 19 items passed, 848 s
    PASS  parasitics   3 of 3 items passed, 852 s
    OPEN  slack        55 of 60 items passed, 855 s
            fail output_setup/func/SS: -0.01603 ns (at least 0), g_bank[4].u_bank.class_array[6][2]$_DFFE_PP_/QN to scan_out[10]; 1 of 591 endpoints miss, by 0.01603 ns in all
            fail setup/func/SS: -0.1889 ns (at least 0), g_pool[4].u_pool.room_cap_sat[1]$_SDFF_PN0_/QN to g_pool[2].u_pool.shared_room[30]$_SDFF_PN0_/D; 1976 of 21589 endpoints miss, by 117.5 ns in all
            fail hold/func/FF: -0.005348 ns (at least 0), u_input_stage.g_slot_data[7].slot_input_uop[58]$_DFF_P_/QN to u_arbiter.g_window[1].u_window.entry[73]$_SDFF_PP0_/SI; 13 of 21585 endpoints miss, by 0.0361 ns in all
            fail hold/shift/FF: -0.005348 ns (at least 0), u_input_stage.g_slot_data[7].slot_input_uop[58]$_DFF_P_/QN to u_arbiter.g_window[1].u_window.entry[73]$_SDFF_PP0_/SI; 2 of 20369 endpoints miss, by 0.0063 ns in all
            fail hold/capture/FF: -0.006136 ns (at least 0), scan_in[5] to g_bank[2].u_bank.write_uop[57]$_DFF_P_/SI; 13 of 32218 endpoints miss, by 0.04228 ns in all
    PASS  corners      14 of 14 items passed, 855 s
    PASS  rtl          7 of 7 items passed, 903 s
    PASS  ir           2 of 2 items passed, 958 s
    PASS  routing      6 of 6 items passed, 1901 s
    PASS  constrained  26 of 26 items passed, 13433 s
    OPEN  clocks       23 of 27 items passed, 13433 s
            fail port_skew/func/SS/clk: 0.069381 ns (at most 0.0588), u_read_xbar.g_output_slot[0].slot_output_uop[1]$_DFF_P_/CLK at 0.3624, mean 0.4318; 197 of 4550 port registers over
            fail slew/func/TT: 111.86 ps (at most 60), g_bank[2].u_bank.write_row[3]$_DFF_P_/CLK; 59 of 10464 pins over
            fail slew/shift/TT: 111.86 ps (at most 60), g_bank[2].u_bank.write_row[3]$_DFF_P_/CLK; 59 of 10464 pins over
            fail slew/capture/TT: 111.86 ps (at most 60), g_bank[2].u_bank.write_row[3]$_DFF_P_/CLK; 59 of 10464 pins over
    PASS  exceptions   3 of 3 items passed, 13434 s
    PASS  sdc          31 of 31 items passed, 13434 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN raq (not signed off): 25 passed; open: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Run 19
     - Run 22
   * - Setup, func, SS
     - -194.9 ps, 2,017 endpoints
     - -188.9 ps, 1,976 of 21,589 endpoints, ``g_pool[4].u_pool.room_cap_sat[1]`` to
       ``g_pool[2].u_pool.shared_room[30]``
   * - Output setup, func, SS
     - -15.4 ps to ``scan_out[10]``
     - -16.0 ps, ``g_bank[4].u_bank.class_array[6][2]`` to ``scan_out[10]``
   * - Hold, func and shift, FF
     - -5.5 ps, 14 and 2 endpoints
     - -5.3 ps, 13 and 2 endpoints, ``u_input_stage.g_slot_data[7].slot_input_uop[58]`` to the SI pin of
       ``u_arbiter.g_window[1].u_window.entry[73]``
   * - Hold, capture
     - -8.2 / -19.2 / -26.0 ps at SS / TT / FF, ring stop into the core
     - met at SS and TT; -6.1 ps at FF, 13 endpoints, ``scan_in[5]`` to the SI pin of
       ``g_bank[2].u_bank.write_uop[57]``; no miss between the ring and core trees
   * - Clock slew at TT, every mode
     - 111.86 ps at 62 of 10,464 pins
     - 111.86 ps at 59 of 10,464 pins, worst ``g_bank[2].u_bank.write_row[3]``
   * - Port skew, func
     - 69.3 ps at SS, 210 of 4,550 port registers
     - 69.4 ps at SS, 197 of 4,550 port registers (the worst, ``u_read_xbar.g_output_slot[0].slot_output_uop[1]``,
       clocked at 362.4 ps against a mean of 431.8 ps); TT (56.5 ps) and FF pass
   * - Power, steady state (estimate, typical-only macro view)
     - 91.8 mW
     - 91.8 mW (91.77 mW at TT on the workload); static IR 2.25% on VDD, 2.05% on VSS

The capture misses between the ring and core trees are gone. What is left of hold is a handful of endpoints at
FF, each a few picoseconds short. An own probe (OpenROAD at FF on the functional constraints with ``scan_en``
free, on the detailed route's and the ECO's extracted wires) read the scan link into
``u_arbiter.g_window[1].u_window.entry[73]`` at -16.3 ps before the ECO and -5.35 ps after it: the mending gave
it one buffer, whose routed delay is 14.2 ps, and its later rounds, which time the new nets on estimated wires,
saw the pin above 15 ps. The path from ``scan_in[5]`` read -20.5 ps before and +3.2 ps after the ECO in func;
sign-off's capture constraints time it 6.1 ps short. Mending once more on the ECO's extracted wires, before its
route, would take these up; it was not tried in this run.

The worst setup path launches at 485.6 ps on group 0's tree and arrives at 1,711.2 ps: 1,225.6 ps of data path
through about 30 cells, with three buffered wires across the strip, against the 1,176 ps period.

Own checks
----------

The own checks ran beside the command (``build/signoff-logs``). After the run, the hold-buffer check was made to
count the capture mending's buffers too (commit 9197a8d) and was run again on this run's final database:
9,234 buffers, 673.26 um2, 4.85% of 13,871.97 um2 (the run's own call, before that change, read 8,665 buffers,
4.55%). The other figures: starting utilization 51.99%, SLVT 17.6% of cells, shift IR 0.78% on VDD and 0.89% on
VSS, shift-edge spacing 1,073.8 ps at SS between groups 2 and 3 and 501.3 ps at FF between the same groups, the scan shift simulation passes at
SS and FF in all five cases, every control output is known after reset, and all 16 chains hold 653 flip-flops in
84 slices, the widest 10.42 um.
