compact-1
=========

The compact derivative's floorplan was derived in six trials, each judged at placement or global
route before any detailed route. Trials 1 to 3 ran on working states of the flow and settings after
a84c5c0, trial 4 is 6118b45, trial 5 b9dbbca and trial 6 438ff77 (the settings in
``flow/levels/nma_compact.tcl``). Every trial ran at eight threads from release 1.3's sources,
synthesized with the 833 ps constraints, and was laid out with ``constraints/func.sdc`` at 941 ps.
Placed slack is the placement stage's at SS with the scan flops stitched, the clock gates in place,
ideal clocks, the constraints' 5% derate and 30 ps of setup uncertainty. Overflow is counted against
the capacity less the flow's 25% adjustment on M2 to M7, as the router's congestion report lists it.

.. list-table::
   :header-rows: 1
   :widths: 8 32 12 12 12 12 12

   * - Trial
     - Change from the trial before
     - Free-row density placed
     - Placed WNS (ps)
     - Overflow first / repaired
     - WNS after repair (ps)
     - Router violations
   * - 1
     - bands 12.0 and 14.9 um, gap 18 um, square slices
     - 73.2%
     - -256.4
     - not routed
     - 
     - 
   * - 2
     - rows back to back, released bands and slices
     - 66.3%
     - -130.9
     - 13 / 16
     - +26.2
     - not routed
   * - 3
     - ties gathered below the pin edges, channels capped at 50%
     - 66.3%
     - -167.6
     - 7 / 11
     - +21.7
     - 543, 536 on M4 at the 128x64 pin edges
   * - 4
     - 128x64 row at x = 80.082 um, a whole number of strap steps from its released place
     - 65.5%
     - -165.2
     - 20 / 13
     - +7.5
     - 0
   * - 5
     - SLVT spare gates in the decoder, encoder and open-line table
     - 65.5%
     - -165.2
     - 5 / 11
     - +13.1
     - 0
   * - 6
     - decap by the clock tree's local charge
     - 65.5%
     - -165.2
     - 5 / 11
     - +13.1
     - 0

The first trial took the lost width from the bands and kept the gap between the macro rows at its
18 um minimum. Its bands of 12.0 and 14.9 um lost every row to the 14 um row minimum and the 2 um
halo, 807 um2 of rows, and its free rows came to 12,170.1 um2. The cells, taps and spares outside the
regions took 8,909.3 um2 of them, 73.2%, over the limit of 72% that was set before the trial. No pin
edge faces the gap between the rows, so the second trial put the rows back to back and gave the bands
their released widths: 13,464.6 um2 of free rows, 59.8% before placement and 66.3% after.

The second trial's first global route left 13 tracks in 12 gcells, eight of them in the channels
between the register file slices, and its repaired route 16 in 13. The nets there were the gated
clocks from the clock gate square, the slices' shared selects and outputs from the west half to the
``wrd_`` pins, which pass through the horizontal channel. Six gcells over the 128x64 macros held the
wires of tie cells for their write-mask pins, which legalization had put into the east band, beyond
the facing macro. The third trial capped the channels at half their rows in global placement and gave
eight neighbouring constant pins one tie below the macro's pin edge. The channels then held one
gcell of 11.

The third trial's detailed route, started by hand from its repaired global route with a copy of the
stage that allows overflow, left 543 violations, 536 of them end-of-line and spacing faults on M4 at
the pin edges of the 128x64 row. That run loaded RVT and LVT timing only, so its slack is not
quoted. The row stood at x = 79.434 um, 20.088 um west of its released place, which is not a whole
number of the core straps' 2.16 um steps. At 80.082 um, nine steps west, the fourth trial's detailed
route left none.

The router's extra rounds against overflow end at the sixth with the remaining gcells each one track
over the adjusted capacity, and report free tracks beside each of them. A run with 100 rounds
allowed ended at the same sixth round with the same 7 tracks, and a placement density of 0.69 in
place of 0.72 left 9 tracks after the repair and 8.3 ps of slack, so neither is in the flow. Of the
fourth trial's 13 gcells, nine lay at macro pin edges, where the adjusted capacity is 3 to 9 tracks,
and four in the logic at (40, 23), (44, 30), (139, 23) and (112, 43) um. The derivative's settings
therefore let the detailed route start with up to 16 tracks over the adjusted capacity.

.. image:: compact-1-before.png
   :width: 400

The congestion map of trial 2's final placement, routed again in memory: the channel crossing, the
pin channel mouths and the macros carry the hottest gcells. The map of the final layout is in
``compact-1-after.png``.

