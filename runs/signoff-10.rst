signoff-10
==========

All four levels were signed off from a clean checkout of 2c7394e with an empty build folder, by
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. The run rebuilt release 1.2's base and checked it,
applied release 1.3's patches and ran its ECO stage, built the patched layout's hand-off views, ran
the project's own checks on it and signed off ``nma`` and ``nma_fast``. It then built the compact
derivative from the patched RTL with the 833 ps constraints through GDS, built its views for both
grades, ran its own checks and signed off ``nma_compact`` and ``nma_compact_fast``, renewing
``runs/signoff.csv`` for all four. It started at 19:57 UTC on 2026-12-22 and ended at 00:25 UTC on 2026-12-23. The
derivative came out equal to trial 7 of run compact-2: its final DEF has the same checksum as the
one built there.

The base and the derivative::

    base: synth/nma.v is release 1.2's (58768265040714ad41920dab43be296ff8983f6f)
    base: 5_final.def is release 1.2's (180b6b870ae50eeddfb06cb137f0dc1a8677c959)
    base: 5_final.odb is release 1.2's (45fdc7419c18b8d3e338b4cf472b3ce55772f28c)
    base: PASS, build/nma holds release 1.2's layout
    eco: 0 router violations left, see build/eco/reports/eco_drc.rpt
    eco: build/eco/6_eco.odb, 6_eco.def and 6_eco.v written, 7 spares of cluster 96 used
    clock_report: PASS, insertion 327.0 of at most 350 ps, skew 31.9 of at most 80 ps    [nma_compact, tree]
    route: first global route over the adjusted capacity by 14 tracks in 14 gcells
    route: repaired global route over the adjusted capacity by 8 tracks in 8 gcells
    route: 0 router violations left, see build/nma_compact/reports/4_route_drc.rpt
    eco: worst hold after repair 10.1 ps
    eco: global route of the repair over the adjusted capacity by 8 tracks in 8 gcells

The project's own checks passed on the patched layout (``make own-checks``), among them these
lines::

    check_floorplan: every rule passed on build/nma/2_place.odb
    rf_distance: PASS, the worst is 37.7 um of 60
    vt_share: PASS, SLVT 17.2% of at most 35%
    clock_report: PASS, insertion 309.8 of at most 350 ps, skew 35.5 of at most 80 ps
    pin-order: build/eco/6_eco.odb matches flow/pin_order.txt, 1338 ports
    scan shift: pass, 16 chains, 15919 flops, 1119 shifts on clk and 150 on ring_clk, period 10 ns, 11195 ns simulated
    m1: PASS, no signal wire or patch on M1
    check-views: nma pass, 0 faults
    check-views: nma_fast pass, 0 faults

and on the derivative (``make compact-checks``)::

    check_floorplan: every rule passed on build/nma_compact/2_place.odb
      free rows 13445.0 um2, cells, taps and spares 8914.1 um2 (66.3%), with decap 66.3%
    check_floorplan: every rule passed on build/nma_compact/5_final.odb
      free rows 13445.0 um2, cells, taps and spares 9465.2 um2 (70.4%), with decap 77.7%
    rf_distance: PASS, the worst is 38.8 um of 60
    vt_share: PASS, SLVT 15.4% of at most 35%
    clock_report: PASS, insertion 313.4 of at most 350 ps, skew 30.8 of at most 80 ps
    pin-order: build/nma_compact/5_final.odb matches flow/pin_order.txt, 1338 ports
    scan shift: pass, 16 chains, 15919 flops, 1119 shifts on clk and 150 on ring_clk, period 10 ns, 11195 ns simulated
    reset xcheck: pass, 6 control outputs, checked from 39 ns to 809 ns
    spares: worst register u_olt.entry\[40\].line\[26\]$_DFF_P_ at (15.1, 2.8) um, 16.3 um from spare_6_flop_0 (at most 20)
    spares: worst cell _103657_ at (41.0, 81.9) um, 12.7 um from spare_61_ao22 (at most 15)
    spares: PASS
    check-views: west: 611 ports, rsp_ready uses 401.7 of 423 ps inside at SS, req_data[1] holds 24.0 ps at FF
    check-views: east: 656 ports, mrq_addr[7] uses 263.3 of 333 ps inside at SS, rdd_id[4] holds 22.1 ps at FF
    check-views: nma pass, 0 faults
    check-views: nma_fast pass, 0 faults
    compare_abstract: PASS 1340 pins compared, 1338 shapes compared, 0 differences
    Verdict: EQUIVALENT (exit 0) [the derivative's routed netlist against the patched RTL]

The abstract comparison reads release 1.4's abstract from tag v1.4: the die, the macro's size and
class, and every one of the 1,340 pins with its direction, use, layers and exact shapes are equal.

``nma`` and ``nma_fast``
------------------------

The sign-off of ``nma`` took 69 minutes and that of ``nma_fast`` 54, and every check that applies
passed. Their figures equal those of run signoff-9: setup +129.7 ps and +21.7 ps in ``func``, hold
+8.1 ps at FF, 104.8 mW and 115.7 mW at TT::

    SIGNOFF PASS nma: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS nma_fast: 30 passed; not applicable: antenna, levels, faults, record

``nma_compact``
---------------

The sign-off of the derivative at 941 ps took 62 minutes, and every check that applies passed.
``frozen`` has nothing to judge, since the derivative has base layers of its own::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed
    PASS  rebuilt      3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  rtl          7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  routing      5 of 5 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        11 of 11 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nma_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

``nma_compact_fast``
--------------------

The sign-off of the derivative at 833 ps took 54 minutes on the same build, and every check that applies
passed::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed
    PASS  rebuilt      3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  macros       11 of 11 items passed
    PASS  rtl          7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  routing      5 of 5 items passed
    PASS  coverage     3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        11 of 11 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nma_compact_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``nma_compact``
     - ``nma_compact_fast``
   * - die, goals of at most 150.0 x 140.4 um and 21,046 to 21,047 um2
     - 149.904 x 140.400 um, 21,046.5 um2
     - the same
   * - setup at SS, ``func`` and ``shift``
     - +132.7 ps and +745.1 ps, TNS 0
     - +24.7 ps and +637.1 ps, TNS 0
   * - hold at FF, both modes
     - +8.0 ps
     - +8.0 ps
   * - ``clk`` mean arrival at SS and skew
     - 274.3 ps, 31.8 ps
     - 274.3 ps, 31.8 ps
   * - drop, VDD and VSS
     - 1.58% (11.0 mV at the first pending-write macro), 1.29% (9.04 mV)
     - 1.74% (12.1 mV), 1.42% (9.94 mV)
   * - power on the workload at TT
     - 104.3 mW, of which 72.4 mW the macros, 7.8 mW the clock, 14.5 mW the registers, 9.7 mW
       the logic and 1.34 mW leakage
     - 115.1 mW, of which 79.1 mW the macros, 8.8 mW the clock, 16.3 mW the registers, 10.9 mW the logic and 1.34 mW leakage
   * - placed cells, cell area, utilization by the sign-off's count
     - 74,291, 11,115.7 um2, 68.0%
     - the same
   * - coverage, mutants
     - lines 100%, branches 99.8%, 29 of 30 and 20 of 20
     - lines 100%, branches 99.8%, 29 of 30 and 20 of 20

The mutant check left the same survivor at every level, the lane's MAX with equal values, which
``make lane-proof`` decides at the lane's ports.
