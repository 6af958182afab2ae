.. ===========================================================================
.. r20_clean_signoff.rst : release 1.1 signed off from a clean checkout
.. ===========================================================================

=====================================================
R20 Release 1.1 signed off from a clean checkout
=====================================================

1 Verdict
=========

Commit ``18a2db8`` was cloned into an empty folder with an empty build
folder, and ``make signoff SIGNOFF_FLAGS=--record`` built both levels to
GDS, wrote the hand-off views, signed each level off whole in modes
``full``, ``half`` and ``shift`` from its one routed database, and ran
every own check. It took 73 minutes.

* ``link_pair``: SIGNOFF PASS, 30 checks passed.
* ``daq_top`` with its four partition instances: SIGNOFF PASS, 31
  checks passed, among them LVS with the partition inside, levels and
  rebuilt (the committed abstracts and models equal the ones just built).
* Own checks: every one passes, flat timing in every mode at both corners
  among them, and each bad-input case fails as it should (section 3).

The run recorded its figures in ``runs/signoff.csv``. Its routed DEF files
of both levels are the same, byte for byte, as those that R19 built after
its changes, so the layout is the one that R18 and R19 describe and R19
shows.

2 Sign-off
==========

The main lines of both runs are given below.

::

    signoff 1.6d: link_pair (block, ihp-sg13g2)
    PASS  rebuilt      4 of 4 items passed
    PASS  slack        63 of 63 items passed
      setup/full/slow_1p08V_125C 0.072781 ns, u_link_a.u_buffer.u_sram0.u_macro/A_DOUT[35]
      to u_link_a.u_buffer.read_data[35]$_DFFE_PN0P_/D
      hold/full/fast_1p32V_m40C 0.057242 ns, u_link_a.u_aligner.transfer_frame[113]$_DFFE_PN0P_/Q
      to u_link_a.crossing_frame[113]$_DFF_PN0_/D
    PASS  electrical   28 of 28 items passed
    PASS  clocks       33 of 33 items passed
    PASS  ir           2 of 2 items passed
      drop/VDD 0.21742 % (at most 1.5)
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
      all: 90 %, 27 of 30 caught; control: 85 %, 17 of 20 caught
    PASS  coverage     3 of 3 items passed
      lines: 99.333 %; branches: 97.348 %
    SIGNOFF PASS link_pair: 30 passed; not applicable: frozen, levels, faults, record

    signoff 1.6d: daq_top (block, ihp-sg13g2)
    PASS  rebuilt      10 of 10 items passed
    PASS  slack        78 of 78 items passed
      setup/full/slow_1p08V_125C 0.22693 ns, scan_lockup_7_1/Q to u_reset_word_chip.sync$_DFF_PP0_/SCD
      hold/shift/fast_1p32V_m40C 0.043479 ns, phy_rx_data[96] to u_pair1/phy_rx_data[32]
    PASS  electrical   28 of 28 items passed
    PASS  ir           2 of 2 items passed
      drop/VDD 0.25917 % (at most 1.5)
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
      deck: ran 590 KLayout rules
    PASS  levels       1 of 1 items passed
    PASS  mutants      2 of 2 items passed
      all: 93.333 %, 28 of 30 caught; control: 90 %, 18 of 20 caught
    PASS  coverage     3 of 3 items passed
      lines: 99.038 %; branches: 97.696 %
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS daq_top: 31 passed; not applicable: frozen, faults, record

The figures against release 1.0 are given below.

====================== ============ ============ ============ ============
Figure                 link_pair    link_pair    daq_top      daq_top
                       R16          R19          R16          R19
====================== ============ ============ ============ ============
checks passed          30           30           31           31
setup slack (ns)       +0.076       +0.073       +0.183       +0.227
hold slack (ns)        +0.059       +0.016       +0.100       +0.043
IR drop, VDD (%)       0.186        0.217        0.244        0.259
power, workload (mW)   53.2         53.9         247.9        250.8
cell area (mm2)        0.3752       0.3799       0.4799       0.4848
====================== ============ ============ ============ ============

The partition's hold slack is +0.057 ns at the fast corner in mode full,
on the word-to-core transfer ``u_link_a.crossing_frame[113]``. Its
constraints now carry the spread that the routed top delivers between the
word and core pins (R18, section 3.2; R19, section 2.3), so the
partition's own sign-off sees what flat timing sees, where in release 1.0
it saw the pins arrive together. The top's hold slack is set in scan shift
at the fast corner, by a PHY input into a partition's pin.

3 Own checks
============

The own checks ran on the same build. Their main lines are given below.

::

    setup full slow       WNS    0.013 ns  TNS      0.000 ns  (limit 0)     PASS
    hold full fast        WNS    0.044 ns  TNS      0.000 ns  (limit 0)     PASS
    hold half fast        WNS    0.069 ns  TNS      0.000 ns  (limit 0)     PASS
    hold shift fast       WNS    0.015 ns  TNS      0.000 ns  (limit 0)     PASS
    full skew of core tree      0.225 ns, 8956 registers (limit 0.8)        PASS
    full insertion delay        4.116 ns at scan_lockup_2_1/GATE_N (limit 5.1) PASS
    half latency of phy_bitslip registers  3.748 to 3.799 ns (3.5 +/- 0.4)  PASS
    starting utilization, scan netlist  0.534 (plan 0.52 +/- 0.02)         PASS
    u_word_mux.gate_b/B hold fast  clk_80 to clk_80, slack 0.127 ns       PASS
    hold  half  clk_word  -> clk_core  measured  0.087 ns (u_pair0) allowed  0.088 ns  PASS
    counters: 65 passed, 0 failed
    link_pair: 8 of 8 chains pass
    daq_top: 8 of 8 chains pass
    supply joined from above  VDD 140/140 straps; VSS 144/144 straps       PASS
    figures full slow     largest +39.5 ps of 94.3 allowed, late ro_data[52]  PASS

