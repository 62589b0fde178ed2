Seaway-RAQ integration notes
============================

Seaway-RAQ is a flat block, ``raq``, placed once in each of the 64 cores between rename and dispatch. It is a 5:1 strip with a core of 358.3 x 72.4 um in run 03, sized from the synthesized netlist. The outline is fixed at RTL freeze. The hand-off contains GDS, LEF, Liberty for each corner, the netlist, SPEF, SDC for each mode, and the scan chain and shift-group definitions.


Placement and pins
------------------

Rename sits on the north long edge, and dispatch, the ROB and the load-store queue on the south edge. The rename pins lie over the middle third of the north edge and the dispatch pins over the middle third of the south edge, slot 0 westmost on both. ``clk``, ``scan_clk``, ``rst_n`` and the rename controls are between rename slots 3 and 4, and ``dsp_tid`` and the credit returns between dispatch slots 3 and 4. The core's rename and dispatch buses must therefore converge on the middle of the block. The other ring, scan and test pins are on the west edge, and the east edge has none.

Signals inside the block route on M1 to M7, and M8 and M9 carry its power. The core must route no signal over the block on M8 or M9.

The port budgets assume the specification's external delays: 470 ps for rename, 645 ps for credit returns, 530 ps for ``ren_ready`` and dispatch, and 2.5 ns each way for the ring. Every output leaves a register and every input reaches a register within its cycle, so the core's side owns the rest of each cycle.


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
     - Core clock
   * - ``ring_clk``
     - 200 MHz
     - Asynchronous to ``clk``. The crossings inside the block are synchronized and bounded by maximum delay, so no relation between the two clocks is needed.
   * - ``scan_clk``
     - 100 MHz
     - Shift and capture. Multiplexers inside the block select it at the roots of the core and ring trees while ``test_mode`` is high.

``rst_n`` is synchronous to ``clk`` and ``ring_rst_n`` to ``ring_clk``, both active low. Each reset acts only at an edge of its own clock, so the clock must run while the reset is low. ``rst_n`` must be the core reset that also clears dispatch, the ROB, the load-store queue and the schedulers, because the queue forgets every held credit at that reset. The ring can be reset on its own at any time, and the core can be reset on its own while the ring runs. The interface specification, section Resets, gives what each does.


Scan and shift groups
---------------------

The block has 16 chains from ``scan_in[c]`` to ``scan_out[c]``. Chain c belongs to shift group c/4. The flow writes the chain and shift-group definitions for the chip's test flow to ``reports/scan_chains.txt`` in the build folder. For each chain they give the scan ports, the group, the group's root pins and shift clock names, the length, whether ``scan_out`` is inverted, and the flip-flops in order from ``scan_in``. Every scan flip-flop inverts, so the definitions also mark which flip-flops hold the inverted scan value.

Hold ``test_mode`` high for the whole test session, shift at 100 MHz at most, and keep ``scan_clk`` high for at least 4.5 ns of each period, because the group switches hand the select on to their delayed latches during the high phase. While ``scan_en`` is high, group g is clocked g steps of the block's delay line after each ``scan_clk`` rise, about 700 ps a step at FF and 1,280 ps at SS. That spreads the shift current of every bump over four edges. Drive and sample a chain's ports around its own group's edge, as the block's ``shift`` constraints do.

``scan_en`` is sampled at each ``scan_clk`` rise, and every group sees exactly one edge per ``scan_clk`` period, whenever ``scan_en`` changes (interface specification, section Scan). It needs only the setup and hold at that rise that the block's ``capture`` constraints give. Because the shift edges are delayed, group g's last shift edge comes g steps less than one period before the capture edge.

The macros are disabled while ``scan_en`` is high, and scan does not test their contents.

Power and bumps
---------------

The block's grid ends in wide M8 and M9 straps, to which the chip's bumps on a 50 um pitch connect, VSS offset from VDD by half a pitch. One or two rows of each rail's bumps fall over the strip, and the block is analysed with one row of each rail at the worst offset.

The block's static IR limit is 3% per rail at 1.25 times peak functional power, which is 2.4% at the peak workload, measured from the bumps down to the cells. It is the block's share only, so the package and the chip's grid above the bumps need their own share of the chip's total. The peak is all four threads allocating eight micro-ops per cycle, which sign-off measured at 85.7 mW on the routed block of run 08 (an estimate, because the macros have only a typical view). Full shift activity measured 25.2 mW on the same block.


Macro views
-----------

The eight ``fakeregfile_64x64`` macros have a typical-only timing and power view. Every figure that rests on them is an estimate, in particular the read path from the macro to the output register, hold at the macro inputs, and the macro power of 1.5 mW in the IR analysis. The block's constraints derate the macros more widely than the 5% OCV for this reason.
