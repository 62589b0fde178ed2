Model checks
============

The credit and ordering protocol of the queue is checked in two small Murphi models before the stall arbiter's RTL is written. The first model holds the messages between rename, the queue and dispatch, and treats any message that its receiver does not expect as an error. The second model follows the arbiter pipeline cycle by cycle, with its windows, pools, headroom registers, banks and bypass. Both run in ``model/murphi`` with Debian's ``rumur``, whose generated C is compiled with ``-O2 -mcx16``.

Running the models
------------------

You run both models with ``make model``. It builds into ``MODEL_BUILD`` (``/tmp/raq-model`` unless you pass another folder), fails if either model reports an error, crashes or runs past five minutes, and prints the state count of each. ``make model-unfixed`` builds four variants, each with one fix switched off by a constant, and passes only if every variant gives a counterexample. Both targets use two verifier threads and run outside CI.

.. list-table:: Fix switches
   :header-rows: 1

   * - Model
     - Constant
     - Fix that it switches
   * - ``messages.m``
     - ``READY_RULE_FIXED``
     - ``ren_ready`` less one more group when it was high in the cycle before
   * - ``arbiter.m``
     - ``STARVATION_GUARD``
     - loss counter that forces a pick after the limit
   * - ``arbiter.m``
     - ``FILL_AFTER_RETURNS``
     - reserve fill of a grant taken from the held count after that cycle's returns
   * - ``arbiter.m``
     - ``PENDING_IN_RETURNS``
     - returns and the fill taken from the held count with the pending grant, not from the late register

Messages model
--------------

Each rule firing is one ``clk`` cycle. Rename offers a group of one or two micro-ops (or a bad group of count 0) only to a thread whose registered ready is high. The queue computes the next ready from the state before the edge, by the rule of the specification's rename port. One thread is granted per cycle, and the grant is the longest count that the queue, the free count and the thread's cap allow, with any thread chosen (the pick rule itself is checked in the arbiter model). Grants pass the grant register, the read or bypass stage and the output register, and dispatch then owns the credits. Dispatch returns credits that it owns. Returns are registered at the port and applied one edge later. A core reset can occur at any time, and ready stays low until the configuration copy has arrived.

Rows are counted as busy from the transfer until the macro read (bank path) or the macro write (bypass path).

.. list-table:: Messages model checks
   :header-rows: 1

   * - Check
     - Kind
   * - a transfer needs no more rows than the thread has free
     - assertion at the transfer
   * - a return finds the credit held
     - assertion at the edge that applies it
   * - dispatch never receives more micro-ops than the pool
     - assertion at the dispatch edge
   * - held plus free equals the pool, and every held credit is in the pipeline, owned by dispatch or returning
     - invariant
   * - held never exceeds the cap, and ready is low until the copy has arrived
     - invariant
   * - from every state the queue can drain with every credit back, and each thread can become ready
     - liveness

Rename is modelled as obeying ready, so a transfer while ready is low is excluded by construction, and the full-queue assertion carries the check.

Arbiter model
-------------

Each rule firing is one ``clk`` cycle with the edges of the specification's pipeline table. The input register loads at E0. At E1 staging, the bank write registers and the window append load, and a bypass grant can be taken from the input register. At E2 the macros are written and the earliest bank grant loads, together with each bank's read enable and row. At E3 the macro is read or the bypass register loads from staging, and at E4 the output register loads. Each thread owns two rows in each of two banks. Slot and bank placement, the head bank, and the rule that a bank before the head bank reads the next row (wrapping to the base) follow the specification.

The pools follow the pipeline of the specification's credit pools section. The held and free counts and the shared room register run one grant late, a pending register holds the last grant's thread, need and spill, and the saturated cap room and shared room are registers of their own that take the same cycle's grant. Each cycle the late registers take the pending grant and the returns, and the saturated rooms are formed from the new late values less the grant of the cycle. The fit check reads only the saturated rooms, so a wrong register changes the grants. The pick is round robin after the last granted thread, first among threads at the loss limit, then among qualifying threads, then among all threads with k of at least 1.

Every micro-op carries its thread's sequence number, and the numbers are renumbered after each dispatch so that the next expected one is always 0. Idle fields, free rows and window entries beyond the count are undefined.

.. list-table:: Arbiter model checks
   :header-rows: 1

   * - Check
     - Kind
   * - each output slot carries the thread's next micro-op (data, order, nothing lost or repeated)
     - assertion at the output register
   * - a bank read finds a written row, and no row is read and written at one edge
     - assertion at E3
   * - a macro write never hits a row whose micro-op is still queued
     - assertion at E2
   * - a bypass grant finds its group in staging at E2
     - assertion
   * - a grant never exceeds the cap or the shared room by definition
     - assertion at the grant
   * - held plus free equals the pool, held is within the cap, and the free count covers every unmet reserve, on the counts with the pending grant
     - invariant
   * - the late shared room equals its definition on the late counts, and each saturated room equals the saturated definition on the counts with the pending grant, after every edge
     - invariant
   * - a thread with k of at least 1 is granted within the loss limit plus one further cycle
     - invariant
   * - with every credit back, each thread with micro-ops fits
     - invariant

Sizes and what the models leave out
-----------------------------------

