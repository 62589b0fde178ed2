Seaway-RAQ specification
========================

Seaway-RAQ is the allocation queue between rename and dispatch in one core of an SMT4 out-of-order server processor. Each cycle it accepts a group of up to eight renamed 64-bit micro-ops from one thread, holds them in eight SRAM banks, and releases up to eight micro-ops of one thread to dispatch, in program order for that thread, whenever the downstream credits cover them. The processor has 64 cores and one queue in each.

The block is implemented flat in ASAP7 at 850 MHz as one level named ``raq`` whose top module is ``raq``. It contains about 80,000 logic cells and eight ``fakeregfile_64x64`` register file macros. The specification's estimate was about 50,000 standard cells, and the first synthesis corrected it (section Outline). The ports, the ring registers and everything that can be seen at them are given in the interface specification. This document gives the structure, timing and physical plan, and derives the main sizes and margins.

As in multithreaded superscalar designs generally (Sigmund and Ungerer, "Ein mehrfädiger, superskalärer Mikroprozessor", section 2), a group stalls only for lack of micro-ops, of a resource, or of dispatch width. The sustained rate is eight micro-ops per cycle in and out.


Parameters
----------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Name
     - Value
     - Notes
   * - ``SCHED_PARTS``
     - 2 (2 to 6)
     - Scheduler partitions tracked. This is the sizing parameter, set at the first synthesis to the value in range nearest the planned 50,000 cells (section Outline). The rate does not depend on it.
   * - ``THREADS``
     - 4
     - Fixed.
   * - ``BANKS``
     - 8
     - One ``fakeregfile_64x64`` each (64 rows of 64 bits, 1R1W, 8.36 x 28.0 um, every pin on one M4 edge).
   * - ``POOLS``
     - 3 + ``SCHED_PARTS``
     - Pool 0 is the ROB, 1 the load queue, 2 the store queue, and 3 upward the scheduler partitions. Five at two partitions (ROB, LQ, SQ, SCH0 and SCH1).
   * - ROB, LQ, SQ entries
     - 512, 128, 96
     - Pool sizes.
   * - Scheduler entries
     - 64
     - Pool size of each partition.

The queue reads three fields of each micro-op. Bits 63:61 give the scheduler partition (0 to ``SCHED_PARTS``-1, or 7 for none), bit 60 asks for a load queue entry and bit 59 for a store queue entry. Every micro-op takes one ROB entry. All other bits pass through unchanged. The class of a micro-op is the 5-bit value ``{lq, sq, part[2:0]}``, with a partition number at or above ``SCHED_PARTS`` other than 7 already replaced by 7. Classes travel with the micro-ops through staging, the class arrays and the windows.


Units and data flow
-------------------

Input stage
~~~~~~~~~~~

The input register takes the rename group with each slot's class and, per pool, the prefix counts of the group (entries needed by slots 0 to j). Both are decoded ahead of the register. The stage keeps a tail position per thread and the per-thread ``ren_ready`` registers. One cycle later the group moves to the staging register in slot order.

A thread's queue is a ring of positions 0 to 8 x size-1. Position p lies in bank p mod 8 at row base + p div 8, where the thread owns rows base to base + size-1 in every bank. Head and tail are positions and wrap at 8 x size. The tail advances by the group's count when the input register loads, and the head by k when a grant is made. Consecutive micro-ops of a thread therefore lie in consecutive banks, and its next eight always occupy one row in each bank.

``ren_ready[t]`` is a register, so the transfer at the edge that loads it is not yet counted. The stage keeps ``occupancy[t]``, the micro-ops of thread t accepted and not yet granted. A group counts from the edge after the input register loads it, and a grant is removed one edge after the grant register loads, because the grant count is registered to keep it out of the arbiter's loop. With ``inflight[t]`` the count of thread t's group in the input register, ready for the next cycle is

    ``ready_next[t] = !hold_ready && (occupancy[t] + inflight[t] + (ren_ready[t] ? 8 : 0) + 8 <= 8 x size[t])``

``hold_ready`` is raised by the configuration logic after a core reset and while a range change is waiting (section Ring stop and handshake). Every ``ren_ready`` is low in reset. Occupancy rises by the group's count at the edge after the input register loads it, and falls by the grant's count at the edge after the grant register loads.

On this count a row is busy from the rename transfer until the macro read of its grant, which happens at the same edge at which occupancy falls. A bypass-granted micro-op keeps its row only until its macro write at E2, because the head has already moved past it. The rule admits a group only into rows that are free on this count, so a macro write never hits a row that is still to be read.

Tails, heads and the window's fetch positions return to the thread's base row in bank 0 during a core reset (the default base 16t) and when new ranges are applied.

Write crossbar and queue banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slot s of a group goes to bank (tail bank + s) mod 8, at the tail row for banks at or after the tail bank and at the next row (wrapping to base) for the others. The write crossbar rotates the 512 data bits and the 40 class bits into bank order and loads each bank's write register at E1. Each destination's multiplexer is split so that the part serving far sources sits on their side (section Cut-line routing budget).

Each bank contains its macro behind the wrapper ``raq_bank_ram``, a class array of 64 rows of 5 bits in flip-flops written with the macro, a write register, and a read address register that is a copy of the grant. The wrapper forces the macro's read and write enables low while ``scan_en`` is high and ties the write mask to all ones. The project's model of the macro returns the old data when one row is read and written at the same edge. The design never does this, because of the row rule above.

For a grant of k at head bank h and head row r, bank b reads row r when b >= h and the next row (wrapping to base) when b < h. Only banks (h + i) mod 8 for i < k are enabled.

Read crossbar and bypass
~~~~~~~~~~~~~~~~~~~~~~~~

The read crossbar rotates the bank outputs back into slot order for the output register. Output slot s takes bank (head bank + s) mod 8.

A group whose thread has nothing in its window and nothing queued can be granted straight from the input register (bypass grant). Its data is held one more cycle in a 512-bit bypass register loaded from staging, and enters the output register through a 2:1 multiplexer after the rotation. The bypass register is needed because staging is overwritten by the next group at the edge where the bypass data is used. The group is still written to the banks, and the head moves past what was granted. Slots k to count-1 of a partly granted bypass group enter the window at E1.

Output slots at and above the group's count carry stale data.

Credit pools
~~~~~~~~~~~~

There is one pool per resource. Each holds the free count, the count held by each thread, the shared room of every thread, and a register for its return port (up to eight returns per cycle). Counts are 10 bits. The return lanes are counted per thread ahead of the port register, so the register holds four counts of 0 to 8 rather than the lanes. Each pool also keeps the gap of every thread (held less reserve), from which the part of a return or grant that touches a reserve is taken. These registers follow the grants one cycle late, and the pool keeps the saturated rooms that the arbiter reads in registers of their own (section Credit pools and headroom).

Stall arbiter
~~~~~~~~~~~~~

Each thread has a look-ahead window with the classes of its next 32 queued micro-ops at most. Thirty-two entries hold the eight being granted and the three refills that can be under way, so a lone thread that drains a backlog from the banks is granted eight a cycle. The window is appended from the input register at E1 while it holds the thread's whole queue, and otherwise refilled from the class arrays, eight entries for one thread a cycle, only from rows already written. A refill is issued only for the room that the window will have after the refills already under way. Refills go round robin among the threads that have micro-ops queued outside their window and room in it, so each such thread gets a refill at least once in four cycles. It takes two register stages: the class-array row register loads at the issuing edge n, the classes read and rotated into queue order load a landing register at n+1, and the window takes them at n+2. Every cycle the arbiter finds k for every thread, picks one thread, and loads the grant register. It grants one thread a cycle at most.

Ring stop and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring stop runs on ``ring_clk`` and holds caps, reserves and bank ranges in ring-domain registers. A copy in the ``clk`` domain is kept up to date by a continuous request and acknowledge loop, which also brings back a status snapshot. The details are in section Ring stop and handshake.

