signoff-8
=========

Release 1.3's patched layout was signed off under both configurations from a clean checkout of
6982111 with an empty build folder, by ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. The run
rebuilt release 1.2's base and checked it, applied the patches, synthesized the patched RTL, ran the
ECO stage, built the GDS and the hand-off views of the patched layout, ran the project's own checks
and then the sign-off of ``nma`` and ``nma_fast``, renewing ``runs/signoff.csv`` for both. It started
at 20:18 UTC on 2026-12-21 and ended at 21:56 UTC, 98 minutes in all. The base and the patched layout came out the same as
those of run eco-1, file for file.

The base and the patch::

    base: synth/nma.v is release 1.2's (58768265040714ad41920dab43be296ff8983f6f)
    base: 5_final.def is release 1.2's (180b6b870ae50eeddfb06cb137f0dc1a8677c959)
    base: 5_final.odb is release 1.2's (45fdc7419c18b8d3e338b4cf472b3ce55772f28c)
    base: PASS, build/nma holds release 1.2's layout
    eco: applied eco/nma_ring.patch
    eco: applied eco/testbench.patch
    eco: cluster 96, 3.9 um from the counters' bit 0 gates
    eco: 22 nets to route: ...
    eco: incremental global route over the adjusted capacity by 0 tracks in 0 gcells
    eco: 0 router violations left, see build/eco/reports/eco_drc.rpt
    eco: build/eco/6_eco.odb, 6_eco.def and 6_eco.v written, 7 spares of cluster 96 used

The project's own checks passed before the sign-off::

    check_floorplan: every rule passed on build/nma/2_place.odb
    rf_distance: PASS, the worst is 37.7 um of 60
    vt_share: PASS, SLVT 17.2% of at most 35%
    clock_report: PASS, insertion 309.8 of at most 350 ps, skew 35.5 of at most 80 ps
    pin-order: build/eco/6_eco.odb matches flow/pin_order.txt, 1338 ports
    scan shift: pass, 16 chains, 15919 flops, 1119 shifts on clk and 150 on ring_clk, period 10 ns, 11195 ns simulated
    reset xcheck: pass, 6 control outputs, checked from 39 ns to 809 ns
    spares: 1463 of 1470 created spares free, 7 used, 199.3 um2 free, 1.81% of the 11026.4 um2 of other cells
    spares: PASS
    m1: PASS, no signal wire or patch on M1
    eco-m1-faults: the check fails on an added M1 wire, as it must
    masks: 10 masks change: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6
    masks: PASS, the held masks M1 M8 M9 V7 V8 are unchanged
    eco-masks-faults: it fails on an added M1 box, as it must: masks: FAIL, held masks change: M1
    endpoints: 32 counter flops, worst setup 61.9 ps at the slow corner, worst hold 29.3 ps at the fast corner
    check-views: nma pass, 0 faults
    check-views: nma_fast pass, 0 faults
    Verdict: EQUIVALENT (exit 0) [make eco-equiv, the patched netlist against the patched RTL]
    lane-proof: PASS, the mutant differs only on operation inputs that the decode never drives

``nma``
-------

