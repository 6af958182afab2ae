.. ===========================================================================
.. r15_bench_and_judges.rst : survivors, counters and the rate-switch judge
.. ===========================================================================

=====================================================================
R15 Mutant survivors, saturating counters and the rate-switch judge
=====================================================================

1 Mutant survivors of the partition
===================================

The seven survivors of the partition's draw were compared with the
unmutated RTL on every partition port in all twelve runs of the bench, and
the two that look strictly equivalent were proved equal with a miter from
reset (SymbiYosys, ``abc pdr``). None can be caught at the ports by a check
that the specification supports, and one lies beyond the bench's time. The
verdicts are given below.

======================================== ============ ==================================================
Survivor                                 Verdict      Reason
======================================== ============ ==================================================
word snapshot's start flag stuck at 1    within spec  after a word reset the handshake starts two word
                                                      cycles early, so a read within 1 us can show a
                                                      fresher copy, which section 7.4 allows; no port
                                                      differed in any run
LOCKS_A read decode of bits 15 to 13     not reached  visible only after 8,192 locks (about 4.9 ms of
                                                      traffic, the twelve runs cover about 0.85 ms);
                                                      the counters' unit bench fails on a copy that
                                                      drops these bits
latency load toggle inverted             within spec  the latency reaches the core domain one ring cycle
                                                      sooner; either value is allowed for 1 us
latency load on every register write     within spec  the same effect as the toggle
core reset synchronizer's first stage    within spec  the core domain leaves reset one edge early and
                                                      entries become valid one BX sooner, with the
                                                      right frames; the specification gives no settle
                                                      time after a core reset
link b ``miss_count[0]`` inverted        equivalent   read only at frame starts, 4 word cycles apart (2
                                                      at half rate), and the inverted hold flips bit 0
                                                      an odd number of times in between; proved with
                                                      the header search cut out
search's ``checked`` flag stuck at 1     equivalent   checking again between blocks changes nothing;
                                                      proved in 29 s
======================================== ============ ==================================================

The bench was not changed, so the scores stay as they were: the partition's
draw 26 of 30 and 17 of 20, the top's 28 of 30 and 16 of 20 (R16). If the
specification gave the time after a core reset at which entries are valid
again, the bench could pin the first valid entry and catch the third
survivor. The top's own survivors were not worked on. One of them, a match
count that starts at 1 after a restart of ``u_pair2`` link a, looks
catchable with a round of 15 good headers and one bad one after a missed
confirmation at a lock offset of 96 or more.

2 Saturating counters
=====================

The bench's time budget cannot saturate the counters: a header-error count
needs about 87,000 BX and the lost-L1A count 65,535 BX, against about
34,000 BX in all twelve runs. A unit bench (``tb/unit/counters_tb.sv``)
drives all nine saturating counters of both levels (HDR_ERR, RS_CORR,
RS_UNCORR and LOCKS of both links, and L1A_LOST of the top) through their
register ports to just below the top, past it in steps of up to 15, and 300
counts further, and checks that each holds 0xFFFF, never falls, and counts
from 0 again after a clear. ``make check-counters`` passes 65 items.
``make check-counters-bad`` runs copies of ``pair_counter`` and
``top_regs`` whose saturation is removed, and every saturation item fails
on them::

    failed as expected: HDR_ERR_A saturates      reads 0019, expected ffff     FAIL
    failed as expected: L1A_LOST saturates       reads 0021, expected ffff     FAIL
    failed as expected: LOCKS_A never decreases  reads while counting          FAIL

Both targets run in CI and among the own checks.

3 Timing checks of the rate-switch simulation
=============================================

3.1 Verdict
-----------

The rate-switch netlist simulation judges every timing-check violation.
Two kinds are expected and are counted by instance. The first stage of a
synchronizer may fail a check at the pin of its asynchronous input (``D``
in ``sync_bit``, ``RESET_B`` in ``reset_sync``). A scan flop whose scan
predecessor runs on a clock asynchronous to its own may fail setup and hold
at ``SCD``. Any other violation fails, including one at ``D`` of such a
flop.