SRAMs, clock gates, clock multiplexers, clock switches, delay steps and synchronizers are behind the wrappers ``raq_bank_ram``, ``raq_clock_gate``, ``raq_clock_mux``, ``raq_clock_switch``, ``raq_clock_delay`` and ``raq_sync``. Registers that are reset use a synchronous active-low reset, because no ASAP7 scan flip-flop has an asynchronous reset. Control fields are reset. The wide data registers, the class arrays, the macros, and the registers that carry data across the clock crossing have no reset. The wide data registers are clock gated, with the gates' test enable on ``scan_en``. The input register is enabled by an accepted group (and in reset), staging by a valid input register, each bank write register by its bank's write enable, the bypass register by a bypass grant, and the output register by the pipelined grant.


Pipeline and latency
--------------------

Latency counts rising edges of ``clk`` from the edge that samples the rename transfer (E0) to the edge at which dispatch samples the micro-op at ``dsp_*``.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Edge
     - Bank path
     - Bypass path
   * - E0
     - Input register loads (micro-ops, classes, prefix counts, tail position)
     - Same
   * - E1
     - Staging (slot order) and bank write registers (bank order) load, window append
     - Bypass grant register loads, decided from the input register
   * - E2
     - Macro and class array write. Earliest bank grant register load, with each bank's read address copy
     - Bypass register loads from staging
   * - E3
     - Macro read (the macro samples the copy)
     - Output register loads from the bypass register
   * - E4
     - Output register loads through the read crossbar
     - Dispatch samples (latency 4)
   * - E5
     - Dispatch samples (latency 5)
     -

Both paths take exactly two edges from the grant register to the output register, so dispatch order is grant order, a thread's groups cannot overtake each other, and bank data and bypass data never meet in one cycle. The bank path takes 5 cycles against the specification's limit of 8, and the bypass 4 against 5. If timing needs one more stage (a grant copy in each bank slice, or a register after the macro), it goes into both paths, which gives 6 and 5. A micro-op that waits in the queue adds its waiting cycles to the bank path.

The testbench reports two figures. ``FIGURE bypass_latency_cycles`` counts edges from E0 to the dispatch sampling edge for a group that arrives at an empty queue with credits available (design value 4). ``FIGURE bank_latency_cycles`` counts the same for a micro-op that enters its window at E1 and is granted at E2, the first possible bank grant (design value 5). The testbench builds that case from the pick rule.


Credit pools and headroom
-------------------------

For pool r and thread t, the two headroom terms are the cap room and the shared room:

    ``cap_room[t][r] = cap[t][r] - held[t][r]``

    ``shared_room[t][r] = free[r] - sum over s != t of max(0, reserve[s][r] - held[s][r])``

A prefix that needs c entries of pool r fits when c <= sat(``cap_room``) and c <= sat(``shared_room``), where sat clamps to 0..8. The ROB needs k for a prefix of k. Clamping at zero means that a cap lowered below what a thread holds stops that thread and nothing wraps.

When thread u is granted G entries of pool r in a cycle in which R[s] returned entries of each thread s are accepted (section Returns), the counts and terms change as follows:

* ``held[u]`` rises by G, every ``held[s]`` falls by R[s], and ``free`` changes by the sum of returns less G.
* The part of G that fills u's unmet reserve is ``fill = min(G, max(0, reserve[u] - (held[u] - R[u])))``, taken from the held count after that cycle's returns. The rest of G, ``spill = G - fill``, is taken from the other threads' shared room.
* ``cap_room[u]`` falls by G less R[u], and every other thread's ``cap_room`` rises by its own return.
* ``shared_room[u]`` changes by the sum of returns less G, less the growth of the other threads' unmet reserves from their returns.
* Every other thread's ``shared_room`` changes by the sum of returns, less the growth from returns of the unmet reserves of the threads other than itself, less spill.

Returns are applied first, and the fill is then computed from the held count less those returns. Taking the fill from the held count after the returns keeps the terms equal to their definitions when a grant and a return meet on a thread that is exactly at its reserve.

The ring refuses reserves that add up to more than the pool (section Ring stop and handshake), so every shared room and every gap lies between -512 and 512, and 11 bits signed hold them without wrapping.

Pool pipeline
~~~~~~~~~~~~~

Only the saturated rooms take part in the one-cycle loop. Everything else in the pool follows one cycle behind the grant:

.. list-table::
   :header-rows: 1
   :widths: 22 14 26 24 14

   * - Register
     - Width
     - Holds, at the start of cycle n
     - Read by
     - Core reset
   * - ``room_cap_sat[t]``, ``room_shared_sat[t]``
     - 4 bits, 0..8
     - sat of each term, with every grant up to cycle n-1
     - the fit check of cycle n
     - 0
   * - ``pend_own[t]``, ``pend_spill``
     - 4 bits each
     - the grant of cycle n-1 in this pool: G for the granted thread and 0 for the others, and its spill
     - the late update and the saturated rooms of cycle n
     - 0
   * - ``held[t]``, ``free``
     - 10 bits
     - the counts with every grant up to cycle n-2
     - the late update, the return check, the status snapshot
     - 0, pool size
   * - ``gap[t]``
     - 11 bits, signed
     - ``held[t] - reserve[t]`` on the same counts
     - the split of returns and the fill
     - 0
   * - ``shared_room[t]``
     - 11 bits, signed
     - the shared room on the same counts
     - the saturated shared room
     - 0, reloaded

The pending grant is kept per thread rather than as a thread number, because every pool would otherwise register the same grant and synthesis would merge those registers into one driving all pools. A thread's loss from the pending grant is its own G when that is not 0, and otherwise the spill, which is 0 for the granted thread itself when its G is 0.

The cap room is not a register. It is formed each cycle from the cap and the late held count.

In cycle n the pool works on the counts as the fit check sees them, which are the late counts with the pending grant added. On these counts it drops returns beyond the held count and splits each return into the part that refills a reserve and the spare part. It also finds each thread's unmet reserve after the returns, from which the fill of any grant in cycle n is taken. All of this depends on registers only.

At edge n+1 the pool loads:

* the late registers, with the pending grant and the returns of cycle n applied by the rules above;
* ``pend_own`` and ``pend_spill`` with the grant of cycle n, its G and its spill selected by the grant's thread;
* each saturated room, from the late term clamped to -16..24, plus the change from the pending grant and the returns, less this cycle's G (for the granted thread) or spill (for the others), saturated to 0..8.

A late term below -16 or above 24 cannot leave 0 or 8 after a pending grant of at most 8, returns of at most 8 and a grant of at most 8, so the clamp loses nothing. The pool prepares the saturated result for each thread that could be granted, from each thread's needs at its own k (``offer_need``) and its spill, before the pick is known. The grant's thread then only selects one of them.

An assertion in the pool checks every register against its definition in every cycle in which no reload is in progress. The late held counts and free count must add up to the pool size, and ``gap`` and ``shared_room`` must equal their definitions on the late counts. The saturated rooms must equal sat of their definitions on the counts with the pending grant.

Returns
~~~~~~~

Returns are registered at the port at edge n and applied at edge n+1, so a returned entry can be granted at edge n+2 at the earliest. Per pool and thread, returns beyond the held count at the start of the cycle (including the pending grant) are dropped and set the pool's ``RET_ERR`` flag. The grant of the same cycle does not count towards that held count.

Reload
~~~~~~

When a copy carries an accepted write to a cap or reserve, also one of the value already held, the headroom is reloaded from its definition. The copy loads at an edge A together with the reload request (``cfg_recompute``), so the pools never hold new caps against old headroom. Grants are held off in the two cycles that begin at A and A+1, so no grant register loads at A+1 or A+2. In the first of these cycles each pool reloads every thread's gap from the held count after that cycle's accepted returns, with the grant that loaded at A included. That grant is then applied, so the pending registers are 0 in the second cycle. There each pool reloads thread t's shared room as the free count, plus t's change from that cycle's returns by the rules above (its own accepted returns and the spare part of the others'), less the other threads' unmet reserves at the start of the cycle, which it takes from the gap register. Returns that refill a reserve in that cycle therefore add nothing to the other threads' shared room. The saturated rooms follow from the reloaded values. The check uses the new values from A+2 on, so the first grant made with them loads at A+3. A grant that loads at A was decided on the old rooms. No grant uses a mix of old and new values. Returns keep being applied during the reload.

