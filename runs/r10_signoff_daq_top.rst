.. ===========================================================================
.. r10_signoff_daq_top.rst : second whole sign-off of daq_top
.. ===========================================================================

====================================
R10 Second whole sign-off of daq_top
====================================

1 Verdict
=========

The top was signed off whole in modes ``full``, ``half`` and ``shift`` at
commit ``1350f25``, on the layout built from ``a924dac``, with the
partition's own whole run of the same GDS passing just before it (at
``a924dac``, with the figures of R09). SIGNOFF FAIL, with 29 checks passed
and one failed. DRC (the kit's main rules, as at a release), LVS with the
partition inside, levels, mutants, timing, IR drop and gate-level
simulation pass. The whole run took 13 minutes.

::

    PASS  slack        78 of 78 items passed
      setup/full/slow_1p08V_125C: 0.19887 ns
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
      deck: ran 590 KLayout rules
    PASS  levels       1 of 1 items passed
      link_pair: build/signoff/link_pair/report.json says PASS
    PASS  mutants      2 of 2 items passed
      all: 93.333 %, 28 of 30 caught; control: 80 %, 16 of 20 caught
    PASS  goals        1 of 1 items passed
      bench_event_cycles: 18 (at most 18)
    FAIL  electrical   24 of 28 items passed
      fail capacitance/full/slow_1p08V_125C: 1 pins over; worst
      u_derandomizer.u_bank1.u_macro/A_DOUT[3] 64.24 fF (at most 64)
      (the same in modes half and shift)
      fail port_buffers: 1 ports meet logic with no buffer or pad between:
      test_clk
    SIGNOFF FAIL daq_top (not signed off): 29 passed; failed: electrical

The figures before and after are given below.

====================== ============ ============
Figure                 R06          R10
====================== ============ ============
failed checks          5, DRC       1
                       stopped
ports without buffer   571          1
setup slack (ns)       +0.144       +0.199
hold slack (ns)        +0.090       +0.102
outline (um)           5,559.84 x   5,559.84 x
                       1,285.20     1,345.68
wire length (m)        -            2.54
power, workload (mW)   -            251
====================== ============ ============

2 Diagnosis
===========

The test clock's tree buffers had been taken off so that its four test-mux
gates are fed alike, which left the port driving those gates directly. One
root buffer now drives all four. The SRAM output sits 0.4% over its load
limit under sign-off's 12% more capacitance, which the repair's 10% margin
did not cover. The repair on routed wires now keeps 15% of load and slew in
hand. Both changes are in the next run.

3 Layout
========

The routed top is shown below: the four partitions under the strip of the
PHY ports' buffers, and the band with the derandomizer SRAMs at its centre.

.. image:: r10_daq_top_routed.png

4 Source
========

Commit ``1350f25``, layout built from ``a924dac``,
``signoff run signoff/daq_top.toml --record``.
