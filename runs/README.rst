Runs
====

Each row is one layout run that decided something. Slack is at the slow corner (SS) in ``func``,
at 941 ps up to release-1 and at 833 ps from fast-1 on unless the row says otherwise, and hold is at
the fast corner (FF), as the stage's own report or sign-off gave it. Overflow is
the global router's overflow after repair, counted against the capacity less the 25% that the flow
holds back on M2 to M7, and DRC is the router's count after detailed routing. Area is
the standard-cell area without the macros (2,294 um2), with the spares but without the decap and fillers
from spare-1 on. Figures that rest on the register file macros
are estimates, because the macros have typical timing only.

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 9 9 8 9 6 10 7

   * - Run
     - RTL at
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - place-1
     - 3fa9d1a
     - placement
     - -124.1
     - -38,500
     - 
     - 
     - 
     - 9,638
     - `place-1`_
   * - vt-1
     - 3fa9d1a
     - placement
     - -30.9
     - -208
     - 
     - 
     - 
     - 
     - `vt-1`_
   * - route-1
     - ca38dbe
     - sign-off slack
     - -1.9
     - -1.9
     - +8.5
     - 0
     - 9
     - 
     - `route-1`_
   * - signoff-1
     - 28910e9
     - whole sign-off
     - +49.2
     - 0
     - +5.4
     - 0
     - 0
     - 10,974
     - `signoff-1`_
   * - route-2
     - 36ad9ad
     - detailed route
     - 
     - 
     - 
     - 1,822
     - 340 to 494
     - 
     - `route-2`_
   * - signoff-2
     - 36ad9ad
     - sign-off of layout, power and drop
     - +46.9
     - 0
     - +6.8
     - 1,621
     - 0
     - 10,943
     - `signoff-2`_
   * - signoff-3
     - 36ad9ad
     - whole sign-off, PASS
     - +46.9
     - 0
     - +6.8
     - 1,621
     - 0
     - 10,943
     - `signoff-3`_
   * - route-3a
     - ff3c376
     - GDS, flow of c227ab1
     - +39.0
     - 0
     - +9.7
     - 790
     - 0
     - 11,459
     - `route-3 <route-3.rst>`__
   * - route-3
     - ff3c376
     - sign-off of timing and layout
     - +43.4
     - 0
     - +3.0
     - 0
     - 0
     - 10,703
     - `route-3 <route-3.rst>`__, `hold-1 <hold-1.rst>`__, `leg-1 <leg-1.rst>`__
   * - signoff-4
     - 3af9503
     - whole sign-off from a clean checkout, failed only the record
     - +43.4
     - 0
     - +3.0
     - 0
     - 0
     - 10,703
     - `signoff-5 <signoff-5.rst>`__
   * - signoff-5
     - afb8969
     - whole sign-off from a clean checkout, PASS, recorded
     - +43.4
     - 0
     - +3.0
     - 0
     - 0
     - 10,703
     - `signoff-5 <signoff-5.rst>`__
   * - release-1
     - fdd5a16
     - release bars, PASS, tagged v1.0
     - +43.4
     - 0
     - +3.0
     - 0
     - 0
     - 10,703
     - `release-1 <release-1.rst>`__
   * - fast-1
     - f8b7998
     - GDS at 833 ps, sign-off timing
     - +18.0
     - 0
     - +3.5
     - 0
     - 0
     -
     - `fast-1 <fast-1.rst>`__
   * - fast2
     - 65150a0 (a first form)
     - global route at 833 ps
     - +7.0
     - 0
     -
     - 2
     -
     -
     - `fast-2 <fast-2.rst>`__
   * - fast3
     - 65150a0 (a second form)
     - GDS at 833 ps
     - -30.2
     - -1,644
     - +8.4
     - 0
     - 0
     -
     - `fast-2 <fast-2.rst>`__
   * - fast4
     - 65150a0
     - sign-off timing at 833 ps
     - +22.5
     - 0
     - +5.2
     - 0
     - 0
     -
     - `fast-2 <fast-2.rst>`__
   * - signoff-6
     - 7505541 (layout of 0ca8254)
     - whole sign-off of both grades from a clean checkout, recorded; PASS for nma, power and drop of nma_fast run again
     - +130.5 at 941, +22.5 at 833
     - 0
     - +7.0
     - 0
     - 0
     - 10,965
     - `signoff-6 <signoff-6.rst>`__
   * - release-2
     - fb583e3
     - release bars of both grades, tagged v1.1
     - +130.5 at 941, +22.5 at 833
     - 0
     - +7.0
     - 0
     - 0
     - 10,965
     - `release-2 <release-2.rst>`__
   * - spare-1
     - 77e88c1 (RTL of release 1.1)
     - GDS with spare cells and decap, own checks
     - +19.8 at 833 (flow)
     - 0
     - +9.3 (flow)
     - 0
     - 0
     - 11,226
     - `spare-1 <spare-1.rst>`__
   * - signoff-7
     - 77e88c1
     - whole sign-off of both grades from a clean checkout, recorded, PASS for both
     - +129.7 at 941, +21.7 at 833
     - 0
     - +8.1
     - 0
     - 0
     - 11,226
     - `signoff-7 <signoff-7.rst>`__
   * - release-3
     - 632c9af
     - release bars of both grades, tagged v1.2
     - +129.7 at 941, +21.7 at 833
     - 0
     - +8.1
     - 0
     - 0
     - 11,226
     - `release-3 <release-3.rst>`__
   * - eco-1
     - 2131c40 (release 1.2's RTL with the patch of ``eco/``)
     - metal-only patch on the rebuilt base, GDS, own checks, frozen, logic and timing sign-off of both grades
     - +129.7 at 941, +21.7 at 833
     - 0
     - +8.1
     - 0
     - 0
     - 11,226
     - `eco-1 <eco-1.rst>`__
   * - signoff-8
     - 6982111
     - whole sign-off of both grades on the patched layout from a clean checkout, recorded
     - +129.7 at 941, +21.7 at 833
     - 0
     - +8.1
     - 0
     - 0
     - 11,226
     - `signoff-8 <signoff-8.rst>`__
   * - release-4
     - 43a7458
     - release bars of both grades on the patched layout, tagged v1.3
     - +129.7 at 941, +21.7 at 833
     - 0
     - +8.1
     - 0
     - 0
     - 11,226
     - `release-4 <release-4.rst>`__
   * - compact-1, trial 1
     - a84c5c0, settings changed
     - ``nma_compact`` placement, bands 12.0 and 14.9 um without rows, free rows 73.2%
     - -256.4 placed
     - 
     - 
     - 
     - 
     - 
     - `compact-1 <compact-1.rst>`__
   * - compact-1, trial 2
     - a84c5c0, settings changed
     - ``nma_compact`` global route, macro rows back to back
     - +26.2 at 941
     - 0
     - -1.5
     - 16
     - 
     - 
     - `compact-1 <compact-1.rst>`__
   * - compact-1, trial 3
     - a84c5c0, settings changed
     - ``nma_compact`` global route, ties gathered, channels capped; detailed route by hand
     - +21.7 at 941
     - 0
     - +0.3
     - 11
     - 543
     - 
     - `compact-1 <compact-1.rst>`__
   * - compact-1, trial 4
     - 6118b45
     - ``nma_compact`` routed, 128x64 row on whole strap steps; sign-off slack and electrical
     - +35.5 at 941
     - 0
     - +8.7
     - 13
     - 0
     - 
     - `compact-1 <compact-1.rst>`__
   * - compact-1, trial 5
     - b9dbbca
     - ``nma_compact`` GDS, SLVT spares in the dense grid; whole sign-off, all but record passed
     - +42.0 at 941
     - 0
     - +9.0
     - 11
     - 0
     - 10,934
     - `compact-1 <compact-1.rst>`__
   * - compact-1, trial 6
     - 438ff77
     - ``nma_compact`` GDS, decap by local charge; sign-off placement to IR passed
     - +42.0 at 941
     - 0
     - +9.0
     - 11
     - 0
     - 10,934
     - `compact-1 <compact-1.rst>`__
   * - signoff-9
     - 7c362e8
     - whole ``make signoff`` of all three levels from a clean checkout, SIGNOFF PASS at each
     - +129.7 at 941, +21.7 at 833; ``nma_compact`` +42.0 at 941
     - 0
     - +8.1; +9.0
     - 0; 11
     - 0
     - 11,226; 10,934
     - `signoff-9 <signoff-9.rst>`__
   * - release-5
     - a0a9bc9
     - release bars of all three levels, tagged v1.4
     - +129.7 at 941, +21.7 at 833; ``nma_compact`` +42.0 at 941
     - 0
     - +8.1; +9.0
     - 0; 11
     - 0
     - 11,226; 10,934
     - `release-5 <release-5.rst>`__
   * - compact-2, trial 1
     - ec84562
     - ``nma_compact`` global route at 833 ps, compact-1's settings
     - +8.4 at 833
     - 0
     - 
     - 8
     - 
     - 
     - `compact-2 <compact-2.rst>`__
   * - compact-2, trial 2
     - ec84562
     - global route, placer judges the adjusted capacity
     - +14.8 at 833
     - 0
     - 
     - 11
     - 
     - 
     - `compact-2 <compact-2.rst>`__
   * - compact-2, trial 3
     - ec84562
     - global route, ties beside their own pin edge
     - +14.0 at 833
     - 0
     - 
     - 13
     - 
     - 
     - `compact-2 <compact-2.rst>`__
   * - compact-2, trial 4
     - ec84562
     - global route, trials 2 and 3 together
     - +5.8 at 833
     - 0
     - 
     - 20
     - 
     - 
     - `compact-2 <compact-2.rst>`__
   * - compact-2, trial 5
     - ec84562
     - global route, trial 4 at a placement target of 0.68
     - +18.0 at 833
     - 0
     - 
     - 12
     - 
     - 
     - `compact-2 <compact-2.rst>`__
   * - compact-2, trial 6
     - ec84562
     - GDS with the port margin and filled decap gaps; sign-off slack and electrical
     - +28.7 at 833, +136.7 at 941
     - 0
     - +8.7
     - 11
     - 0
     - 
     - `compact-2 <compact-2.rst>`__
   * - compact-2, trial 7
     - 2c7394e
     - GDS with SLVT spares in the pending-write store
     - +23.4 at 833, +131.4 at 941 (flow)
     - 0
     - +10.1 (flow)
     - 8
     - 0
     - 
     - `compact-2 <compact-2.rst>`__
   * - compact-2, trial 8
     - 2c7394e
     - route stage of trial 7, decap within reach of its buffer; not kept
     - 
     - 
     - 
     - 8
     - 0
     - 
     - `compact-2 <compact-2.rst>`__
   * - signoff-10
     - 2c7394e
     - whole ``make signoff`` of all four levels from a clean checkout, SIGNOFF PASS at each
     - +129.7 at 941, +21.7 at 833; derivative +132.7 at 941, +24.7 at 833
     - 0
     - +8.1; +8.0
     - 0; 8
     - 0
     - 11,226; 11,116
     - `signoff-10 <signoff-10.rst>`__

The records below give the cause and the fix of each, and those from route-3 on stand in files of
their own.

place-1
-------

The first placement of the whole design, with synthesis offered RVT and LVT cells only, gave 62,174
synthesized cells and 15,380 registers. Placed timing at SS was -124.1 ps worst and -38.5 ns total.
The worst paths were logic chains of weak cells in the front end, from ``u_intake.skid_count`` into
``u_olt.victim``, from ``u_olt.valid`` into the data SRAM address pins, and from the P7 sector
register through the encoder. ``u_park.link`` (384 endpoints) and ``u_olt.tag`` (217) had the most
failing endpoints. The register file's storage flops lay up to 97.8 um from the operand registers
that they feed.

The front end was changed so that the victim comes from registers and is checked when it is used,
and the next free slot is offered from a register (a4a7257). The back end moved the FP alignment and
leading-zero count one stage each (ca38dbe). A placement region now holds the register file and
operand flops, which brought the worst distance to 57.0 um against the limit of 60.

vt-1
----

The same netlist and placement script were run with RVT and LVT against RVT, LVT and SLVT offered to
synthesis.

.. list-table::
   :header-rows: 1

   * - Cells offered
     - WNS (ps)
     - TNS (ns)
     - SLVT share
   * - RVT, LVT
     - -173.3
     - -26.2
     - 0%
   * - RVT, LVT, SLVT
     - -30.9
     - -0.2
     - 10.9%

Synthesis takes SLVT cells only on late paths, so all three flavours are offered, and the share is
held under 35% by ``scripts/vt_share.tcl``.

route-1
-------

The first run through the clock tree, routing, ECO and GDS used the netlist of ca38dbe. The clock
tree measured 324.6 ps of insertion and 39.4 ps of skew at SS. Detailed routing left 9 violations
of metal spacing on M1 to M3, all where two macros stood back to back 0.01 um apart. A sign-off run
of slack and electrical checks failed one endpoint::

    FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.001879 ns (at least 0), u_intake.skid_count[1]$_DFF_P_/QN to
          u_olt.victim[58]$_DFF_P_/D; 1 of 31492 endpoints miss

A gap of 0.432 um between macro backs cleared the violations in a trial (0 left, against 329 for
exact abutment and 671 for one site), and went into ``flow/macros.tcl`` (3cb3256). The failing path
was removed in the RTL by a4a7257.

signoff-1
---------

The first whole sign-off run, on the RTL of 28910e9 with the flow of 38d9a7d's parent, took 26
minutes. Setup passed in every mode and corner, with 49.2 ps of slack at SS and 5.4 ps of hold
slack at FF. Clock latency was 254.6 ps and skew 44.3 ps by sign-off's own extraction. DRC found
nothing beyond the 50,766 markers of the rules that stock blocks break, and LVS passed with the
register file macros as black boxes. Routing left no violation.

The run failed these checks::

    ERROR rtl, structure, crossings, equiv, power, ir
          yosys exited with 1: final.v:262439: ERROR: Cannot add cell `\clock_macro_0' because a
          signal with the same name was already created
    FAIL  parasitics   20 of 78090 loaded nets have no or partial parasitics: clock_macro_0, ...
    FAIL  electrical   fail slew/func/SS: 6 pins over; worst rebuffer638/A 0.3321 ns (at most 0.32)
    FAIL  coverage     lines 89.327 % (at least 90); branches 89 % (at least 90)
    FAIL  gatesim      synth/test=workload: [cycle 1] ERROR response with tag ff5, which is not outstanding
    FAIL  mutants      all: 73.333 % (at least 85), 22 of 30 caught

The clock tree named each macro clock buffer and its output net alike, which the netlist reader
refuses, so the buffers and nets now have different names (38d9a7d). The ECO stage repairs slew
on the extracted wires with a margin (a4dea84). The testbench judged the response port in the first
cycle, before the reset had reached the flops, which only a netlist from a random start shows.
Coverage and mutants need further tests.

Cell count and lane count
-------------------------

The first synthesis of the whole design (3fa9d1a) gave 62,174 cells, of which 15,380 were
registers. After the timing changes to the RTL the synthesized count is 59,256 with 15,389
registers (signoff-1), and the placed design holds 76,762 cells with taps, port buffers, the clock
tree and 7,347 hold buffers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Plan
   * - ``nma_olt``
     - 21,494
     - 5,562
     - 10,000
   * - back end (``nma_exec`` with ``nma_opsel``, four ``nma_lane``, ``nma_merge``, ``nma_rf``)
     - 20,862
     - 4,312
     - 16,400
   * - ``nma_dec``
     - 5,271
     - 1,165
     - 9,000
   * - ``nma_rsp``
     - 4,431
     - 2,174
     - 4,000
   * - ``nma_enc``
     - 2,668
     - 327
     - 5,000
   * - ``nma_park``
     - 1,875
     - 468
     - 2,500
   * - ``nma_intake``
     - 1,722
     - 1,017
     - 1,500
   * - ``nma_ring``
     - 631
     - 160
     - 1,000
   * - ``nma_mrq``
     - 620
     - 196
     - 500

The unit figures come from synthesis of each unit alone, so they do not add up exactly to the whole.
The open-line table is twice the plan's estimate, because its tags and the age matrix of the true
LRU alone are about 3,900 flops. A lane is about 1,900 cells, so the lane count moves the total
little. ``LANES`` stays at 4. Two lanes would save about 3,800 cells but cover only half a window
per pass, so a 16-byte atomic would take two cycles and the required one atomic per cycle could not
be met. Eight lanes would add about 7,600 cells for no gain, because a request acts on one window.
The count nearest to 50,000 that meets the throughput is therefore the one with four lanes.

route-2
-------

Gating the clocks of the decoder's stage registers and the write-data register (36ad9ad) moved the
placement a little, and detailed routing then left several hundred violations in the centre, at x 80
to 115 um and y 70 to 102 um, whatever was changed in the repair before it:

.. list-table::
   :header-rows: 1

   * - Change at the routing stage
     - Router violations
   * - none
     - 476
   * - nets over 40 um split by repair (2,019 buffers added, 1,602 setup misses)
     - 494
   * - every slew kept 25% under its limit
     - 403
   * - placement density 0.62 in place of 0.70
     - 340

The congestion report put the overflow along the edges of the register file region, with 20 tracks
wanted where 15 were left. The region held all 1,651 flops of ``nma_opsel`` and ``nma_rf`` at 70%,
so the select logic that joins them had no room beside its flops. The region now holds only the
1,024 storage flops and the 256 operand and sibling registers at 55%, which keeps its width and
height within 60 um, and the router leaves no violation (5774d54). The worst storage flop stands
38.7 um from its operand register.

signoff-2
---------

The sign-off checks of placement, grid, electrical, slack, routing, power and drop were run on the
layout of 5774d54 with the grid of d093387. Two faults of signoff-1 were gone::

    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
          drop/VDD: 1.3664 % (at most 2), 9.56 mV at u_park.u_write_sram0.u_macro
          drop/VSS: 1.2651 % (at most 2), 8.86 mV at u_park.u_write_sram2.u_macro

The slew misses of signoff-1 were on the scan enable's buffer tree (an INVx1 driving 23 fF over
60 um, 0.332 to 0.350 ns against 0.32 ns). The functional constraints hold ``scan_en`` at 0, so the
flow's repair saw no slew on that tree while sign-off did. The constant is now lifted for each
electrical repair.

The drop went from 3.82% on VDD and 2.76% on VSS (signoff-1's grid) to 2.34% and 1.56% with a grid of
its own over each macro (M5 at 0.408 um, M6 and M7 at 2.16 um, fed from M8) and M8 and M9 at their
largest width, then to 1.37% and 1.27% with M8 and M9 at a 6 um pitch in place of 8 um. The 2.34%
figure came from a layout before its ECO stage, so it is an estimate. The macros draw 3 mW and
1.5 mW each by the limits, and the block 103.5 mW in all on the workload.

signoff-3
---------

The whole sign-off on the layout built at c977e33 passed every check, in 34 minutes::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS nma: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack was 46.9 ps at SS in ``func`` and hold slack 6.8 ps at FF. Clock latency was 266.6 ps
and skew 27.8 ps. Coverage was 100% of lines and 99.7% of branches, and the benches caught 29 of 30
mutants over all modules and 19 of 20 in control logic. DRC was judged on 51 of the die's windows,
as the command samples them. The register file macros have no layout and stand as black boxes in
DRC and LVS. The project's own checks (floorplan rules, register file distance, SLVT share, clock
insertion and skew, pin order, scan shift and the four-state reset check) passed on the same
layout.