A reload also follows every core reset (the pools hold grants off for the first two cycles after it), the first copy after every core reset, and the first copy after every ring reset, whether or not a value changed. A core reset clears the pending registers with the counts, so the reload after it has no pending grant. Two copies that load in consecutive cycles each start the sequence, and the hold-offs overlap.

The held and free counts that the status snapshot reads are the late ones, so the snapshot shows a grant one ``clk`` cycle later than the grant register does.


Stall arbiter and pick rule
---------------------------

For each thread, k is the largest prefix of at most eight micro-ops that fits every pool, limited to the window's count, or to the input group's count for a bypass candidate. A thread qualifies when k equals the smaller of 8 and its available micro-ops (those in its window, or in the input group for a bypass candidate), and k >= 1. Such a thread is limited only by micro-ops or width.

The pick uses a round-robin order that starts after the last granted thread:

1. Threads whose loss counter has reached 8 and whose k >= 1 come first.
2. Otherwise, qualifying threads.
3. Otherwise, any thread with k >= 1.

A thread's loss counter rises in each cycle in which its k >= 1 and another thread is picked, and clears only when the thread is picked. It is not cleared in a cycle in which its k is 0, saturates at 8, and holds while grants are held off. A thread at the limit is picked first only in a cycle in which its k >= 1. The first two classes keep a credit-starved thread from taking every other cycle while another thread is ready to send eight. The starvation guard keeps a thread with a few fitting micro-ops from waiting forever behind threads that always qualify. When several threads are at the limit, round robin picks one of them, so a thread waits at most 8 picks to reach the limit and 3 more behind the other threads at it. A thread is therefore granted in its 12th cycle with k >= 1 at the latest, counting only cycles in which grants are not held off.

The grant lowers the pools' saturated rooms for the next cycle's check. This is the one-cycle loop of the design (section Loop budget).

Ring stop and handshake
-----------------------

The ring side answers every request within its own ring cycle, also while ``clk`` is stopped or in reset. A packet sampled at a ``ring_clk`` edge leaves one ring cycle later. Requests for this stop (stop field equal to ``ring_stop_id``) become responses in the same slot. The register map and packet format are in the interface specification.

Caps, reserves and ranges are written in the ring domain at once and read back at once. Writes that would break an invariant are refused there (reserve sum above the pool, reserve above cap, cap below reserve, a bad or overlapping range). A continuous loop with two-flop synchronizers copies the whole configuration (caps, reserves, ranges and a clear mask for the ``clk``-domain error flags) from a ring-side hold register into the ``clk`` copy, and brings back a snapshot of held and free counts, occupancy and the ``clk``-domain flags. The data crosses only while it is held stable. A second write before the copy catches up is simply carried by a later copy, so nothing is refused for being busy. The ``clk`` copy therefore only ever holds a set of values that the ring registers held at one time.

The loop is four-phase and never stops:

1. The ring side loads the hold register from the ring registers and raises the request.
2. The ``clk`` side loads its copy one edge after it sees the synchronized request. One edge later it loads its status registers, applies the flag clears of that copy, and raises the acknowledge.
3. The ring side captures the snapshot when it sees the synchronized acknowledge, and drops the request. The ``clk`` side then drops the acknowledge.
4. The ring side starts the next copy only after the request has been low for at least two ring cycles.

The ``clk`` copy loads with an enable taken from the request synchronizer, and the snapshot with an enable from the acknowledge synchronizer. The hold register and the ``clk``-side status registers have no reset, so that neither reset changes them while the other side may be sampling them. One loop takes at most 9 ``clk`` cycles plus 8 ring cycles. Neither reset cuts a copy short. A ring reset starts no copy, clears the request only while the synchronized acknowledge is high, when it would fall anyway, and leaves the acknowledge synchronizer running. A core reset raises the acknowledge and keeps the request synchronizer running. The acknowledge falls no earlier than the 16th ``clk`` edge after the reset, and only on a request sample taken at least 14 edges after it. For up to three ring cycles after the acknowledge rises, one of them for metastability, the ring side can still start a copy on the low that its synchronizer shows. The request of such a copy has risen before that sample, so either the acknowledge stays up until it falls, or the ring side has already taken the acknowledge for it. The ``clk`` side therefore never loads a copy that the ring side has given up. This needs 14 ``clk`` cycles to last longer than three ring cycles, which holds for any ``clk`` period above 1.07 ns with the 5 ns ring cycle. A stopped ``clk`` only delays the loop.

The table gives the worst cases, with c for a ``clk`` cycle (1.176 ns) and r for a ring cycle (5.0 ns), counted from the ring edge that samples the write or from the core edge of the event. The worst case is an event that just misses the start of a copy, with one extra cycle in each synchronizer for metastability. The last column leaves out that extra cycle.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Path
     - Worst case
     - Without metastability
   * - Ring write to the ``clk`` copy of a cap or reserve
     - 14c + 8r = 56.5 ns
     - 11c + 6r = 42.9 ns
   * - Ring write to the first check that uses the new headroom (after the two-cycle reload)
     - 16c + 8r = 58.8 ns
     -
   * - Ring write of a range to every ``ren_ready`` held low
     - 15c + 8r = 57.6 ns
     -
   * - Ring write of a range to the new ranges in force, with the queues already empty
     - 16c + 8r = 58.8 ns
     -
   * - Core event to the ring snapshot (held and free counts follow a grant one cycle late)
     - 10c + 12r = 71.8 ns
     - 8c + 9r = 54.4 ns
   * - First edge with ``rst_n`` high to the ``clk`` copy loaded
     - 28c + 8r = 72.9 ns
     -

Caps and reserves are applied as soon as the copy lands, with the reload of section Credit pools and headroom. A changed range is applied only when every thread's queue, input register and staging are empty and every ``ren_ready`` is low, so that no group can arrive at the edge that moves the tails. While a range change waits, every ``ren_ready`` is held low so that the queues drain. Then all ranges change together and every head and tail moves to its new base. The arbiter restarts as after a core reset (section Reset behaviour). A range change therefore waits for as long as the queued micro-ops wait for credits.

After every core reset the ``clk`` copy holds the default values and is invalid. The ``clk`` side takes the next copy that the loop brings, and holds every ``ren_ready`` low until it has loaded. ``ren_ready`` can rise two edges after the copy loads, because ``hold_ready`` and ``ren_ready`` are registers. If the ranges in the copy differ from the defaults, they are applied on the empty core one edge after the copy loads, and ``ren_ready`` can rise one edge later than otherwise.


Reset behaviour
---------------

``rst_n`` is the core reset, which also resets dispatch, the ROB, the load-store queue and the schedulers, so no credit is outstanding after it. It clears the pipeline, windows, pointers, occupancy and grant state, sets every held count to 0 and every free count to the pool size, returns the ``clk`` copy to the defaults and invalidates it, and clears the ``clk``-domain error flags. A core reset, and every application of new ranges, clears the loss counters and starts the round robin at thread 1, as if thread 0 had been granted last. The macro and class array contents are not reset, because no row is read before it has been written. The ring registers keep their values and reach the core through the forced copy.

``ring_rst_n`` resets the ring registers to their defaults, the ring-domain error flags and the snapshot, and marks every register changed. A copy under way at the reset still completes, because the ring side clears its loop only while the core acknowledges, and no copy starts during the reset. The core keeps running on its copy. The defaults reach the core with the first copy after the reset, caps and reserves at once and ranges under the range rule. That copy always reloads the headroom registers, and the ranges wait for an empty core only if the defaults differ from the ranges in force.

