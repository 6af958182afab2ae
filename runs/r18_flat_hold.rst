.. ===========================================================================
.. r18_flat_hold.rst : flat hold at the partitions' clock transfers
.. ===========================================================================

================================================
R18 Flat hold at the partitions' clock transfers
================================================

1 Result
========

Release 1.0 left one flat-timing miss: word-to-core transfers held by
0.005 ns less than nothing in mode half at the fast corner. Changes aimed
at its cause were built in turn on both levels, and together they close
it. Flat timing now passes in every mode at both corners, and sign-off's
slack of both levels is positive. Each pass rebuilt the partition where
its inputs changed and then the top. Run R19 rebuilt the last pass from a
clean checkout and found that the top's clk_80 trunk broke sign-off's
fanout limit. Release 1.1 carries R19's two changes to the top on this
partition.

The flat-timing figures of the deciding passes are given below (``make
check-flat-timing``, worst slack in ns). The last column gives the flow's
own routed timing of the partition in its sign-off modes, which from pass
2 on carries the spreads of the clocks at its pins.

============================== ======== ======== ======== ======== =========
Pass                           setup    hold     hold     hold     partition
                               full,    full,    half,    shift,   own worst
                               slow     fast     fast     fast     slack
============================== ======== ======== ======== ======== =========
release 1.0 (R16 layout)       +0.017   +0.023   -0.005   +0.024   +0.059
1 trunk of buf_4 at the top    +0.017   +0.005   +0.038   +0.037   (R16's)
2 spreads in the repair        -0.025   +0.013   +0.048   +0.009   -0.015
3 setup spreads in the repair  -0.099   +0.034   +0.052   +0.049   -0.119
4 transfer stage, no spreads   +0.017   +0.039   +0.039   +0.039   -0.200
  in the repair
5 spreads of rising edges only +0.017   +0.038   +0.038   +0.038   +0.004
6 trunk of buf_8               -0.004   +0.028   +0.038   +0.038   (pass 5's)
9 trunk of inverter pairs,     +0.013   -0.014   +0.019   +0.014   -0.017
  measured falls and ring lag
10 alignment that never        +0.013   +0.006   +0.039   +0.062   -0.005
   widens a spread
============================== ======== ======== ======== ======== =========

Pass 10 was built again from an empty build folder (pass 14) and gave the
same figures to the picosecond and the same 604 transfer buffers. Sign-off's slack of it
is +0.073 ns setup and +0.016 ns hold for ``link_pair``, and +0.448 ns and
+0.117 ns for ``daq_top`` (``signoff run --only slack``, before R19).
Run R19 built these files from a clean checkout of commit ``fd24fc0``,
and its routed DEF files of both levels are the same, byte for byte, as
those of the final pass.

.. image:: r18_daq_top_routed.png

The routed partition of the final pass is shown below.

.. image:: r18_link_pair_routed.png

2 Endpoints before any change
=============================

``make report-transfer-endpoints`` lists every partition endpoint that
holds by less than 0.05 ns flat in mode half at the fast corner, with its
flat setup slack in mode full at the slow corner. On the release 1.0
layout there were 529, all but eight of them word-to-core transfer
registers (``crossing_frame`` and ``crossing_half``) of ``u_pair1`` and
``u_pair2``. Twenty-five missed hold, by 0.005 ns at most (TNS -0.044 ns).
Their setup slack at full rate was 0.45 to 0.50 ns, and no crossing
endpoint had less than 0.352 ns, which confirms the room that the third
attempt of R14 had used up. A summary by instance is given below.

::

    instance   endpoints worst_hold failing least_setup
    u_pair0            3      0.039       0       0.441
    u_pair1          262     -0.005      17       0.360
    u_pair2          262     -0.003       8       0.352
    u_pair3            2      0.039       0       5.059

On the final layout the same report lists only the SRAM data inputs
(0.039 ns, as in release 1.0). The 25 endpoints now hold by 0.056 to
0.167 ns in mode half at the fast corner and by 0.022 ns at least in mode
full, and meet setup at full rate by 0.179 to 0.353 ns. Over all crossing
endpoints of the four instances the least flat slacks are 0.039 ns hold in
mode half and 0.006 ns in mode full at the fast corner (``u_pair0``,
``crossing_frame[113]``), where the word and core clocks come from
different PLL ports and share nothing, and 0.134 ns setup at full rate.

3 Changes
=========

3.1 Common trunk in mode half
-----------------------------

Both rate muxes took clk_80 through root buffers of their own, so the word
and core paths parted at the port and the derates acted on the whole of
both trees. clk_80 now has one root buffer and one trunk for the word mux,
the core mux and the transmit gate, clk_160 and clk_120 trunks of the same
depth, and ``ring_clk`` one ahead of its test mux (specification, section
10.2). Reconvergence pessimism removal gives back 0.034 ns at the fast
corner on the shared stages of pass 1, whose mode half then held by
+0.038 ns with the partition of release 1.0. On the final layout it gives
back 0.037 ns on the word-to-core transfers of ``u_pair0`` and ``u_pair1``.

The trunk's cell was chosen twice over by the rate-switch simulation's
pulse check. Three ``buf_4``, which rise 35 ps slower than they fall at
the slow corner, cut the word mux's high pulses to 3.039 ns, and three
``buf_8`` its low pulses to 3.099 ns, against 3.1 ns. The trunk is now
three pairs of ``inv_8``, which pass both edges through the same delays:
the word mux's pulses are 3.1110 ns high at the slow corner on pass 9.

3.2 Clocks that the top delivers
--------------------------------

``make delivered-clocks`` measures the early and late arrival of both
edges at every partition clock pin of the routed top, in modes full and
half at both corners and in scan shift at the fast corner, and writes the
spreads that the partition's transfers, lockup latches and ring tree meet
(specification, section 12.8). Pass 2 gave the transfer spreads to the
partition's repair on both sides. Its repair then padded the transfers
with a delay cell and three ``buf_1`` (0.67 ns at the slow corner), and
setup at full rate missed by 0.025 ns flat. Pass 3 kept only the setup
side in the repair, which then spent its effort there while an SRAM read
path missed by 0.099 ns. From pass 4 on the repair runs without them.

Pass 4 showed that a lockup latch from the core tree into the word reset
synchronizer's scan input took the core-to-word setup figure and missed by
0.200 ns in the partition's own timing, although its path starts on a
falling edge. The transfer figures now apply between rising edges only,
and the falling edges have figures of their own, which replace the
spread of -0.25 to +0.20 ns that R14 had measured and the flow's
constraints had held since. The test clock's lag at the ring pin in scan
shift replaced R13's 0.20 ns in the same way: pass 9 measured 0.414 ns at
``u_pair1`` with the new trunks, and flat hold in scan shift had missed by
0.063 ns on the core snapshot's paths into the ring tree.

Each routed top delivered somewhat different figures, since the top's
placement and pin alignment follow the partition's views, and the check
that the figures cover the next top failed on one to four figures in
passes 4, 8 and 10, by up to 0.042 ns. The figures are therefore split.
The partition's sign-off constraints hold the figures of the final top as
measured, and ``check-delivered-clocks`` measures the routed top again
against them. The layout takes budgets from the earlier tops with
allowances, which never fall. The final top delivers more than the budget
in three places (specification, section 12.8), by 0.029 ns at most, on
pairs that have more than 5 ns of slack or on the earliest fall.

3.3 Delay only where it is needed
---------------------------------

After the routed repair, a stage of its own (``eco_transfer``) times the
routed partition at both corners on extracted wires with the budgets and
pads each word-to-core endpoint whose hold slack is under 0.10 ns with
``sg13g2_buf_1`` cells at its D pin, one at a time, and stops before its
setup slack falls under 0.05 ns. A ``buf_1`` gives 1.9 times its
fast-corner delay at the slow corner, a ``dlygate4sd2`` 2.1 times. On the
final layout it padded 261 endpoints with 604 buffers, and the setup bound
stopped most of them short of 0.10 ns. In the flow's own timing one
endpoint is left at -0.005 ns hold at the fast corner with the delivered
figures, and sign-off reads +0.016 ns.

3.4 Pin alignment
-----------------

With three passes, each adding a stage to any pin that lagged by more than
60% of a stage, the pins of ``u_pair1`` went from 0.092 ns apart to
0.139 ns, since each pass moved the latest pin on (pass 9, -0.014 ns flat
hold at full rate). A stage that would leave an instance's pins further
apart than they are is no longer added. On the final layout no pin lags by
60% of a stage, and the pins are 0.090 ns apart at most in mode full at
the slow corner. Alignment in mode half at the fast corner was not tried,
although the core pins of ``u_pair0`` and ``u_pair1`` arrive there up to
0.049 ns after their word pins.

4 Port-buffer strip
===================

The strip's rows hold buffers only in their upper three. A build with a
strip of three rows and a band three rows taller, the outline unchanged,
stopped in global route::

    [WARNING GRT-9012] 16% of the die asks for more than detailed routing can fill, up to 301% near (28.8, 1296.0) um.
    [WARNING GRT-1285] 1065 nets must cross the edge of the area from (36.0, 352.8) to (5522.4, 1345.7) um, but at these settings the router counts 352 tracks across it, so the route can't finish.
    [ERROR GRT-0116] Global routing finished with congestion.

The strip keeps six rows, and the specification (section 11.1) now says
that its height serves the wires along it, not its cells.

5 Not done
==========

* Pin alignment judges mode full at the slow corner only (section 3.4).
* The transfer stage reaches its hold target on few endpoints. The window
  of a word-to-core transfer at full rate must hold the hold spread at the
  fast corner and the setup spread at the slow one on 2.079 ns, and the
  budgets' allowances take 0.13 ns of it.
* Flat hold in mode full at the fast corner is +0.006 ns, on the same
  transfers, where the word and core clocks share no path at the top.
* A build at another thread count gives another layout: a call of make
  with THREADS=3 rebuilt both levels on the way, with 73 transfer buffers
  in place of 604. Every figure here is at 8 threads.