.. image:: compact-1-after.png
   :width: 400

Slack by class
--------------

``make compact-path-classes`` on the final layout of trial 6, with the flow's extraction at SS and
941 ps (sign-off read +42.0 ps for the worst path of trial 5, against the flow's +31.3 ps):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Class
     - WNS (ps)
     - Inside (ps)
     - Worst path
   * - SRAM writes
     - 31.3
     - 
     - ``u_olt.valid[17]`` to a pending-write read address
   * - other
     - 32.4
     - 
     - ``u_exec.p7_data_q[114]`` to ``u_enc.wrd_data[23]``
   * - decoder and encoder
     - 44.2
     - 
     - ``u_dec.d1_syndrome[7]`` to ``u_dec.d2_single``
   * - open-line table
     - 56.3
     - 
     - ``u_exec.p7_entry[2]`` to ``u_olt.victim[57]``
   * - operand select
     - 62.4
     - 
     - ``u_exec.p3_entry[0]`` to ``u_exec.u_opsel.sibling_q[88]``
   * - loop
     - 75.8
     - 
     - ``u_exec.u_opsel.operand_q[6]`` to ``sibling_q[55]``
   * - west inputs
     - 96.7
     - 373.6 of 531
     - ``rsp_ready`` to ``u_rsp.queue_count[2]``
   * - east inputs
     - 99.0
     - 281.9 of 441
     - ``rdd_id[2]`` to ``u_dec.in_id[2]``
   * - east outputs
     - 108.5
     - 326.4 of 441
     - ``u_mrq.mrq_addr[23]`` to ``mrq_addr[23]``
   * - west outputs
     - 212.8
     - 312.1 of 531
     - ``u_rsp.rsp_data[89]`` to ``rsp_data[89]``
   * - SRAM reads
     - 274.2
     - 
     - a register file flop to a 128x64 write data pin
   * - scan
     - 192.1
     - 
     - shift paths at 941 ps in ``func`` timing
   * - crossings
     - 706.3
     - 
     - bounded at 941 ps

``make compact-spare-trial`` puts the nearest free spare NAND2 of a unit's threshold voltage into
the middle net of the worst path into that unit, with both inputs on the old net, and compares the
arrival at the old load pin:

.. list-table::
   :header-rows: 1
   :widths: 26 20 18 18 18

   * - Path into
     - Spare
     - Added at the load
     - Endpoint slack before
     - After
   * - lanes
     - SLVT, 6.5 um
     - 50.8 ps
     - 47.8 ps
     - -14.3 ps
   * - operand select
     - SLVT, 9.0 um
     - 39.1 ps
     - 50.2 ps
     - +10.3 ps
   * - register file
     - SLVT, 10.7 um
     - 49.0 ps
     - 78.5 ps
     - +35.9 ps
   * - open-line table
     - SLVT, 6.5 um
     - 26.3 ps
     - 50.8 ps
     - +24.4 ps
   * - decoder
     - SLVT, 4.5 um
     - 55.5 ps
     - 47.8 ps
     - -16.2 ps
   * - response queue
     - RVT, 42.0 um
     - 105.4 ps
     - 55.3 ps
     - -82.7 ps
   * - pending-write addresses
     - RVT, 48.1 um
     - 341.6 ps
     - 23.2 ps
     - -356.5 ps

Trial 4, with RVT spares in the decoder and the open-line table, added 141.1 ps and 48.4 ps there.
A one-gate fix with an SLVT spare within 10 um therefore needs about 60 ps of slack on its path,
and one with an RVT spare about 120 ps. The ports' classes and the SRAM reads have that much on
their worst paths with an RVT spare only where the spare stands near: the response queue's and the
pending-write address's nearest RVT spares stood 42 and 48 um from those loads, since the open-line
table's SLVT clusters cover the rows around them. In the core clock's logic no class has 60 ps on its
worst path, except the loop (75.8 ps) and the operand select (62.4 ps), so a fix there fits only on
a path with its own slack above the figure.

Sign-off
--------

Trial 5's layout went through a whole ``signoff run signoff/nma_compact.toml -j 8`` in 37 min 50 s.
Every check passed but ``record``, which found no row for the level in ``runs/signoff.csv``: setup
+42.0 ps at SS, hold +9.0 ps at FF, drop 1.57%, power 103.8 mW at TT, 72,871 placed cells and
67.1% utilization by the sign-off's own count. Trial 6 changed only the decap.
