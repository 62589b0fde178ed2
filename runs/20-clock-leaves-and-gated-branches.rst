Run 20: split clock leaves and delayed gated branches
=====================================================

Run 20 is ``make gds NUM_CORES=8`` on a clone of 3938aa8, whose tree stage splits slow clock leaves and
delays the gated branches of the core trees, and whose ECO reroutes every pin that a stopped route session
names. Its stages up to placement have the same inputs as run 19's and were taken from run 19's build folder,
so the run started at the tree stage at 01:30. It was stopped at 04:44 in the ECO's route, which was not
converging, and has no GDS and no sign-off.

Why
---

An own probe of run 19's routed block (its ECO's database and extracted wires, with the functional
constraints, clock slew and arrival at every register, clock gate and macro clock pin) gave:

.. list-table::
   :header-rows: 1

   * - Figure, run 19 routed
     - TT
     - SS
   * - Register and macro clock pins over 60 ps of slew
     - 62 of 10,464, up to 111.9 ps
     -
   * - Core registers' arrival, standard deviation
     - 23.9 ps
     - 29.5 ps
   * - Core registers' arrival, earliest and latest against the mean
     - -95.9 / +49.9 ps
     - -123.1 / +60.4 ps

The slow pins sit on leaves whose few sinks lie far apart: one bank's gated leaf drove 12 registers from
x = 37.7 to 144.1 um, and leaves of the group trees drove four or five clock gates up to 100 um apart, whose
clock pins read up to 122 ps at TT. The early registers are the gated ones. Given the nets to build, the tree
builder does not balance a gate's tree against the rest, and the registers of the output, bypass, input and
staging slots, which hold the ports, were clocked 55, 51, 38 and 36 ps ahead of the core registers' mean on
average at SS, and the ungated registers 17 ps after it. Run 17's sign-off found port skew of 78.5 ps against 58.8 ps and clock slew of 100.3 ps against
60 ps.

Changes
-------

- f9fc066, 7454b75 and 3938aa8, tree stage (taken out again afterwards, see Outcome): each leaf whose sinks read over 40 ps of clock slew at SS on the
  estimate is cut into clusters of at most 20 by 20 um, each behind a ``BUFx12`` at its centre; the builder's
  dummy loads go with the nearest cluster. Then ``BUFx4`` buffers go in front of each core clock gate, at the
  gate, until its registers' mean arrival at SS is within reach of the group's ungated registers: one in a
  first pass, then as many as an 18 ps step calls for, then as many as the measured step calls for.
- f9fc066, ECO: when a route session stops with DRT-1231, every pin that its log names is taken, with the
  signal nets of its cell, before the next session. Run 19 lost its second session to a pin that the first
  had already named.

Tree stage
----------

::

    cts: 125 leaves over 40.0 ps of clock slew at ss split, 391 buffers
    cts: core group 0, 41 gates with 65 buffers, gated means -25.6 to 17.0 ps behind the ungated 449.9 ps at ss
    cts: core group 1, 41 gates with 60 buffers, gated means -21.3 to 22.3 ps behind the ungated 447.0 ps at ss
    cts: core group 2, 42 gates with 52 buffers, gated means -18.6 to 22.3 ps behind the ungated 444.6 ps at ss
    cts: core group 3, 41 gates with 54 buffers, gated means -38.2 to 22.1 ps behind the ungated 451.3 ps at ss
    cts: 231 buffers in front of clock gates
    cts: core groups after balancing at ss, mean/latest arrival: 452.0/507.8 455.7/497.1 456.5/501.0 453.7/495.7 ps
    cts: hold buffers 4809, 350.7 um2, 2.55% of 13751.8 um2 standard cell area
    worst slack max -196.9
    worst slack min 3.5

Before the gate buffers, a gate's registers were up to 125 ps ahead of the ungated ones. The stage ended at
-196.9 ps of setup and +3.5 ps of hold on its estimate (run 19: -198.5 ps, +4.4 ps, 4,607 hold buffers).

The global route stage's picture of the placed block after the tree stage (no signal wires):

.. image:: images/run20_groute.png

Routing
-------

Global route: no overflow, worst cut 77.0% at cut 5 (run 18: 76.4%), 1.6 minutes. Detailed route: no
violation, 879 mm of wire, 54 minutes.

