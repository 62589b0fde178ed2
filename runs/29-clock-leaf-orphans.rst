Run 29: orphan registers, off-centre leaves and macro clock pins at the tree stage
==================================================================================

Run 29 reruns the tree stage and the global route from run 27's placement (commit 62968ba, its RTL and
floorplan) with ``make cts`` and ``make groute`` on 3 threads. It asks why run 27's routed block still had 12
clock pins over 60 ps at TT and 37 port registers more than 58.8 ps from the mean at SS.

Why
---

The own probe of run 26 (the functional constraints read after the tree, one corner a session) read run 27's
``5_2_droute.odb`` with its SPEF::

    probe TT: clock pins 10901, over 60 ps 12, worst 83.3 ps _161852_/CLK
    probe SS: port registers 4565, mean 476.7, min 444.1 (u_arbiter.g_window[1].u_window.prefix[106]$_SDFF_PP0_), max 561.8 (u_input_stage.g_slot_data[4].slot_input_uop[51]$_DFF_P_), outside 58.8 ps 37

Tracing the clock of each slow pin on run 27's ``4_1_cts.odb`` gave three causes.

- Six of them (``_161852_``, ``g_window[2]`` ``prefix[50]``, ``[54]`` and ``[110]``, and two
  ``room_cap_sat`` registers of pools 3 and 4) hang on ``clknet_leaf_118`` of core group 2. That leaf is one
  of the builder's leftover clusters. The later moves took most of its registers to nearer leaves, but its
  buffer kept its place at x = 216.7 um, and the six registers that stayed lie 23 to 43 um east of it.
- The 31 registers that had no leaf with room within 20 um stayed on their leftover leaf. ``_161851_`` sat
  66 um from its buffer on a leaf of 15 registers and read 80.2 ps at SS on the estimate.
- A macro clock pin went onto the nearest register leaf. Bank 6's ``rclk`` shared ``clknet_leaf_78`` with 12
  registers, among them ``g_window[0].prefix[96]``, and the leaf buffer's own output slew was 58.6 ps at SS.

The late port registers are all ``slot_input_uop`` registers behind the slot clock gates. The gate delay
step assumed 18 ps a ``BUFx4``, but a step read 25.6 to 28.4 ps at SS, so the second pass overshot. Slot 4's
clone ``gate_group0_part2``, which clocks ``slot_input_uop[51]`` alone, got five buffers and sat 38.5 ps after
the mean on the estimate and 85 ps after it once routed.

Changes
-------

In ``flow/cts.tcl``:

- The registers that no leaf within 20 um can take get ``BUFx12`` leaves of their own, one for each group of
  them within 40 um, at their centre and fed from the net above their old leaf (31 registers, 12 buffers).
- Every register leaf buffer is moved to the centre of the registers it keeps (162 buffers).
- Each macro clock pin gets its own ``BUFx12`` at the pin, fed from the net above the nearest register leaf.
- The nominal gate delay step is 26 ps, and the third pass can also take out buffers of a gate that is more
  than half a step late (it took out none in this run).

Results
-------

Both columns are on the tree stage's estimate (the probe without SPEF), run 27's from its own ``4_1_cts.odb``.

.. list-table::
   :header-rows: 1

   * - Tree stage, estimate
     - Run 27
     - Run 29
   * - Clock pins over 60 ps at TT, worst
     - 7, 69.7 ps (``_161851_``)
     - 0, 38.1 ps (``u_input_gate.gate_group2``)
   * - Clock pins over 60 ps at SS, worst
     - 68, 90.7 ps
     - 0, 56.5 ps
   * - Port registers at SS: mean, earliest, latest
     - 452.8, 427.3, 511.3 ps
     - 453.6, 430.8, 502.6 ps
   * - Port registers outside 58.8 ps / 30 ps of the mean, standard deviation
     - 0 / 57, 11.4 ps
     - 0 / 17, 9.6 ps
   * - Latest ``slot_input_uop`` register after the mean at SS
     - 38.5 ps
     - 18.9 ps
   * - Gate delay buffers
     - 1,114
     - 911
   * - Setup at SS after repair, TNS
     - -204.0 ps, -214.6 ns
     - -199.9 ps, -221.9 ns
   * - Worst hold after repair
     - +3.0 ps
     - +1.8 ps
   * - Hold buffers
     - 4,083 (2.18%)
     - 3,623 (1.94%)
   * - Global route overflow, cut 4 / cut 5 use
     - 0, 77.5% / 75.6%
     - 0, 77.0% / 74.8%
   * - Global route wire length
     - 1,040,805 um
     - 1,042,698 um

The worst setup path stays in the credit loop, and the TNS is 7.3 ns worse. The worst hold slack is 1.2 ps
lower but still positive. The stage took about 18 minutes on 3 threads.

Not done
--------

The detailed route, the extraction and sign-off were not run, so no figure here is routed or sign-off's.
Routing made run 27's slow pins 20 to 80% slower than their estimate (``_161852_`` 45.8 to 83.3 ps at TT),
so the routed figures must be read again once a full run includes this change. Core group 2 still has one gate whose registers come
91.8 ps after the group's ungated ones. They are three ``g_bank[0].u_bank.write_uop`` registers (548.7 to
550.6 ps at SS), which are not port registers, and why their gate is late was not examined. The gate
delay removal path did not run.