The sign-off of ``nma`` took 38 minutes::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      3 of 3 items passed
    PASS  frozen       10 of 10 items passed
          base_layers, pins, pin_order, outline | 0 changes
          layer/M1, layer/M8, layer/M9, layer/V7, layer/V8 | 0 changes
          note: layer/M1: frozen.except allows 21 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        36 of 36 items passed
          setup/func/SS | 0.12966 ns, rsp_ready to u_rsp.queue_count[2]$_DFF_P_/D
          output_setup/func/SS | 0.19898 ns, u_mrq.mrq_addr[22]$_DFFE_PP_/QN to mrq_addr[22]
          setup/shift/SS | 0.65975 ns, u_rst_sync.second_stage$_DFF_P_/QN to u_ring.u_ring_sync.first_stage[0]$_DFF_P_/D
          hold/func/FF and hold/shift/FF | 0.008108 ns, u_olt.entry[25].first[5] to u_olt.entry[33].first[3]/SI
    PASS  power        4 of 4 items passed
          total | 104.8 mW on the run test=workload, mode func, corner TT
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
          lines | 100 %, 715 of 715; branches | 99.758 %, 413 of 414
    PASS  ir           2 of 2 items passed
          drop/VDD | 1.3553 % (at most 2), 9.49 mV at u_park.u_write_sram0.u_macro
          drop/VSS | 1.2564 % (at most 2), 8.79 mV at u_park.u_write_sram2.u_macro
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
          all | 96.667 % (at least 85), 29 of 30 caught
          control | 100 % (at least 70), 20 of 20 caught
    PASS  clocks       16 of 16 items passed
    PASS  routing, drc, lvs, grid, macros, placement, size, structure, crossings, electrical,
          parasitics, corners, constrained, sdc, exceptions, goals, design
    SIGNOFF PASS nma: 30 passed; not applicable: antenna, levels, faults, record

The frozen check, the equivalence with the resynthesized netlist (59,705 cells), the rtl check and
the gate-level simulation of the new testbench all ran on the patched layout. Every timing, clock,
drop and power figure equals release 1.2's (run signoff-7), except the shift mode's worst path, whose
reset net the patch rerouted (+659.8 ps against +670.2 ps). The one branch that the bench leaves
uncovered is the ring node waiting in START for the previous acknowledge to fall (the implicit else
of line 99 of the patched ``nma_ring.v``), the same share as in release 1.2.

The mutant check left one survivor, the lane's MAX with equal values, and caught the single age bit
(mutant 103) with the design's own bench, whose ``evict`` run now holds the victim order case. Its
proofs were again killed for lack of memory (yosys exited with -9), so the survivor was not tried
for equivalence here. ``make lane-proof`` decides it at the lane's ports: it differs only on
operation inputs that the decode never drives.

``nma_fast``
------------

The same ``make signoff`` then ran the 1.2 GHz grade on the same build, in 38 minutes, and every
check passed::

    PASS  frozen       10 of 10 items passed
    PASS  slack        36 of 36 items passed
          setup/func/SS | 0.021662 ns, rsp_ready to u_rsp.queue_count[2]$_DFF_P_/D
          output_setup/func/SS | 0.090984 ns, u_mrq.mrq_addr[22]$_DFFE_PP_/QN to mrq_addr[22]
          setup/shift/SS | 0.55175 ns, u_rst_sync.second_stage$_DFF_P_/QN to u_ring.u_ring_sync.first_stage[0]$_DFF_P_/D
          hold/func/FF | 0.008108 ns, u_olt.entry[25].first[5] to u_olt.entry[33].first[3]/SI
    PASS  ir           2 of 2 items passed
          drop/VDD | 1.4931 % (at most 2), 10.5 mV at u_park.u_write_sram0.u_macro
          drop/VSS | 1.3836 % (at most 2), 9.68 mV at u_park.u_write_sram2.u_macro
    PASS  power        total 115.7 mW, of which 79.1 mW the macros' stated figures
    PASS  mutants      29 of 30 caught, 20 of 20 in control logic
    PASS  coverage     lines 100 %, branches 99.758 %
    PASS  equiv, rtl, gatesim, bench, clocks, constrained, sdc and the rest
    SIGNOFF PASS nma_fast: 30 passed; not applicable: antenna, levels, faults, record

Its figures equal release 1.2's (signoff-7) too, but the ``shift`` mode's worst path (+551.8 ps
against +562.2 ps).

Failed or not checked
---------------------

Nothing failed. The mutant check's proofs were killed for lack of memory in both grades, so its one
survivor rests on ``make lane-proof``. The frozen check excepts the 21 nets that got new V1 vias, on
which the project's M1 and mask checks stand in (run eco-1).
