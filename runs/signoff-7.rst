signoff-7
=========

The one layout of both grades with spare cells and decap (run spare-1) was signed off under both
configurations from a clean checkout of 77e88c1 with an empty build folder, by ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record``, which built the layout and the hand-off views, ran the project's
own checks and renewed ``runs/signoff.csv`` for both levels. The run started at 12:06 UTC on
2026-12-21 and ended at 13:57 UTC, 112 minutes in all. The layout came out the same as that of spare-1, figure for
figure.

The project's own checks passed before the sign-off::

    check_floorplan: every rule passed on build/nma/2_place.odb
    rf_distance: PASS, the worst is 37.7 um of 60
    vt_share: PASS, SLVT 17.2% of at most 35%
    clock_report: PASS, insertion 309.8 of at most 350 ps, skew 35.5 of at most 80 ps
    scan shift: pass, 16 chains, 15919 flops, 1119 shifts on clk and 150 on ring_clk, period 10 ns, 11195 ns simulated
    reset xcheck: pass, 6 control outputs, checked from 39 ns to 809 ns
    spares: worst register u_ring.u_ring_sync.first_stage\[0\]$_DFF_P_ at (9.4, 15.8) um, 14.0 um from spare_62_flop_1 (at most 20)
    spares: worst cell rebuffer4641 at (14.3, 71.4) um, 12.0 um from spare_97_buf (at most 15)
    spares: decap 5318 of 5318 inserted cells found, 986.8 um2
    spares: PASS
    check-views: nma pass, 0 faults
    check-views: nma_fast pass, 0 faults

``nma``
-------

The sign-off of ``nma`` took 55 minutes::

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      3 of 3 items passed
    PASS  structure    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
          setup/func/SS | 0.12966 ns, rsp_ready to u_rsp.queue_count[2]$_DFF_P_/D
          output_setup/func/SS | 0.19898 ns, u_mrq.mrq_addr[22]$_DFFE_PP_/QN to mrq_addr[22]
          setup/shift/SS | 0.67017 ns, u_rst_sync.second_stage$_DFF_P_/QN to u_ring.u_ring_sync.first_stage[0]$_DFF_P_/D
          hold/func/FF and hold/shift/FF | 0.008108 ns, u_olt.entry[25].first[5] to u_olt.entry[33].first[3]/SI
    PASS  power        4 of 4 items passed
          total | 104.8 mW on the run test=workload, mode func, corner TT
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  ir           2 of 2 items passed
          drop/VDD | 1.3553 % (at most 2), 9.49 mV at u_park.u_write_sram0.u_macro
          drop/VSS | 1.2564 % (at most 2), 8.79 mV at u_park.u_write_sram2.u_macro
    PASS  routing      5 of 5 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
          all | 96.667 % (at least 85), 29 of 30 caught
          control | 95 % (at least 70), 19 of 20 caught
    PASS  clocks       16 of 16 items passed
          slew/func/TT | 26.252 ps (at most 60), spare_34_flop_0/CLK
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nma: 29 passed; not applicable: frozen, antenna, levels, faults, record

The spare flops are timed like every other register: the constrained check found no unclocked or
unconstrained pin, and the largest clock pin slew of the block (26.3 ps at TT) is at a spare flop. The equivalence and
structure checks took the spares as they are, with no entry in the configuration. Power on the
workload at TT was 104.8 mW (72.4 mW of it the macros' stated figures, 7.7 mW clock, 14.5 mW
registers, 10.2 mW logic, 1.35 mW leakage), 0.7 mW over release 1.1. The clock latency by sign-off
was 271.8 ps and the skew 26.4 ps. The extra benches, the fill arrival's and the victim order's,
passed in the coverage and mutant runs.

The mutant check left the same two survivors as before, the lane's MAX with equal values and one
age bit of the open-line table (``older[15][50]`` cleared while P2 is empty). Its proofs were killed
for lack of memory (yosys exited with -9), so neither survivor was tried for equivalence.

``nma_fast``
------------

The same ``make signoff`` then ran the 1.2 GHz grade on the same build, in 51 minutes, and every
check passed::

    PASS  slack        36 of 36 items passed
          setup/func/SS | 0.021662 ns, rsp_ready to u_rsp.queue_count[2]$_DFF_P_/D
          output_setup/func/SS | 0.090984 ns, u_mrq.mrq_addr[22]$_DFFE_PP_/QN to mrq_addr[22]
          setup/shift/SS | 0.56217 ns, u_rst_sync.second_stage$_DFF_P_/QN to u_ring.u_ring_sync.first_stage[0]$_DFF_P_/D
          hold/func/FF and hold/shift/FF | 0.008108 ns
    PASS  power        4 of 4 items passed
          total | 115.7 mW on the run test=workload +period_ns=0.833, mode func, corner TT
    PASS  ir           2 of 2 items passed
          drop/VDD | 1.4931 % (at most 2), 10.5 mV at u_park.u_write_sram0.u_macro
          drop/VSS | 1.3836 % (at most 2), 9.68 mV at u_park.u_write_sram2.u_macro
    PASS  mutants      2 of 2 items passed
          all | 96.667 % (at least 85), 29 of 30 caught
          control | 95 % (at least 70), 19 of 20 caught
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nma_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record

Power on the workload at 833 ps was 115.7 mW (79.1 mW of it the macros' stated figures, 8.7 mW
clock, 16.4 mW registers, 11.5 mW logic, 1.35 mW leakage), 0.8 mW over release 1.1.

Not run or not judged
---------------------

* The lock was compared, since the checkout had the locked folder beside it.
* The ``[frozen]`` check has nothing to compare, since no change has yet used a spare.
* DRC was judged on 51 of the die's 255 windows, as the command samples them, and the register
  file macros stand as black boxes in DRC and LVS.
* The victim order bench that catches mutant 103 (674ff5c) came after this run, which used the
  bench of acfa70e.
