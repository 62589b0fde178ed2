Run 23: the credit loop's recurrence, with the pools one cycle late
===================================================================

Run 22's sign-off missed setup at SS in ``func`` on the credit loop::

    fail setup/func/SS: -0.1889 ns (at least 0), g_pool[4].u_pool.room_cap_sat[1]$_SDFF_PN0_/QN to g_pool[2].u_pool.shared_room[30]$_SDFF_PN0_/D; 1976 of 21589 endpoints miss, by 117.5 ns in all

This line is the reason for the RTL change of this run (specification, section RTL freeze). The path ends at a
full-width shared room, which the next cycle's fit check never reads.

The recurrence
--------------

On run 22's placed database, timed at SS with ``func.sdc`` and ideal clocks as the placement stage loads them,
the registers that feed the grant register are traced back, and the registers whose next state depends on the
pick are traced forward from ``last_tid``, which reaches nothing but the pick. The recurrence is the registers in
both sets, and the loop logic is every cell on a path from one of them to another:

.. list-table::
   :header-rows: 1

   * - Figure, run 22's placed database
     - Value
   * - Registers that feed the grant
     - 779
   * - Registers whose next state depends on the pick
     - 2,219
   * - Registers in the recurrence
     - 575: 160 saturated rooms, 392 window registers (prefix counts, count, last and 4 entry bits), 16 loss
       counters, 4 idle flags, 2 of ``last_tid`` and one input-register bit (``in_avail``)
   * - Cells between them
     - 17,930, of them 5,488 buffers
   * - Worst loop path without wire
     - 1,016.3 ps, window count to ``idle``, slack +101.9 ps
   * - Worst loop path with the placement estimate
     - 1,253.5 ps, ``idle[2]`` to pool 4's ``room_shared_sat[2]``, slack -136.1 ps

The other 1,644 grant-dependent registers lie outside the recurrence: the pools' held, free, gap, cap room and
shared room registers (910), the windows' entries (632), and the grant, head and bank read registers. Of the 1,877
endpoints that miss at placement, 696 were the pools' full-width registers, worst -146.7 ps, and 439 the window
entries, worst -118.8 ps. The loop logic fits the period with 102 ps to spare, and the placement estimate's wire
adds about 240 ps to the worst loop path.

The change
----------

Each pool now registers the grant of a cycle (each thread's need, 0 for the threads not granted, and the grant's
spill) and applies it to the held, free, gap and shared room registers one edge later, together with that
cycle's returns. Only the saturated rooms take the grant within the cycle. They are formed from the late values
clamped to -16..24, plus the pending grant and the returns, less the prepared need or spill of each thread that
could be granted, and the pick only selects. The return check, the split of returns and the fill use the late
held count plus the pending grant. The cap room is no longer a register, but the cap less the late held count.
The reload takes the unmet reserves from the gap register, so the 200 unmet-reserve registers go. The
specification's section Pool pipeline gives the registers and timing.

The first version registered the grant's thread number in each pool. Synthesis merged those five registers and
the arbiter's grant register into one flip-flop, which then drove every pool across the strip, and placement read
-172.0 ps from ``g_pool[2].u_pool.pend_tid[1]``. Commit b07245f keeps per-thread amounts instead.

Checks
------

The bench passes every run with the pools' assertion, which now checks the late registers on the late counts and
the saturated rooms on the counts with the pending grant. A lockstep run, built outside the project, put the
frozen RTL (b35bf6f) and this RTL side by side on the bench's inputs and compared every output on every edge. In
all eleven runs ``ren_ready``, ``dsp_*`` and ``scan_out`` agreed on every edge, across the reloads, returns and
resets of the runs. The only differences were 18 ring reads of held and free counts, which show a grant one
``clk`` cycle later, as the specification now states.

``signoff run signoff/raq.toml --only design,bench,coverage,mutants -j 4 --out build/signoff-function``:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 22 (b35bf6f)
     - Run 23 (b07245f)
   * - Bench
     - 16 of 16 items
     - 16 of 16 items, 8.00 per cycle in and out, latency 4 and 5
   * - Coverage
     - 100% of 727 lines and 280 branches
     - 100% of 722 lines and 287 branches
   * - Mutants
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

