release-4
=========

Release 1.3 is commit 43a7458, tagged ``v1.3``. It ships both grades on the patched layout, release
1.2's base layers with the counters cleared on read. 43a7458 differs from 6982111, which signoff-8
built from a clean checkout with an empty build folder, only in the record that signoff-8 wrote and
the documents, none of which is an input of the layout or of the benches. So the same checkout and
build folder served the release runs. After ``git pull`` to 43a7458, each level ran with
``--release -j 8``, one after the other.

``nma``
-------

``signoff run signoff/nma.toml --release -j 8`` ran from 22:00:09 to 22:24:47 UTC on 2026-12-21
(25 minutes) and passed every release bar, with every figure within the record. The frozen check
passed on the patched layout against the rebuilt base, as did the equivalence with the
resynthesized netlist and the gate-level runs of the new testbench::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      3 of 3 items passed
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
    PASS  lvs          7 of 7 items passed
    PASS  crossings    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  routing      5 of 5 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed
    SIGNOFF PASS nma: 31 passed; not applicable: antenna, levels, faults

``nma_fast``
------------

``signoff run signoff/nma_fast.toml --release -j 8`` then ran from 22:24:47 to 23:02:31 UTC
(38 minutes) and passed every release bar, with every figure within the record::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  grid         7 of 7 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  frozen       10 of 10 items passed
    PASS  crossings    7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  rtl          7 of 7 items passed
    PASS  routing      5 of 5 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          23 of 23 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed
    SIGNOFF PASS nma_fast: 31 passed; not applicable: antenna, levels, faults

In both, the mutant check caught 29 of 30 mutants and 20 of 20 in control logic with the design's
own bench, which is what binds at a release. Its proofs were killed for lack of memory, so the one
survivor (the lane's MAX with equal values) rests on ``make lane-proof``.
