compact-2
=========

The compact derivative's base layers were rebuilt with the 833 ps constraints, from run compact-1's
floorplan, so that one layout serves ``nma_compact`` at 941 ps and ``nma_compact_fast`` at 833 ps.
Every trial ran at eight threads from release 1.3's sources, synthesized as before. Trials 1 to 5
stopped after the repaired global route (``NMA_GLOBAL_ONLY``), each from its own copy of
``flow/levels/nma_compact.tcl`` under ``build/trials``, on the scripts of commit ec84562. Trials 6 and 7
went to GDS in ``build/nma_compact``, trial 7 at commit 2c7394e, and trial 8 changed only the decap
stage of trial 7. The density limits and the decap
budget were set in the plan before trial 1: 72% of the 13,445.0 um2 of free rows at placement, 76%
routed and 84% with the decap.

Overflow is counted against the capacity less the 25% adjustment on M2 to M7, as the router's
congestion report lists it. Routed density is read on the repaired global route for trials 1 to 5 and
on the final layout for trials 6 and 7. Trial 1's settings were also routed in full once, which gave
its figure with decap. WNS after repair is the route stage's own figure at 833 ps.
The slack at both periods comes from ``scripts/trial_slack.tcl`` on a new global route of the
trial's database for trials 1 to 5, and from ``make path-classes`` on the extracted final layout for
trial 7.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 10 10 10 8 16

   * - Trial
     - Change from trial 1
     - Placed
     - Routed
     - With decap
     - Overflow first / repaired
     - WNS after repair (ps)
     - WNS at 833 / 941 ps
   * - 1
     - none: compact-1's settings at 833 ps
     - 66.3%
     - 70.7%
     - 77.3%
     - 8 / 8
     - +8.4
     - -0.4 / +107.6
   * - 2
     - global placement judges congestion against the router's adjusted capacity
     - 66.4%
     - 70.2%
     - 
     - 23 / 11
     - +14.8
     - -25.1 / +82.9
   * - 3
     - each macro's pin ties 1 um from its own pin edge, not at the channel's middle
     - 66.3%
     - 70.9%
     - 
     - 9 / 13
     - +14.0
     - -0.1 / +107.9
   * - 4
     - trials 2 and 3 together
     - 66.4%
     - 70.9%
     - 
     - 16 / 20
     - +5.8
     - -16.4 / +91.6
   * - 5
     - trial 4 with a placement target of 0.68
     - 66.5%
     - 70.2%
     - 
     - 13 / 12
     - +18.0
     - -26.0 / +82.0
   * - 6
     - port margin of 12 ps, decap gaps filled
     - 66.3%
     - 70.6%
     - 77.9%
     - 11 / 11
     - -0.6
     - sign-off +28.7 / +136.7
   * - 7
     - trial 6 with SLVT spares in the pending-write store
     - 66.3%
     - 70.4%
     - 77.7%
     - 14 / 8
     - +9.1
     - +23.4 / +131.4

Trial 1 built compact-1's floorplan with the 833 ps constraints. Its repaired global route left
8 tracks in 8 gcells, one each. Two lay in tall columns of logic along the east edge and at
(45, 19) um in the open-line table, where the placer had packed the encoder's check-symbol trees
and a block of the table's multiplexers into strips a few microns wide. One lay in the channel
between two pending-write macros, where all tie wires of both macros climbed the channel's middle,
and two at the top of the 128x64 macro at x = 103.25 um, on its two clock pins. The router reported
free tracks beside every one of them.

Global placement spreads cells where its own global route is congested, and it judged that against
the full capacity while the router keeps 25% back. Trial 2 gave the placer the router's adjustment.
The east columns cleared, but the first route rose to 23 tracks and the repaired one to 11, at the
pin edge of the request-metadata macro and again at (40 to 45, 17 to 28) um. Trial 3 put each
macro's gathered pin ties 1 um from its own pin edge, so that each macro's tie wires climb its own
half of the channel. That gcell cleared, and others at the pending-write and metadata pin edges took
its place (13 tracks). Trial 4 joined both changes (20 tracks) and trial 5 lowered the placement
target to 0.68 as well (12 tracks). Each trial moved the overflow rather than removing it, and every
remainder was one track over the adjusted capacity with free tracks beside it. None was kept.

