Seaway-RAQ integration notes
============================

Seaway-RAQ is a flat block, ``raq``, placed once in each of the 64 cores between rename and dispatch. It is a 5:1 strip, and its outline was fixed at RTL freeze:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Outline
     - Width x height
     - Area
   * - Core
     - 357.97 x 71.82 um
     - 25,709.1 um2
   * - Die
     - 360.13 x 73.98 um
     - 26,642.1 um2

The figures in these notes come from run 22 (``make signoff`` from an empty build folder) unless a figure names another source. The block is not signed off. The README lists what is still open.


Hand-off files
--------------

``make views`` and ``make stil`` write the hand-off files into the build folder from the final database:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``views/raq.gds``, ``views/raq.v``
     - Layout and netlist of the routed block
   * - ``views/raq.lef``
     - Abstract, with pins, supply straps and obstructions
   * - ``views/raq_SS.lib``, ``raq_TT.lib``, ``raq_FF.lib``
     - Timing model of each corner in functional mode
   * - ``views/raq.spef``
     - Extracted parasitics
   * - ``views/sdc/``
     - Constraints of the ``func``, ``shift`` and ``capture`` modes
   * - ``handoff/raq.stil``
     - Scan test protocol: signals, shift timing, chains and shift procedure
   * - ``handoff/scan_chains.txt``
     - The flow's listing of the same chains, with each flip-flop's clock tree


Placement and pins
------------------

Rename sits on the north long edge, and dispatch, the ROB and the load-store queue on the south edge. The rename pins lie over the middle third of the north edge and the dispatch pins over the middle third of the south edge, slot 0 westmost on both. ``clk``, ``scan_clk``, ``rst_n`` and the rename controls are between rename slots 3 and 4, and ``dsp_tid`` and the credit returns between dispatch slots 3 and 4. The core's rename and dispatch buses must therefore converge on the middle of the block. The other ring, scan and test pins are on the west edge, and the east edge has none.

In the abstract of run 22, every north and south pin is on M5 and every west pin on M4, each 24 nm wide and 192 nm deep at the die edge. M1 to M9 are obstructed from the west edge to x = 359.05 um over the full height. The last 1.08 um at the east end, the die margin beyond the core, holds no shape of the block and is left open by the abstract. Keep your own wiring out of it.

Signals inside the block route on M1 to M7, and M8 and M9 carry its power. The core must route no signal over the block on M8 or M9.

The port budgets assume the specification's external delays: 470 ps for rename, 645 ps for credit returns, 530 ps for ``ren_ready`` and dispatch, and 2.5 ns each way for the ring. Every output leaves a register and every input reaches a register within its cycle, so the core's side owns the rest of each cycle.


Timing models
-------------

Each Liberty view is written with one corner loaded, on the extracted wires, with the ``func`` constraints less their driving cell. The tool leaves out the constraints' 5% on-chip derates and the clock uncertainty, so you must apply your own derates to the model's arcs as to any cell. On run 22's final database the FF view matches the block's own timing without derates to within 1 ps (for example ``ren_valid`` setup 22.7 ps and hold 156.1 ps, ``crd_rob_valid[0]`` hold 173.1 ps, ``dsp_valid[7]`` 322.4 ps after ``clk`` at 4 fF). With the derates the block reads 16 to 33 ps worse on the same arcs at FF, and 30 ps worse for ``ren_valid`` setup and 32 ps for its hold at SS. Setup from the rename controls is set by the input stage's clock gates, not by a flip-flop (38.9 ps at FF with derates, against 9.2 ps to the worst flip-flop).

The model has no minimum clock-to-output delay, so its output delays serve setup only. For hold on the outputs, the early arrival at FF with derates was 297.3 ps at ``dsp_valid[7]``, against the model's 322.4 ps.

