.. ===========================================================================
.. r11_signoff_link_pair.rst : fifth whole sign-off of link_pair
.. ===========================================================================

=====================================
R11 Fifth whole sign-off of link_pair
=====================================

1 Verdict
=========

The partition was built again with the repair on routed wires keeping 15%
of load and slew in hand, and signed off whole in modes ``full``, ``half``
and ``shift``: SIGNOFF PASS, with 28 checks passed, the lock among them.
The flow of the later commits rebuilds the partition to the same GDS, byte
for byte, so this run is the partition's sign-off for the top runs R12 and
R13.

::

    PASS  slack        63 of 63 items passed
      setup/full/slow_1p08V_125C: 0.16103 ns, u_link_a.correct_half to
      u_link_a.u_buffer.u_sram1.u_macro/A_DIN[63]
    PASS  ir           2 of 2 items passed
      drop/VDD: 0.18575 % (at most 1.5)
    PASS  mutants      2 of 2 items passed
      all: 86.667 %, 26 of 30 caught
    PASS  coverage     3 of 3 items passed
      lines: 99.333 %; branches: 97.348 %
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    SIGNOFF PASS link_pair: 28 passed; not applicable: frozen, rebuilt,
    levels, goals, faults, record

The figures before and after are given below.

====================== ============ ============
Figure                 R09          R11
====================== ============ ============
setup slack (ns)       +0.109       +0.161
hold slack (ns)        +0.100       +0.098
cell area (mm2)        0.3788       0.3791
power (mW)             53.82        53.84
====================== ============ ============

2 Source
========

Commit ``a601f72``, layout built from ``b5c3462``,
``signoff run signoff/link_pair.toml --record``. The partition's layout
of commit ``138cb1b`` was compared with this one and is the same file.
