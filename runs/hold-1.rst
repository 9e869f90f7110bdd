hold-1
======

The layout of signoff-3 held 8,408 hold buffers, 670.8 um2 of 10,943 um2 of cells, and the flow of
c227ab1 put 9,233 into the RTL with the decoder leg. ``make hold-buffers`` follows each chain of hold
buffers in the routed database to the endpoint of its worst hold path, classes it, and times it at
SS and FF on the extracted wires with and without the chain's own delay. A chain is needed where the
slack less that delay misses at either corner. Func and shift gave the same figures on both layouts,
because the hold paths differ only in the scan enable, which no hold buffer is on. Power is the sum
of the chains' cells in the sign-off power check on the workload (TT, ``func``).

Where they sat
--------------

On the layout of signoff-3, in both modes. Of the needed buffers, 1,047 are missing only at FF,
2,323 at both corners and one only at SS.

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Needed
     - Met hold without them
     - Area (um2)
     - Power (uW)
   * - scan step between two clock gates' trees
     - 5,017
     - 869
     - 4,148
     - 388.9
     - 395.7
   * - input port (``req_``, ``rdd_``)
     - 2,291
     - 2,289
     - 2
     - 198.7
     - 482.3
   * - register file macro pin
     - 554
     - 139
     - 415
     - 42.9
     - 371.4
   * - scan step in one tree
     - 479
     - 11
     - 468
     - 35.2
     - 36.1
   * - ring clock domain, scan inputs, other
     - 67
     - 63
     - 4
     - 5.2
     - 0.6
   * - total
     - 8,408
     - 3,371
     - 5,037
     - 670.8
     - 1,286.1

Causes and fixes
----------------

Margins. The tree stage repaired hold to 15 ps and the global-route stage to 10 ps, both on top of
the constraints' 10 ps uncertainty, and at any margin of 0 or more the repair also pads ends that
meet hold narrowly. 5,037 buffers, 60%, stood on paths that met hold without them on the routed
wires, 4,836 of them within 15 ps. Hold is now repaired only where it misses, with a margin just
under zero, which ends the padding, at the tree stage, on the global routes and on the extracted
wires. On the extracted wires a margin of 0 had still padded 490 ends for 0.5 ps of final slack.

Scan order. A chain ran north and south through its strip by location alone, so 7,622 of its steps
went from one clock gate's tree into another's, where the skew between the trees reached 35 ps at FF
and 869 steps missed hold. A chain now takes the flops of one tree together, looking sixteen flops
ahead along its loop. On the same placement this left 1,755 such steps for 3 mm more chain wire; on
the RTL with the decoder leg there are 2,095.

Delay cells. The pattern that keeps the weakest drives out of repair also kept out the kit's HB delay
cells, so every delay was built from BUFx2 chains: an input port path needed 37 ps at FF, three or
four BUFx2. Hold repair alone now takes the HB cells, and an HB4xp67 gives about 38 ps at FF in 0.10
um2.

The input ports carry the largest need that remains. Their minimum input delay of 0 counts from the
mean clock arrival, and their registers' clocks take the 5% late derate against the early one of the
reference, with no common path to credit. The macros need 50 ps of hold at every corner.

Results
-------

The layout of route-3, built by the flow of 981c399 on the RTL of ff3c376, in both modes.
Of the needed buffers, 157 are missing only at FF and 645 at both corners.

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Needed
     - Met hold without them
     - Area (um2)
     - Power (uW)
   * - scan step between two clock gates' trees
     - 421
     - 86
     - 335
     - 24.6
     - 14.3
   * - input port
     - 645
     - 644
     - 1
     - 61.8
     - 75.0
   * - register file macro pin
     - 236
     - 57
     - 179
     - 13.8
     - 162.6
   * - scan step in one tree
     - 81
     - 4
     - 77
     - 4.7
     - 0.9
   * - scan inputs, other
     - 15
     - 11
     - 4
     - 1.1
     - 0.5
   * - total
     - 1,398
     - 802
     - 596
     - 106.0
     - 253.2

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3
     - route-3
   * - hold buffers
     - 8,408
     - 1,398
   * - their area (um2)
     - 670.8
     - 106.0
   * - their workload power (mW)
     - 1.29
     - 0.25
   * - cell area, sign-off (um2)
     - 10,943
     - 10,703
   * - workload power, sign-off (mW)
     - 103.5
     - 103.3
   * - hold at FF, func and shift (ps)
     - +6.8
     - +3.0
   * - setup at SS, func (ps)
     - +46.9
     - +43.4

Sign-off's worst hold path is a scan step, ``u_exec.p5_sibling[27]`` to ``u_exec.p5_sibling[19]``, at
+2.96 ps in both modes::

    hold/func/FF  | 0.002962 ns (at least 0), u_exec.p5_sibling[27]$_DFF_P_/QN to u_exec.p5_sibling[19]$_DFF_P_/SI
    hold/shift/FF | 0.002962 ns (at least 0), u_exec.p5_sibling[27]$_DFF_P_/QN to u_exec.p5_sibling[19]$_DFF_P_/SI
    setup/func/SS | 0.04338 ns (at least 0), rdd_id[1] to u_olt.open[8]$_DFFE_PP_/D

596 of the remaining buffers still meet hold without their own delay on the routed wires. They were
put in at the tree stage on the placement's estimates. Leaving hold to the global routes instead put
1,916 buffers in there and cost 19 ps of setup. Leaving it to the extracted wires alone put in 689,
but the ECO's routing of them left hold at -7.8 ps and cost 5.5 ps of setup. The tree stage
therefore keeps its repair. Useful skew for
the macros was not tried: the data macros' address inputs carry the worst setup paths at the routing
stage, and an earlier macro clock would cost them what it gives the write pins.
