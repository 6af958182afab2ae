.. ===========================================================================
.. r09_signoff_link_pair.rst : fourth whole sign-off of link_pair
.. ===========================================================================

======================================
R09 Fourth whole sign-off of link_pair
======================================

1 Verdict
=========

With the repair on routed wires aiming for 0.25 ns of setup slack, the
partition was built again and signed off whole in modes ``full``, ``half``
and ``shift``: SIGNOFF PASS, with 28 checks passed and the others not
applicable. Its figures are recorded in ``runs/signoff.csv``.

::

    PASS  electrical   28 of 28 items passed
    PASS  slack        63 of 63 items passed
      setup/full/slow_1p08V_125C: 0.10926 ns, bx_core to
      u_link_b.u_buffer.u_sram1.u_macro/A_MEN
    PASS  ir           2 of 2 items passed
      drop/VDD: 0.48817 % (at most 1.5)
    PASS  mutants      2 of 2 items passed
      all: 86.667 %, 26 of 30 caught; control: 85 %, 17 of 20 caught
    PASS  coverage     3 of 3 items passed
      lines: 99.333 %; branches: 97.348 %
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
      deck: ran 862 KLayout rules
    SIGNOFF PASS link_pair: 28 passed; not applicable: frozen, rebuilt,
    levels, goals, faults, record

The figures before and after are given below.

====================== ============ ============
Figure                 R08          R09
====================== ============ ============
checks passed          26           28
setup slack (ns)       -0.152       +0.109
hold slack (ns)        +0.100       +0.100
cell area (mm2)        0.3787       0.3788
power (mW)             53.83        53.82
====================== ============ ============

2 Layout
========

The routed partition is shown below: the four SRAMs in the centre column,
link a's logic to the west and link b's to the east.

.. image:: r09_link_pair_routed.png

3 Source
========

Commit ``155354f``, layout rebuilt from it,
``signoff run signoff/link_pair.toml --record``. The whole run took 14
minutes.