Trial 6 added the port margin of the plan and the decap fill. The margin changed the repair enough
that the route left 11 tracks in 10 gcells. The decap stage placed 16.3 pF in 7,284 cells
(1,033.7 um2), and 1,177 of 1,536 clock buffers had their share beside them, against 976 with one
cell per gap. A sign-off run limited to slack read +28.7 ps at 833 ps and +136.7 ps at 941 ps, with
+8.7 ps of hold at FF. The hand-off views passed ``make compact-check-views`` at both periods.

The one-gate trial on trial 6 put the pending-write store's worst path, into a write macro's read
address pin in a channel, on an RVT spare 51.2 um away, which added 328.0 ps, while an SLVT spare
of the open-line table stood within 11 um. Trial 7 gave the pending-write store SLVT spares. Its
repaired global route left 8 tracks in 8 gcells, one each: four in the logic at (40.5, 28.5),
(58.7, 30.2), (69.5, 60.4) and (99.8, 69.0) um, two over the metadata macro beside its pin edge at
(25.1 to 26.2, 123.1) um, and two at the same clock pins of the 128x64 macro at x = 103.25 um,
whose pin edge lies 0.11 um inside its gcell. The level's allowance is set to these 8 tracks, the
remainder of the layout built, and the detailed route ended with no violation. The three trials
against the causes (2, 3 and 4 with 5) did not reach zero, so the remainder stays open.

Decap
-----