The rate-switch netlist simulation ran once for each corner, each with its
own extraction and SDF. Its figures are given below.

================================ ========== ========== ==========
Figure                           slow       typ        fast
================================ ========== ========== ==========
word mux, shortest high (ns)     3.1091     3.1140     3.1174
word mux, shortest low (ns)      3.1269     3.1220     3.1186
core mux, shortest high (ns)     4.1465     4.1527     4.1561
largest distortion (ps)          7.0        3.5        1.9  
relock, worst link (BX)          43.3       43.3       43.3 
events after the changes         138        138        138  
readout words                    2,844      2,844      2,844
timing-check violations          137        89         38   
  at listed first stages         46         25         15    
  at asynchronous scan entries   91         64         23    
  elsewhere                      0          0          0
================================ ========== ========== ==========

Each bad-input case of the own checks ran on the build of R19, whose DEF
files are the same as these, and failed as it should (15 targets). Some of
their lines are given below, shortened.

::

    failed as expected: wires full slow  4 loaded drivers without parasitics u_pair0/u_ring.data_shift[0]$_DFFE_PP0P_/Q ...
    failed as expected: full skew in u_pair0   0.096 ns (limit 0.05)          FAIL
    failed as expected: channels between partitions  widest 50.24 um (limit 40.0 um)  FAIL
    failed as expected: rtl_bad ro_valid after reset  X or Z in 1800 of 1800 samples  FAIL
    failed as expected: u_word_mux.gate_a/B setup slow  slack -0.647 ns (limit 0)  FAIL
    failed as expected: hold  half  clk_word  -> clk_core  measured  0.087 ns (u_pair0) allowed  0.000 ns  FAIL
    failed as expected: arcs full slow  1 without a match: setup phy_rx_data[0]  FAIL
    failed as expected: chain 5  length 381  zeros 382  ones 382  pattern 384  FAIL
    failed as expected: L1A_LOST saturates  reads 0021, expected ffff     FAIL
    failed as expected: unexpected violations  u_pair1.u_regs.u_word_snapshot.dst_data[36]$_DFFE_PP0P_
                        1 setup at D (of D/SCD, by change), up to 25.8 ps short  FAIL

4 Mutants
=========

The mutant draws are those of release 1.0, run against the bench of this
release, which adds the directed checks of the restart round and of the
first valid entry after a lone core reset, and a rate switch with the
stream idle. The top's draw catches 28 of 30 and 18 of 20 in control
(release 1.0: 28 and 16), and the partition's 27 of 30 and 17 of 20
(release 1.0: 26 and 17). The new catches are the top's restart count
that starts at 1 (survivor 109), the top's stream that starts early after
a rate switch (103) and the partition's core reset synchronizer's first
stage (18). The survivors and their reasons are given below.

========= ======== ======================================== ============ ==========================================
Level     Survivor Mutation                                 Verdict      Reason
========= ======== ======================================== ============ ==========================================
daq_top   16       core test mux's functional enable stuck  not reached  passes the PLL clock in test mode too; the
                   at 1                                                  bench runs test mode only with the PLL
                                                                         clocks stopped, and the specification
                                                                         does not define the other case
daq_top   23       link control load's seen flag stuck at 1 within spec  loads repeat while the toggle is low,
                   (``u_pair0``)                                         which changes only when the settings take
                                                                         effect, within the 1 us that the
                                                                         specification allows
daq_top   97       latency load's synchronized toggle       not decided  sign-off's equivalence attempt did not
                   inverted (``u_pair2``)                                finish in 15 minutes; by reasoning it
                                                                         adds one load right after reset, which
                                                                         reloads the defaults, so no port
                                                                         differs; not proved
daq_top   101      latency load's start flag stuck at 0     within spec  the source toggles on every ring cycle,
                   (``u_pair0``)                                         so the latency is loaded again and again,
                                                                         and takes effect within 1 us
link_pair 8        word snapshot's start flag stuck at 1    within spec  R15: a read within 1 us can show a fresher
                                                                         copy
link_pair 9        LOCKS_A read decode                      not reached  R15: visible after 8,192 locks; the
                                                                         counters' unit bench covers it
link_pair 14       latency load toggle inverted             within spec  R15: the latency arrives one ring cycle
                                                                         sooner
link_pair 101      link b ``miss_count[0]`` inverted        equivalent   R15, proved
link_pair 102      latency load on every register write     within spec  R15: the same effect as survivor 14
link_pair 106      search's ``checked`` flag stuck at 1     equivalent   R15, proved
========= ======== ======================================== ============ ==========================================

No check was weakened to gain a catch.

5 Source
========

Commit ``18a2db8``, cloned into an empty folder, ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` with an empty build folder. The bad-input
cases ran in R19's working clone on the same layout. The README's figures
come from this run.
