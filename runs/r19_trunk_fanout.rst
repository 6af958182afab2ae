.. ===========================================================================
.. r19_trunk_fanout.rst : fanout of the clk_80 trunk and joint pin alignment
.. ===========================================================================

==========================================================
R19 Fanout of the clk_80 trunk and joint pin alignment
==========================================================

1 Result
========

Commit ``fd24fc0`` carried the layout of R18 with its views, and was
built and signed off from a clean checkout with an empty build folder
(``make signoff SIGNOFF_FLAGS=--record``). Its routed DEF files of both
levels were the same, byte for byte, as those of R18's final pass.
``link_pair`` passed with 30 checks. ``daq_top`` failed one check out of
31, and the run was stopped before the own checks.

::

    SIGNOFF PASS link_pair: 30 passed; not applicable: frozen, levels, faults, record
    FAIL  electrical   19 of 28 items passed, 237 s
            fail fanout/full/slow_1p08V_125C: 1 pins over; worst clk_80_root11897_trunk3_b/Y 13 (at most 8)
    SIGNOFF FAIL daq_top (not signed off): 30 passed; failed: electrical; not applicable: frozen, faults, record

The same fanout item failed in all three modes at all three corners. The
trunk of R18 had been judged by flat timing, the rate-switch simulation and
sign-off's slack, but not by its electrical check.

Two changes to the top followed, and the partition's sign-off figures were
measured again from the new top. The partition's layout and views did not
change.

====================================== ========= ========= =========
Figure                                 R18       change 1  change 2
====================================== ========= ========= =========
fanout of the clk_80 trunk's end       13        5 and 8   5 and 8
flat setup, full, slow (ns)            +0.013    +0.013    +0.013
flat hold, full, fast (ns)             +0.006    -0.005    +0.044
flat hold, half, fast (ns)             +0.039    +0.064    +0.069
flat hold, shift, fast (ns)            +0.062    +0.002    +0.015
widest spread of an instance's pins,   0.090     0.106     0.061
full, slow (ns)
top's sign-off slack, setup / hold     +0.448 /  +0.227 /  +0.227 /
(ns, ``--only electrical,slack``)      +0.117    +0.049    +0.043
====================================== ========= ========= =========

2 Changes
=========

2.1 The trunk's last inverter
-----------------------------

The last inverter of the clk_80 trunk drove the word and core mux gates,
the transmit gate, both muxes' clock inverters and the eight registers that
control the muxes. The gates and clock inverters keep it (five pins), so
the word and core paths still share every stage of the trunk, and the
registers take a third ``inv_8`` on the last pair's middle net (change 1).
The same rule applies to every trunk. Only clk_80's has more than eight
pins.

2.2 Joint pin alignment
-----------------------

The rebuilt top missed flat hold by 0.005 ns (TNS -0.011 ns) in mode full
at the fast corner, on word-to-core transfers of ``u_pair3``. In mode full
at the slow corner its word and transmit pins ran about 0.10 ns ahead of
its core pin. A stage on either pin alone would have widened the spread,
since the other would then lag behind it, so alignment added none. It now
judges the stages of all early pins of an instance together first, and
each alone only where together they do not narrow the spread (change 2).
It added stages to both early pins of ``u_pair1`` to ``u_pair3``, and the
pins of each instance now lie 0.061 ns apart at most. In mode half at the
fast corner the word pins then arrive 0.029 to 0.033 ns after the core
pins, which adds to the hold of the word-to-core transfers there.

2.3 Figures for the partition
-----------------------------

Change 2 moved the word and transmit pins later, so the new top delivered
more spread than the partition's sign-off figures allowed in seven of the
nineteen figures of ``check-delivered-clocks`` (five of setup, by up to
0.144 ns, and two of hold, by up to 0.030 ns). ``make delivered-clocks`` rewrote the figures from this top.
Every one of them now lies within the layout's budgets, which were not
changed, so the partition rebuilt to the same DEF and views. With the new
figures its sign-off slack is +0.073 ns setup and +0.057 ns hold
(``signoff run --only slack``), where the figures of R18 gave +0.016 ns
hold.

.. image:: r19_daq_top_routed.png

3 Not done
==========

* The rate-switch simulation and the other own checks ran on the new top
  in run R20, not here.
* Pin alignment still judges mode full at the slow corner only.
