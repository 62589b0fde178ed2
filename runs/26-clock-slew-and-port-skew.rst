Run 26: clock leaves bounded by location, and gated branches delayed to the rest
================================================================================

Run 26 rebuilds the clock tree stage and the global route on a clone of 652ad47, from run 22's placement,
with ``make cts`` and ``make groute`` on 4 threads. It asks why run 22's sign-off found slow clock pins and
early port registers, and why cut 5 is the most used cut line. The detailed route had not ended when this record was written (below).

Why
---

Run 22's sign-off, on its routed and extracted block::

    fail port_skew/func/SS/clk: 0.069381 ns (at most 0.0588), u_read_xbar.g_output_slot[0].slot_output_uop[1]$_DFF_P_/CLK at 0.3624, mean 0.4318; 197 of 4550 port registers over
    fail slew/func/TT: 111.86 ps (at most 60), g_bank[2].u_bank.write_row[3]$_DFF_P_/CLK; 59 of 10464 pins over

An own OpenROAD probe reads the same kind of figures on a tree stage database: the functional constraints read
after the tree, one corner a session, and the stage's estimate with clock wires on M5. It counts the clock pins
of registers, macros and clock gates, and takes as port registers those that a timing path joins to a port
(4,550, as sign-off counts). On run 22's ``4_1_cts.odb`` it found 36 pins over 60 ps at TT, up to 102.4 ps at
``g_bank[2].u_bank.write_row[4]``, and the port registers at a mean of 437.8 ps at SS, from 381.5 to 482.1 ps.
None lay outside 58.8 ps of the mean on the estimate, but 797 lay more than 30 ps from it, 740 of them early:
the output slot registers 41.5 ps ahead of the mean on average and the input slot registers 29.2 ps. Routing
then widened this to the 69.4 ps that sign-off read.

Slow clock pins
~~~~~~~~~~~~~~~

The slow pins hang on small gated nets whose registers lie far apart. The scan stage gives every clock gate
one copy a shift group, and a group's registers lie in 12.5 um slices 50 um apart, so the registers of each
copy spread along the strip. Bank 2's write gate drove 12 registers, two at x = 37.7 um and ten at 140 to
144 um, through one ``BUFx12`` at x = 116.9 um::

    Net clknet_1_1__leaf_g_bank[2].u_bank.u_write_gate.gated_clk
     Pin capacitance: 4.54-5.90
     Wire capacitance: 36.71
    clkbuf_1_1__f_g_bank[2].u_bank.u_write_gate.gated_clk/Y      output slew 30.4
    g_bank[2].u_bank.write_row[3]$_DFF_P_/CLK                    input slew 102.4 arr 335.6
    g_bank[2].u_bank.write_uop[40]$_DFF_P_/CLK                   input slew 47.8 arr 314.0

For a net this small the builder makes a root buffer and two leaf buffers and does not cluster by distance.
On the estimate a sink's slew is the driver's output slew plus ln 9 times the Elmore delay of the wire to it
(30.4 + 2.197 x 32.7 = 102.4 ps here). At 19.3 ohm and 0.172 fF a micron, 32.7 ps of Elmore delay means about
135 um of wire between the driver and the far pair: the estimated tree does not start at the driver, and its
path to the far sinks was 1.25 times their span.

The largest leaf
~~~~~~~~~~~~~~~~

A leaf is a ``BUFx12`` at its sinks' centre. With N sinks over a span of D um (width plus height), about 2D um
of wire and a path of 1.25 D to the farthest sink, the slowest sink at TT reads

    6.5 + 0.69 (0.344 D + 0.49 N) + 0.053 D (0.1075 D + 0.245 N) ps.

The first term is the ``BUFx12_ASAP7_75t_L`` table at TT (6.5 ps + 0.69 ps/fF at 20 ps input slew), 0.49 fF
is a ``SDFHx1`` clock pin, and the wire is the estimate's clock wire of 19.3 ohm and 0.172 fF a micron. At
D = 40 um this is 25.1 + 0.86 N ps, 35 ps for 12 sinks and 41 ps for 18. Run 22's slowest pin read 9% more
at sign-off than on the estimate, so a span of 40 um with at most 18 sinks keeps the slowest pin near 45 ps
against the 60 ps limit, where 50 um would give 55 ps. On the 526 gated leaves of the first trial below,
the formula was at most 8.1 ps below the estimate's figure (median 0.6 ps above it).

Early gated branches
~~~~~~~~~~~~~~~~~~~~

Given the nets to build, the builder gives a group's clock gates a shallow tree of their own and does not
balance a gate's registers against the group's ungated ones. Before any correction, in the first trial
below, the mean arrival of a gate's registers at SS ranged from 27 ps after to 136 ps before that of its
group's ungated registers, and most gates were early.

Cut 5
~~~~~

Run 22's global route, counted from the guides that cross each cut line on its ``5_1_groute.odb``:

