.. ===========================================================================
.. r16_clean_signoff.rst : sign-off of both levels from a clean checkout
.. ===========================================================================

==============================================================
R16 Whole sign-off of both levels from a clean checkout
==============================================================

1 Verdict
=========

Commit ``bd95d9d`` was cloned into an empty folder with an empty build
folder, and ``make signoff SIGNOFF_FLAGS=--record`` built both levels to
GDS, wrote the hand-off views, signed each level off whole in modes
``full``, ``half`` and ``shift`` from its one routed database, and ran
every own check. It took 46 minutes.

* ``link_pair``: SIGNOFF PASS, 30 checks passed.
* ``daq_top`` with its four partition instances: SIGNOFF PASS, 31 checks
  passed, among them LVS with the partition inside, levels (the partition's
  run of this GDS passed) and rebuilt (the committed abstracts and models
  equal the ones just built).
* Own checks: all pass but flat timing, which misses hold by 0.005 ns in
  mode half at the fast corner (section 3). That item stays open.

The run recorded its figures in ``runs/signoff.csv``. The layout is the one
that R14 describes, rebuilt here: the partition's GDS and the top's DEF are
the same files, byte for byte, as those built from the flow of commit
``caeb9de`` in the working area (the top's GDS differs only in the dates of
its header), and flat timing gives the same figures.

2 Sign-off
==========

The main lines of both runs are given below.

::

    signoff 1.6d: link_pair (block, ihp-sg13g2)
    PASS  rebuilt      4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    11 of 11 items passed
    PASS  slack        63 of 63 items passed
      setup/full/slow_1p08V_125C 0.076457 ns, u_link_a.u_buffer.u_sram0.u_macro/A_DOUT[18]
      to u_link_a.u_buffer.read_data[18]$_DFFE_PN0P_/D
      recovery/full/slow_1p08V_125C 1.292 ns, rst_tx_n to u_reset_tx.meta$_DFF_PN0_/RESET_B
    PASS  electrical   28 of 28 items passed
    PASS  clocks       33 of 33 items passed
    PASS  ir           2 of 2 items passed
      drop/VDD 0.18608 % (at most 1.5)
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
      deck: ran 862 KLayout rules
    PASS  mutants      2 of 2 items passed
      all: 86.667 %, 26 of 30 caught; control: 85 %, 17 of 20 caught
    PASS  coverage     3 of 3 items passed
      lines: 99.333 %; branches: 97.348 %
    SIGNOFF PASS link_pair: 30 passed; not applicable: frozen, levels, faults, record

    signoff 1.6d: daq_top (block, ihp-sg13g2)
    PASS  rebuilt      10 of 10 items passed
    PASS  slack        78 of 78 items passed
      setup/full/slow_1p08V_125C 0.18255 ns, u_builder.queue_read_pointer[0]$_DFFE_PP0P_/Q
      to u_fast_command.queue_dropped[0]$_DFFE_PN0P_/D
      output_setup/full/slow_1p08V_125C 0.81953 ns, u_pair2/phy_bitslip[0] to phy_bitslip[4]
    PASS  electrical   28 of 28 items passed
    PASS  ir           2 of 2 items passed
      drop/VDD 0.24358 % (at most 1.5)
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
      deck: ran 590 KLayout rules (the main rules, as at a release)
    PASS  levels       1 of 1 items passed
    PASS  mutants      2 of 2 items passed
      all: 93.333 %, 28 of 30 caught; control: 80 %, 16 of 20 caught
    PASS  coverage     3 of 3 items passed
      lines: 99.038 %; branches: 97.696 %
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS daq_top: 31 passed; not applicable: frozen, faults, record

The figures against the last whole runs are given below.

====================== ============ ============ ============ ============
Figure                 link_pair    link_pair    daq_top      daq_top
                       R11          R16          R13          R16
====================== ============ ============ ============ ============
checks passed          28           30           30           31
setup slack (ns)       +0.161       +0.076       +0.090       +0.183
hold slack (ns)        +0.098       +0.059       +0.100       +0.100
IR drop, VDD (%)       0.186        0.186        0.233        0.244
power, workload (mW)   53.8         53.2         250.5        247.9
cell area (mm2)        -            0.3752       0.4775       0.4799
====================== ============ ============ ============ ============

The partition's setup slack fell because its extraction now follows
sign-off's (R14, section 4): the flow no longer reads 0.44 ns of setup that
sign-off does not see, so it stops closer to zero.

3 Own checks
============

The own checks ran on the same build. Their main lines are given below.

::

    hold half fast       WNS   -0.005 ns  TNS     -0.044 ns  (limit 0)     FAIL
    setup full slow      WNS    0.017 ns  TNS      0.000 ns  (limit 0)     PASS
    hold full fast       WNS    0.023 ns  TNS      0.000 ns  (limit 0)     PASS
    hold shift fast      WNS    0.024 ns  TNS      0.000 ns  (limit 0)     PASS
    full skew of core tree           0.533 ns, 8956 registers (limit 0.8)  PASS
    full insertion delay             4.065 ns (limit 5.1)                  PASS
    full latency of phy_tx_data registers  3.424 to 3.541 ns               PASS
    starting utilization, scan netlist  0.534 (plan 0.52 +/- 0.02)         PASS
    u_core_mux.gate_a/B hold fast    slack 0.097 ns (limit 0)              PASS
    slow timing checks   126 violations, 39 expected at 10 first stages,
                         87 at 18 asynchronous scan entries, 0 other       PASS
    slow u_word_mux pulses  min high 3.1169, low 3.1191 ns, 0 of 17043
                            under 3.1 ns                                   PASS
    slow u_word_mux distortion on clk_80   5.5 ps (limit 10 ps)            PASS
    slow relock of link 1   45.0 BX, worst of 4 changes (limit 64)         PASS
    slow readout words      2916 words in 162 events, 0 errors             PASS
    counters: 65 passed, 0 failed
    link_pair: 8 of 8 chains pass
    daq_top: 8 of 8 chains pass
    supply joined from above  VDD 140/140 straps; VSS 144/144 straps       PASS
    figures full slow    largest +49.0 ps of 110.8 allowed                 PASS

Every timing-check violation of the rate-switch simulation lies at a listed
synchronizer first stage or asynchronous scan entry (R15, section 3), none
at another scan data pin. The violations that R13 counted at scan data pins
came from those entries, not from the flat hold misses.

The hand-off views' check times daq_top through its abstract and models in
a chip-side wrapper under the constraints of each mode and compares every
port figure with the routed database. The figures are given below (worst
port slack in ns, layout against model).

::

    corner mode   input setup     input hold      output setup    output hold     diff_ps share
    slow   full    0.233  0.247    0.687  0.671    0.605  0.574    0.512  0.525    49.0   44%
    slow   shift  13.641 13.657    0.606  0.586   14.809 14.788    0.512  0.527    29.0   38%
    typ    full    1.638  1.649    0.399  0.386    1.227  1.206    0.261  0.270    30.8   51%
    fast   full    2.416  2.425    0.240  0.229    1.581  1.567    0.124  0.131    14.7   55%
    fast   shift  16.729 16.739    0.154  0.142   17.308 17.295    0.115  0.122    12.8   54%

4 Layout
========

The routed top of this run is the one shown in R14.

.. image:: r14_daq_top_routed.png

5 Source
========

Commit ``bd95d9d``, cloned into an empty folder, ``make signoff
SIGNOFF_FLAGS=--record`` with an empty build folder. The README's figures
come from this run.
