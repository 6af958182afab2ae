.. ===========================================================================
.. r14_closure.rst : flat timing by class, reset trees and extraction
.. ===========================================================================

===============================================================
R14 Flat timing by class, reset trees and sign-off's extraction
===============================================================

1 Result
========

Both levels were rebuilt from RTL with the changes below. The three
classes of flat-timing misses that R13 left open are closed at their
causes, and so are two of the three that the rebuilds brought up on the
way. One miss is left: word-to-core transfers of ``u_pair1`` hold by
0.005 ns less than nothing in mode half at the fast corner, after three
attempts (section 2.4). It stays open in ``signoff/pending``. The layout of
commit ``caeb9de`` is the one that R15 and R16 sign off.

The flat-timing figures before and after are given below (``make
check-flat-timing``, worst slack in ns).

============ ============ ============ =========
Mode, corner Check        R13          R14
============ ============ ============ =========
full, slow   setup        -0.084       +0.017
full, fast   hold         -0.050       +0.023
half, slow   setup        +1.906       +1.604
half, fast   hold         +0.064       -0.005
shift, slow  setup        +1.081       +0.961
shift, fast  hold         -0.036       +0.024
============ ============ ============ =========

The other lines of the check, from the R14 layout:

::

    setup full slow     WNS    0.017 ns  TNS      0.000 ns  (limit 0)  PASS
    hold full slow      WNS    0.247 ns  TNS      0.000 ns  (limit 0)  PASS
    hold half slow      WNS    0.210 ns  TNS      0.000 ns  (limit 0)  PASS
    hold shift slow     WNS    0.262 ns  TNS      0.000 ns  (limit 0)  PASS
    setup full fast     WNS    1.114 ns  TNS      0.000 ns  (limit 0)  PASS
    hold full fast      WNS    0.023 ns  TNS      0.000 ns  (limit 0)  PASS
    setup half fast     WNS    2.639 ns  TNS      0.000 ns  (limit 0)  PASS
    hold half fast      WNS   -0.005 ns  TNS     -0.044 ns  (limit 0)  FAIL
    setup shift fast    WNS    1.458 ns  TNS      0.000 ns  (limit 0)  PASS
    hold shift fast     WNS    0.024 ns  TNS      0.000 ns  (limit 0)  PASS

2 Flat timing by class
======================

2.1 Setup of ``phy_bitslip`` at full rate
-----------------------------------------

Split at the partition's pin, the R13 path took 2.70 ns inside the
partition (clock-to-output 0.59 ns and the partition's own output buffer,
a ``dlygate4sd3`` for its hold bound, 0.80 ns, from the mean arrival)
against the 35% (2.18 ns) that its budget gives, and 0.76 ns at the top
against the 5% (0.31 ns) kept for the strip. The top's part was a
``dlygate4sd3_1``: the routed repair under the shift constraints had turned
313 port buffers into delay cells although their hold was met (+0.46 ns at
the fast corner before that pass). The derivation of the budgets was right,
and the top did not keep to it. The PHY ports' buffers and the nets on both
sides are now kept out of repair from detailed placement on (specification,
section 12.6). Measured flat at the slow corner with the late derate, the
strip buffer and its wires now take 0.184 ns at most on ``phy_bitslip``
and 0.252 ns on ``phy_tx_data``, against 0.312 ns and 0.624 ns.

2.2 Hold after the lockup latches
---------------------------------

Repair had taken out the delay cell after most lockup latches (66 of 70 in
the partition when they are left to it). Latch and delay cell are now kept
out of repair, and the latch stands by the element that it feeds, so that
the long wire of a chain's jump between trees lies ahead of it, where it has
a whole period. The delay cell is a ``dlygate4sd2_1``. At the top the
falling edges reach a partition's pins from 0.25 ns ahead of another clock's
rising edge (fast) to 0.20 ns after it (slow), which the partition's repair
now models on its three functional clock ports (specification, section
10.2).

2.3 Hold in scan shift
----------------------

