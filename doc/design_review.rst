Seaway-RAQ design review
========================

The plan of Seaway-RAQ was reviewed against the requirements before design work began, and then a second time. Each review worked concrete cases through the plan and reported only faults that a case could show. Every fault below held for the plan as reviewed, and the specification and the interface specification carry its fix. The last column names the testbench run (by its plusarg) or the flow run that covers it, or says that the check is not built yet.


First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A bank grant reached the output register four edges after the grant and a bypass grant two, so a thread's later group, bypass-granted one cycle after its earlier group's bank grant, overtook it.
     - serious
     - Both paths take exactly two edges from grant register to output register (bypass grant at E1, bank read at E3 from a grant copy). Latency 5 through the banks and 4 through the bypass. An added stage goes into both.
     - ``+test=order``, ``+test=latency``
   * - R2
     - Under full load a bypass-granted group was read from staging one cycle after the next thread's group had overwritten it, so one group was lost and another sent twice.
     - serious
     - A 512-bit bypass register loaded from staging holds the granted group for its last cycle.
     - ``+test=order``
   * - R3
     - Recomputing headroom from the 10-bit counts inside the credit loop took about 1.6 ns at SS against a 1.14 ns budget.
     - serious
     - The cap room and shared room of every thread and pool are full-width registers updated incrementally, returns apply one cycle late, and the loop is compare, AND, pick, select, one add and saturation (about 24 gate levels).
     - Run 02, placement and global route (placed timing at SS), and the headroom assertion in every testbench run
   * - R4
     - Both 512-bit crossbars broadcast along the strip needed about 1,070 wires past every macro, where M1 to M4 are blocked and about 1,120 derated tracks remain.
     - serious
     - No macro in the centre slice, crossbars built to the cut bound min(L, 8-L) x 64 per direction, M6 over the macros, and the routing budgeted at every cut. At the plan's outline the budget put the innermost macro columns at about 79% and the centre slice's edges at about 75%. At the outline of run 03 it gives 57% and 59%. The congestion map decides, and a cut above about 70% means a floorplan redesign before routing. Run 03 measured 71 to 78% at cuts 3 to 6 with 4,447 overflows. The redesign is P1 below: run 08 leaves one overflow, with cuts 4 and 5 at 77% and 71% and every other cut at 56% or less.
     - Run 02, placement and global route (derated use at every cut line)
   * - R5
     - A ring request that crossed into ``clk`` and back could not be answered within its ring cycle, and was never answered while ``rst_n`` was held.
     - serious
     - Caps, reserves and ranges live in the ring domain, status is a ring-domain snapshot, and the core's copy is kept by a handshake. Every request is answered in its own slot.
     - ``+test=ring``, ``+test=resets``
   * - R6
     - ``scan_en`` was held at one value in every mode, which sign-off rejects, and the untimed stagger select gave a slow group an extra edge when it changed late in the period.
     - serious
     - ``scan_en`` is free and timed in ``capture``, and each group root switches through a glitch-free pair of clock gates with timed enables.
     - The scan shift simulation (``make scan-shift-sim``), which changes ``scan_en`` at five points of the period at the FF and SS steps and counts one edge a period at all eight roots, and the ``capture`` constraints, which time the switches' gating checks. Timing in ``capture`` on a routed tree with the roots is not done yet (run 09).
   * - R7
     - Contiguous shift groups gave each bump one group's flip-flops, so the stagger did not divide the current on any bump.
     - moderate
     - Slices at most 12.5 um wide, slice i in group i mod 4, and each group's chains balanced across its slices.
     - Run 09 (64 slices, the widest 12.23 um, chains of 652 to 656), and the CI floorplan and scan check, which also holds each flip-flop to its group's root. The shift IR script (``make ir-shift``) gives the static drop; the per-bump current on an edge is not analysed.
   * - R8
     - With 8 free entries and nothing draining, the registered ready admitted a second group and overwrote eight unread micro-ops.
     - moderate
     - Ready also holds back 8 entries while it was high in the cycle before.
     - ``+test=ready``
   * - R9
     - A thread at its scheduler cap took every other grant from a thread with full credits, which then stalled for no allowed reason.
     - moderate
     - Round robin first among threads limited only by micro-ops or width.
     - ``+test=pick`` (the failing case, and every pair of full threads alternating grants of eight)
   * - R10
     - Oversubscribed ROB reserves stopped every thread from reset, and a cap lowered below the held count wrapped and granted more.
     - moderate
     - Refuse ring writes that oversubscribe a pool's reserves or put a reserve above its cap, and clamp both headroom terms at zero.
     - ``+test=config`` (refused writes, a lowered cap, random writes whose outcome the reference model predicts), ``+test=credits`` (negative shared rooms in every pool), ``+test=ring`` (random writes, some refused)
   * - R11
     - After ``rst_n`` alone, returns for credits that no longer existed wrapped a held count and over-allocated the ROB.
     - moderate
     - ``rst_n`` is the core reset common to dispatch and the back end, and a return beyond the held count is dropped and flagged.
     - ``+test=resets``, ``+test=credits``
   * - R12
     - With the head at bank 5 and k = 8, banks 0 to 4 read the head row and sent micro-ops already dispatched.
     - minor
     - Banks before the head bank read the next row, wrapping to the range base.
     - ``+test=ranges`` (grants of eight from every head bank, and moved ranges wrapped so that refills cross their last rows)


Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A thread with a load queue cap of 4 and eight loads ahead never qualified, while another thread qualified every cycle, so four fitting micro-ops waited forever.
     - serious
     - A loss counter per thread. A thread that has lost 8 picks with k of at least 1 is picked first, qualified or not.
     - ``+test=pick`` (the failing case, and full threads that still alternate with the loss counters in place)
   * - S2
     - A range grown under a wrapped queue sent the head past the old end of the range, which dispatched stale rows and lost the wrapped micro-ops. A ring reset could do the same.
     - serious
     - Overlapping ranges are refused. A range change, defaults after a ring reset included, waits with every ready low until the core is empty, and then all ranges change together.
     - ``+test=ranges``, ``+test=resets``
   * - S3
     - A change of ``scan_en`` between the staggered edges removed the slowest group's edge at SS but not at FF, and no mode timed it.
     - moderate
     - Each group's delayed latch takes the aligned latch's output rather than ``scan_en``, so every group acts on ``scan_en`` as sampled at the ``scan_clk`` rise that starts the period, and sees exactly one edge a period. The flip-flops' ``SE`` pins and the clock gates' test enables take ``scan_en`` from the port, so it may change only in its window after group 3's last shift edge (interface specification, section Scan), which the ``shift`` and ``capture`` constraints time.
     - ``make scan-shift-sim`` at the FF and SS steps, on a placed and a trial-tree database (the failing case was reproduced with the delayed latch on ``scan_en``: group 3 lost its edge), which also reads every chain cell after a change of ``scan_en`` and fails for a change before group 3's edge. Not yet run on a routed database.
   * - S4
     - After ``rst_n`` alone the core ran on default caps and ranges while the ring read back the programmed ones, because no copy was pending.
     - serious
     - Every core reset forces a full copy from the ring registers, and every ready stays low until it has arrived.
     - ``+test=resets``
   * - S5
     - A grant and a return in one cycle for a thread exactly at its reserve lowered the other threads' shared room by one each time, for good.
     - serious
     - The part of a grant that fills the reserve is taken from the held count after that cycle's returns, and an assertion compares every headroom register with its definition.
     - ``+test=credits`` (the failing case in two pools, and grants that only fill a reserve in every pool), and the headroom assertion in every testbench run