The decap stage of trial 7 found 1,536 clock buffers switching 17.3 pF, placed 16.4 pF in 7,110
cells (1,035.7 um2, within the plan's budget of 1,055 um2), and 1,228 buffers have their whole share
beside them by the stage's count, which gives each cell to one buffer. The other 308 fall short.
Counting every decap cell within a buffer's zone, whatever buffer it was given to, 109 buffers hold
less than their load. Their zones keep 4,930 free sites in gaps under eight sites, too narrow for a
DECAPx1 with a site left at each end, and 9,946 in wider gaps, 95 of them 40 sites or more. The
wide gaps remain because the stage fills a gap from its west end, and where the gap reaches beyond
the zone of the buffer that lacks charge, its cells stand outside that zone.

Trial 8 placed each cell from the west within the reach of a buffer that still lacked charge, on
trial 7's clock tree (``flow/route.tcl`` on a copy of its ``3_cts.odb``). The zone count fell to 66
buffers short, with 81 free sites left in wider gaps, but the stage's own count fell to 1,184,
since a cell went to the westmost buffer in reach rather than to the one that lacked most. It was
not kept. Three decap attempts (one cell per gap, 976 of 1,499 with trial 1's settings routed in full; filled gaps, 1,177 of
1,536 in trial 6; the smallest covering cell, 1,228 in trial 7) leave the share open, and the
placement of cells within the reach of the buffer that lacks most is the next step.

Slack by class and the one-gate fix
-----------------------------------

``make path-classes`` on trial 7's final layout with the flow's extraction at SS, and ``make
compact-spare-trial`` at 833 ps. A trial puts the nearest free spare NAND2 of its unit's threshold
voltage into the middle net of the worst path into that unit, and the drop is the endpoint slack
before less after. The drop is the same at 941 ps, since the added delay does not depend on the period.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 48

   * - Class
     - WNS at 941 ps
     - WNS at 833 ps
     - Worst path
   * - other
     - 131.4
     - 23.4
     - ``u_exec.p7_data_q`` to ``u_enc.wrd_data``
   * - west inputs
     - 132.5
     - 24.5
     - ``rsp_ready`` to ``u_rsp.queue_count``
   * - decoder and encoder
     - 138.7
     - 30.7
     - ``u_dec.in_data`` to ``u_dec.d1_syndrome``
   * - sram writes
     - 140.3
     - 32.3
     - ``u_olt.open`` to a pending-write macro's read address
   * - open-line table
     - 142.2
     - 34.2
     - an execute register to an open-line table register
   * - operand select
     - 147.4
     - 39.4
     - ``u_exec.p4_argument`` to ``u_exec.u_opsel.operand_q``
   * - loop
     - 155.9
     - 47.9
     - ``u_exec.u_opsel.operand_q`` to ``operand_q``
   * - east outputs
     - 194.2
     - 86.2
     - ``u_mrq.mrq_up`` to ``mrq_up``
   * - scan
     - 203.1
     - 138.3
     - shift paths timed in ``func``
   * - east inputs
     - 209.6
     - 101.6
     - ``rdd_data`` to ``u_dec.in_data``
   * - west outputs
     - 232.5
     - 124.5
     - ``u_rsp.rsp_data`` to ``rsp_data``
   * - sram reads
     - 306.2
     - 198.2
     - a register file flop to a 128x64 write data pin
   * - crossings
     - 741.0
     - 633.0
     - bounded paths of the ring crossing

.. list-table::
   :header-rows: 1
   :widths: 26 22 16 18 18

   * - Path into
     - Spare
     - Added at the load
     - Slack before at 833 ps
     - After
   * - lanes
     - SLVT, 9.2 um
     - 33.1 ps
     - 25.5 ps
     - -18.3 ps
   * - operand select
     - SLVT, 8.9 um
     - 64.3 ps
     - 40.0 ps
     - -38.7 ps
   * - register file
     - SLVT, 9.0 um
     - 49.5 ps
     - 59.3 ps
     - +6.9 ps
   * - open-line table
     - SLVT, 10.0 um
     - 94.6 ps
     - 25.6 ps
     - -71.2 ps
   * - response queue
     - RVT, 30.0 um
     - 84.4 ps
     - 36.5 ps
     - -85.2 ps
   * - decoder
     - SLVT, 2.3 um
     - 68.0 ps
     - 22.2 ps
     - -37.6 ps
   * - pending-write store
     - SLVT, 11.1 um
     - 84.1 ps
     - 24.1 ps
     - -41.6 ps

The largest drop is 121.7 ps, on the response queue's RVT spare, and 96.8 ps among the SLVT spares.
At 941 ps every class keeps at least 131.4 ps on its worst path, so a one-gate fix with its unit's
spare fits in every class. At 833 ps the scan, east input, west output, SRAM read and crossing
classes keep more than their units' drops, and the loop (47.9 ps against the lanes' 43.8 ps) just
does. The other classes keep 23 to 40 ps, less than a fix adds, as at ``nma_fast``.

Checks
------

On trial 7's final layout, ``make compact-checks`` passed: the floorplan check at placement and
routed, register file distance 38.8 um of 60, SLVT 15.4% of 35%, clock insertion 313.4 ps and skew
30.8 ps by ``scripts/clock_report.tcl``, pin order, scan shift, the four-state reset check, spares,
the views at 941 and 833 ps, the abstract against release 1.4's (1,340 pins, 0 differences) and the
equivalence of the final netlist with the patched RTL. The routed density check was seen to fail on
the final layout with its limits lowered below the figures in a copy of the settings. Trial pictures
show the layout by unit on the left and the router's congestion on the right. Trial 6's database was
rebuilt over by trial 7 and its picture was not kept.

.. image:: compact-2-trial1.png
   :width: 600

.. image:: compact-2-trial2.png
   :width: 600

.. image:: compact-2-trial3.png
   :width: 600

.. image:: compact-2-trial4.png
   :width: 600

.. image:: compact-2-trial5.png
   :width: 600

.. image:: compact-2-trial7.png
   :width: 600