The test clock reaches a partition's ``clk_ring`` pin through a tree of the
top that is not aligned with the other three, and at the fast corner up to
0.17 ns behind their early arrival. The partition's repair lets
``clk_ring`` lag by 0.20 ns for the test clock. The same lag on all four
ports padded the word-to-core transfers for hold and cost them 0.9 ns of
setup at full rate, so it was taken back to the ring port.

2.4 Classes that the rebuilds brought up
----------------------------------------

Three more misses showed on the way:

* the raw core reset into the moved synchronizer missed its bound by
  0.479 ns (top 3.09 ns, partition 3.42 ns, where both levels had claimed
  the whole 160 MHz period). The partition now takes 40% of it, and the
  raw reset reaches a moved synchronizer through repeaters of its own.
  Closed;
* word-to-core transfers held by 0.044 ns less than nothing at the fast
  corner in mode full, where the top's alignment of the partitions' clock
  pins had left 0.13 ns. Its stages of ``buf_4`` had taken 0.15 ns where
  0.125 ns was planned, and the second pass overshot the first. A pass now
  adds at most one stage to a pin, and only where the pin lags by more
  than 60% of a stage. The spread is 0.053 ns at most. Closed;
* the same transfers of ``u_pair1`` in mode half at the fast corner hold by
  0.005 ns less than nothing (ten endpoints, TNS -0.044 ns). The top
  aligns the pins in mode full at the slow corner, and in mode half at the
  fast corner one pin's early rise still runs 0.17 ns ahead of another's
  late rise, derates included, where the partition sees its pins together.
  Open.

The attempts on the last class are given below.

================================================ ==============================
Attempt                                          Result
================================================ ==============================
alignment in stages of ``buf_1``, three passes   spread up to 0.327 ns, every
                                                 mode missed hold, taken back
alignment one ``buf_4`` stage a pass at most     spread 0.053 ns, this layout,
                                                 -0.005 ns in mode half
0.20 ns more hold on transfers between the       hold met, but delay cells of
partition's functional clocks in its repair      0.68 ns at the slow corner cost
                                                 the transfers 0.24 ns of setup
                                                 at full rate (TNS -108 ns),
                                                 taken back
================================================ ==============================

The transfers have 2.079 ns between a word edge and the next core edge at
full rate, so any delay cell that the repair puts in for hold at the fast
corner costs more setup at the slow corner than the 0.005 ns that is
missing. A fix would need a delay of a few tens of picoseconds on ten
paths, or alignment of the pins in mode half at the fast corner too.

3 Reset distribution
====================

The core reset of a partition had been left to repair, which strung up to
60 buffers on it. Synthesis's buffers on each domain's reset formed chains
of 2 to 15 stages. Each reset now gets a designed tree before any repair
(``flow/lib/reset.tcl``, specification, section 10.4), with the tree, its
root and the bypass mux kept out of repair. The trees of the final layout
are given below (``build/<level>/reset_paths.rpt``).

::

    link_pair
    root                          sinks buffers min_depth max_depth
    _0432_                         1413     204         4         4
    _0433_                         1125     163         4         4
    _0496_                          245      36         3         3
    _0448_                          258      39         3         3

    daq_top
    root                          sinks buffers min_depth max_depth
    _2110_                         3254     466         4         4
    _2080_                          118      18         3         3
    u_fast_command._0210_           191      28         3         3
    _2062_                           38       6         2         2
    u_markers.u_word_phase._08_      10       3         2         2
    _2091_                          170      26         3         3

Recovery and removal at the reset pins, in every mode at both corners, are
in ``build/<level>/final_reset_timing.rpt``:

::

    link_pair
    mode   corner     pins   recovery_wns  failing    removal_wns  failing
    full   slow      3074          1.274        0          1.132        0
    full   fast      3074          1.987        0          0.430        0
    half   slow      3074          1.274        0          1.132        0
    half   fast      3074          1.987        0          0.430        0
    shift  slow      3074         16.250        0          0.441        0
    shift  fast      3074         17.760        0          0.163        0

    daq_top
    mode   corner     pins   recovery_wns  failing    removal_wns  failing
    full   slow      3839          2.212        0          0.590        0
    full   fast      3839          2.639        0          0.205        0
    half   slow      3839          2.212        0          0.590        0
    half   fast      3839          2.639        0          0.205        0
    shift  slow      3839         14.133        0          0.913        0
    shift  fast      3839         16.961        0          0.352        0

