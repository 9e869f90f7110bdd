release-1
=========

Release 1.0 is commit fdd5a16, tagged ``v1.0``. It differs from afb8969, which signoff-5 built from
a clean checkout with an empty build folder, only in the plan's text and in the record that
signoff-5 wrote, so the same checkout and build folder served the release run. After ``git pull`` to
fdd5a16, ``signoff run signoff/nma.toml --release -j 8`` ran from 01:12 to 01:40 UTC on
2026-12-21 (28 minutes) and passed every release bar, with every figure within the record::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      3 of 3 items passed
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        9 of 9 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS nma: 30 passed; not applicable: frozen, antenna, levels, faults

The figures are those of signoff-5. The committed abstract and timing models in ``views/`` equal the
ones that the run's build wrote. The same two mutants survived as in signoff-5, the lane's MAX with
equal values and the open-line age bit with P2 valid stuck, and the proofs that would try them ran
out of memory again. The project's own
checks ran in signoff-5's ``make signoff`` on the same build and were not run again.