Changes after the reviews
-------------------------

Each change below alters the plan. Its row gives the case that made it necessary and what it changes at the block's boundary. For P1 the pin pitches were recomputed in the specification, and the port paths are judged by the placed and routed timing of run 08. Nothing else was reviewed again.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - With rename slot s above bank slice s and dispatch slot s below it, the placed crossbars carried close to 512 wires of each bus across every inner cut, because every slot reaches every bank. Global route overflowed at 4,447 to 5,327 places (runs 03 and 04), mostly on M4 where it stops at a macro.
     - serious
     - The rename and dispatch pins are gathered over the three middle slices, with the controls and credit returns between slots 3 and 4. Both crossbars then turn in the middle, and a cut carries only the data of the banks beyond it. The ports' budgets are unchanged, because every port still meets a register. The core's buses must converge on the middle of the block.
     - Run 08, trial and final global route (one overflow, cut use in the table of run 08), and the CI floorplan check (pin sides and slot order)

Model checks
------------

The chapter Model checks reports what the two Murphi models found. With every fix in, both models run without error. Each row below is a counterexample that a model gives when one fix is switched off, which shows that the model can see the fault and that the fix is needed. Each is a directed case in the testbench run named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Messages model without the ready correction (``messages-ready``). A thread whose ready was high took a group at the edge that loaded ready again, and a second group entered while the first was still in the input register, so a transfer needed more rows than the thread had free and eight micro-ops were overwritten (found after 174 states).
     - moderate
     - The ready rule of R8. The model with the rule passes, and it also decided that a row counts as busy until the macro read of its grant, or until its macro write for a bypass grant.
     - ``+test=ready``
   * - M2
     - Arbiter model without the starvation guard (``arbiter-guard``). A thread limited by its load queue cap had k of at least 1 in every cycle but never qualified, while the other thread qualified every cycle, so the fitting thread waited past the loss limit.
     - serious
     - The loss counter of S1, not cleared in cycles with k of 0, with a thread at the limit picked only when its k is at least 1. A thread is granted within the limit plus the number of threads less one.
     - ``+test=pick``
   * - M3
     - Arbiter model with the reserve fill taken from the held count before that cycle's returns (``arbiter-fill``). A grant and a return in one cycle for a thread at its ROB reserve left the other thread's shared room register one below its definition (found after 415 states).
     - serious
     - The fix of S5. Returns are applied first and the fill uses the held count less those returns. The headroom assertion checks every register against its definition.
     - ``+test=credits``, the headroom assertion
   * - M4
     - Arbiter model of the pool pipeline of run 23 with the return check, the split of returns and the fill taken from the late held count instead of the held count with the pending grant (``arbiter-pending``). Thread 0, with a ROB reserve of 1, was granted one ROB entry and returned one in the next cycle. Split on the late held count, which did not yet hold the grant, the return counted as a refill of the reserve, and thread 1's late ROB shared room left its definition (found after 8,353 states).
     - serious
     - The return check, the split of returns and the fill use the late held count plus the pending grant (section Pool pipeline). The headroom assertion checks the late registers on the late counts and the saturated rooms on the counts with the pending grant.
     - ``+test=credits``, the headroom assertion