To show that repair never meets the resets, the partition was rebuilt with
the lockup delay cells left to repair. Repair then removed 66 of the 70
delay cells, and the file that lists every reset pin's path from its root,
buffer by buffer (2,784 paths), came out the same byte for byte (SHA-256
``810c28861f371c9e...963192bc8c9970``). At the top the trees differ in which loads share a leaf, since
the top's placement follows the partition's changed views, while their
depths and sizes are the same.

4 Extraction against sign-off's
===============================

Sign-off extracts once with the kit's OpenRCX rules and the technology
LEF's via resistances, and scales capacitance by 1.12 at the slow corner
and 0.88 at the fast one. The flow had extracted with the platform's via
resistances, a tenth of the LEF's, and no corner factor. The comparison on
the routed layouts of R13, sign-off over flow, is given below
(``make rc-correlation``).

======================== ====== ============== ==============
Net class, slow corner   Nets   Capacitance    Resistance
======================== ====== ============== ==============
link_pair, all nets      22,406 1.090          3.684
link_pair, clock         587    1.063          4.340
link_pair, into SRAMs    1,378  1.113          2.751
daq_top, all nets        22,550 1.096          3.399
daq_top, partition pins  2,440  1.122          2.817
======================== ====== ============== ==============

On sign-off's 100 worst endpoints of each mode, the flow read setup up to
0.438 ns better than the same endpoint on sign-off's parasitics (an SRAM
data input of link_pair, full, slow), and hold up to 0.130 ns better (the
top, full, fast).

The flow now extracts each corner with the rules scaled by sign-off's
factor and the LEF's via resistances, and estimates wires before routing
with the slow corner's factor. On the R14 layout the same comparison, with
sign-off's parasitics of that layout, gives the figures below (sign-off
over flow, and the flow's largest optimism on sign-off's 100 worst
endpoints of every mode, in ns).

================================ ============ ============ ============ ============
Figure                           link_pair    link_pair    daq_top      daq_top
                                 R13          R14          R13          R14
================================ ============ ============ ============ ============
capacitance, all nets, slow      1.090        0.974        1.096        0.978
resistance, all nets             3.684        1.004        3.399        1.005
largest net ratio, 10 fF or more 1.200        1.044        1.229        1.093
setup, slow, flow better by      0.438        0.021        0.206        0.008
hold, fast, flow better by       0.087        0.019        0.130        0.008
================================ ============ ============ ============ ============

The worst slacks of the same endpoints, flow against sign-off's
parasitics, on the R14 layout:

::

    link_pair  full  slow  setup   flow 0.017   sign-off parasitics 0.028
    link_pair  full  fast  hold    flow 0.039   sign-off parasitics 0.032
    daq_top    full  slow  setup   flow 0.057   sign-off parasitics 0.092
    daq_top    full  fast  hold    flow 0.111   sign-off parasitics 0.112

The link_pair hold figure reads 0.007 ns worse on sign-off's parasitics
than on the flow's, which the hold margin of 0.10 ns covers.

The repair margins are derived from what remains (specification, section
12.7): setup 0.05 ns, hold 0.10 ns, load 10%, slew 11%.

5 What else changed
===================

* The pass of routed repair under the shift constraints repairs hold alone.
  Design repair in it had built chains of up to 24 small buffers on SRAM
  outputs, one of them 2.5 ns long.
* SRAM pins that the repair leaves over their limits get a buffer at the
  pin, inside the channel's fence, and cells over their load limit grow
  (``flow/lib/macros.tcl``).
* The partition's layout repeats byte for byte at 8 threads: two rebuilds
  of the same inputs gave the same GDS.

6 Layout
========

The routed partition and the routed top are shown below.

.. image:: r14_link_pair_routed.png

.. image:: r14_daq_top_routed.png

7 Source
========

Commit ``caeb9de``, both levels built from it with ``make gds-daq_top``,
then ``make check-flat-timing``. The R13 correlation figures come from the
layouts of commit ``138cb1b`` and sign-off's parasitics of R13.