What each reset looks like at the ports, and the first cycle after it, is given in the interface specification.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks (SDC names)
   * - ``func``
     - 0
     - 0
     - ``clk`` 1.176 ns and ``ring_clk`` 5.0 ns, asynchronous to each other
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` 10 ns, with generated clocks ``shift_clk0`` to ``shift_clk3``, each at its group's roots on the core tree and the ring tree
   * - ``capture``
     - 1
     - free
     - ``scan_clk`` 10 ns, with the group roots aligned

Clock multiplexers at the roots of the core tree and the ring tree select ``scan_clk`` when ``test_mode`` is high. The crossing between ``clk`` and ``ring_clk`` is bounded with ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``, never by clock groups, so that the held data of the handshake is still timed.

``scan_en`` is held by case analysis in ``func`` (0), and timed in ``shift`` and ``capture`` in its window after the ``scan_clk`` rise (interface specification, section Scan). It is never held at one value in every mode.


Test
----

Scan groups and chains
~~~~~~~~~~~~~~~~~~~~~~

Full scan uses 16 chains, ``scan_in[c]`` to ``scan_out[c]``. Chain c belongs to shift group c/4. The scan stage of the flow cuts the strip into slices at most 12.5 um wide along its length and puts slice i in group i mod 4, so that every bump's 50 um catchment holds flip-flops of all four groups. Within a group, flip-flops are split into its four chains by count and stitched by location, so that all 16 chain lengths lie within 1%. Each chain starts and ends on the flip-flops of its group nearest its two ports, so that the scan port paths stay short. Every chain stays inside one group, and each group has its own clock root.

The ring registers sit in the slices of the west end like any others and shift in their slice's group. They are stitched last, at the end of their group's last chain (chain 4g+3), so that a chain crosses between the trees at most once, from the core tree into the ring tree (section Hazards between groups).

Group clock roots
~~~~~~~~~~~~~~~~~

The core tree and the ring tree each have four group roots, built by ``raq_shift_roots`` behind their root multiplexer. One delay line, in the core roots, feeds the delayed branches of both trees, so that a core group and a ring group share the line up to their tap and differ only in the step between them and in their trees.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Net
     - Clocks
   * - ``core_group_clock[g]``
     - Core registers of group g. In the RTL every core register, clock gate and macro is on ``core_group_clock[0]``.
   * - ``ring_group_clock[g]``
     - Ring registers of group g. In the RTL the ring stop is on ``ring_group_clock[0]``.

The scan stage of the flow moves each register after placement onto the root of its slice's group, on its own tree. A slot clock gate whose registers lie in several groups is cloned once for each further group, with the same enable and test enable, and placed among that group's registers. The macros stay on ``core_group_clock[0]``. The stage then checks that every flip-flop hangs on its group's root, directly or through one clock gate, and that roots 1 to 3 have loads, and it writes the chain and shift-group definitions for the test flow (``reports/scan_chains.txt``).

The delay line has three equal steps (``raq_clock_delay``), tapped after each step, so that tap g is the core tree's clock delayed by g steps and tap 0 is the clock itself. The ring roots take taps 1 to 3 of the same line and their own clock as tap 0. In shift both root multiplexers pass ``scan_clk``, so both trees see the same edges. Run 11's tree, with a line for each tree, read 354.8 ps between a core group and the next ring group at FF with the shift constraints' derates, because nothing of either line was common to the pair. Group g's root is a glitch-free switch (``raq_clock_switch``) between the aligned clock and tap g. It selects the tap while ``test_mode`` and ``scan_en`` are both high, and the aligned clock otherwise. Outside test mode the delayed branch is closed by ``test_mode`` itself, so a ring root passes ``ring_clk`` even while ``clk`` is stopped and holds its taps at either level. Group 0's switch chooses between two copies of the same clock, which keeps its insertion delay equal to the other roots'. In ``func`` and ``capture`` the four roots of a tree therefore carry the same clock and are balanced with each other by the clock tree. The clock tree is built only below the group roots and the clock gates. The switches and delay lines above them stay as synthesized, because a tree builder that balances them pads the aligned branches with delay buffers until they match the delay line (about 400 ps on group 0's branch in a trial), which undoes the stagger.

The switch is two clock gates whose outputs are combined by an OR gate. Each gate is a latch that is transparent while its own clock is low, followed by an AND gate, so that its enable can change only while its own clock is low. The aligned gate's latch takes the select, and the delayed gate's latch takes the aligned latch's output, not the select itself. The delayed latch's output passes through an AND gate with ``test_mode`` before it enables its gate, because a latch can come up at 1 and opens only while its own clock is low. The gate is on the enable and not on the clock path, so every root keeps the same insertion delay. The gates are built from plain latches and AND gates, not from the kit's integrated clock gates, because OpenSTA passes no rising edge through an integrated clock gate whose enable is held at 1, which would leave every register behind the switch untimed.

Change of ``scan_en``
~~~~~~~~~~~~~~~~~~~~~

The aligned latch closes at the ``scan_clk`` rise that starts a period and holds the select that it sees then. The delayed latch is closed over the delayed clock's high phase and takes the aligned latch's value while the delayed clock is low, which is before the delayed edge of the same period because a group's delay (at most about 4.6 ns at SS) is shorter than the 5 ns high phase. Both gates of every group therefore act on the value of ``scan_en`` at the same ``scan_clk`` rise, like a flip-flop. In each ``scan_clk`` period every group sees exactly one edge, the delayed shift edge if ``scan_en`` was high at the rise that starts the period and the aligned capture edge if it was low. No edge is lost or added at a change.

The switches alone would let ``scan_en`` change at any time outside its setup and hold at the aligned latches. Every ``SDFH`` flip-flop's ``SE`` pin and every clock gate's test enable take ``scan_en`` from the port, however, not from the switches. A fall before a group's shift edge makes that group's flip-flops load D instead of SI, and a register behind a clock gate whose own enable is low takes no edge at all. ``scan_en`` must therefore change only in the window that the interface specification, section Scan, gives after group 3's latest shift edge and before the next rise, and that section also gives the edges that each group sees. The ``shift`` constraints time ``scan_en`` as data from the ``scan_clk`` port, so that each ``SE`` pin and test enable is held against its own group's delayed edge, and the ``capture`` constraints time the same window against the aligned capture edge. The scan shift simulation fills every chain, drops ``scan_en`` at points of the last shift period and reads every chain cell before the capture edge.

Hazards between groups
~~~~~~~~~~~~~~~~~~~~~~

In ``shift`` each group's two roots, on the core tree and on the ring tree, carry one generated clock, ``shift_clk0`` to ``shift_clk3``. The ring tree clocks the ring stop's flip-flops and nothing else, so the constraints tell the trees apart by instance name. Up to run 15 each tree had clocks of its own (``shift_ring_clk0`` to ``shift_ring_clk3`` on the ring tree), which the plan's clock names do not include. Paths between groups and trees are handled as follows.

* Chain links stay inside one group, so no shift path crosses groups. The link from the core tree into the ring tree in each group's last chain is timed, and it is the only one whose hold depends on the two delay lines, which vary independently under OCV. It runs from the longer tree into the shorter one, which keeps its hold.
* The macros stay on group 0, whose edge comes first. Every macro input is launched at or after the macro's own edge, so its hold holds, and its setup loses at most three steps of the 10 ns period. The macros' enables are forced low while ``scan_en`` is high, so they capture nothing anyway.
* The functional inputs are held by the tester while shifting, the resets high and the others low. In ``shift`` the resets, ``ren_uop``, the credit returns and the ring inputs are held by case analysis. They reach only D pins, clock-gate enables and macro inputs, none of which captures while ``scan_en`` is high. Timed against the group clocks, each of them reached all four groups, and sign-off's timing audit of ``shift`` at SS did not finish in its 60 minutes (run 10). ``ren_valid``, ``ren_tid`` and ``ren_count`` stay timed from group 3's edge, because they reach the enables of the input stage's clock gates, and held they would leave those registers, and every path behind them, unclocked (1,226 unconstrained endpoints in a trial). Their setup to groups 0 to 2 is false in ``shift``, for the same structural reason as the hold exceptions below, because the tester's 5 ns after group 3's edge leave only about 0.4 ns before group 0's next edge (run 13 read -152.8 ps).
* Functional D paths and clock-gate enables from an earlier group to a later one, and from the ring tree to the core tree or from the core tree into the ring stop within a group, would need up to three steps of hold delay, or the difference of the two trees. They are false for hold in ``shift``. The proof is structural: ``scan_en`` is 1 at every shift edge, because it changes only in its window after group 3's last edge, which the ``shift`` constraints time at every ``SE`` pin and test enable (interface specification, section Scan). An ``SDFH`` flip-flop then takes SI and never D (its Liberty function is SE·SI + !SE·D), and a clock gate's test enable on ``scan_en`` overrides its enable. The floorplan check shows that every chain's flip-flops hang on their own group's root, so no SI pin is among these endpoints. Setup is still timed on all of them. Because a group's two trees share one clock, the last two kinds are false paths inside one clock, and this structural proof is what stands for them; the constraints name their ends by the ring stop's instances.

In ``capture`` the switches' delayed branches are cut where they enter the roots, because ``scan_en`` is low at every capture edge. The last shift edge before capture comes up to three steps after the ``scan_clk`` rise, so a path launched by it has up to about 4.6 ns less than the 10 ns that ``capture`` times. Capture setup slack must stay above that, which it does by a wide margin at 100 MHz.



Floorplan
---------

The outline is a 5:1 strip (section Outline), frozen with the RTL at a core of 357.97 x 71.82 um and a die of 360.13 x 73.98 um.

::

   north:                  ren_* pins, clk, scan_clk, rst_n (middle three slices)
   +----------------------------------------------------------------------------+
   | input regs, staging, bypass regs, write crossbar (M4 band, M6 over all)    |
   | [B0]>  [B1]>  [B2]>  [B3]>   arbiter, windows    <[B4]  <[B5]  <[B6]  <[B7] |
   | read crossbar, output regs (M4 band)      credit pools (centre, south)     |
   +----------------------------------------------------------------------------+
   south:                  dsp_* and crd_* pins (middle three slices)
   west: ring_*, scan_in, scan_out, scan_en, test_mode    > and < mark each macro's pin edge

The strip is cut into nine slices of about 39.8 um. The eight outer slices each hold one bank, with its macro in a row across the middle of the strip, and the centre slice holds the arbiter, windows and pools and has no macro. Banks 0 to 3 are mirrored (``MY``) and banks 4 to 7 are not (``R0``), so that every macro's pin edge faces the centre. Each macro sits at the outer side of its slice, and its logic (write register, read path, class array) sits on its pin side. The ring stop sits at the west end.

The macros obstruct M1 to M4 over their 28.0 um height, which leaves two M4 bands of about 22.2 um above and below the macro row. Both crossbars use M4 in the bands and M6 over the whole height, including over the macros. The bypass and each bank's 142 write and read wires run north to south on M5 and M7 beside and over the macros.

Pins are placed by interface. Rename is on the north edge over the three middle slices, slot 0 westmost, with ``clk``, ``scan_clk``, ``rst_n`` and the rename controls between slots 3 and 4 in the centre slice. Dispatch is on the south edge over the same three slices, slot 0 westmost, with ``dsp_tid`` and the credit returns between slots 3 and 4. The other ring, scan and test pins are on the west edge, and the east edge has none. ``scan_clk`` sits beside ``clk`` because the core and ring trees' root blocks are placed side by side there, so that every group's shift edge leaves from one place.

The rename and dispatch pins are gathered in the middle, rather than each slot over its own bank slice, because the crossbars then turn in the middle of the strip. A bank's write data leaves the middle and its read data returns there, so a cut carries only the data of the banks beyond it, which is the cut bound below. With each slot over its own bank slice, the placed crossbars carried close to 512 wires of each bus at every inner cut and global route overflowed (section Cut-line routing budget).


Power
-----

Signals route on M1 to M7, and M8 and M9 carry power only. The grid has M1 and M2 followpins, vertical M5 straps at 5.4 um and M7 straps at 5.4 um, sparse M6 straps at 10.8 um, and wide M8 and M9 straps fed at the bumps. M8 is placed so that a strap of each rail lies under that rail's bump row. M4 carries no straps. Each macro has its own M5 straps at 1.8 um over it, joined to its M4 supply pins and to the M6 straps that cross it.

The M6 straps were cleared over the macros in runs 08 and 09, to leave M6 to the crossbars. Each macro's current then ran up to 14 um along 0.12 um M5 straps, and run 08's sign-off read 19.4% of drop on VDD at the macros. With M6 back over the macros and their own M5 straps, an estimate with OpenROAD's grid analysis on run 09's placed database (calibrated against run 08's sign-off figures, which it reads about 15% high) gives about 3.0% at bank 7 and under 2.4% at the other banks. The remaining drop at bank 7 comes from the upper grid at the east end, about 40 um from the nearest VDD bump. The straps take 36 of the 437 M6 tracks over each macro (8.2%). Run 13's sign-off read 2.87% on VDD at bank 7, and an OpenROAD grid analysis of that routed block put 13.9 mV of its 20.0 mV in the M8 and M9 path east of the last VDD bump column. VDD therefore has two 1.6 um M9 straps in every 8 um and VSS one, since the deck allows M9 no wider than 2 um. The same analysis gives 2.07% on VDD at bank 7 with them and leaves VSS at 2.14%. These are estimates on the macros' typical-only view, and sign-off has not yet read the new grid.

Each rail's bumps lie on a 50 um grid, with VSS offset by half a pitch from VDD in both directions. Each bump is a 16 um pad, fed at every M9 strap under it. For the IR analysis the bump grid is aligned in the worst way that the strip allows (section IR budget).


Sizes and margins
-----------------

The figures below were first estimated from the plan. The first synthesis replaced the cell area and the flip-flop count, run 03 gives the outline, and placement replaces the wire figures. The outline joins the limits at RTL freeze, and the frozen outline is given under RTL freeze below. Figures that rest on the macro's view are estimates throughout, because that view is typical only.

Outline
~~~~~~~

The plan estimated 6,500 um2 of standard cells after scan insertion and 1,870 um2 of macros (8 x 8.36 x 28.0 um). At the starting utilization of 52%, counted over cells and macros together, that gave a core of 8,370 / 0.52 = 16,100 um2, or a 5:1 strip of about 285 x 57 um. The cell area came from a register list of about 10,000 flip-flops at four partitions (about 3,650 um2 of ``SDFHx1``) and about 40,000 logic cells in the remaining 2,850 um2. The largest registers were the class arrays (2,560), the pools (about 1,130), the 512-bit input, staging, bypass and output registers (about 2,350 with their control), the bank write registers (610), and the configuration in both domains with the hold register and snapshot (about 2,000).

The first synthesis (ORFS at SS, run 01) gave 91,277 logic cells at four partitions and 75,855 at two, with buffers and tie cells left out. Each scheduler partition costs about 7,700 logic cells, so no value from 2 to 6 comes near the planned 50,000. ``SCHED_PARTS`` is therefore 2, the nearest, and the planned size is corrected. With the 32-entry windows the synthesis of run 03 gave 79,918 logic cells, 89,003 cells in all and 12,684 um2 of cells, with 10,431 flip-flops and 12 clock gates. With one clock gate for each slot of the wide registers, the synthesis of run 07 gives 79,723 logic cells, 88,748 in all and 12,669 um2, with 10,431 flip-flops and 41 clock gates.

The floorplan sizes the core from the synthesized netlist. It counts every flip-flop at the area of its scan twin (``SDFHx1`` for ``DFFHQNx1``), because the scan stage swaps them only after the floorplan. It divides cells and macros by 0.52 and rounds a 5:1 strip up to whole pairs of rows and whole sites. Run 03 gives:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Plan
     - Run 03
   * - Standard cells after scan
     - 6,500 um2
     - 11,609 um2
   * - Macros
     - 1,870 um2
     - 1,873 um2
   * - Core
     - 285 x 57 um, 16,100 um2
     - 358.3 x 72.4 um, 25,930 um2 (268 rows)
   * - Starting utilization
     - 52%
     - 51.99%
   * - Flip-flops
     - about 10,000
     - 10,431
   * - Logic cells
     - about 40,000
     - 79,918
   * - SLVT share of cells
     - at most 35%
     - 17.8%

The logic cells doubled while the flip-flops stayed near the estimate, so the cell area grew by about 80% and the core by 61%. The wire, pin and bump figures below use the outline of run 03.

Each of the 16 chains holds about 650 flip-flops (10,431 / 16 = 652), and 1% of a chain is about 6. The stitch of run 03 gives chains of 650 to 656 flip-flops.

Pin pitches
~~~~~~~~~~~

Pins on the north and south edges use the vertical layers M5 (0.048 um track pitch) and M7 (0.064 um), and pins on the west edge the horizontal layers M4 (0.048 um) and M6 (0.064 um).

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 36

   * - Edge
     - Pins (``SCHED_PARTS`` = 2)
     - Count
     - Pitch
   * - North
     - ``ren_uop`` 512, ``ren_valid``, ``ren_tid``, ``ren_count``, ``ren_ready``, ``clk``, ``rst_n``
     - 525
     - 525 over the three middle slices (119.3 um), 0.227 um (4.7 M5 tracks)
   * - South
     - ``dsp_uop`` 512, ``dsp_valid``, ``dsp_tid``, and the returns (72 for ROB, LQ and SQ, 48 for the scheduler pools)
     - 642
     - 642 over the three middle slices, 0.186 um (3.9 M5 tracks)
   * - West
     - ring 106 (with ``ring_stop_id``), test 35
     - 141
     - 72.4 um / 141 = 0.51 um (10 M4 tracks)
   * - East
     - none
     - 0
     -

At six partitions the south edge would carry 738 pins, at 0.16 um (3.4 M5 tracks) in this outline, which is still placeable on M5 alone.

Cut-line routing budget
~~~~~~~~~~~~~~~~~~~~~~~

The crossbars set the strip's routing. A cut with L bank slices on its left must carry at least min(L, 8-L) x 64 wires of each bus in each direction, whatever the rotation. Each crossbar is built to that bound. Wires that cross a vertical cut run on the horizontal layers M2, M4 and M6. M2 is left to cell access, so the budget counts M4 and M6 at their track pitches of 0.048 and 0.064 um, derated by the 25% layer adjustment of the global router.

* At a macro column M4 exists only in the two bands of about 22.2 um, which give 44.4 / 0.048 = 924 tracks. M6 adds 72.4 / 0.064 = 1,130 tracks, for 2,054 in all, or 1,541 after derating.
* Away from the macros M4 crosses the whole height, which gives 1,507 + 1,130 = 2,637 tracks, or 1,978 after derating.

Each macro sits at the outer side of its slice with its logic on the centre side, so the column of bank 3 (or 4) has the slices of three banks on its outer side, and each edge of the centre slice has four. The demand counts both buses in both directions, the write crossbar's class bits (5 per slot), and about 18 control wires per bank beyond the cut (read enable and row, class array row and data) plus about 28 broadcast wires.

.. list-table::
   :header-rows: 1
   :widths: 30 10 15 15 15 15

   * - Cut
     - L
     - Bus wires
     - Class and control
     - Derated tracks
     - Use
   * - Column of bank 1 or 6
     - 1
     - 256
     - 56
     - 1,541
     - 20%
   * - Column of bank 2 or 5
     - 2
     - 512
     - 84
     - 1,541
     - 39%
   * - Column of bank 3 or 4
     - 3
     - 768
     - 112
     - 1,541
     - 57%
   * - Edges of the centre slice
     - 4
     - 1,024
     - 140
     - 1,978
     - 59%

The columns of banks 0 and 7 carry no bus wires. At the outline of run 03 this budget of the bus wires alone stays below the 70% at which the floorplan is to be redesigned, with the innermost macro columns at 57% and the centre slice's edges at 59%. At the plan's 285 x 57 um outline the same demand gave 79% and 75%. The global route of run 03 measured more: 71.0, 77.9, 71.7 and 74.3% at cuts 3 to 6, because placement did not follow the floorplan (the units' registers gathered away from their slices, so the buses ran along most of the strip). The floorplan is therefore to be redesigned before detailed routing. The M6 power straps take a further few percent. The decision rests on the global route congestion map at every cut line, which the global route stage reports per cut. If derated use at any cut stays above about 70% there, the floorplan is redesigned before routing. The first measures are to keep M6 free of straps over the macro row and to use M2 in the bands for local routing.

Loop budget
~~~~~~~~~~~

The one-cycle loop runs from the saturated rooms through the check and the pick back into the saturated rooms. A second loop runs from the window registers through their prefix counts and the pick back into the windows. Both must close at SS (0.63 V, 100 C) with scan flip-flops, clock gates, 5% OCV and 35 ps uncertainty.

The time for logic is the period less uncertainty, setup, clock-to-output and the clock's uncommon part, with the data path derated by 5%. From the ASAP7 SS library, ``SDFHx1`` has a clock-to-output of about 95 ps and a setup of about 40 ps, and a loaded two-input gate with local wire takes about 35 ps.

    (1,176 - 35 - 40 - 6) / 1.05 - 95 = 948 ps, or 27 gate levels of 35 ps.

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - Step
     - Levels
     - Pool loop
     - Window loop
   * - Prefix counts of the window's first eight entries
     - 8
     -
     - 8
   * - Compare of each prefix with the saturated rooms (4 bits)
     - 3
     - 3
     - 3
   * - AND over 2 x ``POOLS`` compares
     - 2
     - 2
     - 2
   * - k and qualify from the fit thermometer
     - 2
     - 2
     - 2
   * - Pick among four threads in three classes
     - 4
     - 4
     - 4
   * - Need at k, spill, and the 7-bit subtraction and saturation of each candidate (beside the pick)
     - 11
     - (11)
     -
   * - Fan-out of the grant to the pools and selection of the prepared candidate
     - 4
     - 4
     -
   * - Fan-out of k and 9-way selection of the shifted window
     - 5
     -
     - 5
   * - Total
     -
     - 22 (770 ps)
     - 24 (840 ps)

The pool loop counts its longer branch, the candidates that each pool prepares beside the pick (11 levels against the pick's 4), and leaves about 180 ps. The window loop leaves about 100 ps, or 9% of the period, and meets this only if the shifted and appended window for every k is formed ahead of the selection, so that k ends in one 9-way selection. Recomputing the shared room from the counts inside the loop would cost about 1.6 ns, which is why it is a register. The cap room is one subtraction from the late held count and is formed afresh each cycle, ahead of the candidates. Placed timing of the loop must be within about 5% of the period, and the RTL is restructured until it is. Run 16 placed the loop at -49.9 ps, 4.2% of the period, by fencing its cells on the centre slice during global placement, on the RTL that commit b35bf6f last changed. Run 22's sign-off still missed setup by 188.9 ps, worst on a path from a saturated room through the pick into a full-width shared room, because on that RTL every full-width register took the same cycle's grant. Run 23 moved the counts and full-width terms one cycle behind the grant (section Pool pipeline), so that only the saturated rooms, the windows and the pick's own state follow the pick within the cycle. On run 23's placement, at SS with ideal clocks, the recurrence's worst path reads -118.6 ps (run 22: -136.1 ps) and the whole block -126.5 ps (run 22: -146.7 ps). The worst path now stays inside one pool, from the pending grant through the split of returns into a saturated room, and the windows' entries and prefix counts hold 909 of the 1,742 endpoints that miss. The loop is therefore not yet within 5% of the period.

The grant's fan-out to the eight read enables and rows leaves the window loop after the pick (19 levels). Because the head is a register, each thread's enables can be rotated ahead of the pick, so only a 3-level selection and about 175 um of buffered wire to the outermost bank follow, and the path ends near 850 ps of the 948 ps. If placement shows otherwise, a grant copy in each bank slice is added to both paths (section Pipeline and latency). The 512 crossbar selects come from a registered copy of the grant.

RTL freeze
~~~~~~~~~~

The RTL was frozen after commit b35bf6f. The freeze rests on three results. The loop budget's placed timing is met with the fence of run 16. Run 13's sign-off passed the bench, coverage (every line and branch), equivalence, structure and crossings on it. The four mutants that survive cannot be told apart at the ports (section Mutants). A later change to the RTL needs a reason from a report, a review or a failing test.

The RTL has changed since in the credit pools (commits c39d6a4 and b07245f, run 23), in the range apply, the ring reset handshake and the clock switches (commits a1a8acd and e50cd7b, run 35), and in the handshake's copy start during a ring reset and its acknowledge after a core reset (commit 86ec7be, run 37), each of the last five for a test of the bench or of the clock roots that failed before it. The pools' reason is this line of run 22's sign-off, which the fence of run 16 had not removed because the fence is not in the flow::

    fail setup/func/SS: -0.1889 ns (at least 0), g_pool[4].u_pool.room_cap_sat[1]$_SDFF_PN0_/QN to g_pool[2].u_pool.shared_room[30]$_SDFF_PN0_/D; 1976 of 21589 endpoints miss

The change takes the pools' counts and full-width terms out of the one-cycle loop (section Pool pipeline). The grant at the ports is the same in every cycle. Only the held and free snapshots read over the ring show a grant one ``clk`` cycle later.

At 52% the changed RTL gives a core of 359.10 x 71.82 um and a die of 361.26 x 73.98 um, or 26,726 um2 (run 23's floorplan), which is larger than the frozen outline below. In the frozen outline its starting utilization would be 52.16%.

At the starting utilization of 52%, the frozen RTL gives this outline (run 15's floorplan):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Outline
     - Width x height
     - Area
   * - Core
     - 357.97 x 71.82 um
     - 25,709.1 um2
   * - Die
     - 360.13 x 73.98 um
     - 26,642.1 um2

Port budgets
~~~~~~~~~~~~

Every output is driven straight from a register, and every input reaches a register within its cycle. At SS the logic time behind each port is

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Port
     - External delay
     - Time left inside
   * - ``ren_*`` in
     - 470 ps
     - 600 ps for the class decode and prefix counts (about 12 levels) and up to 320 um of wire from slot 0 to slot 7
   * - ``crd_*`` in
     - 645 ps
     - 430 ps from the centre pins to the return registers beside them
   * - ``ren_ready``, ``dsp_*`` out
     - 530 ps
     - 490 ps from the output register to the pin
   * - ``ring_*``
     - 2.5 ns
     - about 2.3 ns of a 5 ns period

Hold and shift-stagger budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold is checked at SS and FF with 8 ps uncertainty. At FF the scan flip-flop has a clock-to-output of about 40 ps and the macro inputs need 50 ps of hold in their typical view. The hold buffers are estimated as follows, against the specification's limit of 8% of cell area:

* Macro inputs need one or two buffers of about 18 ps each per pin (1,136 pins), about 100 um2 or 0.9% of the 11,609 um2 of run 03.
* About one chain hop in five needs one buffer, because chain neighbours share a local tree, about 125 um2 or 1.1%.
* Short functional paths take about 1%.

The total is about 3%. The plan's cell area of 6,500 um2 gave 4.3%.

Each step of the delay line is six groups of three ``HB4xp67`` delay cells and one ``INVx2`` inverter, all in LVT. A delay cell falls about 18 ps slower than it rises at SS, so a line of delay cells alone widens the high phase by that much a cell. A line of 21 cells a step left the latch of group 3's switch no low phase at all of the 1,176 ps ``clk`` at SS (run 10 read -206 ps of pulse-width slack with 15 cells a step). Behind each inverter the next group sees the clock inverted and takes back what the group before it added, and the even number of inverters keeps the step's polarity. OpenSTA on the three steps alone, with the kit's Liberty and no wires, gives a step of 680 ps at FF and 1,308 ps at SS and a pulse of 586 ps at group 3's latch at SS, against 1,279 ps and -484 ps for 21 delay cells a step. The 5% early derate takes the FF step to 646 ps, which leaves about 245 ps over the specification's 400 ps for the skew inside each group's tree and between the trees. Run 09's trees and a trial of the clustered roots had 100 to 220 ps of spread inside a group at FF, which the first step of 15 cells (498 ps) could not hold. LVT has the smallest ratio of SS to FF delay of the three threshold voltages (1.83, against 2.05 for RVT), so it gives the required FF step with the least delay at SS. Group g's edge comes at 0, 680, 1,360 and 2,041 ps after the ``scan_clk`` rise at FF, and at 0, 1,308, 2,616 and 3,923 ps at SS, before the roots' trees. The clock tree stage balances the eight group trees to the same insertion below their tree's multiplexer. The spacing between adjacent groups is measured after clock tree synthesis at both corners, including the roots' insertion delays. Group 3's delay must stay below the high phase of ``scan_clk`` (section Change of ``scan_en``). On run 14's tree, with the late derate and placement parasitics, the delayed clock reaches group 3's switch latch 4.60 ns after the edge at the clock port at SS, and the high phase of ``clk`` there is 571 ps of its 588 ps (against 1,612 ps on run 13's tree, with 21 delay cells a step).

A path between groups in ``shift`` would need up to three steps of hold delay, about 150 buffers. No hold buffer is spent on them, because they are never captured while shifting (section Hazards between groups).

The one chain link a group between the two trees runs from the core tree into the ring tree. The two delay lines have no common path, so the derates apply to each in full, up to 5% of three steps on each side, or about 150 ps at FF and 270 ps at SS for group 3. The ring tree serves only the west end and is the shorter one, so the link's launch comes later than its capture, which covers most of that. A trial clock tree on the placed design gave the core registers' mean arrival about 160 ps (FF) and 230 ps (SS) after the ring registers' in every group, so group 3's link needs a few hold buffers at most. The same trial with the ring registers at the start of a chain left the link from the ring tree into the core tree 369 ps (FF) and 646 ps (SS) short of hold, which is why the ring registers are stitched last.

IR budget
~~~~~~~~~

The specification's limit is a static drop of 3% per rail at 1.25 times the peak functional power. Static drop is linear in current, so at the peak workload that sign-off measures the bar is 3% / 1.25 = 2.4%, or 16.8 mV at 0.7 V. The peak workload is all four threads allocating eight micro-ops per cycle, with each macro counted at 1.5 mW.

The peak power is estimated at about 37 mW, made up of 12 mW for the macros, about 15 mW for clocking 10,400 flip-flops, about 6 mW for data and bus wires, and about 4 mW for logic and leakage. The plan gave 2 mW to logic and leakage for 40,000 logic cells, and that share is doubled for the 79,918 of the synthesis. That is about 53 mA per rail, or 2.0 uA per um2 over the core of run 03. The workload run's power report replaces this estimate. On the routed block of run 08, sign-off measured 85.7 mW, of which 49.6 mW is the macros' (their typical-only view gives them more than the 1.5 mW that the limits add), 11.0 mW the clock and 1.3 mW leakage. The budget below was drawn up for the estimate and must be redone for that figure.

With a 72.4 um strip and a 50 um pitch, one or two rows of each rail's bumps fall over the strip. The worst alignment has one row only, 13.8 um from the centre line (y = 22.4 or 50 um), and seven bumps along the 358 um length. Each bump then feeds about 7.5 mA, and the farthest cell lies about 25 um along the strip and 50 um across from its bump, or 50 um along at the east end. The 16.8 mV is divided as follows:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part
     - Share
     - Drop
   * - Bump pad and the V9 and V8 stack
     - 20%
     - 3.4 mV
   * - M9 and M8 straps from the bump across and along the strip
     - 35%
     - 5.9 mV
   * - M7, M6 and M5 straps and their vias
     - 35%
     - 5.9 mV
   * - M2 and M1 followpins between M5 straps
     - 10%
     - 1.7 mV

The followpins need little, because at an M5 strap pitch of 5.4 um a rail segment drops well under 0.1 mV. The analysis is run twice, once with each rail's row at the worst offset, because the half-pitch offset puts the other rail's row near the centre line.

The shift case has every scan flip-flop toggling on every shift cycle at 100 MHz, with the macros disabled. Its power was estimated at about 6 mW. The project's own script measured 25.2 mW on the tree of run 08, most of it in the logic that follows the toggling flip-flops, and a drop of 1.46% on VDD and 1.30% on VSS against the 3% limit. The stagger does not change the static figure. It divides the peak current that each bump sees on an edge by four, because every bump's catchment holds all four groups.


Model checking
--------------

The credit and ordering protocol is model-checked in Murphi before the arbiter's RTL is written, with ``make model`` outside CI. One model covers the messages (rename valid and ready, the queue, dispatch with credits and returns), the other the arbiter pipeline cycle by cycle with its windows, pools and headroom registers. The chapter Model checks describes both models, their sizes, what each leaves out, what their writer had to decide, and what they found. Each decision is carried into this specification, and each counterexample is a testbench case.


Verification
------------

The reference model is a transaction-level SystemVerilog model that serves as the testbench's scoreboard. It checks each dispatched micro-op against its thread's queue, each grant against the caps and the shared room, and each ring response, including whether a write is refused. The self-checking testbench runs under Verilator, and each run is selected by a plusarg:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Content
   * - ``+test=workload``
     - All four threads allocating eight per cycle with returns that keep up. Prints ``FIGURE rename_uops_per_cycle`` and ``FIGURE dispatch_uops_per_cycle`` over a steady window of at least 2,000 cycles, and gives the activity for power.
   * - ``+test=latency``
     - Prints ``FIGURE bypass_latency_cycles`` and ``FIGURE bank_latency_cycles``.
   * - ``+test=order``
     - Bypass and bank grants of one thread back to back, and a bypass grant under full load.
   * - ``+test=ready``
     - A thread filled to its last eight entries with nothing draining, as in the ready counterexample of the model checks.
   * - ``+test=pick``
     - Credit-limited threads against threads that always qualify, and the starvation counterexample of the model checks. Each thread in turn drains a full queue of mixed micro-ops alone and must be granted eight a cycle, with two cycles of slack. Each pair of threads fills its queues, and the two must then alternate grants of eight, one thread a cycle.
   * - ``+test=credits``
     - Starvation of each pool, grants and returns in one cycle at a reserve (the fill counterexample of the model checks), and returns beyond the held count. In every pool a shared room of -5 is lifted to 3 by another thread's returns, and the waiting thread must be granted exactly 3, on the expected cycle. In every pool and for every pair of waiting and reserving threads, a grant that only fills a reserve must leave the waiting thread's shared room of -8 negative, so that nothing is granted to it. In every pool and for every waiting thread, a new reserve of 1 reloads a shared room of exactly -1 while the thread waits with four micro-ops queued, and nothing more may be granted to it.
   * - ``+test=config``
     - Refused reserves and caps, a reserve and a cap each reached exactly, a cap lowered below the held count, and repeated writes before the copy catches up. Sixteen random cap and reserve writes under traffic, among them caps just below or at the reserve last written, must each be taken or refused as the reference model predicts, and the run fails unless both outcomes occur. A cap is raised from 0 at eight ring phases of the copy loop, twice, and each first grant under it must load within 6 ring cycles plus 14 ``clk`` cycles of the write. That is the bound of the interface specification, section Configuration writes, without the extra synchronizer cycle, which the RTL simulation never takes.
   * - ``+test=ranges``
     - Refused ranges, wrap with stalls so that grants of eight start at every bank (with a queued burst from each bank that the stalls happen to miss), and range changes with micro-ops queued. After a change, threads 1 to 3 wrap their moved ranges with stalls, so that window refills cross the last row of each. A ring reset with live queues returns the ranges to their defaults.
   * - ``+test=resets``
     - Each reset alone in mid-traffic, with an access in the first cycle after it ends. Ring resets with ``clk`` stopped at each edge of a copy and at ``clk`` periods of 6.6 to 10 ns must each give the reload's two idle grant edges. Core resets moved through a copy at ``clk`` periods of 6.6 to 10 ns must each bring the cap written just before the copy, with ``ren_ready`` within the bound of the interface specification, section Resets.
   * - ``+test=ring``
     - Every cap and reserve is written with a value of its own, and the caps and reserves are read back. Every address is then read under traffic with packets for other stops. Random writes of every kind follow, and the run fails unless some are taken and some refused.
   * - ``+test=bad_inputs``
     - Bad counts, partitions and addresses.

The assertions in the RTL are active in every run. The pools compare every headroom register with its definition, the windows check that a fill never overruns them, and the arbiter checks that a window appended from the input register has its fetch position at the input group's tail. No timing exception lies inside one clock, so none needs an assertion. The macro wrapper asserts that the macro's enables are low whenever ``scan_en`` is high. The ``+test=resets`` run raises ``scan_en`` in mid-traffic, so that assertion sees a case in which it could fire.

Mutants
~~~~~~~

Sign-off's mutant check in run 23, on the RTL of commit b07245f, catches 27 of the 30 mutants drawn over all modules and 19 of the 20 drawn in control logic, against bars of 26 and 14. Four survivors remain. None of them changes what a run that this specification allows can see at the ports, on the RTL and on the scan netlist alike:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why it survives
   * - The ROB pool's saturation of a shared room clamps values above 12 to 8, instead of values above 8
     - The saturated room is compared only with prefix counts of 8 or less, so a stored 9 to 12 gives the same answer as 8. The pool forms the next saturated room from its counts, never from this register, so the next cycle overwrites it.
   * - The core tree's shift select is stuck at 1
     - In the RTL every core register is on group 0, whose two branches carry the same clock, roots 1 to 3 have no loads, and the delay steps have no delay. It is a timing fault of the netlist, which the scan shift simulation and sign-off's timing cover.
   * - The clock-gate enable of staging slot 5 fires for counts above 1, instead of above 5
     - Staging feeds only the bypass register, because the bank write registers load from the input register. Output slot 5 loads from the bypass register only when slot 5 of a bypass group is granted, and staging slot 5 takes that group's micro-op in both designs. The extra loads of a group of two to five micro-ops therefore never reach a port, and only the gated clock's edges differ. The testbench cannot count them, because sign-off's bench rules keep it from reaching inside the design, and this specification requires only that staging be enabled by a valid input register, not each slot by the group's count.
   * - The write enable of bank 2's macro ignores ``scan_en``
     - In the RTL no register is in a chain, so a shift edge acts on every register like a functional edge with every clock gate open. A macro write at that edge is the write of a group accepted two edges earlier, to a free row and with that group's micro-op. The mutant keeps this write, which the design drops, and micro-ops already queued stay intact in both. No run may count on either outcome, because in the netlist a shift edge loads every flip-flop from its chain (interface specification, section Scan), so the testbench treats a shift like a core reset. The macro wrapper's assertion fires on the mutant in ``+test=resets``, but sign-off's mutant check runs without assertions.

A trial run, kept out of the testbench because it cannot pass on the scan netlist, gave one ``scan_clk`` rise with ``scan_en`` high in test mode and kept the RTL's state through it. Thirty-two micro-ops queued before it came out intact in both designs, and a single micro-op whose bank 2 write fell on that edge was lost by the design and kept by the mutant.

Run 13 left a fifth survivor in the same saturation, which clamps below -1 instead of below 0. Yosys holds the constant 0 as a one-bit signed value, so its inverted bit is -1, and the mutated pool stores a reloaded room of -1 as 15. The reload case of the credits run catches it.
