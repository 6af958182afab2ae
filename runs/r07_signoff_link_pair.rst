.. ===========================================================================
.. r07_signoff_link_pair.rst : second whole sign-off of link_pair
.. ===========================================================================

======================================
R07 Second whole sign-off of link_pair
======================================

1 Verdict
=========

After the structure fix, the register-file fix and the strengthened
testbench, the partition was signed off whole again and its figures were
recorded in ``runs/signoff.csv``: SIGNOFF FAIL, with 25 checks passed and
two failed. DRC, LVS, IR drop, timing in every mode and corner, gate-level
simulation, equivalence and the RTL comparison pass.

::

    PASS  slack        63 of 63 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    FAIL  electrical   27 of 28 items passed
      fail port_buffers: 3 ports meet logic with no buffer or pad between:
      bx_count[2], bx_count[5], bx_count[6]
    FAIL  mutants      1 of 2 items passed
      fail all: 76.667 % (at least 85), 23 of 30 caught (7 others proved
      equivalent)
    SIGNOFF FAIL link_pair (not signed off): 25 passed; failed: mutants,
    electrical

The figures before and after are given below.

====================== ============ ============
Figure                 R05          R07
====================== ============ ============
checks passed          24           25
setup slack (ns)       +0.292       +0.226
hold slack (ns)        +0.104       +0.088
power (mW)             52.8         53.6
cell area (mm2)        0.3696       0.3723
====================== ============ ============

2 Diagnosis
===========

Timing repair after placement took out the input buffers of three
``bx_count`` bits and left the ports on logic. Holding the port nets fixed
after buffering was tried and reverted: repair then left a -0.328 ns path
from ``bx_core`` to an SRAM enable and SRAM bit-mask pins over their slew
limit.

The partition's own mutant draw leaves seven survivors over all modules,
in the header search's candidate offsets 26 and 102, the word snapshot's
start flag, the LOCKS_A address decode, the latency load toggle, the core
clear toggle and the core reset synchronizer's first stage. Each needs a
better test.

3 Source
========

Commit ``574a72b``, layout rebuilt from it,
``signoff run signoff/link_pair.toml --record``.