The tool takes the block's clock insertion delay from every clocked pin, including the shift-group switches' latches at the roots and at the delay line's taps. Run 22's views therefore gave ``clk`` a range of 62.6 to 4,526.7 ps at SS and 36.1 to 2,331.9 ps at FF, which a tree builder that balances the block's clock pin would take for the block's latency. The views script now replaces each clock's range with that of its own flip-flops and macros, measured without derates like the rest of the model. On run 22's final database that gives, for the rising edge:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 301.3 to 489.0 ps
     - 217.3 to 364.7 ps
     - 170.2 to 295.1 ps
   * - ``ring_clk``
     - 500.3 to 542.7 ps
     - 373.6 to 402.6 ps
     - 302.0 to 324.1 ps

The macros have a typical-only view, so every arc through them is an estimate (section Macro views).


Ring stop number
----------------

``ring_stop_id[5:0]`` is a strap. Tie it to this stop's number on the core's register ring, which must be unique on that ring. It must be stable before ``ring_rst_n`` is released and must not change while ``ring_rst_n`` is high.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Port
     - Frequency
     - Notes
   * - ``clk``
     - 850 MHz
     - Core clock. Any period from 1.176 ns to 10 ns. ``clk`` may stop while ``ring_clk`` runs.
   * - ``ring_clk``
     - 200 MHz
     - Asynchronous to ``clk``. The crossings inside the block are synchronized and bounded by maximum delay. The copy handshake needs three ring cycles to be shorter than 14 ``clk`` cycles after a core reset, which holds for every ``clk`` period above 1.07 ns.
   * - ``scan_clk``
     - 100 MHz
     - Shift and capture. Multiplexers inside the block select it at the roots of the core and ring trees while ``test_mode`` is high.

``rst_n`` is synchronous to ``clk`` and ``ring_rst_n`` to ``ring_clk``, both active low. Each reset acts only at an edge of its own clock, so the clock must run while the reset is low. ``rst_n`` must be the core reset that also clears dispatch, the ROB, the load-store queue and the schedulers, because the queue forgets every held credit at that reset. The ring can be reset on its own at any time, and the core can be reset on its own while the ring runs. The interface specification, section Resets, gives what each does.


Scan and shift groups
---------------------

The block has 16 chains from ``scan_in[c]`` to ``scan_out[c]``. Chain c belongs to shift group c/4. In run 22 every chain holds 653 flip-flops and inverts, because every scan flip-flop is an ``SDFH`` whose only output is inverted.

``make stil`` traces the chains in the final database and writes them into the test protocol ``handoff/raq.stil`` (STIL 1.0). Each ``ScanChain`` gives its ports, its shift group (the declared keyword ``ShiftGroup``), its length, ``ScanInversion`` and its cells in order from ``scan_in``. A ``!`` before a cell marks data inverted between the cell before it and that cell. The ``load_unload`` procedure and the ``test_setup`` macro hold ``test_mode`` and ``scan_en`` high, the resets high and every other input low, as the ``shift`` constraints do, and the shift vector pulses ``scan_clk``.

Hold ``test_mode`` high for the whole test session, shift at 100 MHz at most, and keep ``scan_clk`` high for at least 4.5 ns of each period, because the group switches hand the select on to their delayed latches during the high phase. While ``scan_en`` is high, group g is clocked g steps of the block's delay line after each ``scan_clk`` rise. That spreads the shift current of every bump over four edges. The protocol's one waveform table, ``_shift_``, serves both corners. Its period is 10 ns, ``scan_clk`` rises at 5 ns, and each group's inputs change and outputs are strobed inside the window that both corners leave:

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 23 23

   * - Group
     - Edge after the rise, SS
     - Edge after the rise, FF
     - ``scan_in`` changes at
     - ``scan_out`` strobed at
   * - 0
     - 329.8 to 513.5 ps
     - 187.2 to 308.6 ps
     - 0.1 ns
     - 2.9 ns
   * - 1
     - 1,647.2 to 2,042.1 ps
     - 867.2 to 1,092.7 ps
     - 0.4 ns
     - 4.0 ns
   * - 2
     - 2,970.7 to 3,581.8 ps
     - 1,553.8 to 1,883.0 ps
     - 0.8 ns
     - 5.1 ns
   * - 3
     - 4,288.8 to 5,173.6 ps
     - 2,228.2 to 2,699.9 ps
     - 1.2 ns
     - 6.2 ns