.. list-table:: Model sizes
   :header-rows: 1

   * - Parameter
     - Messages
     - Arbiter
     - Design
   * - threads
     - 2
     - 2
     - 4
   * - group and dispatch width
     - 2
     - 2
     - 8
   * - banks, rows per thread
     - not modelled, 4 entries
     - 2, 2
     - 8, 16 at reset
   * - pools
     - one of 3, cap 2
     - ROB of 2, LQ of 2
     - 3 plus ``SCHED_PARTS``
   * - caps and reserves
     - cap 2 each
     - thread 0: ROB reserve 1, LQ cap 1
     - set over the ring
   * - returns per cycle
     - up to 3 per thread
     - 1 per pool
     - 8 per pool
   * - loss limit
     - not modelled
     - 2
     - 8

The arbiter model was first written with a ROB of 3, a load bit chosen per micro-op for both threads, any return pattern and a loss limit of 8. It had not finished after five minutes, so it was cut down to the sizes above. It therefore leaves out:

* mixed classes within a thread (thread 0 sends only loads and thread 1 none), so prefixes limited in the middle of a mixed group and load queue collisions between threads are left to the testbench;
* more than one return per pool per cycle;
* the deadlock check as a liveness property, which the verifier could not prove within the limit; the two invariants on waiting and on a drained pool stand in for it;
* window refill from the class arrays (the model's window always holds the whole queue);
* ring writes of caps, reserves and ranges, the two-cycle recompute and range changes;
* resets (the messages model covers the core reset).

Results
-------

The runs below were made with ``make model THREADS=1`` and ``make model-unfixed THREADS=1`` on the pool pipeline of run 23, on one verifier thread. The arbiter model explores exactly as many states as before that change (720,208), because the late registers and the pending grant hold the same information as the registers that they replace.

.. list-table:: Results
   :header-rows: 1

   * - Run
     - Result
     - States
     - Time
   * - ``messages``
     - no error
     - 31,651
     - 13 s
   * - ``arbiter``
     - no error
     - 720,208
     - 193 s
   * - ``messages-ready`` (no ready correction)
     - transfer into a full queue
     - 179
     - under 1 s
   * - ``arbiter-guard`` (no starvation guard)
     - a fitting thread waits past the limit
     - 536,084
     - 129 s
   * - ``arbiter-fill`` (fill from the held count before returns)
     - saturated shared room differs from its definition
     - 1,793
     - under 1 s
   * - ``arbiter-pending`` (returns and fill from the late held count)
     - late shared room differs from its definition
     - 8,353
     - 1 s

Decisions for the specification
-------------------------------

Writing the models needed these rules, which the specification must state:

* A row is busy from the rename transfer until the macro read of its grant, or until its macro write for a bypass-granted micro-op. The ready rule keeps every transfer within the free rows on that count.
* A bypass-granted micro-op is still written to its bank at E2, and its row is free from the grant, because the head has moved past it.
* The loss counter counts cycles in which the thread had k of at least 1 and was not granted. It is not cleared in cycles with k of 0, only by a grant. A thread at the limit is picked only if its k is at least 1.
* With two threads at the limit, round robin picks one, so a fitting thread waits at most the limit plus the number of threads less one.
* Returns for thread t in pool r are applied before the grant's fill is computed, and the fill uses the held count less those returns.
* With the counts one grant late, the return check, the split of returns and the fill use the held count with the pending grant added. The late registers take the pending grant and the returns in the same edge, and the saturated rooms take the same cycle's grant on top.
* Dispatch never sees a bank group and a bypass group in one cycle, and order is grant order, because both paths take two edges from the grant register.

Counterexamples as testbench cases
----------------------------------

Each counterexample below is a directed testbench case. Numbers are given at the design's sizes and ports.

**Ready loaded before the transfer is seen.** Give thread 0 a range of 2 rows (16 entries) and a ROB cap of 0, so nothing is granted and nothing drains. Hold ``ren_valid`` high with ``ren_tid`` 0 and ``ren_count`` 8 whenever ``ren_ready[0]`` is high, for 20 cycles. Expect exactly two transfers and no third one, and expect every one of the 16 micro-ops at ``dsp_uop`` in order once the cap is raised. Without the correction a third group enters while the second is still in the input register, and 8 micro-ops are overwritten.

**Credit-limited thread against a qualifying thread.** Program thread 0's load queue cap to 4. Send thread 0 two groups of eight loads, and keep thread 1 sending groups of eight ALU micro-ops (partition 7, no load or store bit) every cycle that ``ren_ready[1]`` is high, with every credit returned on the ``crd_*`` ports two cycles after its dispatch. Expect thread 0 to be granted within 9 cycles of the first cycle in which four of its loads fit (the limit of 8 losses plus one), so that ``dsp_tid`` 0 with ``dsp_valid`` 8'h0f appears two edges after that grant, and again after its loads return. Without the guard thread 0 is never dispatched while thread 1 streams.

**Grant and return in one cycle.** Program thread 0's ROB reserve to 8 and leave the other reserves at 0. Let thread 0 hold exactly 8 ROB entries. Then, in each of 40 consecutive cycles, return one of thread 0's ROB credits on ``crd_rob_valid``/``crd_rob_tid`` and have one new thread 0 micro-op granted in the cycle that the return takes effect (one edge after the port samples it). Read thread 1's shared room through its grants: afterwards send thread 1 enough ALU micro-ops to need every ROB entry not held by thread 0. Expect thread 1 to be granted 504 entries (512 less thread 0's 8) and the simulation assertion that every headroom register equals its definition never to fire. Without the fix the room falls by one per cycle, so thread 1 gets 40 fewer entries and the assertion fires in the first such cycle.