The 89 first stages are listed in ``checks/first_stages.txt``, which
``checks/first_stages.py`` generates from the RTL. The asynchronous scan
entries follow the stitching of the layout, so ``checks/scan_entries.py``
lists them at each run from the chain files of both levels into
``build/rate_switch/scan_entries.txt``. Both lists are compared with the
routed netlists.

On the layout of R13 the check passes at both corners (the figures of R16
follow in that run's record). The lines below are
from the report.

::

    slow first stages    89 listed, 89 in the netlists                      PASS
    slow scan entries    80 listed, 80 in the netlists                      PASS
    slow timing checks   153 violations, 52 expected at 10 first stages,
                         101 at 25 asynchronous scan entries, 0 other       PASS
    typ timing checks    82 violations, 26 expected at 10 first stages,
                         56 at 21 asynchronous scan entries, 0 other        PASS

The figures of the three versions of the judge are given below. The first
column counted violations without judging them, and the second listed the
first stages alone.

================================ ============ ============ ============
Figure, slow / typical           counted      first stages with entries
================================ ============ ============ ============
violations                       153 / 82     153 / 82     153 / 82
at first stages                  52 / 26      52 / 26      52 / 26
at asynchronous scan entries     not judged   not listed   101 / 56
other                            not judged   101 / 56     0 / 0
verdict of the timing checks     PASS         FAIL         PASS
================================ ============ ============ ============

Every other item of the run passes with the figures of R13.

3.2 Cause
---------

Each violation at a scan data pin is a setup check at ``SCD`` of a flop of
the ring tree whose scan predecessor is a lockup latch of the word or core
tree. In mode ``full`` the latch is transparent while its own clock is low
and passes functional data from the last flop of its segment. ``SCD``
therefore changes with the PLL clocks, and the ring clock is asynchronous
to them (the testbench lets it drift against the BX). The kit's cell model
checks ``SCD`` against ``CLK`` whatever ``SCE`` holds, so the check fires
although ``scan_en`` is low and the flop takes ``D``. No value in the
design is affected, and every item of the monitor passes.

The constraints bound these crossings with ``set_max_delay`` and check no
hold on them. A setup or hold check between asynchronous clocks cannot be
met by any layout, so these flops are listed instead. A flop is an
asynchronous scan entry when its scan predecessor, flop or lockup latch, is
clocked by the ring tree and the flop by the word, core or transmit tree,
or the other way round. The word, core and transmit trees run on the PLL
clocks and are synchronous to each other. Only setup and hold at ``SCD``
are accepted there.

Both levels stitch the ring tree last in every chain, so each chain enters
and leaves the ring tree once in each partition and once at the top. The
top's chain file contains the partition's elements under each instance
name, and the generator requires it to run through every chain of the
partition once in each instance, so the two files must come from the same
layout. The entries are counted below.

=============================== ============== ============== ==========
Level                           into ring      out of ring    total
=============================== ============== ============== ==========
``link_pair``, each instance    8              8              16
``daq_top`` own flops           8              8              16
whole design                    40             40             80
=============================== ============== ============== ==========

The first stages ``u_regs.u_core_snapshot.u_sync_request.meta`` of the
partition are also scan entries, so they may fail at ``D`` as first stages
and at ``SCD`` as entries.

3.3 Violations
--------------

The violations at asynchronous scan entries are listed below by flop. The
count and largest shortfall of each corner are summed over the four
partitions, and the last two rows are flops of the top.

=================================================== ======================== ============== ==============
Flop (ring tree)                                    Latch ahead (tree)       Slow           Typical
=================================================== ======================== ============== ==============
``u_regs.u_word_snapshot.dst_data[50]``             ``scan_lockup_6_1`` word 29, 98.3 ps    23, 61.3 ps
``u_regs.u_word_snapshot.dst_data[48]``             ``scan_lockup_7_1`` word 29, 109.5 ps   7, 35.3 ps
``u_regs.u_word_snapshot.dst_data[0]``              ``scan_lockup_5_1`` word 14, 68.3 ps    9, 45.9 ps
``u_ring.data_shift[25]``                           ``scan_lockup_2_1`` core 11, 107.3 ps   5, 40.7 ps
``u_regs.u_core_snapshot.dst_data[43]``             ``scan_lockup_3_1`` core 8, 97.1 ps     5, 59.0 ps
``u_ring.armed``                                    ``scan_lockup_1_1`` core 7, 100.2 ps    6, 21.0 ps
``u_regs.u_core_status.dst_data[34]`` (top)         ``scan_lockup_4_1`` core 2, 22.6 ps     none
``u_regs.level_shadow[7]`` (top)                    ``scan_lockup_6_1`` core 1, 5.5 ps      1, 34.5 ps
=================================================== ======================== ============== ==============

The worst line of the report at the slow corner is shown below.

::

    slow asynchronous scan entries  u_pair2.u_regs.u_word_snapshot.dst_data[48]$_DFFE_PP0P_
                                    9 setup at SCD, up to 109.5 ps short                  PASS

3.4 Bad inputs
--------------

Each bad input changes a copy of the slow delays of the top and must fail
on the item it targets alone. The cases and their results are listed below.

================================== ========================================= ==========================================
Target                             Change                                    Result
================================== ========================================= ==========================================
``check-rate-switch-bad``          rise of ``u_word_mux.gate_out`` 50 ps     word mux pulses and distortion fail
                                   slower
``check-rate-switch-bad-timing``   hold at ``D`` of                          2,599 hold violations, up to 1,221.2 ps
                                   ``u_fast_command.bx_number[0]`` 2 ns      short, fail
``check-rate-switch-bad-timing``   same run, list without its most violated  list and that stage's 7 setup violations
                                   first stage                               fail
``check-rate-switch-bad-scan``     hold at ``D`` of the entry                60 hold violations at ``D``, up to
                                   ``u_fast_command.queue_write_pointer[2]`` 1,467.8 ps short, fail
                                   2 ns
``check-rate-switch-bad-scan``     same copy, hold at ``SCD`` of             1,299 hold violations at ``SCD``, up to
                                   ``u_fast_command.bx_number[5]``, whose    1,621.0 ps short, fail
                                   predecessor is in its own tree, 2 ns
================================== ========================================= ==========================================

The first stage dropped from the list is
``u_pair2.u_regs.u_word_snapshot.u_sync_acknowledge.meta``. In the run of
``check-rate-switch-bad-scan`` the 101 violations at the 25
entries are still accepted, and no item outside the timing checks fails. A
missing or truncated report, a report row that cannot be read, a missing
list and a count that differs from the simulation log each leave the timing
checks not evaluated, which fails.

3.5 Not checked
---------------

The fast corner is not simulated, so hold checks at ``SCD`` are not
exercised here. The flat-timing misses of R13 are hold checks at the fast
corner, 0.050 ns from ``u_pair0/scan_lockup_7_0`` (``clk_80``) into ``SCD``
of ``u_pair0/u_link_b.u_aligner.u_search.alive[94]`` (``clk_160``) in mode
``full`` and 0.036 ns on core snapshot data through ``D`` in mode
``shift``. Both trees of the first path run on the PLL clocks, so that flop
is not listed and a violation there would still fail.

The list holds for modes ``full`` and ``half`` only. In mode ``shift``
every tree runs on ``test_clk``, so a violation at ``SCD`` of an entry is
real, and a simulation of that mode must not use the list. Mode ``shift``
is not simulated here.

Of the 80 entries, 54 showed no violation at either corner on this
stimulus, among them all 40 from the ring tree into the transmit tree. A recovery check at the
second stage of a reset synchronizer, which also takes the raw reset, would
fail as unlisted. None was seen.

4 Source
========

Commit ``51e8151`` (bench and counters) and ``ac328ac`` (judge), on the
layouts of R13. ``signoff run signoff/link_pair.toml --only
lock,design,bench,mutants`` and the same at the top with coverage.
