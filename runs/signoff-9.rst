signoff-9
=========

All three levels were signed off from a clean checkout of 7c362e8 with an empty build folder, by
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. The run rebuilt release 1.2's base from the
generalized stage scripts and checked it, applied release 1.3's patches and ran its ECO stage, built
the compact derivative from the patched RTL through synthesis, layout and GDS, built the hand-off
views of both layouts, ran the project's own checks on both, and then the sign-off of ``nma``,
``nma_fast`` and ``nma_compact``, renewing ``runs/signoff.csv`` for all three. It started at
03:02 UTC on 2026-12-22 and ended at 05:34 UTC. The base, the patched layout and the derivative came out
the same as in the runs before it: the base's checksums, the ECO stage's lines and the derivative's
stage figures equal those of runs eco-1 and compact-1, trial 6.

The base and the derivative::

    base: synth/nma.v is release 1.2's (58768265040714ad41920dab43be296ff8983f6f)
    base: 5_final.def is release 1.2's (180b6b870ae50eeddfb06cb137f0dc1a8677c959)
    base: 5_final.odb is release 1.2's (45fdc7419c18b8d3e338b4cf472b3ce55772f28c)
    base: PASS, build/nma holds release 1.2's layout
    eco: 0 router violations left, see build/eco/reports/eco_drc.rpt
    eco: build/eco/6_eco.odb, 6_eco.def and 6_eco.v written, 7 spares of cluster 96 used
    clock_report: PASS, insertion 319.1 of at most 350 ps, skew 28.7 of at most 80 ps    [nma_compact, tree]
    route: first global route over the adjusted capacity by 5 tracks in 5 gcells
    route: repaired global route over the adjusted capacity by 11 tracks in 11 gcells
    route: 0 router violations left, see build/nma_compact/reports/4_route_drc.rpt
    eco: worst hold after repair 10.1 ps
    eco: global route of the repair over the adjusted capacity by 11 tracks in 11 gcells

The project's own checks passed on the patched layout (``make own-checks``)::

    check_floorplan: every rule passed on build/nma/2_place.odb
    rf_distance: PASS, the worst is 37.7 um of 60
    vt_share: PASS, SLVT 17.2% of at most 35%
    clock_report: PASS, insertion 309.8 of at most 350 ps, skew 35.5 of at most 80 ps
    pin-order: build/eco/6_eco.odb matches flow/pin_order.txt, 1338 ports
    scan shift: pass, 16 chains, 15919 flops, 1119 shifts on clk and 150 on ring_clk, period 10 ns, 11195 ns simulated
    reset xcheck: pass, 6 control outputs, checked from 39 ns to 809 ns
    spares: PASS
    m1: PASS, no signal wire or patch on M1
    masks: PASS, the held masks M1 M8 M9 V7 V8 are unchanged
    endpoints: 32 counter flops, worst setup 61.9 ps at the slow corner, worst hold 29.3 ps at the fast corner
    check-views: nma pass, 0 faults
    check-views: nma_fast pass, 0 faults
    Verdict: EQUIVALENT (exit 0) [make eco-equiv]
    lane-proof: PASS, the mutant differs only on operation inputs that the decode never drives

and on the derivative (``make compact-checks``)::

    check_floorplan: every rule passed on build/nma_compact/2_place.odb
    rf_distance: PASS, the worst is 36.5 um of 60
    vt_share: PASS, SLVT 12.0% of at most 35%
    clock_report: PASS, insertion 306.4 of at most 350 ps, skew 27.4 of at most 80 ps
    pin-order: build/nma_compact/5_final.odb matches flow/pin_order.txt, 1338 ports
    scan shift: pass, 16 chains, 15919 flops, 1119 shifts on clk and 150 on ring_clk, period 10 ns, 11195 ns simulated
    reset xcheck: pass, 6 control outputs, checked from 39 ns to 809 ns
    spares: worst register u_rst_sync.first_stage$_DFF_P_ at (3.5, 3.1) um, 17.6 um from spare_71_flop_0 (at most 20)
    spares: worst cell rebuffer426 at (40.5, 81.4) um, 12.7 um from spare_62_ao22 (at most 15)
    spares: PASS
    check-views: nma pass, 0 faults
    Verdict: EQUIVALENT (exit 0) [the derivative's routed netlist against the patched RTL]

``nma``
-------

The sign-off of ``nma`` took 50 minutes, and every check that applies passed::

    PASS  rebuilt      3 of 3 items passed
    PASS  lock         3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  grid         7 of 7 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       10 of 10 items passed
    PASS  crossings    7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  bench        16 of 16 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  coverage     3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  routing      5 of 5 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nma: 30 passed; not applicable: antenna, levels, faults, record

Its figures equal those of run signoff-8: setup +129.7 ps in ``func`` and +659.8 ps in ``shift`` at
SS, hold +8.1 ps at FF in both modes, drop 1.36% on VDD (9.49 mV) and 1.26% on VSS (8.79 mV), and
104.8 mW on the workload at TT.

``nma_fast``
------------

The sign-off of ``nma_fast`` took 41 minutes on the same build, and every check that applies passed::

    PASS  rebuilt      3 of 3 items passed
    PASS  lock         3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  grid         7 of 7 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  frozen       10 of 10 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  crossings    7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  routing      5 of 5 items passed
    PASS  macros       11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nma_fast: 30 passed; not applicable: antenna, levels, faults, record

Its figures equal those of run signoff-8 as well: setup +21.7 ps in ``func`` and +551.8 ps in
``shift``, hold +8.1 ps, drop 1.49% on VDD (10.5 mV) and 1.38% on VSS (9.68 mV), and 115.7 mW.

``nma_compact``
---------------

The sign-off of the derivative took 46 minutes, and every check that applies passed. ``frozen``
has nothing to judge, since the derivative has base layers of its own::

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
    PASS  macros       11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  crossings    7 of 7 items passed
    PASS  rtl          7 of 7 items passed
    PASS  routing      5 of 5 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nma_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - ``nma_compact``
   * - die, goals of at most 150.0 x 140.4 um and 21,060 um2
     - 149.904 x 140.400 um, 21,046.5 um2
   * - setup at SS, ``func`` and ``shift``
     - +42.0 ps and +711.3 ps, TNS 0
   * - hold at FF, both modes
     - +9.0 ps
   * - ``clk`` mean arrival at SS and skew
     - 272.6 ps, 22.3 ps
   * - drop, VDD and VSS
     - 1.57% (11.0 mV at the first pending-write macro), 1.29% (9.03 mV)
   * - power on the workload at TT
     - 103.8 mW, of which 72.4 mW the macros, 7.6 mW the clock, 14.6 mW the registers, 9.2 mW
       the logic and 1.31 mW leakage
   * - placed cells, cell area, utilization by the sign-off's count
     - 72,871, 10,933.5 um2, 67.1%
   * - coverage, mutants
     - lines 100%, branches 99.8%, 29 of 30 and 20 of 20

The mutant check left the same survivor at all three levels, the lane's MAX with equal values, which
``make lane-proof`` decides at the lane's ports. Its proofs were killed for lack of memory (yosys
exited with -9), so the check did not try it for equivalence. The ``rtl`` check of every level
noted that 66 of its 49,684 compare points, bits of the decoder's first syndrome register, rest on
20,000 random cycles and not on a proof. The derivative's routed netlist is proved equal to the
patched RTL by the sign-off's ``equiv`` check and by ``make compact-checks``.