.. list-table::
   :header-rows: 1

   * - Crossings, M2 / M4 / M6
     - Cut 4 (x = 160.2 um)
     - Cut 5 (x = 200.1 um)
   * - All (tracks after a quarter's derating: 1,197 / 1,122 / 795)
     - 817 / 899 / 636, 75.5%
     - 783 / 942 / 653, 76.4%
   * - Clock nets
     - 41 / 23 / 34 (90 nets)
     - 70 / 56 / 130 (240 nets)
   * - Other nets with pins more than 40 um apart
     - 76 / 484 / 562
     - 75 / 432 / 466
   * - Other nets
     - 700 / 392 / 40
     - 638 / 454 / 57

The nets that span more than 40 um are mostly the crossbar buses (1,024 wires at each of cuts 4 and 5 by the
plan's bound), and cut 5 carries fewer of them than cut 4. What sets cut 5 apart is the clock. The staging and
bypass registers of every slot have their median x between 194 and 209 um, and the input and output registers
between 177 and 231 um, so cut 5 runs through the middle of the slot registers. Clocks route on M6 and M7
only, so every horizontal clock wire takes an M6 track, and about 160 of the clock nets across cut 5 belong to
the slot gates' trees, whose copies each spread over 40 to 70 um across it. The horizontal demand of the
global route, averaged over the strip's height, is 0.82 to 0.84 of the tracks from x = 148 to 220 um and 0.70
west of cut 4:

.. image:: images/run26_route_run22.png

(Run 22's global route: guides on M2, M4 and M6 against their tracks less 15%, blue empty, green half, red
full. The white lines are the eight cuts. ``scripts/route_map.tcl`` writes the guides of ``MAP_ODB`` to
``MAP_GUIDES``, and ``scripts/route_map.py GUIDES PNG`` draws them.)

Run 20's ECO route failed in the 40 by 20 um south of bank 4's macro and east of cut 5 (x = 200 to 240 um,
y = 10 to 30 um). On run 22's tree stage that window held 466 um2 of standard cells: 2,970 logic cells, 320
hold buffers, 173 tree buffers and dummy loads and 37 clock gates.

Changes
-------

652ad47 changes the tree stage in ``flow/cts.tcl`` (8ac8301 rewords three of its comments):

- Each clock gate whose registers span more than 40 um is cloned, one gate to each cluster of registers
  within 40 um (cut at the widest gap along the longer side). A clone shares the gate's clock and enables and
  sits at its cluster's centre. 130 gates gave 273 clones, 437 gates in all.
- A gate with 2 to 18 registers within 40 um drives them through one ``BUFx12`` at their centre instead of a
  builder tree of three (394 gates).
- The builder clusters registers 12 at a time within 40 um. Its last cluster of each tree collects what is
  left, however far apart, so each register more than 20 um from its leaf buffer then moves to the nearest
  leaf of the same group tree with fewer than 18 registers (438 moved, 31 with no leaf in reach).
- ``BUFx4`` steps go in front of each core gate, at the gate, until its registers' mean arrival at SS is
  within half a step of its group's ungated registers (run 20's method): 1,113 buffers.
- The tree's cells are marked ``dont_touch`` during the setup and hold repair.

Tree stage
----------

::

    cts: 130 clock gates spread over 40.0 um split by location, 273 clones
    cts: 394 clock gates driven through one leaf buffer
    cts: 438 registers moved to a leaf within 20.0 um, 31 left with no leaf in reach
    cts: core group 0, 101 gates with 292 buffers, gated means -37.5 to 8.3 ps behind the ungated 452.1 ps at ss
    cts: core group 2, 118 gates with 281 buffers, gated means -91.4 to 6.1 ps behind the ungated 448.2 ps at ss
    cts: 1113 buffers in front of clock gates
    cts: hold buffers 3999, 291.6 um2, 2.13% of 13672.7 um2 standard cell area
    worst slack max -210.2
    tns max -218208.6
    worst slack min 0.1

.. list-table::
   :header-rows: 1

   * - Tree stage, estimate
     - Run 22
     - Run 26
   * - Clock pins over 60 ps at TT (registers, macros, gates)
     - 36 of 10,629, worst 102.4 ps
     - 7 of 10,901, worst 69.7 ps (``_161851_``)
   * - Port registers at SS: mean, earliest, latest
     - 437.8, 381.5, 482.1 ps
     - 454.3, 426.5, 510.4 ps
   * - Port registers outside 58.8 ps / 30 ps of the mean
     - 0 / 797 (740 early)
     - 0 / 60 (none early)
   * - Standard deviation of their arrival
     - 21.5 ps
     - 11.8 ps
   * - Setup at SS after repair, TNS
     - -198.5 ps, -225.9 ns
     - -210.2 ps, -218.2 ns
   * - Hold after repair (SS / FF)
     - +12.3 / +4.4 ps
     - +0.1 / +2.1 ps
   * - Hold buffers
     - 4,607 (2.47%)
     - 3,999 (2.13%)
   * - Clock gates, gate leaf buffers, gate delay buffers
     - 165, 0, 0
     - 437, 394, 1,113
   * - Standard cells at x = 200 to 240 um, y = 10 to 30 um
     - 466 um2
     - 502 um2

The seven slow pins are on register leaves that the moves could not mend (31 registers had no leaf with room
within 20 um) and on two macro clock pins hung on leaves. The latest port register is one of them
(``_161851_``, 56 ps after the mean). The gated registers now sit a little after their groups' ungated ones
on average, which leaves room for the drift after routing: run 22's earliest port register moved 13 ps further
ahead of the mean between its tree stage and sign-off. The worst setup path is the credit loop, as in
run 22 (``g_pool[1].u_pool.room_cap_sat[0]`` to ``g_pool[2].u_pool.shared_room[38]``), 11.7 ps worse with the
new register leaves, while TNS improved by 7.7 ns. The stage took 13.5 minutes on 4 threads.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Global route
     - Run 22
     - Run 26
   * - Overflow
     - 0
     - 0
   * - Cut 4 / cut 5 use
     - 75.5% / 76.4%
     - 77.5% / 75.1%
   * - Clock crossings at cut 5 (M2 / M4 / M6), clock nets
     - 70 / 56 / 130, 240
     - 63 / 45 / 74, 171
   * - Other crossings at cut 5, nets over / under 40 um
     - 973 / 1,149
     - 1,044 / 1,113
   * - Nets driven by hold buffers across cut 4 / cut 5
     - 36 / 31
     - 82 / 71
   * - Wire length
     - 1,035,098 um
     - 1,048,210 um

.. image:: images/run26_route.png

(Run 26's global route, drawn the same way.)

The slot gates' clock wires no longer cross cut 5: its clock crossings fell from 256 to 182, and from 130 to 74
on M6. But the nets with pins more than 40 um apart rose by 71 there, and the hold buffers' nets across cut 4
and cut 5 more than doubled, so cut 5 fell by only 1.3 points and cut 4 rose by 2.0 to 77.5%, now the worst
cut. The slot registers stay centred on cut 5, and neither cut comes near the plan's 70%.

Detailed route
--------------

``make droute`` on 4 threads started at 23:48 from this global route. Its first iteration ended with 51,613
violations (run 22: 47,370 on 14 threads) and its second with 12,133 (run 22: 10,683). At 00:45 it was in its
third iteration. It was stopped at about 01:00, because run 27 builds the same tree stage on its own
placement (with the new chain ends of run 24) and routes it to the end, so the routed clock slew and port skew
are in run 27's record, not here.

Trials that were not kept
-------------------------

Each ran the tree stage on run 22's placement.

- First trial: clones by location, the builder's clusters set to 20 registers within 40 um, and run 20's gate
  delays. No gated leaf read over 60 ps at TT, but the builder's last cluster of each register tree took its
  leftovers: leaves of 20 registers over 123 to 150 um, 170 pins over 60 ps at TT, up to 160.6 ps. Setup
  -227.9 ps and 3,546 hold buffers, and the global route read 77.6% at cut 4 and 75.7% at cut 5. With the builder's three buffers for
  each small gated net, the window east of cut 5 held 307 ``BUFx12`` against 128 in run 22 (531 um2 of cells).
- Gates hung above the register leaves: instead of delay buffers, each core gate's clock pin went onto the
  input net of the nearest register leaf buffer of its group, and the gates' own trees (127 buffers) came out.
  The gates' mean arrivals then ranged from 39 ps before to 270 ps after their groups' ungated registers
  (latest register 758.4 ps at SS in group 2), because a gate and its leaf take longer than a register leaf
  and the leaf nets took several gates each. It was stopped before the repair.
- ``-balance_levels``: the installed builder reports ``CTS-0132 -balance_levels is obsolete`` and builds the
  same tree.
- One leaf buffer a small gated net, without ``dont_touch`` on the tree: the setup repair swapped the top
  buffers of core group 2's gate tree to SLVT, and the probe found gates of group 2 up to 74 ps ahead of its
  ungated registers (187 port registers more than 30 ps early, the earliest by 52.7 ps). Setup -220.1 ps and
  3,790 hold buffers, with 76.9% at cut 4 and 75.2% at cut 5.

A second trial that added the register moves to the first was lost when its script was edited while it ran.

Not done
--------

The ECO, the final stage, the GDS, sign-off and the own checks were not run, so no figure here is sign-off's.
The tree stage and global route figures are on the estimate and the global route's guides. The slot registers
stay centred on cut 5, and the plan's 70% at cuts 4 and 5 needs them spread or the cells around the cuts
thinned, which was not tried. Not examined: why the nets longer than 40 um across cut 5 rose by 71 (the
clones' enables reach further than one gate's did, which was not counted), the clock gating checks of the
clones' enables, and the gate of group 2 whose registers come 91 ps after its group's (probably the original
of a split gate, which keeps its place and can be far from its leaf buffer). The registers that the builder
left far from every leaf with room still give the seven slow pins.
