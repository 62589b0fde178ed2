Run 24: scan chains end next to their ports
===========================================

Run 24 is ``make place NUM_CORES=2`` in a clone of 1c16d1c with the new chain order of 2f75850 in the scan
stitch (only a comment of the stitch was reworded after the run). It started from run 22's global placement, so only the placement stage (clock-root blocks, stitch, port buffers
and repair) ran again, in about 14 minutes on two threads. ``make check-floorplan`` and
``make check-floorplan-bad`` followed. The run stops at placement, and no clock tree, route or sign-off ran.

Cause
-----

Sign-off of run 22 read one output miss in func::

    fail output_setup/func/SS: -0.01603 ns (at least 0), g_bank[4].u_bank.class_array[6][2]$_DFFE_PP_/QN to scan_out[10]; 1 of 591 endpoints miss, by 0.01603 ns in all

The stitch sorted each group's flip-flops slice by slice from west to east and cut the list into four runs of
653, so chain 4g+p held the p-th quarter of the strip and began and ended wherever that quarter did. Every
``scan_in`` and ``scan_out`` pin is on the west edge. Chain 10 therefore ended at x = 324 um, 377 um from its
port, and its output path is a row of twelve repeaters. On run 22's placed database (own probe, SS, func,
placement estimates, ideal clocks)::

    g_bank[4].u_bank.class_array[6][2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)   102.49  102.49 v
    ... 12 x BUFx6f_ASAP7_75t_L ...
    output38302/Y (BUFx2_ASAP7_75t_L)                                        35.77  585.97 v
    scan_out[10] (out)                                                              586.23 v
    -588.00  553.00   output external delay
                         -33.23   slack (VIOLATED)

``scan_out[6]`` (-25.9 ps) and ``scan_out[14]`` (-32.3 ps) missed there too, from 386 and 377 um, and
``scan_out[2]`` had 15.9 ps. The port budget in func is 588 ps of the 1,176 ps period for both scan inputs and
outputs.

Fix
---

The stitch now picks each chain's ends before it fills the chains. For chain c it takes the core flip-flop of
c's group nearest ``scan_in[c]`` as the first cell and the one nearest ``scan_out[c]`` as the last, skipping
synchronizer first stages for the last. A group's last chain must end on the ring tree, so its ring register
nearest ``scan_out[c]`` is moved to the end of the ring registers instead. The remaining flip-flops fill the
chains in the old slice order, so every chain still holds 653 flip-flops of its own group's slices. The long
wire that used to join a port to a far chain end now joins the first or last cell to the chain's body. That
link is timed over the whole period in func and over 10 ns in shift, and the chains' total length, flip-flop
centre to centre with the ports, is 31,770 um against 31,844 um before. No buffer was added by hand.

The floorplan check gained one item, ``chain_ends``, which fails a chain whose first or last flip-flop lies
more than 75 um from its port. On run 22's placed database it fails::

    FAIL chain_ends: 28 chain ends over 75 um from their ports, farthest 386.4 um ...

The bad case's chain flip-flop was moved 40 um east, so that it fails this item as well (95.4 and 97.4 um from
its ports).

Results
-------

Slack and distance from the own probe, SS, func, placement estimates, ideal clocks, on run 22's
``3_2_place.odb`` (before) and run 24's (after). Distance is from the flip-flop's centre to the pin's centre,
across and along the strip. The ends of chains 3, 7, 11 and 15 are ring registers, launched by ``ring_clk``.

=====  ==================  ==================  ==================  ==================
Chain  Input slack (ps)    First flop (um)     Output slack (ps)   Last flop (um)
=====  ==================  ==================  ==================  ==================
0      +451.1 / +501.0     43.5 / 4.6          +217.3 / +433.8     183.3 / 6.3
1      +311.7 / +500.0     169.8 / 5.3         +126.2 / +432.1     254.9 / 6.0
2      +242.1 / +498.3     245.7 / 6.4         +15.9 / +430.0      344.8 / 6.2
3      +132.4 / +498.6     336.6 / 6.3         +328.1 / +435.8     112.7 / 16.1
4      +450.2 / +501.5     44.6 / 4.2          +271.2 / +434.8     132.1 / 5.8
5      +334.3 / +501.3     120.1 / 4.4         +150.1 / +432.9     210.5 / 5.5
6      +275.9 / +501.6     212.1 / 4.2         -25.9 / +432.1      386.4 / 6.8
7      +98.5 / +501.7      373.4 / 4.1         +360.3 / +438.9     82.4 / 22.6
8      +449.3 / +495.8     44.9 / 8.2          +209.6 / +427.7     162.4 / 8.6
9      +313.9 / +495.7     156.1 / 8.4         +168.2 / +426.4     224.1 / 9.2
10     +254.6 / +495.6     234.2 / 8.6         -33.2 / +427.3      377.4 / 9.1
11     +104.9 / +494.9     369.0 / 9.3         +385.0 / +369.2     88.1 / 53.4
12     +427.1 / +491.6     59.5 / 12.8         +210.4 / +415.7     171.2 / 12.5
13     +309.5 / +491.4     159.0 / 12.9        +147.4 / +417.7     229.9 / 12.8
14     +246.6 / +491.1     241.5 / 13.3        -32.3 / +416.6      377.0 / 12.4
15     +102.1 / +491.5     371.3 / 13.0        +365.3 / +427.9     93.1 / 27.6
=====  ==================  ==================  ==================  ==================

The worst output slack went from -33.2 to +369.2 ps and the worst input slack from +98.5 to +491.1 ps. The
worst setup slack at any SI pin is now that of a chain's first cell from its port (+491.1 ps), so the new
flip-flop to flip-flop links have more.

.. list-table::
   :header-rows: 1

   * - Placement, SS, ideal clocks
     - Run 22
     - Run 24
   * - Setup
     - -146.7 ps, TNS -115,964.7 ps
     - -146.9 ps, TNS -116,147.6 ps
   * - Hold (worst endpoint)
     - +12.8 ps, ``ren_uop[462]``
     - +11.0 ps, ``scan_in[7]``
   * - Repair buffers on long nets
     - 421 in 56 nets
     - 481 in 56 nets
   * - Design area
     - 14,734 um2
     - 14,738 um2
   * - Chain lengths, slices
     - 653 each, 84 slices, widest 10.42 um
     - 653 each, 84 slices, widest 10.42 um

``make check-floorplan`` passed every item, ``chain_ends`` with the farthest end at 53.4 um (the ring register
that ends chain 11). ``make check-floorplan-bad`` rejected its case as before and also printed
``FAIL chain_ends``.

Open points
-----------

The first cells now sit a few microns from their input buffers, so the scan inputs' hold falls. On the
placement estimates with ideal clocks it is +11.0 to +22.1 ps at SS and +1.1 to +5.2 ps at FF (an own probe
with the FF libraries), against +24.7 ps and more at FF before. Once the tree is built, the inputs count from
the mean clock arrival, so a first cell clocked early misses hold unless the tree stage's hold repair buffers
it. That stage, the route, the ECO and sign-off were not run, so neither the output miss's end nor the hold at
these 16 pins was seen after the tree. The scan shift simulation needs the final database and was not run.
Shift and capture timing of the new links were not measured.