Credit loop pipeline review
---------------------------

Run 23 moved the pools' counts and full-width terms one cycle behind the grant. The changed section Credit pools and headroom was reviewed against the requirements alone, and the review worked the cases below through it. None of them changes the RTL of commit c39d6a4 as built, which in the bench's runs grants exactly as the frozen RTL does, cycle for cycle (run 23's record). Each exposed text that could be built wrongly, and the section now states the rule.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - In the second reload cycle a thread at its store queue reserve of 8 returns 2. Read as free plus the cycle's returns less the unmet reserves in the gap register, thread 0's shared room reloads as 1 + 2 - 0 = 3 where its definition gives 1, and thread 0 is granted 3 instead of 1.
     - serious as written, none as built
     - The reload adds each thread's own accepted returns and only the spare part of the others', so returns that refill a reserve add nothing. The section states this.
     - ``+test=credits`` (the failing case with thread 1's returns sampled at A+1, and again at A and A+2: thread 0 is granted 1 at A+3 each time, as the reference model gives), and the headroom assertion in every run
   * - L2
     - Reserves of 512 for three threads would put thread 0's shared room at -1,032, which an 11-bit signed register wraps to +1,016.
     - none
     - The ring refuses reserves that add up to more than the pool, so every shared room and gap lies in -512..512. The section states the range.
     - Not reachable at the ports, because the ring refuses such reserves (``+test=config``, ``+test=ring``). ``+test=config`` also holds the range at its ends: with ROB reserves of 200, 200 and 112 and thread 0 holding all 512 entries, a reserve of 113 is refused, nothing is granted at shared rooms of -512 to -312, and thread 0 stays at a room of 0 once its entries are back.
   * - L3
     - A thread at reserve 2 holding 1 gets 3 returns and a grant of 4 in one cycle. With R read as the raw return count the fill is 4 and the spill 0, where the definitions need a fill of 2 and a spill of 2.
     - minor
     - R is the accepted part of the returns, after the drop beyond the held count. The section says so.
     - ``+test=credits`` (the failing case in the store queue with 6 free: after the bypass grant of 4, thread 1 is granted 3 of 8)
   * - L4
     - A grant pending at a core reset would, if the pending register kept it, be counted in the reload after the reset, leaving 5 ROB entries held that no return will ever free.
     - minor
     - The register table gives each register's core reset value. The pending registers clear with the counts, so the reset reload has no pending grant.
     - ``+test=resets`` (rst_n for one cycle at the edge after a bypass grant of 5 ROB entries to thread 2, which then takes all 512 entries). The pending register itself is not seen at the ports.


Handshake reset review
----------------------

A ring reset could abandon a copy that the core side was still loading. The handshake of section Ring stop and handshake was then reviewed again against the requirements, and every reset was worked through it at each phase of the loop, with ``clk`` from 1.176 to 10 ns and with ``clk`` stopped. H1 to H3 held for the handshake as it was, and its RTL now carries the fix. H8 and H9 were then found in the fixed handshake, and the RTL carries their fixes too. Every reset was worked through the handshake again after them, and H4 to H7 hold for the handshake as it is now. In the table c is a ``clk`` cycle and r a ring cycle.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - ``clk`` stops low after the edge at which the core takes the change flag of a copy that changes nothing (0), and before the edge that loads its caps and reserves. The ring reset cleared the request and the acknowledge synchronizer, and two ring cycles after it the ring side loaded the defaults into the hold register with a flag of 1 and raised the request again. When ``clk`` restarted, the core loaded the defaults with the old flag, so no reload followed, and the ring side took the acknowledge for its new copy and cleared its flag. With a ROB reserve of 480 for idle thread 2 before the reset, thread 1 was then granted 4 of 129 queued micro-ops while the ring read back a reserve of 0.
     - serious
     - A ring reset leaves the request, the idle count and the acknowledge synchronizer alone, except that it clears the request and the idle count while the synchronized acknowledge is high, where the request falls anyway, and it starts no copy (H8). The copy in flight completes from a hold register that stays stable until it is acknowledged. The reset holds the change flags at 1, so the next copy brings the defaults and reloads.
     - ``+test=resets`` (24 ring resets of 1 to 3 ring cycles with ``clk`` stopped after each of the first 12 ``clk`` edges of the copy that follows an acknowledge. Each must leave two idle grant edges in traffic that has a grant at every edge, and thread 1 must then take 64 load queue entries after idle thread 2's reserve of 120 was reset.)
   * - H2
     - With ``clk`` at 6.6 to 10 ns and running, a ring reset dropped the request while the core still saw it through its synchronizer. The ring side restarted after three ring periods, before the core's three ``clk`` periods were over, so the core loaded the old copy and acknowledged the new one. The defaults then came with a later copy whose flag was 0.
     - serious
     - As H1. A ring reset no longer restarts the loop, so the ratio of the clock periods does not matter.
     - ``+test=resets`` (150 ring resets of 1 to 4 ring cycles at random phases, each at a random ``clk`` period from 6.6 to 10 ns, each checked for the two idle grant edges of the reload)
   * - H3
     - A core reset dropped the acknowledge early. If the ring side had taken it, a core that left reset within a ring cycle could see the old request through its synchronizer, and load it up to 3c after the ring side dropped it. The ring side reloads the hold register 3r after the drop, so the core could load a copy while it changed whenever 3c plus the crossing delay exceeds 3r, which is the case for a ``clk`` period above about 4.6 ns.
     - moderate
     - A core reset raises the acknowledge, and the request synchronizer runs through the reset. The acknowledge falls only once the core sees the request low, and no earlier than the 16th edge after the reset (H9), so the core loads only a request that rose after that, from a hold register that is stable until the acknowledge.
     - ``+test=resets`` (``rst_n`` alone for 6, 1 and 4 cycles in traffic, and 32 core resets of 1 to 3 cycles moved through a copy at ``clk`` periods of 6.6 to 10 ns, each checked for the cap written just before the copy and for ``ren_ready`` within 8r + 30c). The slow case also passes on the handshake as it was, because there the stale copy's caps load after the next copy has started, so it checks the bounds rather than the fault.
   * - H4
     - Ring reset alone at each phase. Request low and the idle count running: no copy starts until the first edge with ``ring_rst_n`` high, and that copy takes the defaults with a flag of 1. Request high and not yet loaded: the core loads the old values and acknowledges, and the next copy brings the defaults. Acknowledge on its way or high: the request falls at the capture or the clear, as without a reset, and the clear can delay the next copy by two ring cycles. With ``clk`` stopped the core side stays in its phase and the ring side waits, so the copy in flight completes when ``clk`` restarts.
     - none
     - The defaults reach the core's copy at most 14c + 6r after the first ring edge with ``ring_rst_n`` high. The worst case is a reset of one edge that follows the start of a copy at the edge before it. The reset's edge is then one ring cycle later than a ring write that just misses a copy (14c + 8r from the write's edge).
     - ``+test=resets`` (H1 and H2, and the ring resets in traffic and with requests waiting)
   * - H5
     - Core reset alone at each phase. Request high and not loaded: the ring side takes the raised acknowledge and captures the status registers, which hold the counts of the core's last copy before the reset. Copy loaded at the edge before the reset: the reset drops the load of its caps and the ring side takes the acknowledge. Acknowledge high: it stays high, for at least 16 edges after the reset. Request and acknowledge low: the acknowledge rises and holds the next copy off until 16 edges after the reset. A copy that the ring side starts on the acknowledge low that its synchronizer still shows, up to three ring cycles after the acknowledge rises, one of them for metastability, has its request risen by then: either the acknowledge stays up until that request falls, or the ring side has already taken the acknowledge for it, so the core never loads it.
     - none
     - The first copy after the reset always reloads and loads at most 8r + 22c after the first edge with ``rst_n`` high, within the 8r + 28c of section Ring stop and handshake. A flag clear in the copy that the ring side takes as acknowledged is lost, but the reset clears every core flag. The snapshot taken during the reset can show such a flag until the next snapshot.
     - ``+test=resets`` (``rst_n`` alone in traffic, ring reads during the reset, and the copy of programmed caps and ranges after it)
   * - H6
     - Both resets at power-up, from any register state. The core reset raises the acknowledge, so the ring side drops any request, at the capture or at the clear, and starts no copy until the core has left reset, held the acknowledge for 16 edges and seen the request low. A copy that started before the ring reset's first edge can carry values from before that reset. If the core loads it, the next copy brings the defaults and reloads, because the ring reset holds the change flags at 1.
     - none
     - Once the raised acknowledge is through the synchronizer, the clear sets the request and the idle count to 0, so a simulation from unknown values also settles.
     - The power-up of every run (``rst_n`` for 10 ``clk`` cycles and ``ring_rst_n`` for 4 ring cycles from time 0), and sign-off's gate-level runs from random and all-ones starts
   * - H7
     - Both resets overlapping, in either order. Ring reset inside a core reset: the raised acknowledge holds the loop in its acknowledge phase, so the first copy after the core reset starts after the ring reset's first edge and carries the defaults with a flag of 1. Core reset inside a ring reset: the core reset acts as in H5, and the clear only drops a request that is acknowledged.
     - none
     - As H4 to H6.
     - ``+test=resets`` (both resets after a scan shift in traffic)
   * - H8
     - Ring reset alone in streaming traffic. The ring side started copies while ``ring_rst_n`` was low, each with the defaults and a change flag of 1, so the core took the defaults during the reset and reloaded at every loop of it, and the first copy after it reloaded again. A ring reset of 2 to 5 ring cycles left two pairs of idle grant edges instead of one. One of 200 ring cycles left a pair every 34 edges, about 6% of dispatch, let a thread be granted under the default ROB cap after a cap of 0, and applied default ranges with every ``ren_ready`` low while the ring was still in reset.
     - moderate
     - A ring reset starts no copy. The copy in flight at the reset completes, and the first copy after the reset brings the defaults with one reload.
     - ``+test=resets`` (40 ring resets of 2 to 5 ring cycles at random phases with threads 0 and 1 streaming groups of eight, each checked for exactly one pair of idle dispatch cycles, and one of 200 ring cycles checked for no idle pair and no grant to thread 3 under its ROB cap of 0 during it)
   * - H9
     - Core reset of one or two edges at a ``clk`` period of 5.5 ns or more, just after the ring side raised a request. After the reset the request synchronizer still showed the low from before the request, so the raised acknowledge fell one edge after the reset. The ring side took that pulse as the acknowledge of its copy, while the core loaded the copy late, and from then on the two sides ran a phase apart, with the hold register changing between the change flag and the caps. A later cap write then reached the pools with no reload. The ring side can also start a copy for up to three ring cycles after the acknowledge rises, one of them for metastability, on the low that its synchronizer still shows.
     - serious
     - The acknowledge raised by a core reset falls no earlier than the 16th edge after the reset, on a request sample taken at least 14 edges after it. For up to three ring cycles after the acknowledge rises, one of them for metastability, the ring side can still start a copy on the low that its synchronizer shows. The request of such a copy has risen before that sample, so either the acknowledge stays up until it falls, or the ring side has already taken the acknowledge for it, and the core never loads it. This needs 14c to last longer than 3r, which holds for any ``clk`` period above 1.07 ns.
     - ``+test=resets`` (60 core resets of one or two edges, each at a random point up to the start of the copy after a cap write, at ``clk`` periods of 1.176 to 10 ns, each followed by a ROB cap write whose reload must come before the read that shows the copy done)
