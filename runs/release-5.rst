release-5
=========

Release 1.4 is commit a0a9bc9, tagged ``v1.4``. It ships ``nma`` and ``nma_fast`` on release 1.3's
patched layout and the compact derivative ``nma_compact`` on its own base layers. a0a9bc9 differs
from 7c362e8, which signoff-9 built from a clean checkout with an empty build folder, only in the
record that signoff-9 wrote, the documents and an unused make variable, none of which is an input of
the layouts or of the benches. So the same checkout and build folder served the release runs. After
``git pull`` to a0a9bc9, each level ran with ``--release -j 8``, one after the other, the derivative
first.

``nma_compact``
---------------

``signoff run signoff/nma_compact.toml --release -j 8`` ran from 05:35:21 to 06:04:20 UTC on
2026-12-22 (29 minutes) and passed every release bar, with all 21 figures within the record::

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
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  bench        16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  macros       11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed
    SIGNOFF PASS nma_compact: 30 passed; not applicable: frozen, antenna, levels, faults

``nma``
-------

``signoff run signoff/nma.toml --release -j 8`` ran from 06:04:20 to 06:34:59 UTC (31 minutes) and
passed every release bar, with every figure within the record. The frozen check passed on the
patched layout against the rebuilt base::

    PASS  lock         3 of 3 items passed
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
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  macros       11 of 11 items passed
    PASS  crossings    7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      5 of 5 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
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

``signoff run signoff/nma_fast.toml --release -j 8`` ran from 06:34:59 to 07:03:19 UTC (28 minutes)
and passed every release bar, with every figure within the record::

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  grid         7 of 7 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  frozen       10 of 10 items passed
    PASS  crossings    7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  routing      5 of 5 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed
    SIGNOFF PASS nma_fast: 31 passed; not applicable: antenna, levels, faults
