.. ===========================================================================
.. r08_signoff_link_pair.rst : third whole sign-off of link_pair
.. ===========================================================================

======================================
R08 Third whole sign-off of link_pair
======================================

1 Verdict
=========

The partition was signed off whole at commit ``7ea0be2``, after the
testbench's new scenarios and the layout changes that keep a buffer at
every port. SIGNOFF FAIL, with 26 checks passed. The mutant bars and the
port buffers pass. Two items failed, as given below.

::

    PASS  mutants      2 of 2 items passed
    FAIL  electrical   28 of 29 items passed
      fail pending/port_buffers: nothing fails under the pending row
      link_pair:electrical:port_buffers: remove the row
    FAIL  slack        62 of 63 items passed
      fail setup/full/slow_1p08V_125C: -0.15198 ns (at least 0), bx_core to
      u_link_b.u_buffer.u_sram1.u_macro/A_MEN; 1 of 6419 endpoints miss
    SIGNOFF FAIL link_pair (not signed off): 26 passed; failed: slack, electrical

The figures before and after are given below.

====================== ============ ============
Figure                 R07          R08
====================== ============ ============
checks passed          25           26
mutants, all           23 of 30     26 of 30
mutants, control       12 of 20     17 of 20
ports without buffer   3            0
setup slack (ns)       +0.226       -0.152
hold slack (ns)        +0.088       +0.100
====================== ============ ============

2 Diagnosis
===========

The flow's own routed timing read +0.094 ns on the same path. Sign-off
times the slow corner with the extracted capacitance raised by 12%, and
the path runs through small cells on long wires (a ``nand2_1`` into 83 fF,
an 87 fF wire behind a ``buf_1``), where that weighs most. The repair on
routed wires now aims for 0.25 ns of setup slack, which took the flow's
figure on this path to +0.326 ns. The stale pending row goes.

Survivors that remain at the partition's draw (the bars allow them): the
word snapshot's start flag and the latency load toggle, which change only
timing that the specification allows; the core reset synchronizer's first
stage, which releases the core one edge early; the LOCKS_A decode in the
slice of bits 15 to 13, which needs a lock count of 8,192; link b's
``miss_count[0]``, whose inversion cancels over a frame; the latency load
on every register write; and the search's ``checked`` flag with a single
window of 128 offsets.

3 Source
========

Commit ``7ea0be2``, layout rebuilt from it,
``signoff run signoff/link_pair.toml --record``.
