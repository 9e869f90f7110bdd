signoff-5
=========

The layout with the decoder leg, the register file split into four slices, hold repair only where
hold misses and scan chains stitched by clock gate tree was signed off twice from clean checkouts,
each with an empty build folder and ``make signoff THREADS=8``.

signoff-4
---------

The first run, on a clean checkout of 3af9503, built the layout in 3 minutes and took 44 minutes in
all. Every check passed but the comparison with the record, which still held signoff-3's figures::

    FAIL  record       15 of 20 items passed, 0 s
          fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_miss_latency_cycles
          fail cell_area_um2: 10703, recorded as 10943 (within 219)
          fail synth_cells: 58990, recorded as 56876 (within 1.14e+03)
          fail timed_endpoints: 66606, recorded as 64482 (within 1.29e+03)
          fail wire_length_um: 5.9628e+05, recorded as 5.6718e+05 (within 1.13e+04)
    SIGNOFF FAIL nma (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

The figures differ because the design changed, so the next run renewed the record. In that run the
mutant check's whole-design proofs took up to 28 GB each and the kernel stopped three of them. The
check still passed, with a note that the survivors were not tried for equivalence. The survivor of
the idle decoder output clearing a poison bit was answered by a test in the decoder run (476b6f4).

signoff-5
---------

The second run, on a clean checkout of afb8969 (the tests of 7ae6519 and 476b6f4 in), ran
``make signoff SIGNOFF_FLAGS=--record`` in 43 minutes and renewed ``runs/signoff.csv``. It built the
same DEF as signoff-4 (SHA-1 9fa8f345), and the project's own checks passed before the sign-off::

    clock_report: PASS, insertion 307.9 of at most 350 ps, skew 31.5 of at most 80 ps
    rf_distance: PASS, the worst is 39.6 um of 60
    vt_share: PASS, SLVT 10.9% of at most 35%
    pin-order: build/nma/5_final.odb matches flow/pin_order.txt, 1338 ports
    scan shift: pass, 16 chains, 15919 flops, 1119 shifts on clk and 150 on ring_clk, period 10 ns
    reset xcheck: pass, 6 control outputs, checked from 39 ns to 809 ns
    check-views: pass, 0 faults

The sign-off's lines::

    PASS  rebuilt      3 of 3 items passed
    PASS  slack        36 of 36 items passed
          setup/func/SS | 0.04338 ns (at least 0), rdd_id[1] to u_olt.open[8]$_DFFE_PP_/D
          hold/func/FF | 0.002962 ns (at least 0), u_exec.p5_sibling[27]$_DFF_P_/QN to u_exec.p5_sibling[19]$_DFF_P_/SI
    PASS  clocks       16 of 16 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
          branches | 99.755 % (at least 90), 407 of 408 covered; not rtl/nma_ring.v:99 (else)
    PASS  mutants      2 of 2 items passed
          all | 96.667 % (at least 85), 29 of 30 caught
          control | 95 % (at least 70), 19 of 20 caught
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
          drop/VDD | 1.3544 % (at most 2), 9.48 mV at u_park.u_write_sram0.u_macro (37.282, 124.128)
          drop/VSS | 1.2551 % (at most 2), 8.79 mV at u_park.u_write_sram2.u_macro (60.448, 124.128)
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  goals        9 of 9 items passed
    SIGNOFF PASS nma: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst setup path at SS is now the one that the decoder leg added, from the ``rdd_id`` pins to the
entry states, with 43.4 ps left. Hold at FF is the last scan step of a P5 register, with 3.0 ps left.
Two mutants survive, the lane's MAX with equal values and an open-line age bit with P2 valid stuck.
The proofs that would try them ran out of memory again, so neither is proved.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3
     - signoff-5
   * - setup slack, SS, ``func`` (ps)
     - +46.9
     - +43.4
   * - hold slack, FF (ps)
     - +6.8
     - +3.0
   * - clock latency and skew at SS (ps)
     - 266.6, 27.8
     - 269.8, 27.4
   * - IR drop, VDD and VSS
     - 1.37%, 1.27%
     - 1.35%, 1.26%
   * - workload power (mW)
     - 103.5
     - 103.3
   * - synthesized cells
     - 56,876
     - 58,990
   * - placed cells, utilization
     - 75,315, 59.9%
     - 70,807, 58.8%
   * - global-route overflow before detailed routing
     - 1,621
     - 0
   * - mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