The same probe on the detailed route's database and extracted wires, before the ECO:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19, routed
     - Run 20, detailed route
   * - Clock pins over 60 ps at TT
     - 62, up to 111.9 ps
     - 8, up to 78.8 ps (bank 0's gated leaf and one staging slot's)
   * - Core arrival at SS, deviation, earliest / latest against the mean
     - 29.5 ps, -123.1 / +60.4 ps
     - 17.8 ps, -50.4 / +82.7 ps
   * - Core arrival at TT, deviation, earliest / latest against the mean
     - 23.9 ps, -95.9 / +49.9 ps
     - 15.3 ps, -43.0 / +72.1 ps
   * - Core registers more than 58.8 ps from the mean, SS / TT
     - 496 / 5
     - 124 / 34

The spread narrowed, but the latest registers are now those behind split buffers, up to 82.7 ps after the
mean at SS: each such buffer adds a stage to a leaf that was already late, and takes the leaf's long wire at
its input. Routed, the gated branches were again up to 50 ps early at SS. The probe counts all core registers,
not only those on port paths that sign-off judges.

ECO
---

::

    eco: before: setup -198.9 ps at SS, 74.4 ps at FF, TNS -142938.8 ps, hold -44.3 ps at SS, -55.3 ps at FF, 79 slew and capacitance violations
    eco: 2 of 7 nets over the slew limit split, 7 buffers
    eco: hold mending round 1, 270 endpoints under 15 ps, 457 buffers added
    eco: 467 hold buffers added by mending
    eco: 22 nets of more than 32 loads behind new drivers split, 91 buffers
    eco: 4864 cells added (371.4 um2), 1505 Vt swapped in place, 0 resized or moved, 0 removed, 9015 nets to reroute
    eco: attempt 1 stopped on u_config_sync.cfg_size\[26\]$_SDFFE_PN0P_/SE, rerouting its cell's nets _000023_ _050264_ net38567 _004968_ as well

Routed hold entered the ECO worse than in run 19 (-55.3 ps at FF against -41.6 ps). The worst path is a scan
link between two staging slots of group 2, whose capture clock passes a slow gate leaf (63.8 ps), a split
buffer with that leaf's slow wire at its input (45.2 ps) and another split buffer below the gate, and arrives
110 ps after the launch clock at FF. The hold mending then added 467 buffers (run 19: 288), and the ECO 4,864
cells in all (4,229).

The first route session stopped with DRT-1231 in its first iteration, about 5 minutes in, on a pin that no
change touched; the retry took the cell's four signal nets. The second session did not converge:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 4
     - 7
     - 9
   * - Run 19, violations
     - 18,928
     - 3,055
     - 2,567
     - 391
     - 158
     - 86
   * - Run 20, violations
     - 39,289
     - 10,796
     - 8,540
     - 5,472
     - 4,794
     - 4,386

Its iterations had slowed to 16 to 22 minutes each, so the run was stopped in iteration 10. A separate route of
the same database for three iterations (``detailed_route -droute_end_iter 2``, 8 threads) repeated the counts
and wrote the violations: 3,777 shorts, 2,787 end-of-line keep-outs and 851 spacing violations, 4,042 of them
on M2. 6,973 of the 8,540 lie at x = 200 to 240 um, and 5,279 at x = 200 to 240 um and y = 10 to 30 um, under
the macro row where the staging slots' registers and gates sit, at cut 5, the most used cut line. A count of
the cells placed there, on each run's database after the ECO's changes, shows what went in:

.. list-table::
   :header-rows: 1

   * - Cells at x = 200 to 240 um, y = 10 to 30 um
     - Run 19
     - Run 20
   * - Hold buffers (named ``hold*``)
     - 767
     - 929
   * - The tree stage's split and gate buffers
     - 0
     - 37 and 64
   * - Tree buffers and dummy loads
     - 173
     - 173
   * - Other cells, without fill and taps
     - 3,072
     - 3,118

Outcome
-------

On the detailed route the tree stage's changes cut the slow clock pins from 62 to 8 and the spread of the core
registers' arrival at SS from 29.5 to 17.8 ps, but they gave no routed block. They are taken out of the flow
again, so that the flow builds run 19's signed-off tree, and ``20-clock-leaves-and-gated-branches.patch`` in
this folder holds them (``git diff 295d599 3938aa8 -- flow/cts.tcl``). Before they go back in, the split
buffers need a place nearer their leaf's driver or a stronger wire, so that they do not add late arrivals and
hold buffers, and the ECO's route needs room at cut 5 under the staging slots. The ECO's retry on every named
pin stays in the flow. Not done: the final stage, the GDS, the views, sign-off and the own checks.
