Run 28: the pools' return split from registers
===============================================

Run 23's placement left its worst path inside one pool::

    g_pool[3].u_pool.pend_own[0] to g_pool[3].u_pool.room_shared_sat[14], 33 cells, 1,236.2 ps, slack -126.5 ps

The path adds the pending grant to the held count and to the gap, drops the returns beyond that held count, splits
the rest into the part that refills a reserve and the spare part, sums the spare parts into each thread's change
and only then forms and saturates the shared room. Everything up to the sum depends on registers only, but two
adds and two clamps on the pending grant come first.

The change
----------

Neither version is in the RTL. Both are kept as patches against commit 451adc5, ``28-credit-pool-sums-version1.patch`` and ``28-credit-pool-sums-version2.patch`` in this folder.

Version 1 keeps each thread's held count with the pending grant, saturated at 8 (``held_sat``), and its gap
with the pending grant, clamped to -8..8 (``gap_near``), in registers of their own, 9 bits per thread and pool.
Their next values are prepared from the late counts, the returns and each thread's ``offer_need`` and selected by
the grant, like the saturated rooms, so each register holds exactly what the old logic formed from ``held``,
``gap`` and ``pend_own`` one cycle later. The spare part of a return is taken as the smaller of the raw count and
the excess over the reserve. This equals the old split because the excess never exceeds the held count. The
pending grant's loss is subtracted from the clamped shared room ahead of the returns' sum. Nothing at the ports
and no existing register changes in any cycle. New assertions check both registers against their definitions in
every cycle.

Checks
------

``signoff run signoff/raq.toml --only design,bench,coverage,mutants -j 2 --out build/signoff-function`` on commit
version 1:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 23 (b07245f)
     - Run 28 (version 1)
   * - Bench
     - 16 of 16 items
     - 16 of 16 items, 8.00 per cycle in and out, latency 4 and 5
   * - Coverage
     - 100% of 722 lines and 287 branches
     - 100% of 745 lines and 293 branches
   * - Mutants
     - 27 of 30, 19 of 20
     - 26 of 30 (one equivalent), 19 of 20

The draw of mutants follows the netlist, so the new registers moved it by one site. Mutant 0 is now bit 3 of
``g_pool[3].u_pool.gap_near[3]`` stuck at 1, and it survives. It makes the first scheduler partition's pool count
every return of thread 3 as spare while that thread is at or above its reserve, which raises the other threads'
shared rooms above their definition. The bench holds no case in which thread 3 returns across a reserve in that
pool while another thread is limited by its shared room. The other three survivors are those of run 23.

Placement
---------

``make place NUM_CORES=3`` from synthesis, in the frozen outline that the floorplan now keeps. Placed timing at SS
in ``func`` with ideal clocks, as the placement stage reports it::

    worst slack max -199.2
    tns max -147449.2

.. list-table::
   :header-rows: 1

   * - Figure, placement at SS, ideal clocks
     - Run 23
     - Run 28
   * - Worst setup slack
     - -126.5 ps, ``pend_own`` to ``room_shared_sat``
     - -199.2 ps, ``g_pool[0].u_pool.room_cap_sat[2]`` to ``g_pool[3].u_pool.room_cap_sat[3]``
   * - TNS
     - -96,603.0 ps
     - -147,449.2 ps
   * - Failing endpoints
     - 1,742
     - 1,906, of them 528 window entries and 304 window prefix counts
   * - ``pend_own`` to ``room_shared_sat``, worst
     - -126.5 ps, 33 cells
     - +48.3 ps, 22 cells, arrival 1,063.9 ps
   * - Window entries, prefix counts, worst
     - -93.2 ps, -111.3 ps
     - -147.2 ps, -161.3 ps
   * - Cells, synthesis
     - 89,099, 12,634.4 um2
     - 97,493, 13,531.3 um2
   * - Starting utilization, SLVT share (``check-targets``)
     - 52.16% in the frozen outline (52.00% in its own)
     - 55.70% (fails, 51 to 53%), 18.9%

The change does what it was meant to do on its own path, which gains 174.8 ps. The block is worse, because the
pools grew by about 8,400 cells and the frozen outline now holds them at 55.70%. Every group of endpoints lost
time, the window entries and prefix counts among them, although the change does not touch them. The worst path is
now the loop itself: a saturated room leaves pool 0 through about 200 ps of buffered wire to the fit check, and the
chosen thread's ``offer_need`` comes back to pool 3's candidates. The new registers' own inputs end at -181.3 ps
(``held_sat``) and -169.2 ps (``gap_near``).

An own Yosys run on one pool without a delay target (generic gates, no assertions) shows where the cells go. The
frozen pool maps to 5,294 gates and version 1's to 6,429. Of the 1,135 added, about 500 are a separate
reload path for the gap, which adds the pending grant and subtracts the reserve at full width.

Smaller version
---------------

Version 2 forms the two registers from the pool's own next held count and gap (``held_next``,
``gap_next``, ``gap_reload``) instead of separate narrow sums, so each costs only a clamp and the candidate
select. The reload path needs no candidate with a grant, because no grant is made in the first cycle of a reload,
and an assertion now checks that. The same Yosys run gives 5,681 gates for one pool (frozen 5,294). The inputs of
the two registers then pass the full-width next counts, so their paths are longer than in version 1, while
the rooms' paths are the same.

Synthesis of this version gives 91,873 cells and 12,921.0 um2, 2,774 cells more than run 23, and
``check-targets`` reads a starting utilization of 53.33%, still 0.33% above the window, with 19.9% SLVT. Its bench
passes 16 of 16 items, coverage is 100% of 746 lines and 296 branches, and mutants reach 26 of 30 and 19 of 20 with
the same survivors. After this synthesis the build folder's stages up to
the scan swap are this version's, and its placed database is still version 1's.

What failed or was not checked
------------------------------

* Starting utilization fails at 55.70% with version 1. Run 28's placement is therefore no fair measure of the
  change, since the whole block lost time to the density.
* Mutants reach 26 of 30, one short of run 23, because of the new survivor above. It needs a bench case, not an
  RTL change.
* The specification's table in section Pool pipeline does not yet list ``held_sat`` and ``gap_near``.
* The equality of the changed split with the old one rests on the argument above and on the bench with the new
  assertions, not on a proof or a lockstep run.
* Version 2 was not placed.
* Next steps read from the paths: restore the outline's margin before judging the loop again, and in the windows
  form the prefix counts of the shifted window from running counts over the first 16 entries, so that the take
  selects two counts and one subtraction instead of shifting the entries before counting them.