The edges are the earliest and latest rising edge at the group's flip-flops with the ``shift`` constraints' derates, measured by the shift-edge check on run 22's final database and its extracted wires. The ``shift`` constraints give the scan ports 5 ns from their group's edge. A chain's inputs therefore change after its group's latest edge of the period before and at most 5 ns after its earliest one, and its outputs are strobed at least 5 ns after that latest edge and before the group's next edge. Each strobe therefore sees the bit shifted out by the vector before it. On these wires adjacent groups are at least 1,145.1 ps apart at SS and 564.3 ps at FF. Run 22's own check, on estimated wires, read 1,073.8 ps at SS and 501.3 ps at FF, both between groups 2 and 3. The specification's limit is 400 ps. At the group roots a step of the delay line is 1,428 ps at SS and 735 ps at FF (run 22's scan shift simulation, from the cells' Liberty delays without derates).

``make stil-check`` shifts the final netlist through the protocol. It reads the protocol, compares every chain with the traced netlist, and simulates the shift with the protocol's lengths and inversions. While shifting, it also reads every cell's state and each ``scan_out`` at the protocol's strobe. On run 22's final database all 16 chains agree and pass. The simulation has no cell delays outside the delay line and runs its flush at the slow delay line only, so it does not check the strobe timing against clock-to-output delays. ``scan_in`` is driven at the testbench's own time, so the protocol's drive times are held only to the measured windows.

Every group's clock switch samples ``scan_en`` at the ``scan_clk`` rise, but the flip-flops and clock gates take it straight from the port. Change ``scan_en`` only in the window that the interface specification, section Scan, gives after each ``scan_clk`` rise, which starts after group 3's last shift edge. With ``scan_clk`` rising at 5 ns as in ``_shift_``, lower ``scan_en`` 0.5 to 1.2 ns into the vector after the last shift vector, and raise it at the same point of the vector after the capture vector. Because the shift edges are delayed, group g's last shift edge comes g steps less than one period before the capture edge. The protocol holds no capture procedure.

The macros are disabled while ``scan_en`` is high, and scan does not test their contents.


Power and bumps
---------------

The block's grid ends in M8 and M9 straps. In the abstract, VDD and VSS are pins on M9 only: 1.6 um straps that run from y = 1.07 um to 72.91 um, two of VDD and one of VSS in every 8 um (89 and 45 straps). Any row of the chip's bumps on a 50 um pitch, VSS offset from VDD by half a pitch, therefore lands on straps of its rail. Every one of the 30 VDD and 16 VSS feed points that sign-off places at the worst bump alignment lies on a pin strap of its rail in run 22's abstract. M8 holds the block's horizontal straps and is obstructed, not a pin. One or two rows of each rail's bumps fall over the strip, and the block is analysed with one row of each rail at the worst offset.

The block's static IR limit is 3% per rail at 1.25 times peak functional power, which is 2.4% at the peak workload, measured from the bumps down to the cells. It is the block's share only, so the package and the chip's grid above the bumps need their own share of the chip's total. The peak is all four threads allocating eight micro-ops per cycle. Sign-off measured it at 91.8 mW at TT, with a static drop of 2.25% on VDD and 2.05% on VSS. Full shift activity measured 27.5 mW, with 0.78% on VDD and 0.89% on VSS. All four figures are estimates, because the macros have only a typical view.


Macro views
-----------

The eight ``fakeregfile_64x64`` macros have a typical-only timing and power view. Every figure that rests on them is an estimate, in particular the read path from the macro to the output register, hold at the macro inputs, the timing models' arcs through the macros, and the macro power of 1.5 mW in the IR analysis. The block's constraints derate the macros more widely than the 5% OCV for this reason.
