Run 27: chain ends, bounded clock leaves and the routed hold mending in one flow
=================================================================================

Run 27 builds the block from an empty build folder in a clean clone of commit 62968ba, which holds the frozen
RTL, the chain ends of run 24 and the tree stage of run 26, with the ECO script of commit b4d5985 (run 25) in
place of its own. ``make place``, ``make droute`` and ``make gds`` ran on 8 threads, from 23:43. The question was
whether the three physical changes work together through routing. The ECO had not ended when the session had to
close, so no final database, GDS or sign-off figure comes from this run.

Stages
------

Placement is the same as run 24's (-146.9 ps, TNS -116.1 ns, hold +11.0 ps with ideal clocks), as expected,
because run 24 placed the same inputs. The tree stage repeated run 26's steps on this placement::

    cts: 130 clock gates spread over 40.0 um split by location, 273 clones
    cts: 394 clock gates driven through one leaf buffer
    cts: 438 registers moved to a leaf within 20.0 um, 31 left with no leaf in reach
    cts: hold buffers 4083, 297.8 um2, 2.18% of 13682.2 um2 standard cell area
    worst slack max -204.0
    worst slack min 3.0

The global route had no overflow, with 77.5% at the worst cut (cut 4), and the detailed route ended with 0
violations and 874,902 um of wire after 42 minutes.

.. image:: images/run27_groute.png

(The global route's layout picture, drawn by the stage.)

Clocks on the routed wires
--------------------------

An own probe read the detailed route's extracted wires (``5_2_droute.spef``) with the functional constraints,
one corner a session. It is not sign-off's check, and the ECO still changes the block after it.

.. list-table::
   :header-rows: 1

   * - Routed, before the ECO
     - Run 22 (sign-off, after the ECO)
     - Run 27 (own probe)
   * - Clock pins over 60 ps at TT
     - 59 of 10,464, worst 111.86 ps
     - 12 of 10,901, worst 83.3 ps (``_161852_``)
   * - Port registers outside 58.8 ps of the mean at SS
     - 197 of 4,550 (earliest 362.4 ps against a mean of 431.8 ps)
     - 37 of 4,565 (mean 476.7 ps, latest 561.8 ps at ``u_input_stage.g_slot_data[4].slot_input_uop[51]``)

The early slot registers of run 22 are gone. The misses left are late registers and a few leaves that the tree
stage left off-centre or without a leaf in reach, which run 29 traced and changed.

ECO
---

The ECO's own timing of the routed wires before its repairs, against run 22's::

    run 22  eco: before: setup -192.1 ps at SS, 147.7 ps at FF, TNS -131502.7 ps, hold -23.9 ps at SS, -41.6 ps at FF, 48 slew and capacitance violations
    run 27  eco: before: setup -171.4 ps at SS, 158.5 ps at FF, TNS -103994.9 ps, hold -57.8 ps at SS, -50.5 ps at FF, 366 slew and capacitance violations

Setup starts 20.7 ps better, but there is more hold to mend (602 hold buffers against 288) and more slew to
repair, much of it at the new chain ends next to the ports. Six ``ret_raw`` and two scan registers were left
without hold mending because their setup slack is short. The ECO added 5,153 cells and routed 9,362 nets. Its
first route session had not finished at 03:00 (2,775 violations at 70% of an iteration), so its routed hold
mending, final figures and DRT-1231 behaviour are not known from this run.

Not done
--------

The ECO did not finish, and the final stage, GDS, sign-off and the own checks on the routed block were not run.
The RTL of commit 62968ba is the frozen RTL, so the pools' change of run 23 is not in this block.
