.. ===========================================================================
.. r05_signoff_link_pair.rst : first whole sign-off of link_pair
.. ===========================================================================

=====================================
R05 First whole sign-off of link_pair
=====================================

1 Verdict
=========

The partition was signed off whole, in modes ``full``, ``half`` and
``shift``, on its routed layout and GDS: SIGNOFF FAIL, with 24 checks
passed and four failed. Timing, layout, DRC, LVS and IR drop pass. The run
took 16 minutes on 6 cores. The report's lines are given below.

::

    PASS  slack        63 of 63 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    FAIL  structure    4 of 6 items passed
      fail latch: 25 latches not listed under [[allow]] what = "latch"
      fail drivers: 8 nets with drivers that can fight: scan_out[0] ...
    FAIL  gatesim      22 of 24 items passed
      fail synth/test=reset_tx: fails from seed1: BENCH FAIL ... link 0 ...
      got ... bx%8=1 ... expected ... bx%8=4
    FAIL  mutants      0 of 2 items passed
      fail all: 76.667 % (at least 85), 23 of 30 caught
      fail control: 60 % (at least 70), 12 of 20 caught
    ERROR record       runs/signoff.csv has no row for link_pair
    SIGNOFF FAIL link_pair (not signed off): 24 passed; failed: mutants,
    gatesim, structure, record

The main figures are given below.

============================ ==============
Figure                       Value
============================ ==============
synthesized cells            16,610
die area                     1.3238 mm2
cell area                    0.3696 mm2
setup slack                  +0.292 ns
hold slack                   +0.104 ns
power (workload)             52.8 mW
wire length                  1.749 m
============================ ==============

2 Diagnosis and what followed
=============================

The lockup latches were not yet listed for sign-off, and the stitching left
each scan output's old driver (a buffer of the RTL's tie-low) on a net of
the port's name, so the written netlist showed two drivers on
``scan_out``. The stitch now drops the dangling driver, the latches are
listed with their reason, and the structure check passes (``--only
structure``, 7 of 7).

The gate-level run ``test=reset_tx`` fails from a random start state. The
testbench learns the new origin of ``bx_count`` after a transmit reset from
entries at least 4 BX after the release, and compares earlier entries with
the old origin, although the specification makes the rewritten entries of
the first BX after the release valid. This is a testbench fault, listed as
open until the testbench is corrected.

The mutant bars are missed at the partition's own draw. The survivors are
listed in the open items, and each needs a better test.

3 Source
========

Commit ``c4f80be`` for RTL, testbench and flow (layout rebuilt at 8
threads), ``signoff run signoff/link_pair.toml``. Layout picture:

.. image:: r06_link_pair_routed.png
