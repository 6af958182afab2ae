.. ===========================================================================
.. r28_release13_signoff.rst : release 1.3 from a clean checkout
.. ===========================================================================

======================================
R28 Release 1.3 from a clean checkout
======================================

1 Result
========

Run R28 cloned commit ``fdd0a83`` into a new folder, linked ``build/`` to
an empty folder and ran ``make signoff SIGNOFF_FLAGS=--record`` at 8
threads (71 minutes). It built both levels to GDS and their views, signed
each off whole and ran every own check. The make exited 0. The routed DEF
of each level is byte for byte that of run R27.

::

    SIGNOFF OPEN link_pair (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN daq_top (not signed off): 30 passed; open: levels; not applicable: frozen, faults, record

Neither level gives SIGNOFF PASS. The partition's one open item is its
mutant score under the locked bench, which stands in ``signoff/pending``
with its reasons (section 4); the top's ``levels`` check is open because
the partition's report says OPEN. Every other check passes at both levels,
the four goals of power and area among them, and every own check passes,
the utilization check with its two listed misses. ``runs/signoff.csv``
holds the 14 figures of each level that this run recorded.

.. image:: r28_link_pair_routed.png
   :width: 45%

.. image:: r28_daq_top_routed.png
   :width: 45%

2 Sign-off
==========

Excerpts of the two reports are given below.

::

    link_pair
    OPEN  mutants      all: 80 % (at least 85), 24 of 30 caught (6 others proved equivalent)
                       control: 75 % (at least 70), 15 of 20 caught (4 others proved equivalent)
    PASS  slack        63 of 63 items; setup +0.130 ns, hold +0.069 ns, recovery +0.692 ns
    PASS  electrical   28 of 28 items
    PASS  power        36.04 mW on test=workload, mode full, typical corner
    PASS  goals        3 of 3 items; power_mw 36.04 (at most 48.6), cell_area_um2 364,433 (at most 380,434)
    PASS  coverage     lines 99.36 %, branches 97.46 %
    PASS  rebuilt      4 of 4 items (views/release13)
    PASS  drc, lvs, equiv, rtl, gatesim, ir (0.244 %), antenna, routing, clocks, sdc, crossings
    figures: synth_cells=13696 cell_area_um2=3.6443e+05 power_mw=36.04 setup_slack_ns=0.12975 hold_slack_ns=0.069057

    daq_top
    OPEN  levels       build/signoff/link_pair/report.json says OPEN
    PASS  mutants      all: 93.3 % (at least 85), 28 of 30 caught; control: 85 % (at least 70), 17 of 20 caught
    PASS  slack        78 of 78 items; setup +0.367 ns, hold +0.084 ns, recovery +2.210 ns
    PASS  goals        4 of 4 items; bench_event_cycles 18 (at most 18), power_mw 175.1 (at most 225.9),
                       cell_area_um2 449,596 (at most 484,779), die_area_um2 as frozen
    PASS  coverage     lines 99.10 %, branches 97.63 %
    PASS  rebuilt      10 of 10 items (views/release13)
    PASS  drc, lvs, equiv, rtl, gatesim, ir (0.220 %), antenna, routing, clocks, sdc, crossings
    figures: synth_cells=11884 cell_area_um2=4.496e+05 power_mw=175.1 setup_slack_ns=0.36702 hold_slack_ns=0.084293

Sign-off's ``power_mw`` of the partition splits into clock 6.32, sequential
13.40, combinational 4.07, SRAM macros 12.25 and leakage 0.006 mW (release
1.2 in run R23: 9.16, 18.91, 6.04, 19.88 and 0.007). The top's 175.10 mW
hold four partitions at 36.04 mW each, which leaves 30.94 mW for the top's
own cells and its two SRAMs (release 1.2: 35.08).

3 Own checks
============

Every own check passed. Their main lines are given below.

::

    setup full slow        WNS  0.100 ns   hold full fast   WNS  0.041 ns
    hold half fast         WNS  0.047 ns   hold shift fast  WNS  0.010 ns          PASS
    full skew in u_pair0                     0.376 ns, core tree of 1419 (limit 0.6)     PASS
    full skew of core tree                   0.593 ns, 8973 registers (limit 0.8)        PASS
    half crossing word/core                  0.337 ns (limit 0.8)                        PASS
    half insertion delay                     4.260 ns (limit 5.1)                        PASS
    full latency of phy_rx_data registers    3.528 to 3.575 ns (3.5 +/- 0.4)             PASS
    half latency of phy_bitslip registers    3.596 to 3.654 ns (3.5 +/- 0.4)             PASS
    starting utilization, floorplan report   0.464 (plan 0.52 +/- 0.02)   MISS (listed)
    starting utilization, scan netlist       0.498 (plan 0.52 +/- 0.02)   MISS (listed)
    channels between partitions              widest 30.24 um (limit 40.0 um)             PASS
    netlist ro_valid after reset             known in all 1800 samples                   PASS
    inferred gating checks fast              8 checks, worst hold +0.126 ns              PASS
    slow u_word_mux pulses                   min high 3.1130, low 3.1230 ns              PASS
    slow u_word_mux distortion on clk_160    6.6 ps (limit 10 ps)                        PASS
    slow relock of link 6                    43.2 BX, worst of 4 changes (limit 64)      PASS
    slow readout words                       2844 words in 158 events, 0 errors          PASS
    slow timing checks                       125 violations, 42 at 11 first stages, 83 at 24 asynchronous scan entries, 0 other
    hold  half  clk_word  -> clk_core        measured 0.145 ns allowed 0.145 ns          PASS
    gates (both levels, every mode and corner)  284 and 500 gate cells, worst setup +1.025, hold +0.296 ns  PASS
    counters: 65 passed, 0 failed
    lockstep               12 runs, 0 mismatches in 114 ports                            PASS
    link_pair: 8 of 8 chains pass;  daq_top: 8 of 8 chains pass
    figures full slow      largest +16.6 ps of 42.3 allowed, late phy_tx_data[47]        PASS

The rate-switch simulation ran at the slow, typical and fast corners, each
with its own extraction and SDF: the word mux's shortest pulse is 3.1130,
3.1169 and 3.1179 ns, its distortion 6.6, 3.2 and 1.7 ps, the worst relock
43.2 BX at each corner, and 138 events and 2,844 words pass at each, with
125, 71 and 40 timing-check violations, all at listed first stages and
asynchronous scan entries.

The bad-input cases of the own checks were run on the same layout in the
working build of run R27 (section 6).

4 Partition mutants
===================

The partition's draw is that of run R26. Its six survivors in the draw
over all modules are:

========= ==================================================== =====================================
Survivor  Mutation                                             Why the locked bench does not see it
========= ==================================================== =====================================
8         word snapshot's start flag stuck at 1                release 1.2's 8 (R20: within spec)
10        LOCKS_A read decode                                  release 1.2's 10 (R20: needs 8,192
                                                               locks; the counters' unit bench
                                                               covers it)
