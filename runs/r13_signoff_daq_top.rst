.. ===========================================================================
.. r13_signoff_daq_top.rst : fourth whole sign-off of daq_top
.. ===========================================================================

====================================
R13 Fourth whole sign-off of daq_top
====================================

1 Verdict
=========

With every synchronizer first stage kept off the ends of the trees' runs
in the scan chains, the top was built again and signed off whole in modes
``full``, ``half`` and ``shift``, with its four ``link_pair`` instances
and the partition's passing run R11 on the same GDS: SIGNOFF PASS, with 30
checks passed. Its figures are recorded in ``runs/signoff.csv``.

::

    PASS  slack        78 of 78 items passed
      setup/full/slow_1p08V_125C: 0.089818 ns, ro_ready to
      u_stream.ro_data[60]$_DFFE_PP0P_/D
    PASS  electrical   28 of 28 items passed
    PASS  crossings    12 of 12 items passed
    PASS  ir           2 of 2 items passed
      drop/VDD: 0.23292 % (at most 1.5)
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
      deck: ran 590 KLayout rules (the main rules, as at a release)
    PASS  levels       1 of 1 items passed
      link_pair: build/signoff/link_pair/report.json says PASS
    PASS  mutants      2 of 2 items passed
      all: 93.333 %, 28 of 30 caught; control: 80 %, 16 of 20 caught
    PASS  coverage     3 of 3 items passed
      lines: 99.038 %; branches: 97.696 %
    PASS  goals        1 of 1 items passed
      bench_event_cycles: 18 (at most 18)
    SIGNOFF PASS daq_top: 30 passed; not applicable: frozen, rebuilt,
    faults, record

The figures before and after are given below.

====================== ============ ============
Figure                 R12          R13
====================== ============ ============
checks passed          29           30
setup slack (ns)       +0.146       +0.090
hold slack (ns)        +0.118       +0.100
cell area (mm2)        0.4772       0.4775
wire length (m)        2.545        2.537
power, workload (mW)   250.8        250.5
====================== ============ ============

The project's own checks ran on this layout. All pass but flat timing,
which misses by 0.084 ns in setup on three PHY bitslip outputs at the slow
corner, by 0.050 ns in hold on scan lockup latches at the fast corner, and
by 0.036 ns in hold in mode shift. That item stays open.

::

    setup full slow     WNS   -0.084 ns  TNS     -0.125 ns  (limit 0)  FAIL
    hold full fast      WNS   -0.050 ns  TNS     -0.150 ns  (limit 0)  FAIL
    hold shift fast     WNS   -0.036 ns  TNS     -1.442 ns  (limit 0)  FAIL
    slow u_word_mux pulses     min high 3.1072, low 3.1288 ns  PASS
    slow relock of link 1      45.1 BX, worst of 4 changes     PASS

2 Layout
========

The routed top is shown below.

.. image:: r13_daq_top_routed.png

3 Source
========

Commit ``138cb1b``, layout built from it,
``signoff run signoff/daq_top.toml --record``. The whole run took 21
minutes.
