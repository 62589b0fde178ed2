Runs
====

Each row is one run of the flow. Slack is the worst setup slack at SS, TNS its total, hold the worst hold
slack, overflow the global router's total. DRC counts are for routed databases only. Area is the placed
design area.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 01
     - 7600864, ``SCHED_PARTS`` 4 and 2
     - synthesis
     -
     -
     -
     -
     -
     - 14,164 and 12,099 (cells)
   * - 02
     - 7600864, ``SCHED_PARTS`` 4
     - global route
     - -1566.7
     - -2621.5
     - -7.4 (ideal clocks)
     - 17,894
     - not routed
     - 15,894
   * - 03
     - fdaebb6, ``SCHED_PARTS`` 2
     - global route
     - +1.1
     - 0.0
     - -7.4 (ideal clocks)
     - 4,447
     - not routed
     - 14,029

   * - 04
     - ac7dafb, ``SCHED_PARTS`` 2, a clock gate per slot
     - global route
     - -32.6
     - -0.24
     - -7.4 (ideal clocks)
     - 5,327
     - not routed
     - 14,145

   * - 05
     - ac7dafb, study of the cut lines
     - global route, eight variants
     - not timed
     - not timed
     -
     - 59 to 68,974
     - not routed
     -

   * - 06
     - ac7dafb, clock tree
     - clock tree, stopped in hold repair
     - -51.3
     - -1.58
     - -37.3 (partial repair)
     -
     - not routed
     - +1.1% hold buffers so far

   * - 07
     - 713d504, clean CI run
     - placement
     - +1.7
     - 0.0
     - -7.4 (ideal clocks)
     - not routed
     - not routed
     - 14,019

   * - 08
     - 05c5b2d, pins in the middle slices
     - GDS and a whole sign-off run (ECO stopped)
     - -197.5 (extracted)
     - -172.7
     - -25.4 (FF)
     - 1
     - 0 (router); DRC and LVS pass
     - 14,702

   * - 09
     - 1b0a1a6, group clock roots, registered input decode
     - GDS (ECO skipped), sign-off of timing and layout only
     - -256.0 (extracted)
     - -211.6
     - -128.8 (FF)
     - 48
     - 0 (router)
     - 15,666

   * - 10
     - f8baa04, make signoff from a clean checkout
     - GDS, a whole sign-off run, views and own checks
     - -283.1 (extracted)
     - -283.2
     - -262.5 (SS, capture)
     - 41
     - 5,841 router markers after the ECO; sign-off's routing, DRC and LVS pass
     - 13,846 (cells)

   * - 11
     - 636bbc8, root blocks fixed, group trees balanced, grid over the macros
     - global route
     - -206.9 (tree, estimated)
     - -210.4
     - +4.9
     - 67
     - not routed
     - 15,491

   * - 12
     - b35bf6f, one delay line for both trees
     - clock tree
     - -197.7 (tree, estimated)
     - -198.4
     - +0.9
     - not routed
     - not routed
     - 15,443
   * - 13
     - 2216088, make signoff from a clean checkout
     - GDS, a whole sign-off run, views and own checks
     - -205.6 (extracted)
     - -147.5
     - -40.7 (FF, capture)
     - 56
     - 0 router violations after the ECO; sign-off's routing, DRC and LVS pass
     - 13,566 (cells)
   * - 14
     - ea20f6c, delay line with inverters
     - clock tree
     - -213.2 (tree, estimated)
     - -207.1
     - +3.6
     - not routed
     - not routed
     - 15,550
   * - 15
     - b35bf6f (frozen), ``make signoff`` at 0f0fe5c
     - GDS and sign-off (verdict not in when recorded)
     - -199.1
     - -152.7
     - -43.6 (FF)
     - 204
     - 0
     - 14,796
   * - 16
     - b35bf6f netlists of runs 12 and 14, trial fence for the credit loop
     - clock tree; second trial stopped at the scan stitch
     - -49.9 (placement), -153.1 (tree)
     - -0.61 (placement)
     -
     - not routed
     - not routed
     - 14,778
   * - 17
     - b35bf6f (frozen), ``make signoff`` with the inputs of de708e6
     - sign-off: FAIL, 21 checks pass; slack, clocks and electrical open
     - -210.3
     - -180.8
     - -61.7 (FF)
     - 192
     - 0
     - 14,734
   * - 18
     - b35bf6f (frozen), ``make gds`` at ff92d68 from run 17's tree stage
     - GDS (not signed off)
     - -188.2
     - -125.1
     - -5.2 (FF)
     - 0
     - 0
     - 14,734
   * - 19
     - b35bf6f (frozen), ``make gds`` at 295d599 from run 18's detailed route, ``make signoff`` at 9a5ce53
     - sign-off: OPEN, 25 checks pass; slack and clocks open
     - -194.9
     - -126.3
     - -26.0 (FF, capture)
     - 0
     - 0
     - 14,734
   * - 20
     - b35bf6f (frozen), ``make gds`` at 3938aa8 from run 19's placement
     - stopped in the ECO's route (4,386 violations after 10 iterations)
     - -198.9 (ECO's input)
     - -142.9
     - -55.3 (FF, ECO's input)
     - 0
     - not routed after the ECO
     - 14,734
   * - 21
     - b35bf6f (frozen), ``make signoff NUM_CORES=14`` at c7789fb from an empty build folder
     - sign-off: OPEN, 25 checks pass; slack and clocks open
     - -190.9 (ECO's figure)
     - -122.4
     - -5.6 (FF, ECO's figure)
     - 0
     - 0
     - 14,734
   * - 22
     - b35bf6f (frozen), ``make signoff NUM_CORES=14`` at c2a91bc from an empty build folder
     - sign-off: OPEN, 25 checks pass; slack and clocks open
     - -188.9
     - -119.6
     - -5.3 (FF)
     - 0
     - 0
     - 14,734
   * - 23
     - b07245f, pools one cycle late (credit loop), ``make place NUM_CORES=4``
     - placement
     - -126.5 (placement, ideal clocks)
     - -96.6 (placement)
     - +12.6 (placement, ideal clocks)
     - not routed
     - not routed
     - 15,069
   * - 24
     - b35bf6f (frozen), ``make place NUM_CORES=2`` at 2f75850 from run 22's global placement, chains end next to their ports
     - placement
     - -146.9 (placement)
     - -116.1 (placement)
     - +11.0 (ideal clocks)
     - not routed
     - not routed
     - 14,738
   * - 25
     - b35bf6f (frozen), ECO at b4d5985 on run 22's databases, ``NUM_CORES=4``
     - ECO: routed hold mending on run 22's ECO output (first version); ``make eco`` routed in one session
     - -188.1 (ECO's figure)
     - -117.3
     - -3.7 (FF, capture, ECO's figure)
     - 0
     - 0
     - 14,734 + 15.6
   * - 26
     - b35bf6f (frozen), ``make cts`` and ``make groute`` at 652ad47 from run 22's placement, 4 threads
     - global route (detailed route not finished at the record)
     - -210.2 (tree stage)
     - -218.2
     - +0.1 (SS, tree stage)
     - 0
     - not routed
     - 14,734
   * - 27
     - b35bf6f (frozen), ``make gds NUM_CORES=8`` at 62968ba with b4d5985's ECO script, from an empty build folder
     - ECO (first route session unfinished at the session's end)
     - -171.4 (before the ECO)
     - -104.0 (before the ECO)
     - -57.8 (SS, before the ECO)
     - 0
     - 0 (detailed route)
     - 14,738
   * - 28
     - 451adc5 with version 1 of run 28's pool patch (not kept), ``make place NUM_CORES=3``
     - placement
     - -199.2 (placement, ideal clocks)
     - -147.4 (placement)
     - +10.5 (placement, ideal clocks)
     - not routed
     - not routed
     - 15,678
   * - 29
     - 62968ba (run 27's RTL and floorplan), ``make cts`` and ``make groute`` from run 27's placement, 3 threads
     - global route
     - -199.9 (tree stage)
     - -221.9
     - +1.8 (tree stage)
     - 0
     - not routed
     - 15,507 (tree stage)
   * - 30
     - 0468934, ``make signoff NUM_CORES=14`` from an empty build folder, lock beside the checkout
     - ECO and final views; sign-off command up to its routing check
     - -184.8 (sign-off)
     - -82.2 (sign-off)
     - -2.4 at FF (sign-off)
     - 0
     - 0 (ECO); sign-off's DRC passes
     - 14,271 (final, standard cells)
   * - 31
     - 0468934 with run 31's recurrence fence (not kept), ``make place NUM_CORES=4`` from run 30's scan swap
     - placement
     - -312.0 (placement, ideal clocks)
     - -216.5 (placement)
     - +8.6 (placement, ideal clocks)
     - not routed
     - not routed
     - 15,108
   * - 32
     - 0468934 with run 32's global-route hold repair (not kept), ``make groute`` and ``make droute NUM_CORES=8``
       from run 30's tree stage
     - detailed route
     - -204.6 (own probe)
     - -105.8 (the ECO's first timing)
     - -9.7 at FF (own probe)
     - 0
     - 0 (detailed route)
     - not measured
   * - 33
     - 9281790 with run 33's ECO reroute of every signal net (not kept), ``make eco`` and ``make final
       NUM_CORES=8`` from run 30's detailed route
     - ECO and final
     - -177.0 (the ECO's last timing)
     - -75.8 (the ECO's last timing)
     - -9.4 at FF (the ECO's last timing)
     - 0
     - 0 (ECO)
     - not measured
   * - 34
     - 9281790 with run 34's level above the wide gate trees' leaves (not kept), tree stage from run 30's
       placement, detailed route on 14 threads
     - detailed route; the ECO's route stopped
     - -220.7 (the ECO's first timing)
     - -110.8 (the ECO's first timing)
     - -46.4 at FF (the ECO's first timing)
     - 0
     - 0 (detailed route)
     - not measured
   * - 35
     - e50cd7b (range apply on ``hold_ready``, ring reset handshake, ring roots outside test mode), from an
       empty build folder on 12 threads; sign-off's checks in separate runs with the ``scan_en`` window
     - GDS
     - -164.7 (sign-off)
     - -60.27 (sign-off)
     - met in every mode (sign-off)
     - 0
     - 0, DRC and LVS pass
     - 14,332 (standard cells, final)
   * - 36
     - 06e5bbb (the RTL of run 35 with the placement stage's return of chain flip-flops and the ``scan_en``
       window's constraints), ``make signoff NUM_CORES=12`` from an empty build folder, bench of aa2e9de
     - GDS and sign-off (FAIL: clocks; slack open)
     - -185.7 (sign-off)
     - -67.58 (sign-off)
     - met in every mode (sign-off)
     - 0
     - 0, DRC and LVS pass
     - 14,384 (standard cells, final)
   * - 37
     - 86ec7be (the handshake's reset mends), ``make signoff NUM_CORES=12`` from an empty build folder, ECO stage
       redone at a13e58e (SLVT passes)
     - GDS, sign-off command not ended (slack open)
     - -192.5 (sign-off)
     - -29.25 (sign-off)
     - met in every mode (sign-off)
     - 1,042
     - 0, DRC and LVS pass
     - 14,282 (standard cells, final)
   * - 38
     - 8f8f865 (run 37's inputs and a comment), ``make signoff NUM_CORES=12`` from an empty build folder
     - GDS, sign-off command ended: SIGNOFF OPEN (slack and clocks open)
     - -192.5 (sign-off)
     - -29.25 (sign-off)
     - met in every mode (sign-off)
     - 1,042
     - 0, DRC and LVS pass
     - 14,282 (standard cells, final)

Records: `run 01 <01-first-synthesis-size.rst>`_, `run 02 <02-first-placement.rst>`_,
`run 03 <03-timing-driven-placement.rst>`_, `run 04 <04-slot-clock-gates.rst>`_,
`run 05 <05-congestion-study.rst>`_, `run 06 <06-first-clock-tree.rst>`_,
`run 07 <07-ci-placement.rst>`_, `run 08 <08-middle-pins-routed.rst>`_,
`run 09 <09-group-roots.rst>`_, `run 10 <10-make-signoff.rst>`_,
`run 11 <11-clock-root-blocks.rst>`_, `run 12 <12-shared-delay-line.rst>`_,
`run 13 <13-held-inputs-and-eco.rst>`_, `run 14 <14-balanced-delay-line.rst>`_,
`run 15 <15-frozen-rtl-signoff.rst>`_, `run 16 <16-credit-loop-fence.rst>`_,
`run 17 <17-one-clock-a-group-signoff.rst>`_,
`run 18 <18-clock-layers-and-second-eco.rst>`_, `run 19 <19-split-slow-nets.rst>`_,
`run 20 <20-clock-leaves-and-gated-branches.rst>`_, `run 21 <21-make-signoff-from-empty.rst>`_,
`run 22 <22-make-signoff-capture-mending.rst>`_,
`run 23 <23-credit-loop-recurrence.rst>`_,
`run 24 <24-scan-chain-ends.rst>`_,
`run 25 <25-eco-routed-hold-mending.rst>`_,
`run 26 <26-clock-slew-and-port-skew.rst>`_,
`run 27 <27-chain-ends-and-tree-routed.rst>`_,
`run 28 <28-credit-pool-sums.rst>`_,
`run 29 <29-clock-leaf-orphans.rst>`_,
`run 30 <30-release-run.rst>`_, `run 31 <31-recurrence-fence.rst>`_,
`run 32 <32-groute-hold-repair.rst>`_, `run 33 <33-eco-full-reroute.rst>`_,
`run 34 <34-gate-tree-branches.rst>`_, `run 35 <35-rtl-repairs.rst>`_,
`run 36 <36-rtl-repairs-signoff.rst>`_, `run 37 <37-handshake-resets.rst>`_,
`run 38 <38-rebuild-signoff.rst>`_.
