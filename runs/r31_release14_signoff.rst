.. ===========================================================================
.. r31_release14_signoff.rst : release 1.4 from a clean checkout
.. ===========================================================================

======================================
R31 Release 1.4 from a clean checkout
======================================

1 Result
========

Run R31 cloned commit ``c25981a`` into a new folder, linked ``build/`` to
an empty folder and ran ``make signoff SIGNOFF_FLAGS=--record`` at 8
threads (43 minutes). It built both levels to GDS and their views, signed
each off whole and ran every own check. The make exited 0. The routed DEF
of each level is byte for byte that of run R30.

::

    SIGNOFF OPEN link_pair (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN daq_top (not signed off): 30 passed; open: levels; not applicable: frozen, faults, record

Neither level gives SIGNOFF PASS. The partition's one open item is its
mutant score, which stands in ``signoff/pending`` with its reasons (section
4); the top's ``levels`` check is open because the partition's report says
OPEN. Every other check passes at both levels, the four goals of power and
area among them, and every own check passes, the utilization and
reset-crossing checks with their listed misses. ``runs/signoff.csv`` holds
the 14 figures of each level that this run recorded.

.. image:: r30_link_pair_routed.png
   :width: 45%

.. image:: r30_daq_top_routed.png
   :width: 45%

2 Sign-off
==========

Excerpts of the two reports are given below.

::

    link_pair
    OPEN  mutants      all: 83.3 % (at least 85), 25 of 30 caught (6 others proved equivalent)
                       control: 65 % (at least 70), 13 of 20 caught (3 others proved equivalent)
    PASS  slack        63 of 63 items; setup +0.065 ns, hold +0.043 ns, recovery +0.237 ns
    PASS  electrical   28 of 28 items
    PASS  power        37.34 mW on test=workload, mode full, typical corner
    PASS  goals        3 of 3 items; power_mw 37.34 (at most 48.6), cell_area_um2 370,014 (at most 380,434)
    PASS  coverage     lines 99.40 %, branches 97.62 %
    PASS  rebuilt      4 of 4 items (views/release14)
    PASS  drc, lvs, equiv, rtl, gatesim, ir (0.140 %), antenna, routing, clocks, sdc, crossings

    daq_top
    OPEN  levels       build/signoff/link_pair/report.json says OPEN
    PASS  mutants      all: 93.3 % (at least 85), 28 of 30 caught; control: 85 % (at least 70), 17 of 20 caught
    PASS  slack        78 of 78 items; setup +0.326 ns, hold +0.046 ns, recovery +2.212 ns
    PASS  goals        4 of 4 items; bench_event_cycles 18 (at most 18), power_mw 180.15 (at most 225.9),
                       cell_area_um2 455,746 (at most 484,779)
    PASS  coverage     lines 99.14 %, branches 97.75 %
    PASS  drc, lvs, equiv, rtl, gatesim, ir (0.212 %), rebuilt, clocks, sdc, crossings

The bench ran its twelve runs at both levels, with the new scenarios inside
runs ``latency``, ``reset_word`` and ``ring``; gatesim ran them on the
synthesis and final netlists.

3 Own checks
============

Every own check passed (abridged)::

    setup full slow                WNS    0.021 ns                            PASS
    hold full fast                 WNS    0.019 ns                            PASS
    hold shift fast                WNS    0.001 ns                            PASS
    full skew in u_pair0           0.426 ns, core tree of 1437 (limit 0.6)    PASS
    full insertion delay           4.372 ns (limit 5.1)                       PASS
    full latency of phy_rx_data registers  3.328 to 3.437 ns (3.5 +/- 0.4)    PASS
    starting utilization, floorplan report  0.471 (plan 0.52 +/- 0.02)        MISS (listed)
    u_stream.ro_valid (core) -> chip  3 registers                             MISS (listed)
    slow relock of link 6          44.2 BX, worst of 4 changes (limit 64)     PASS
    slow events after the changes  138 events, 0 entry and 0 event errors     PASS
    every new valid frame was sent, none twice   0 wrong                      PASS
    link_pair: 8 of 8 chains pass; daq_top: 8 of 8 chains pass

4 Partition mutants
===================

The bench catches 25 of the 30 drawn mutants and 13 of the 20 in control
logic, one short of each bar. Against release 1.3's draw it now catches
14 (the transmit reset's bypass input inverted, caught by the test-mode
checks in run ``ring``) and 91 (the read latency loaded every cycle, caught
by the load sweep in run ``latency``). The survivors are given below.

====== =================================================== =============================================
Number Change                                              Why no short run sees it
====== =================================================== =============================================
7      snapshot start flag bit stuck at 1                  re-copies an unchanged value or acts a cycle
                                                           apart, which the specification allows
9      bit 0 of the LOCKS_A read decode constant inverted  touches only bits 15 to 13 of the read, set
                                                           after 8,192 locks of one link
10     '!rate_change' stuck at 1 in the transfer load      changes only the counts of the frame that a
                                                           rate change cuts
12     a core counter gate's enable held open              power only
17     latency load toggle inverted                        as 7
99     the clocked word reset output's first stage         the aligner's gearbox leaves reset a word
       stuck at 0                                          cycle later, which nothing specified fixes
100    a word counter gate's reset term inverted           power only
103    miss_count bit 0 inverted                           the held bit flips every cycle and reads
                                                           right at each first word, where it is used
104    latency_load taken from the inverted write strobe   as 7
108    the search's check flag stuck at 1                  as 7
109    the transfer gate's clocked reset term stuck at 0   the transfer register keeps its last frame
                                                           through a word reset, and the core sees no
                                                           new toggle until the relock's first frame
112    an SRAM read strobe held with the select            power only
====== =================================================== =============================================

The reasons come from reading the RTL beside the runs of each mutant; no
mutant is proved equivalent by them. No design change was made to remove a mutant.

5 Not run
=========

``signoff run --release`` was not run on this build: it would fail on the
partition's mutants, as run R29 did on release 1.3. The top's survivors
were not tried for equivalence, because the prover had not finished after
15 minutes, as in run R28.
