release-3
=========

Release 1.2 is commit 632c9af, tagged ``v1.2``. It ships both grades from the one layout with spare
cells and decap. 632c9af differs from 77e88c1, which signoff-7 built from a clean checkout with an
empty build folder, in the victim order bench (674ff5c), the split of the sign-off configuration
that keeps the directed benches out of CI's function checks (632c9af), the record that signoff-7
wrote and the documents. None of these is an input of the layout, so the same checkout and build
folder served the release runs. After ``git pull`` to 632c9af, each level ran with ``--release -j
8``, one after the other.

``nma``
-------

``signoff run signoff/nma.toml --release -j 8`` ran from 14:41:42 to 15:17:51 UTC on 2026-12-21
(36 minutes) and passed every release bar, with every figure within the record::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed
    PASS  rebuilt      3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  macros       11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  bench        16 of 16 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  routing      5 of 5 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed
    SIGNOFF PASS nma: 30 passed; not applicable: frozen, antenna, levels, faults

At a release the mutant check counts the design's own bench alone, so the same two survivors stand
as in signoff-7, and the proofs were again killed for lack of memory.

``nma_fast``
------------

``signoff run signoff/nma_fast.toml --release -j 8`` ran from 15:17:51 to 15:56:35 UTC on 2026-12-21
(39 minutes) and passed every release bar, with every figure within the record::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed
    PASS  rebuilt      3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  macros       11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      5 of 5 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed
    SIGNOFF PASS nma_fast: 30 passed; not applicable: frozen, antenna, levels, faults

Both levels passed on the new base layers, and 632c9af was tagged ``v1.2``.
