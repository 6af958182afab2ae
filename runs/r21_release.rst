.. ===========================================================================
.. r21_release.rst : release 1.1 sign-off of both levels
.. ===========================================================================

=======================================
R21 Release 1.1 sign-off of both levels
=======================================

1 Verdict
=========

On the build of R20 (commit ``18a2db8`` in a clean checkout), ``signoff
run --release`` ran at each level whole, with the release bars and the
figures compared with those that R20 recorded.

::

    signoff 1.6d: link_pair (block, ihp-sg13g2)
    PASS  mutants      2 of 2 items passed
    PASS  record       16 of 16 items passed
    figures: ... setup_slack_ns=0.072781 hold_slack_ns=0.057242 ...
    SIGNOFF PASS link_pair: 31 passed; not applicable: frozen, levels, faults

    signoff 1.6d: daq_top (block, ihp-sg13g2)
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       16 of 16 items passed
    figures: ... setup_slack_ns=0.22693 hold_slack_ns=0.043479 ...
    SIGNOFF PASS daq_top: 32 passed; not applicable: frozen, faults

Both levels pass the release bars, and the figures are those that R20
recorded. The partition's run took 17 minutes and the top's 26. No item
stands in ``signoff/pending``, and the project's own checks, which the
release bars do not judge, all passed on this build in R20.

2 Source
========

Commit ``18a2db8``, the build of R20, ``signoff run
signoff/link_pair.toml --release`` and then the same for ``daq_top``, each
with its own output folder. The top's levels check read the partition's
release run just before it.