12        link-b core counters' gate open on every decoded     by reading the RTL only power: the
          frame                                                counters add zero without an event;
                                                               the prover stops at its frame limit
                                                               at once, undecided, and the set-aside
                                                               analysis finds the change beyond the
                                                               SRAM pins after 105 cycles (not
                                                               traced here)
15        latency load toggle inverted                         release 1.2's 14 (R20: within spec)
18        raw reset inverted at the reset bypass mux's test    no bench run sets test_mode
          input
31        transfer gate open in the cycle of a rate change     the prover finds a differing output
                                                               after 84 cycles; no bench run reaches
                                                               that state
========= ==================================================== =====================================

12, 18 and 31 came with the clock gates, where release 1.2 drew other
expressions that the bench caught. The bench is locked for this release,
so no test was added, and the design was not changed to remove a mutant.

5 Power, area and hold repair
=============================

``make measure-power`` ran on the working build of run R27, whose layout is
this run's, with release 1.2's method (run R25, section 2): the routed
netlists in the simulator with typical delays, and each instance's power
from OpenROAD at the typical corner. Power by class in mode full is given
below (mW), against release 1.2's (run R25).

====================== ============ ============ ============ ============
Class                  link_pair    link_pair    daq_top      daq_top
                       1.2          1.3          1.2          1.3
====================== ============ ============ ============ ============
clock network          9.678        6.646        44.776       33.709
flop clock pins        13.906       7.060        62.568       31.730
flop data and internal 7.181        7.306        31.943       33.134
combinational logic    7.706        4.982        39.965       29.806
SRAM macros            18.776       11.037       86.021       53.137
leakage                0.007        0.006        0.034        0.032
total                  57.254       37.038       265.307      181.547
====================== ============ ============ ============ ============

In mode half the partition draws 34.021 mW (release 1.2: 43.747) and the
top 154.497 mW (197.141). The top's rows hold four times the partition's.
The flop clock pins fell most, with the gated banks, and the SRAMs with the
skipped reads; the flops' data and internal power rose by 0.1 mW in the
partition, where each gated bank now loads at every edge of its gated
clock. The tables by unit are in ``build/measure/power.rst`` of that
build.

Sign-off's cell area of the partition is 364,433 um2 (release 1.2:
380,434) and of the top 449,596 um2 (484,779). The top holds 252
hold-repair cells of 3,727 um2 (``make measure-hold``), against release
1.2's 3,085 of 46,661 um2.

The clock gates and their copies, and the spare cells, stand as below in
the partition and at the top.

.. image:: r28_link_pair_gates.png
   :width: 45%

.. image:: r28_link_pair_spares.png
   :width: 45%

.. image:: r28_daq_top_gates.png
   :width: 90%

.. image:: r28_daq_top_spares.png
   :width: 90%

6 Bad-input cases
=================

The bad-input case of every own check and measurement ran on the working
build of run R27, whose routed DEF of each level is byte for byte this
run's, at commit ``e55a539`` (which changes only the power measurement's
unit rules after ``fdd0a83``). Each failed on its bad input as it should,
and the make of each exited 0:

::

    equiv-bad, check-floorplan-bad, check-flat-timing-bad, check-clocks-bad,
    check-utilization-bad, check-reset-x-bad, check-delivered-clocks-bad,
    check-clock-gates-bad, check-gating-bad, check-lockstep-bad,
    check-scan-bad, check-views-bad, measure-hold-bad, measure-power-bad,
    check-counters-bad, check-rate-switch-bad

    failed as expected: u_counters_word_gate_b full slow   GATE -3.755/1.224 from u_reset_word.sync$_DFF_PN0_/Q ...
    failed as expected: full u_pair1.ring_out_data         mismatches 18144, first at 23.119 ns ...
    failed as expected: slow u_word_mux pulses             min high 3.0630, low 3.1730 ns, 6657 of 17031 under 3.1 ns
    failed as expected: starting utilization, scan netlist 0.498 ... (plan 0.52 +/- 0.005)
