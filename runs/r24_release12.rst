.. ===========================================================================
.. r24_release12.rst : release 1.2 sign-off of both levels
.. ===========================================================================

=======================================
R24 Release 1.2 sign-off of both levels
=======================================

1 Verdict
=========

On the build of R23 (commit ``03e0a05`` in a clean checkout), ``signoff
run --release`` ran on ``signoff/link_pair_eco1.toml`` and then on
``signoff/daq_top_eco1.toml``, each whole, with the release bars and the
figures compared with those that R23 recorded.

::

    signoff 1.6d: link_pair_eco1 (block, ihp-sg13g2)
    PASS  frozen       7 of 7 items passed
    PASS  goals        6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       16 of 16 items passed
    figures: ... setup_slack_ns=0.072653 hold_slack_ns=0.057233 ...
    SIGNOFF PASS link_pair_eco1: 32 passed; not applicable: levels, faults

    signoff 1.6d: daq_top_eco1 (block, ihp-sg13g2)
    PASS  frozen       5 of 5 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       16 of 16 items passed
    figures: ... setup_slack_ns=0.22693 hold_slack_ns=0.043629 ...
    SIGNOFF PASS daq_top_eco1: 33 passed; not applicable: faults

    release exit 0 0 in 2449 s

Both levels of release 1.2 pass the release bars, and the figures are those
that R23 recorded. No item stands in ``signoff/pending``, and the
project's own checks, which the release bars do not judge, all passed on
this build in R23. The top's levels check read the partition's release run
just before it.
