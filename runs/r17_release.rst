.. ===========================================================================
.. r17_release.rst : release sign-off of both levels
.. ===========================================================================

===================================
R17 Release sign-off of both levels
===================================

1 Verdict
=========

On the build of R16 (commit ``bd95d9d`` in a clean checkout), ``signoff
run --release`` ran at each level whole, with the release bars and the
figures compared with those that R16 recorded.

::

    signoff 1.6d: link_pair (block, ihp-sg13g2)
    PASS  record       16 of 16 items passed
    SIGNOFF PASS link_pair: 31 passed; not applicable: frozen, levels, faults

    signoff 1.6d: daq_top (block, ihp-sg13g2)
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS daq_top: 32 passed; not applicable: frozen, faults

Both levels pass the release bars, and every main figure lies within 2% of
the record that R16 wrote.

Sign-off's open items are rows keyed by level and check. The project's own
row ``flat_timing`` in ``signoff/pending`` is not one of them, so the
release bars do not see it: flat timing across the hierarchy still misses
hold by 0.005 ns in mode half at the fast corner (R14, section 2.4), and the
block is released with that miss stated.

2 Source
========

Commit ``bd95d9d``, the build of R16, ``signoff run
signoff/link_pair.toml --release`` and then the same for ``daq_top``, each
with its own output folder, so that the top's levels check read the
partition's run of R16.
