release-2
=========

Release 1.1 is commit fb583e3, tagged ``v1.1``. It ships both grades from the one layout of 0ca8254.
fb583e3 differs from 7505541, which signoff-6 built from a clean checkout with an empty build
folder, in the directed bench (2b18669, not part of the sign-off), the power workload of
``nma_fast`` (c0fdd41), the record that signoff-6 wrote and the documents, so the same checkout
and build folder served the release runs. After ``git pull`` to fb583e3, each level ran with
``--release -j 8``, one after the other.

``nma``
-------

``signoff run signoff/nma.toml --release -j 8`` ran from 07:25:54 to 08:05:27 UTC on 2026-12-21
(40 minutes) and passed every release bar, with every figure within the record::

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
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  bench        16 of 16 items passed
    PASS  macros       11 of 11 items passed
    PASS  rtl          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      5 of 5 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed
    SIGNOFF PASS nma: 30 passed; not applicable: frozen, antenna, levels, faults

``nma_fast``
------------

``signoff run signoff/nma_fast.toml --release -j 8`` ran from 08:05:27 to 08:56:20 UTC on 2026-12-21
and ended as follows::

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
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  macros       11 of 11 items passed
    PASS  routing      5 of 5 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed
    SIGNOFF PASS nma_fast: 30 passed; not applicable: frozen, antenna, levels, faults

The figures are those of signoff-6 and lie within the record. The committed abstract and timing
models in ``views/`` equal the ones that the run's build wrote. The project's own checks ran in
signoff-6's ``make signoff`` on the same build and were not run again.
