.. ===========================================================================
.. r12_signoff_daq_top.rst : third whole sign-off of daq_top
.. ===========================================================================

===================================
R12 Third whole sign-off of daq_top
===================================

1 Verdict
=========

With one root buffer on ``test_clk`` and 15% of load kept in hand by the
repair on routed wires, the top's electrical check passed, and the run
failed on one crossing instead. SIGNOFF FAIL, with 29 checks passed.

::

    PASS  electrical   28 of 28 items passed
    PASS  slack        78 of 78 items passed
      setup/full/slow_1p08V_125C: 0.14593 ns
    PASS  ir           2 of 2 items passed
      drop/VDD: 0.22592 % (at most 1.5)
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    FAIL  crossings    11 of 12 items passed
      fail synchroniser/rate_half: rate_half to u_rate_control.u_sync_rate.meta:
      stage 1 of 2 (u_rate_control.u_sync_rate.meta) must feed one flip-flop
      of its own clock and nothing else, and feeds scan_lockup_3_1,
      u_rate_control.u_sync_rate.q
    SIGNOFF FAIL daq_top (not signed off): 29 passed; failed: crossings

2 Diagnosis
===========

The stitching kept first stages off the chains' ends only. In this
placement the rate synchronizer's first stage was the last core-tree flop
of chain 3, so the lockup latch into the next tree hung on it. The stitching
now keeps every first stage off the end of each tree's run in a chain as
well, and the partition, whose chains had no such case, comes out the same.

3 Source
========

Commit ``a601f72`` with the ``make signoff`` change, layout built from
``b5c3462``, ``signoff run signoff/daq_top.toml --record``.