The four survivors are those of run 22. The pool's survivor is now an inverted bit in the constant 8 of the
saturation (``value > 7'sd8`` read as 12), which gives the same answer for every need of 8 or less.

The arbiter's Murphi model now carries the late registers, the pending grant and the saturated rooms. It passes
with 720,208 states (193 s on one thread), and each of the four variants without a fix gives its
counterexample, the new one (returns and fill on the late held count) after 8,353 states.

Placement
---------

``make place NUM_CORES=4`` from synthesis. Placed timing at SS in ``func`` with ideal clocks, as the placement
stage reports it::

    worst slack max -126.5
    tns max -96603.0

.. list-table::
   :header-rows: 1

   * - Figure, placement at SS, ideal clocks
     - Run 22
     - Run 23
   * - Worst setup slack
     - -146.7 ps, ``room_cap_sat`` to ``shared_room``
     - -126.5 ps, ``g_pool[3].u_pool.pend_own[0]`` to ``g_pool[3].u_pool.room_shared_sat[14]``
   * - TNS
     - -115,964.7 ps
     - -96,603.0 ps
   * - Failing endpoints
     - 1,877
     - 1,742, of them 610 window entries and 299 window prefix counts
   * - Recurrence: registers, cells between them
     - 575, 17,930 (5,488 buffers)
     - 574, 17,589 (5,333 buffers)
   * - Recurrence's worst path without wire
     - 1,016.3 ps, slack +101.9 ps
     - 1,046.0 ps, slack +70.7 ps
   * - Recurrence's worst path, placement estimate
     - 1,253.5 ps, slack -136.1 ps
     - 1,229.5 ps, slack -118.6 ps
   * - Grant-dependent registers outside the recurrence
     - 1,644
     - 836 (the 100 pending-grant registers among them)
   * - Cells, synthesis
     - 88,029, 12,567.2 um2
     - 89,099, 12,634.4 um2
   * - Starting utilization, SLVT share (``check-targets``)
     - 51.99%, 17.6%
     - 52.00%, 16.7%

The pools' full-width registers no longer end the worst paths (shared room -110.7 ps and gap -113.4 ps, now
register to register). The worst path stays inside one pool: from a pending-grant register through the return
check and split, the sum that forms the base of the saturated shared room, and the candidate's subtraction and
saturation into ``room_shared_sat``, 33 cells and 1,236.2 ps. It does not pass the
pick. The window entries, which follow the same cycle's pick through a 160-bit shift selected by the fit, now
hold the most failing endpoints (-93.2 ps), with the window prefix counts at -111.3 ps. The aim of +50 ps is
missed by 176.5 ps. ``check-floorplan`` passes all 66 items on this placement (16 chains of 633, 132 slices,
widest 12.18 um).

The placement fence of step 6 (the recurrence's own 574 registers and their cells on the centre slice) was not
tried in this run.

What failed or was not checked
------------------------------

* The outline grows. The changed RTL has 44 um2 more cell area after the scan swap (11,538.1 against 11,494 um2),
  so the floorplan's sizing at 52% gives a core of 359.10 x 71.82 um and a die of 361.26 x 73.98 um, 26,726 um2,
  above the locked goal of 26,650 um2. In the frozen outline of 357.97 x 71.82 um the starting utilization would
  be 52.16%, inside the floorplan check's 51 to 53%. Mapped by an own Yosys run without a delay target, a pool of
  commit c39d6a4 took 436 um2 against the frozen pool's 464 um2, so the growth most likely comes from the
  timing-driven mapping of the longer return and pending-grant sums. This was not traced further.
* The held and free snapshots read over the ring show a grant one ``clk`` cycle later. The interface
  specification's bound for snapshot age (12 ring cycles plus 9 ``clk`` cycles) becomes 12 plus 10, 71.8 ns.
* The lockstep comparison ran on the bench's inputs only, not as a proof, and is not part of the project.
* ``make check-targets`` ran with ``NUM_CORES=2`` by mistake. It rewrote this build folder's signatures and
  redid the floorplan stages to the scan swap, with the same figures as the stages of ``make place``. ``check-floorplan`` was then run as
  its script on the kept placed database, not through make.
* Next steps read from the paths: shorten the base of the saturated rooms by applying the returns' split to the
  late registers and carrying a narrow true held and gap count beside them, and take the window entries out of
  the pick's cycle as the pools' registers were, applying the shift one cycle late.
