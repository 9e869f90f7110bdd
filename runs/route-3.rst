route-3
=======

Detailed routing used to start from a global route with overflow, which the router then detoured. On
the layout of signoff-3 the first global route exceeded the capacity less the flow's 25% adjustment by
246 tracks, the repair on the global routes raised that to 1,621, and the incremental update left
438. The same flow on the RTL with the decoder leg (ff3c376) left 489, 1,678 and 790. The routing
stage now stops before detailed routing when the last global route, or the ECO's, leaves any
overflow, and the layout below, built by the flow of 981c399 on the RTL of ff3c376, starts detailed
routing from none.

Cause
-----

The congestion reports and a map of them put almost all of the overflow in the gcell column just
inside the east edge of the register file region and in the rows along its south edge. The west and
east port edges had none. The region held its 1,280 storage, operand and sibling flops at 58% and not
one other cell, because the placer keeps every cell that is not in a region's group out of it. The
read terms, write muxes and operand select of the 1,024 storage flops therefore stood around the
region, and every wire between them and the flops crossed its 117 um edge.

Fix
---

The storage flop of bit i feeds only the operand and sibling registers of bit i, so the file is split
into four 32-bit slices, each in a region of its own with its storage flops, its operand, sibling and
held-row registers, the P5 and P6 sector registers of its bits, and the cells within two levels of
these flops that reach no other slice. The regions are 30.0 x 24.0 um at 55% and stand two by two
under the 128x64 row, centred on it, 6 um below the macros. Each of the following was found in the
congestion report of the run before it:

- With the slices under the west pair of 128x64 macros, the read data of the other pair crossed the
  east slices' edge, so the slices are centred on the row, whose two pin channels they all read.
- The loads of each macro's read data gathered under its pin edge and overflowed the gcell column
  beside the pending-write macros, so a soft blockage 6 um deep keeps global placement off the rows
  under every pin edge.
- The setup repair on the global routes resizes about 8,000 cells, and the incremental update of
  their routes left 8 to 27 tracks where the first route had 1 to 3, so the design is routed again in
  full after the repair.
- Slices 2 um below the macros sent the read data over the west end of the 128x64 row, where the macro
  grid leaves few tracks, and the P5, P6 and held-row registers of a slice, outside it, crossed its
  south edge in a narrow band, so the slices stand 6 um lower and hold those registers.
- The register file's entry gates stood west of the slices, and the double-spaced upper nets of their
  trees, which keep to M6 and M7, overflowed M6 at the west slices' edge. The 12 gates whose registers
  lie mostly in the slices now stand in a 4 um square where the channels between the slices cross.

These trials changed nothing or made it worse and were dropped: regions for the flops alone (33
tracks after the repair), slices taller than wide (75 against 33), one level of logic in the slices in
place of two (19 against 6), the four slices in one row between the pin channels (3 against 1), a
placement density of 0.65 (7 against 1), a 1 um soft blockage round each slice (no change), and the
router's 25% adjustment given to the placer as well (7 against 3). The router writes its congestion
report only where it leaves overflow, and for seven trials after the clock gates were moved the check
read the report of an earlier run. Those trials, clock nets on M4 to M7, repair buffers joining the
slices, one or two free sites beside the slices' cells, single spacing on the clock tree and taller
slices, were not judged, and none of them is in the flow. The check now removes the old reports
before routing and takes a route that writes none as clean.

The check was seen to fail on the tree of signoff-3, in its first wording, which counted the report's
gcells as edges::

    route: first global route over the adjusted capacity by 246 tracks on 140 gcell edges
    route: repaired global route over the adjusted capacity by 438 tracks on 299 gcell edges
    Error: route.tcl, 67 route: global routing left 438 tracks of overflow on 299 gcell edges, see build/nma/reports/4_congestion_repaired.rpt

and passes on the layout below::

    route: first global route over the adjusted capacity by 0 tracks in 0 gcells
    route: repaired global route over the adjusted capacity by 0 tracks in 0 gcells
    route: 0 router violations left, see build/nma/reports/4_route_drc.rpt
    eco: global route of the repair over the adjusted capacity by 0 tracks in 0 gcells

Results
-------

The first column is the signed-off layout of c977e33, the second the flow of c227ab1 on the RTL with
the decoder leg, and the third the flow of this change on the same RTL. Overflow is in tracks over
the adjusted capacity. Slack, hold, cell area and utilization of the first and third columns are
sign-off's, those of the second the flow's own final report on its extracted wires. Cells and hold
buffers are counted in each final database.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - signoff-3
     - c227ab1 flow, new RTL
     - route-3
   * - first global route, M2 / M3 / M4
     - 59 / 30 / 80
     - 85 / 80 / 108
     - 0 / 0 / 0
   * - first global route, M5 / M6 / M7
     - 12 / 40 / 25
     - 46 / 108 / 62
     - 0 / 0 / 0
   * - first global route, total
     - 246
     - 489
     - 0
   * - after the repair, before and after rerouting
     - 1,621 and 438
     - 1,678 and 790
     - 0
   * - WNS / TNS at SS, func (ps)
     - +46.9 / 0
     - +39.0 / 0
     - +43.4 / 0
   * - hold at FF, func and shift (ps)
     - +6.8
     - +9.7
     - +3.0
   * - cells without fillers, taps and macros included
     - 77,974
     - 81,597
     - 73,466
   * - hold buffers
     - 8,408
     - 9,233
     - 1,398
   * - cell area without macros (um2)
     - 10,943
     - 11,459
     - 10,703
   * - utilization of the core, macros included
     - 59.9%
     - 62%
     - 58.8%

Sign-off of timing and layout on the third column (``--only timing,layout``) passed all 14 of its
checks, among them slack, clocks, electrical, routing, power (103.3 mW) and drop (1.35% on VDD, 1.26%
on VSS). The project's floorplan, register file distance (39.7 um of 60), SLVT share (10.3%), clock
(307.9 ps of insertion, 31.5 ps of skew) and pin order checks passed on it, the equivalence check
proved its placed netlist equal to the RTL, and the early sign-off of its placement passed. DRC, LVS,
the function checks and the whole sign-off were not run on it. The ECO stage's overflow check was
seen to fail on the routed database of the second column::

    eco: global route of the repair over the adjusted capacity by 790 tracks in 574 gcells
    Error: eco.tcl, 85 eco: global routing left 790 tracks of overflow in 574 gcells, see .../reports/4_eco_congestion.rpt

The whole sign-off of this layout passed later from a clean checkout (signoff-5).

Congestion maps
---------------

``make congestion-picture`` routes the final placement globally again in memory, with the route
stage's layers and adjustment, and colours every gcell whose use exceeds 85% of what detailed
routing can fill. The first map is the floorplan of signoff-3, with one register file region: the
region's edges run hot on every side, most of all on its south edge, where the select logic around
it met the flops inside. The second is the final layout, with four slices: no gcell is over
capacity, and the warmest gcells lie in the channels between the slices and along the east edge.
The macros look hot in both because their grid straps take most of the tracks above them.

.. image:: route-3-before.png
   :width: 400

.. image:: route-3-after.png
   :width: 400

The second map's global route reported::

    congestion: 294 x 246 gcells, 433920 gcell layers in use, 0 of them over capacity
