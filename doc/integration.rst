.. ===========================================================================
.. integration.rst : daq_top as a macro of the chip
.. ===========================================================================

=============================================
Charlock-DAQ link receiver: integration notes
=============================================

1 Design
========

``daq_top`` is a hard macro of the chip. It sits between the PHY row to the
north and the readout serializer to the south, takes eight PHY links on its
north edge and streams events out of its south edge. Four ``link_pair``
partitions stand in a row along the north edge, and the top's band runs
along the south edge with the two derandomizer SRAMs at its centre
(Charlock-DAQ link receiver: specification, section 11). The block has one
supply pair, ``VDD`` and ``VSS``, at 1.2 V, and routes up to TopMetal1.
TopMetal2 belongs to the chip.

The layout described here is that of release 1.2, which is the layout of
release 1.1 (run R19) with the change of run R22. In it the top has one
clk_80 root buffer and a common trunk of inverter pairs ahead of the word
and core muxes and the transmit gate, and the mux control registers hang on
a trunk inverter of their own. The top aligns the clock pins of each
partition with the stages of all early pins judged together, and the
partition pads its word-to-core transfers in a routed stage of their own
(section 4.3). Every figure below names its run. A figure of run R19 comes
from the flow's reports of release 1.1's layout, from its own checks, or
from that layout timed flat across both levels where the text says so. A
figure of run R20 comes from sign-off of the same layout, built from a
clean checkout of the release commit and signed off whole in modes full,
half and shift. A figure of run R22 is of release 1.2. Ports, budgets,
formats and registers are specified in Charlock-DAQ link receiver:
interface.

Release 1.2 changes the RTL of the partition's descrambler and correct
stage (Charlock-DAQ link receiver: specification, sections 3.4 and 14) as
an ECO on the routed release 1.1 partition. The top's own layout is release
1.1's unchanged. Release 1.1 has no spare cells, so a change of the metal
layers alone was not possible. The 37 cells that the change adds to each
``link_pair`` and the 2 that it removes are given below (run R22).

===================== ====== ============================================
Cell                  Count  Use
===================== ====== ============================================
``sg13g2_sdfrbpq_1``  +4     history state, two flops per link
gates                 +22    history state and ``correct_valid`` cones
``sg13g2_buf_1``      +7     taps on nets of release 1.1, each by its
                             driver
``sg13g2_buf_4``      +4     core reset leaves, since every branch nearby
                             had its 8 loads
``sg13g2_a21o_1``     -2     the gate that drove each link's
                             ``correct_valid`` input
===================== ====== ============================================

No cell of release 1.1 moved. Sign-off counts 118 nets routed again, 65 of
them touched by the patch. The link channels are full, so the nearest free
sites lie up to several hundred um from the logic. Link a's history flops
and their gates stand at the west end of its channel (x of about 236 to
272 um), and the ``correct_valid`` cones near ``correct_valid`` (x of about
1,073 to 1,116 um). The taps keep the critical nets of release 1.1
(``correct_half`` into the SRAM write path) at their release 1.1 load. The
partition's timing at sign-off equals release 1.1's (section 10).

2 Outline and pins
==================

2.1 Outline
-----------

The outline and the main objects inside it are given below (run R19).
Coordinates are in um from the lower left corner of the outline.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Item
     - Value
   * - outline
     - 5,559.84 x 1,345.68 um, 7.4818 mm2
   * - orientation
     - R0, with the PHY pins north in PHY order
   * - partitions ``u_pair0`` to ``u_pair3``
     - 1,352.16 x 979.02 um each, lower left corners at x = 30.24,
       1,412.64, 2,795.04 and 4,177.44, y = 340.20
   * - channels between partitions
     - 30.24 um
   * - south band
     - y = 0 to 340.20
   * - port buffer strip
     - y = 1,319.22 to 1,341.90, with the buffers in its three upper rows
       from y = 1,330.56
   * - derandomizer SRAMs
     - lower left corners at (1,935.20, 3.78) and (2,839.68, 3.78),
       mirrored (MX) with their pins north

The outline is 4.13 times as long as it is tall, where the requirements ask
for about five. Its height is a stack of parts of fixed size: the band (a
derandomizer SRAM and the tracks above it), a partition (its column of four
SRAMs and two link channels) and the port buffer strip. Its width follows
from the partitions' 52% starting utilization. A 5:1 outline would cost 21%
more area at the same height, and at the same area none of the stacked
parts can give up the 122 um that it would need (Charlock-DAQ link
receiver: specification, section 11.6).

2.2 Signal pins
---------------

The signal pins are listed below by edge and group, in order from west to
east or from south to north (run R19). Positions are pin centres. North and
south pins are on Metal4, 0.20 um wide and 0.72 um deep, and west and east
pins are the same shape turned, on Metal3.

.. list-table::
   :header-rows: 1
   :widths: 8 10 56 26

   * - Edge
     - Layer
     - Pins in order
     - Position (um)
   * - north
     - Metal4
     - for each link i, ``phy_rx_data[32i]`` to ``[32i+31]``,
       ``phy_bitslip[i]``, ``phy_tx_data[32i]`` to ``[32i+31]``
     - next table
   * - south
     - Metal4
     - ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[7]``,
       ``scan_out[0]`` to ``[7]``
     - x = 1,866.72 to 1,923.36
   * - south
     - Metal4
     - ``ro_data[0]`` to ``[63]``, ``ro_valid``, ``ro_last``,
       ``ro_ready``, ``ro_rate_half``, ``clk_160``, ``clk_120``,
       ``clk_80``, ``ring_clk``, ``test_clk``, ``rate_half``,
       ``rst_word_n``, ``rst_core_n``, ``rst_tx_n``, ``rst_ring_n``
     - x = 2,724.96 to 2,833.92
   * - west
     - Metal3
     - ``fc_data[0]`` to ``[15]``, ``fc_strobe``, ``fc_busy``
     - y = 45.36 to 234.36
   * - west
     - Metal3
     - ``ring_in_data[0]`` to ``[7]``, ``ring_in_valid``
     - y = 262.08 to 297.78
   * - east
     - Metal3
     - ``ring_out_data[0]`` to ``[7]``, ``ring_out_valid``
     - y = 262.08 to 297.78

The 78 pins of the second south group lie 0.96 or 1.44 um apart in the gap
between the derandomizer SRAMs, so the chip reaches them on Metal4 from
below. Each link's 65 PHY pins lie 3.84 or 4.32 um apart, each right above
the partition pin that it feeds, at the positions below (run R19).

====== ========= =================== ===================
Link   Partition First pin, x (um)   Last pin, x (um)
====== ========= =================== ===================
0      u_pair0   36.96               296.64
1      u_pair0   1,115.04            1,375.20
2      u_pair1   1,419.36            1,679.04
3      u_pair1   2,497.44            2,757.60
4      u_pair2   2,801.76            3,061.44
5      u_pair2   3,879.84            4,140.00
6      u_pair3   4,184.16            4,443.84
7      u_pair3   5,262.24            5,522.40
====== ========= =================== ===================

2.3 Keep-outs
-------------

The keep-outs that the block sets for the chip are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Layer or object
     - In the block
     - For the chip
   * - Metal1 to TopMetal1
     - obstructed over the whole outline
     - no cell and no wire inside the outline
   * - TopMetal2
     - nothing drawn
     - free for the chip's supply straps and signals
   * - signal pins
     - on the edges, Metal3 west and east, Metal4 north and south
     - reached from outside the outline on the pin's own layer
   * - TopMetal1 straps
     - supply pins over the full height, reaching the north and south
       edges
     - reached from TopMetal2 by TopVia2. Chip TopMetal1 along these edges
       joins a strap of its own net or keeps the layer's spacing from it.

3 Power
=======

3.1 Supply pins and straps
--------------------------

Both levels feed their cells from vertical TopMetal1 straps 2.20 um wide,
on a pitch of 76.80 um for each net, with each VDD strap 38.40 um east of a
VSS strap. The strap columns are given below (run R19).

====== ======== ============================ ============================
Net    Columns  Centre of the first, x (um)  Centre of the last, x (um)
====== ======== ============================ ============================
VSS    72       45.28                        5,498.08
VDD    72       83.68                        5,536.48
====== ======== ============================ ============================

Every column runs from the south edge to the north edge. In the band and
in the port strip the straps are the top's own. Over the partitions they
are the partitions' straps, which are the partitions' supply pins, and the
top joins its straps to both ends of them. The four VDD columns at
x = 1,389.28, 2,771.68, 4,154.08 and 5,536.48 um lie in the channels and
are the top's over the full height. In the LEF every column is a supply pin
shape of its net over its whole length, drawn as the pieces of the top and
the partitions (344 rectangles for VDD and 360 for VSS). The SRAMs' array
and periphery supplies join VDD and VSS inside the block.

The chip's TopMetal2 straps run east to west across these columns, and each
must drop a TopVia2 onto every strap of its own net that it crosses.
Sign-off fed the top at its strap ends on both edges, 144 pin shapes a net,
and each partition along the whole length of its straps. To match this, at
least one VDD and one VSS TopMetal2 strap must cross the band (y = 0 to
340.20 um), and the straps that cross the partition row (y = 340.20 to
1,319.22 um) must be no more than 200 um apart (section 3.2).

3.2 Static IR drop
------------------

The limits and measured static drops of both levels are given below. Both
analyses take the supplies as ideal at their own level's TopMetal1 pins,
and both draw the power of the workload run at the typical corner
(estimate, section 9).

=========== ====== ======== ======== ===== ==========================================
Level       Limit  VDD      VSS      Run   Supplies taken as ideal at
=========== ====== ======== ======== ===== ==========================================
link_pair   1.5%   0.217%   0.127%   R20   its straps, along their whole length
daq_top     1.5%   0.259%   0.189%   R20   its strap ends on both edges
=========== ====== ======== ======== ===== ==========================================

The specification's budget is 3% per rail, and each level is held to 1.5%
of it, because the drops of the two levels add. The two limits alone would
take the whole 3%, so the chip's share rests on the measured drops. At
these, 2.52% is left on VDD and 2.68% on VSS for the chip's grid down to
the block's TopMetal1 straps, and the chip's own analysis must hold its
drop within that.

The partition's analysis takes its straps as ideal along their whole
length, so the drop along them over the partition row is estimated here. A
partition of release 1.2 draws 45.0 mA (53.94 mW in run R20 at 1.2 V),
which is 2.64 mA on each of its 17 VDD straps; one of release 1.3 draws
30.0 mA (36.04 mW in run R28), and the drops below scale by two thirds. Fed only from the block's edges, that current
drops about 5.1 mV (0.42%) at the middle of the partition row. Fed from
TopMetal2 straps 200 um apart, it drops about 0.13 mV (0.01%). Both figures
are estimates, with the current spread evenly along the straps and
TopMetal1 at 0.021 ohm per square.

4 Clocks
========

4.1 Clock ports
---------------

The clock ports and what the chip must deliver to each are given below.

=========== ========== =========== ================================================
Port        Frequency  Period (ns) Delivered by the chip
=========== ========== =========== ================================================
clk_160     160.32 MHz 6.237525    PLL, rising with clk_120 and clk_80 at every
                                   BX boundary
clk_120     120.24 MHz 8.316700    PLL, as clk_160
clk_80      80.16 MHz  12.475050   PLL, as clk_160
ring_clk    20 MHz     50          any source, asynchronous to the PLL clocks
test_clk    25 MHz     40          tester, for scan shift only
=========== ========== =========== ================================================

The three PLL clocks must come from one PLL and rise together once every
BX of 24.950100 ns, and the chip's constraints must derive their periods
from that BX exactly (Charlock-DAQ link receiver: specification, section
12.5). They must run whenever a functional reset is released, because the
rate muxes' control registers run on them. Each clock port is taken as
driven by an ``sg13g2_buf_8`` (Charlock-DAQ link receiver: interface,
section 1).

At full rate the word mux passes every high phase of clk_160, and no pulse
at its output may be shorter than 3.1 ns. The shortest pulses there, from a
high phase of 3.1188 ns at the port, are given below (run R19, rate-switch
netlist simulation).

====== ============ ===========
Corner High (ns)    Low (ns)
====== ============ ===========
slow   3.1091       3.1269
typ    3.1140       3.1220
fast   3.1174       3.1186
====== ============ ===========

The chip must therefore deliver clk_160 with its high phase no more than
9 ps short of half the period, duty-cycle error and jitter together, as the
slow corner sets. The low phase has 18 ps in hand, at the fast corner.

4.2 Skew between the PLL clock ports
------------------------------------

Sign-off takes the three PLL clocks as ideal and aligned at the ports, so
any skew between the ports comes out of the slack of the paths that cross
between their domains. The worst functional crossing paths in mode full are
given below (layout of run R19 timed flat, scan data pins and asynchronous
inputs aside, estimate). There is no functional path from clk_120 to
clk_160 or from clk_160 to clk_80. In mode half every domain runs on
clk_80, and skew between the ports does not matter.

=========== =========== ================= ================= ================================
Launch      Capture     Setup, slow (ns)  Hold, fast (ns)   Path
=========== =========== ================= ================= ================================
clk_160     clk_120     0.074             0.044             word-to-core transfer in the
                                                            partitions
clk_120     clk_80      0.337             0.424             builder to the fast-command
                                                            queue
clk_80      clk_120     0.213             0.554             fast-command queue to the
                                                            builder
clk_80      clk_160     2.921             0.666             BX count to the word phase
                                                            tracker
=========== =========== ================= ================= ================================

A capture clock that arrives late takes its lateness from hold and adds it
to setup, and an early one does the reverse. The ports may therefore be
skewed as below, on top of the constraints' uncertainty of 3% of the period
in setup and 50 ps in hold.

========== ========== ===================== =======================
Port       Against    Later by at most (ns) Earlier by at most (ns)
========== ========== ===================== =======================
clk_120    clk_160    0.044                 0.074
clk_80     clk_120    0.213                 0.337
clk_80     clk_160    2.921                 0.666
========== ========== ===================== =======================

clk_120 may lag clk_160 by only 44 ps and lead it by only 74 ps, so the
chip should feed all three ports from one balanced point of its clock tree.
clk_80 may lag clk_120 by 0.213 ns and lead it by 0.337 ns, and lead
clk_160 by 0.666 ns.

4.3 Insertion delay
-------------------

The insertion delay from each clock port to the register clock pins is
given below for each mode and corner, in ns (run R19, flow reports). For
the partitions it adds the arrival at their clock pins to the range of the
partition's own tree. In mode half clk_80 feeds the word, core and transmit
domains.

====== ====== ========== ================ =====================
Mode   Corner Port       Top's registers  Partitions' registers
====== ====== ========== ================ =====================
full   slow   clk_160    3.685 to 3.686   3.694 to 3.763
full   slow   clk_120    3.604 to 3.736   3.543 to 3.673
full   slow   clk_80     3.659 to 3.716   3.692 to 3.774
full   slow   ring_clk   3.615 to 3.628   3.522 to 3.609
full   fast   clk_160    1.621 to 1.622   1.606 to 1.653
full   fast   clk_120    1.590 to 1.679   1.566 to 1.637
full   fast   clk_80     1.564 to 1.685   1.578 to 1.644
full   fast   ring_clk   1.562 to 1.572   1.503 to 1.566
half   slow   clk_80     3.603 to 3.735   3.542 to 3.804
half   slow   ring_clk   3.615 to 3.628   3.522 to 3.609
half   fast   clk_80     1.564 to 1.685   1.555 to 1.671
half   fast   ring_clk   1.562 to 1.572   1.503 to 1.566
====== ====== ========== ================ =====================

Timed flat at the slow corner, the largest insertion delay, at a lockup
latch of the top's core tree, is 4.116 ns in modes full and half alike,
against a ceiling of 5.1 ns. The core tree spans 3.511 to 3.736 ns over its
8,956 registers in mode full, a skew of 0.225 ns against 0.8 ns (layout of
run R19, flat clock check). In mode shift test_clk reaches the top's
registers at a mean of 3.266 ns at the slow corner and 1.435 ns at the
fast corner (run R20, sign-off). The flow does not report the typical
corner.

After routing, the top delays the earlier of each partition's word, core
and transmit pins towards the latest, in mode full at the slow corner. The
stages for all early pins of a partition are judged together first, and
each alone only where together they would not narrow the spread, so that
no stage leaves the pins further apart than they are. The spread left
between the three pins of each partition is given below, in ns (run R19,
flow reports).

========== ========== ========== ========== ==========
Partition  full, slow full, fast half, slow half, fast
========== ========== ========== ========== ==========
u_pair0    0.061      0.012      0.067      0.030
u_pair1    0.054      0.050      0.097      0.068
u_pair2    0.054      0.024      0.097      0.035
u_pair3    0.036      0.024      0.078      0.035
========== ========== ========== ========== ==========

Each PLL clock reaches the muxes through one root buffer and a trunk of
three pairs of ``inv_8``, and clk_80 feeds the word mux, the core mux and
the transmit gate from one root buffer and one trunk. The eight mux control
registers hang on a third inverter on the middle net of the clk_80 trunk's
last pair, because that pair would otherwise drive 13 pins against the
library's fanout limit of 8 (Charlock-DAQ link receiver: specification,
section 10.2). In mode half the word and core pins of a partition
therefore share that root and every trunk stage, and reconvergence
pessimism removal gives back the derates on them. In mode full the word
and core clocks come from different ports and share nothing. The partition
pads its word-to-core transfers in a routed stage of its own, which put 604
``sg13g2_buf_1`` on 261 endpoints. Timed flat at the fast corner, the least
hold slack of these transfers is 0.113 ns in mode half and 0.044 ns in mode
full, both at ``u_link_a.crossing_frame[113]`` of ``u_pair0`` (layout of
run R19 timed flat). In mode half at the fast corner the word pins arrive
0.029 to 0.033 ns after the core pins, which adds to that hold slack (run
R19, flow reports).

4.4 Clock delay of the neighbours
---------------------------------

Port budgets count from the mean clock arrival at the block's registers,
which lies between 3.60 and 3.73 ns after the clock port at the slow corner
and between 1.55 and 1.64 ns at the fast corner (layout of run R19 timed
flat). The PHYs, the serializer and the trigger source are taken to clock
their own registers at that same delay after the point that feeds the
block's clock ports, the PHYs through their own 3.5 ns tree. The block's
PHY-facing registers sit at 3.700 to 3.799 ns at the slow corner (layout of
run R19, flat clock check, limit 3.5 +/- 0.4 ns).

A neighbour whose clock arrives later than this takes the difference from
the block's input setup and output hold, and one whose clock arrives
earlier takes it from input hold and output setup. The margins of each port
group are listed below, each the worst of modes full and half at both
corners (layout of run R19 timed flat, estimate).

.. list-table::
   :header-rows: 1
   :widths: 30 12 29 29

   * - Ports
     - Neighbour
     - Neighbour later, ns
     - Neighbour earlier, ns
   * - ``phy_rx_data``
     - PHY
     - 1.458, setup (full, slow)
     - 0.772, hold (half, fast)
   * - ``phy_bitslip``
     - PHY
     - 0.243, hold (half, fast)
     - 0.509, setup (full, slow)
   * - ``phy_tx_data``
     - PHY
     - 0.222, hold (half, fast)
     - 1.512, setup (half, slow)
   * - ``ro_ready``
     - serializer
     - 0.186, setup (full, slow)
     - 0.356, hold (full, fast)
   * - ``ro_data``, ``ro_valid``, ``ro_last``, ``ro_rate_half``
     - serializer
     - 0.184, hold (half, fast)
     - 2.320, setup (full, slow)
   * - ``fc_data``, ``fc_strobe``
     - trigger
     - 3.388, setup (full, slow)
     - 0.193, hold (half, fast)
   * - ``fc_busy``
     - trigger
     - 0.295, hold (half, fast)
     - 3.321, setup (half, slow)

A PHY whose tree is longer than the block's arrival by more than 0.222 ns
breaks the hold of ``phy_tx_data``. One whose tree is shorter by more than
0.509 ns breaks the setup of ``phy_bitslip``, and by more than 0.772 ns the
hold of ``phy_rx_data``. The serializer's clock may be no more than
0.184 ns later than the block's before the readout outputs miss hold, and
0.186 ns before ``ro_ready`` misses setup. It may be no more than 0.356 ns
earlier before ``ro_ready`` misses hold. The trigger's clock may be no more
than 0.193 ns earlier than the block's before ``fc_data`` misses hold. The
neighbours' trees must follow the block's at the fast corner too. Where
every neighbour's tree differs from the block's arrival by the same amount,
a delay before the block's clock ports moves every budget together, because
the block's own paths do not depend on the latency.

5 Rate change
=============

``rate_half`` selects the rate, 0 for full and 1 for half. It is
asynchronous, is synchronized inside (section 6.4), and must hold each
value for at least 1 us, because the word mux and the core domain
synchronize it apart. ``ro_rate_half`` is the core mux's select. It changes
on a core edge of the old clock, timed at the readout budget of 50% of the
core period. The serializer switches its own clock mux from
``ro_rate_half`` on its own synchronizers, and it must have switched within
8 BX (199.6 ns) of that edge. A change runs in the order below
(Charlock-DAQ link receiver: specification, section 6.5).

.. list-table::
   :header-rows: 1
   :widths: 6 54 40

   * - Step
     - Event
     - Timing
   * - 1
     - The word mux switches on its own synchronizers, and every link
       restarts its header search.
     - a few cycles of clk_160 and clk_80 after ``rate_half`` changes
   * - 2
     - The core domain sees the change. A word on ``ro_data`` stays valid
       until it transfers, and ``ro_valid`` then stays low.
     - after the core synchronizer, and after ``ro_ready`` takes the word
   * - 3
     - ``ro_rate_half`` and the core mux select change together, on the
       old core clock. Call this BX c.
     - after a whole core cycle with ``ro_valid`` low
   * - 4
     - The core mux switches. No core edge comes for up to half an old
       period and three new periods.
     - about 2 BX after step 3, a gap of up to 42 ns (1.7 BX)
   * - 5
     - ``ro_valid`` may rise again, and the stream resumes where it paused.
     - core edge 1 of BX c+9, at least 8 BX after step 3
   * - 6
     - Every link is relocked with clean frames.
     - within 64 BX, 43.3 BX at most at every corner in run R19
       (rate-switch netlist simulation, worst link over four changes)

L1As keep arriving through a change and wait in the L1A queue, so none of
an accepted sequence is lost. Within 64 BX of a change the trigger must
keep to the half-rate rule of 9k BX windows at either rate (Charlock-DAQ
link receiver: interface, section 4.3). Entries that straddle the change
read as invalid.

The block leaves reset at full rate with ``ro_rate_half`` low. If
``rate_half`` is high then, it makes the change to half rate at once, with
the pause of step 2 to step 5.

6 Resets
========

6.1 Order
---------

``rst_word_n``, ``rst_core_n``, ``rst_tx_n`` and ``rst_ring_n`` are
asynchronous, active low and synchronized in each level. A domain leaves
reset at the second rising edge of its clock after its reset input rises,
and the word domain and the top's core and transmit domains no earlier than
the third after it falls.
While all four are low, the rate muxes hold both of their enables off and
the word and core clocks stand still. They start a few cycles of their
input clocks after the first reset rises. Even a moment with all four low
resets the rate muxes, the rate sequencing, the BX phase trackers and the
L1A queue, and stops both roots for a few cycles. One reset falling as
another rises while the other two are held does this, so a controller must
release the one reset before it asserts the other. Any release order is
allowed, because each domain loads its whole configuration when it leaves
reset.
The order below starts each domain with the markers and settings that it
uses.

#. Hold all four resets low, with ``test_mode`` and ``scan_en`` low and
   ``rate_half`` at its value, until the PLL clocks and ``ring_clk`` run.
#. Release ``rst_ring_n``. The registers hold their defaults, which every
   domain loads, and the ring then takes configuration.
#. Release ``rst_tx_n``. The transmit domain takes its BX phase from the
   first ``fc_strobe`` and starts ``bx_count``, from which the markers of
   the other domains run, and ``fc_busy`` falls.
#. Release ``rst_word_n``. Every link starts its header search.
#. Release ``rst_core_n`` before the trigger sends the first L1A, because
   L1As queued before the second core edge after the core leaves reset
   build no event (an L1A of BX n is queued in the middle of BX n+1).

6.2 Reset of one domain alone
-----------------------------

The effect of each reset alone is given below (Charlock-DAQ link receiver:
interface, section 8). The rate muxes, the rate sequencing, the BX phase
trackers and the L1A queue keep running through the reset of any one
domain.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Reset
     - During the reset
     - After the reset
   * - word
     - ``phy_bitslip`` is low and ``phy_rx_data`` is ignored. Only a frame
       whose words all came before ``rst_word_n`` fell can still be written
       valid.
     - Every link searches from window 0, and its entries are written
       invalid until it relocks, within 64 BX. ``HDR_ERR_x`` and
       ``LOCKS_x`` restart at 0.
   * - core
     - ``ro_valid`` is low and ``ro_ready`` is ignored. The capture queue,
       builder, derandomizer and stream are emptied, and the events in them
       are lost. L1As queued before the second core edge after the core
       leaves reset, and not yet captured, build no event.
     - Entries read as invalid until rewritten. With ``rst_core_n``
       rising in BX t, the first valid entry is that of BX t+2 at full
       rate (t+3 if it rises in core phase 1 or 2) and of BX t+2 or t+3 at
       half rate. Release 1.1 writes BX t+2 valid at half rate, with
       payload bits 45 to 34 possibly wrong. ``LATENCY_x`` and
       ``BUSY_LEVEL`` are loaded again, and ``RS_CORR_x``,
       ``RS_UNCORR_x``, ``EVENTS`` and ``L1A_LOST`` restart at 0.
   * - transmit
     - Fast commands are ignored, ``fc_busy`` is high and ``phy_tx_data``
       is 0.
     - The BX phase is taken from the first ``fc_strobe``. The BX number,
       event number and ``bx_count`` restart at 0, so every latency buffer
       sees a break and its entries read as invalid until rewritten.
   * - ring
     - The ring inputs are ignored and ``ring_out_valid`` is low.
     - Every register holds its default, which every domain loads within
       1 us, and every counter is cleared once. A node takes the first
       packet after an idle cycle.

6.3 Reset distribution
----------------------

Each synchronizer drives the reset pins of its domain through a buffer tree
of equal depth, with at most eight loads on a buffer, and the tree is kept
out of timing repair (Charlock-DAQ link receiver: specification, section
10.4). The top's three synchronizers named ``_chip`` are held in reset
only while all four reset ports are low, and they reset the rate
sequencing, the BX phase trackers and the L1A queue. The trees are given
below (run R19, flow reports).

========= ===================== ======= ====== =========
Level     Synchronizer          Loads   Depth  Buffers
========= ===================== ======= ====== =========
link_pair ``u_reset_core``      1,413   4      204
link_pair ``u_reset_word``      1,125   4      163
link_pair ``u_reset_ring``      258     3      39
link_pair ``u_reset_tx``        245     3      36
daq_top   ``u_reset_core``      3,254   4      466
daq_top   ``u_reset_tx_chip``   191     3      28
daq_top   ``u_reset_ring``      170     3      26
daq_top   ``u_reset_tx``        118     3      18
daq_top   ``u_reset_core_chip`` 38      2      6
daq_top   ``u_reset_word_chip`` 10      2      3
========= ===================== ======= ====== =========

Release 1.2 adds the 4 history flops to the partition's core tree, on 4 new
``sg13g2_buf_4`` leaves fed from the level above (run R22). Release 1.4
adds the partition's ``u_reset_word_chip``, 546 loads through 81 buffers in
4 levels, for the aligners' registers that the core samples, and its
``u_reset_word`` keeps 586 loads. At its top ``u_reset_core_chip`` has 45
loads and ``u_reset_tx_chip`` 264, and ``u_reset_tx`` 49 (run R31, flow
reports).

Recovery and removal at the reset pins are met in every mode at both
corners. The worst slack of each level is given below, recovery at the slow
corner and removal at the fast one (run R19, flow reports). In mode shift
``test_mode`` bypasses the synchronizers, and the reset ports reach the pins
directly.

========= =========== ====== ============== =============
Level     Mode        Pins   Recovery (ns)  Removal (ns)
========= =========== ====== ============== =============
link_pair full, half  3,074  1.234          0.418
link_pair shift       3,074  16.103         0.131
daq_top   full, half  3,839  2.185          0.205
daq_top   shift       3,839  14.883         0.235
========= =========== ====== ============== =============

6.4 Asynchronous inputs
-----------------------

``rate_half`` and the four resets reach a synchronizer in the top and one
in every partition. The block bounds each of them to one clk_160 period,
6.238 ns, from its port to every synchronizer that takes it, in both rate
modes and with no hold check. Of that period the partition takes 2.495 ns
from its pin, and the top's route to the partition's pin the rest. The
bound ignores clock latency, which the Liberty views can't express, so they
time these ports as plain setup arcs. The chip must therefore constrain
them as asynchronous inputs of its own. The worst arrival of each input, at
a synchronizer of ``u_pair0`` in every case, is given below (layout of run
R19 timed flat, slow corner, the same in modes full and half).

============ ============= ============
Port         Arrival (ns)  Slack (ns)
============ ============= ============
rate_half    3.052         2.663
rst_word_n   3.200         2.826
rst_core_n   3.076         2.921
rst_tx_n     3.108         2.916
rst_ring_n   3.472         2.553
============ ============= ============

7 Scan
======

Scan shift runs every register of both levels from ``test_clk`` at 25 MHz
in eight chains. Chain j runs from ``scan_in[j]`` through the top's own
segment j and then chain j of ``u_pair0`` to ``u_pair3`` to
``scan_out[j]``. A lockup latch sits wherever a chain passes from one
clock tree to another, and adds no shift cycle. In release 1.2 the 4 new
flops of each partition join partition chain 3 (link a) and chain 1 (link
b), each after the nearest flop of the core tree, with no new lockup latch.
The chains are given below (run R22), with release 1.1's lengths (run R19)
where they differ. The scan shift simulation passes every chain at both
levels (run R22).

====== =================== ============ ================ ===============
Chain  Flops, shift cycles Top segment  Each partition   Lockup latches
====== =================== ============ ================ ===============
0      1,993               473          380              15
1      2,011 (1.1: 2,003)  475          384 (1.1: 382)   15
2      1,993               473          380              15
3      2,011 (1.1: 2,003)  475          384 (1.1: 382)   15
4      1,998               474          381              19
5      1,998               474          381              15
6      1,998               474          381              15
7      2,003               475          382              17
====== =================== ============ ================ ===============

The control inputs are set as below in each state.

============ =========== ========= ================================================
State        test_mode   scan_en   Clocks and ports
============ =========== ========= ================================================
functional   0           0         PLL clocks and ``ring_clk`` run the domains
shift        1           1         ``test_clk`` runs every domain, every port
                                   timed at 50% of its period each way
capture      1           0         one ``test_clk`` pulse, not signed off
============ =========== ========= ================================================

``test_mode`` is static for the whole test. It selects ``test_clk`` at each
of the four clock roots, bypasses the reset synchronizers so that the
reset ports act directly, and holds the rate muxes' enables off. The mux
control registers stay out of the chains. A whole load takes 2,011 cycles,
80.4 us (release 1.1: 2,003 cycles, 80.1 us). In modes full and half the
scan ports are timed on clk_80 at 50% each way, because every chain starts
and ends on a transmit-tree register, and ``scan_out`` then follows the
last register of its chain.

8 Views
=======

The views of release 1.2 are built from the layout of run R22 into the
hand-off folder, whose ``MANIFEST.txt`` lists every file with its content.
Their abstracts and timing models are also kept in the repository under
``views/release12/``, and those of release 1.1 (run R19) stay under
``views/``. The corners are slow (1.08 V, 125 C), typ (1.20 V, 25 C) and
fast (1.32 V, -40 C), with the SRAMs' fast view at -55 C. The views are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 12 44

   * - File
     - In the repository
     - Corner
     - Mode
     - Content
   * - ``daq_top.gds``
     - no
     - all
     - all
     - the layout of the whole block, with the four partitions, all 18
       SRAMs and the cells merged
   * - ``daq_top.lef``
     - yes
     - all
     - all
     - outline of 5,559.84 x 1,345.68 um, 652 signal pins on Metal3 and
       Metal4, VDD and VSS as the TopMetal1 straps (section 3.1), and
       Metal1 to TopMetal1 obstructed over the outline
   * - ``daq_top_<corner>_<mode>.lib``
     - yes
     - slow, typ, fast
     - full, half, shift
     - port timing of one mode with that mode's case analysis, 652 pins
   * - ``daq_top.v``
     - no
     - all
     - all
     - routed netlist with scan chains and port buffers, without supply
       ports, each partition an instance of ``link_pair``
   * - ``daq_top_<corner>.spef``
     - no
     - slow, typ, fast
     - all
     - the top's own wires, 23,027 nets, without the partitions' wires
   * - ``daq_top_full.sdc``, ``daq_top_half.sdc``, ``daq_top_shift.sdc``
     - no
     - all
     - full, half, shift
     - the sign-off constraints of each mode
   * - ``daq_top_flow.sdc``
     - no
     - all
     - full, test inputs free
     - the constraints of synthesis and layout, with ``test_mode`` and
       ``scan_en`` free
   * - ``link_pair.lef``
     - yes
     - all
     - all
     - the partition's abstract, 1,352.16 x 979.02 um, 459 signal pins
   * - ``link_pair_<corner>.lib``
     - yes
     - slow, typ, fast
     - full, used in all
     - the partition views that the top was built and signed off with,
       with ``test_mode`` low and ``scan_en`` free, for reference
   * - ``link_pair.gds``, ``link_pair.v``
     - no
     - all
     - all
     - the partition's layout and routed netlist, which ``daq_top.v``
       instantiates
   * - ``link_pair_<corner>.spef``
     - no
     - slow, typ, fast
     - all
     - the partition's own wires, 22,302 nets in release 1.1, read for
       each of ``u_pair0`` to ``u_pair3``
   * - ``link_pair_<mode>.sdc``
     - no
     - all
     - full, half, shift, flow
     - the partition's constraints of each mode and of the flow

The typ SPEF holds the kit's nominal capacitance, and the slow and fast
files hold 1.12 and 0.88 times it, as sign-off scales them. The models
check setup, hold, pulse width and period with the block's derates of 0.95
early and 1.05 late. Every arc is a table over the slew or load at the pin,
so drivers and loads are the chip's own.

To use the block, the chip must add the following:

* the eight SRAM cells that the kit's SRAM layout names and ships without
  shapes (``RM_IHPSG13_1P_BITKIT_16x2_CORNER``, ``_EDGE_TB``,
  ``_LE_con_corner``, ``_LE_con_edge_lr``, ``_LE_con_tap_lr``,
  ``_POWER_ramtap``, ``_TAP`` and ``_TAP_LR``), which are empty in
  ``daq_top.gds`` and must be merged from SRAM layout data that the kit
  does not ship,
* the VDD and VSS connections, which stand in the LEF and GDS only, since
  the netlists carry no supply ports,
* TopMetal2 straps with TopVia2 onto the TopMetal1 straps (section 3.1),
* its own cell-delay derates on the models' clock-to-output delays, which
  are written without the block's derates,
* constraints of its own for ``rate_half`` and the four resets as
  asynchronous inputs (section 6.4).

9 Estimates
===========

The figures below rest on an abstract or on a model of one corner, and are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Rests on
   * - top's sign-off slack, +0.227 ns setup and +0.043 ns hold (run R20)
     - the partitions timed through their Liberty views
   * - timing from the Liberty views of ``daq_top``
     - an abstract of the routed layout, which leaves out path exceptions
       given with ``-through`` or ``-to`` and may be tight on those paths
   * - power, 250.8 mW (run R20) in release 1.2, 175.1 mW (run R28) in
       release 1.3
     - the typical corner only, the workload run without cell delays, and
       each partition at the 53.94 mW (release 1.3: 36.04 mW) of its own
       sign-off in the same run
   * - static IR drops (section 3.2)
     - that typical power
   * - drop along the partitions' straps (section 3.2)
     - the current spread evenly along the straps
   * - flat slack (sections 4.2, 4.4 and 6.4) and insertion delays (section
       4.3)
     - the flow's extraction and timer. On the layouts of run R13 the
       flow's extraction read setup slack up to 0.038 ns and hold slack up
       to 0.085 ns better than sign-off's parasitics, and at the top the
       flow's timer reads slack up to 0.20 ns lower than sign-off's on the
       same parasitics (Charlock-DAQ link receiver: specification, section
       12.7).
   * - every slack and delay
     - the kit's nominal RC rules, whose maximum and minimum are taken as
       1.12 and 0.88 times the capacitance
   * - mux pulses, distortion and relock (run R19)
     - delays that the flow's timer writes from the flow's extraction, at
       the slow, typical and fast corners

10 Margins and open items
=========================

No timing item is open. The two signals that must clear at once and cross
into a domain that runs on are each sampled by one register (section 14).
Flat timing
of release 1.1's layout across both levels passes in every mode at both
corners. The worst slack of each mode and
corner is given below, in ns (layout of run R19 timed flat). Setup in mode
full at the slow corner is set by the SRAM read into
``u_link_a.u_buffer.read_data[35]`` of the partitions. Hold at the fast
corner is set in mode full by the word-to-core transfers (section 4.3), in
mode half by the write data into ``u_link_b.u_buffer.u_sram0`` of the
partitions, and in mode shift by ``phy_rx_data`` into the aligners'
capture registers.

====== ====== ========= =========
Mode   Corner Setup     Hold
====== ====== ========= =========
full   slow   +0.013    +0.294
full   fast   +1.098    +0.044
half   slow   +1.512    +0.294
half   fast   +2.627    +0.069
shift  slow   +1.027    +0.223
shift  fast   +1.514    +0.015
====== ====== ========= =========

The worst slacks of release 1.2's layout timed flat (run R22) are given
below, in ns, beside those of release 1.1 (run R19).

====== ====== ======= ============== ==============
Check  Mode   Corner  Release 1.2    Release 1.1
====== ====== ======= ============== ==============
setup  full   slow    +0.013         +0.013
hold   full   fast    +0.044         +0.044
hold   half   fast    +0.068         +0.069
hold   shift  fast    +0.018         +0.015
====== ====== ======= ============== ==============

At sign-off the partition of release 1.2 has the slacks of release 1.1,
+0.073 ns setup and +0.057 ns hold, and the flow reads +0.013 ns setup in
mode full at the slow corner on ``clk_core`` (run R22).

The known margins are listed below.

.. list-table::
   :header-rows: 1
   :widths: 46 22 16 16

   * - Item
     - Figure
     - Limit
     - Run
   * - shortest pulse of the word mux, slow corner
     - 3.1091 ns, 9.1 ps clear
     - 3.1 ns
     - R19
   * - shortest pulse of the word mux, typical corner
     - 3.1140 ns
     - 3.1 ns
     - R19
   * - shortest pulse of the word mux, fast corner
     - 3.1174 ns
     - 3.1 ns
     - R19
   * - duty-cycle distortion of a mux
     - 7.0 ps
     - 10 ps
     - R19
   * - relock after a rate change
     - 43.3 BX
     - 64 BX
     - R19
   * - clk_120 later than clk_160 at the ports (flat, hold, fast)
     - 0.044 ns
     - 0
     - R19
   * - clk_120 earlier than clk_160 at the ports (flat, setup, slow)
     - 0.074 ns
     - 0
     - R19
   * - clk_80 later than clk_120 at the ports (flat, setup, slow)
     - 0.213 ns
     - 0
     - R19
   * - clk_80 earlier than clk_120 at the ports (flat, setup, slow)
     - 0.337 ns
     - 0
     - R19
   * - serializer's clock later than the block's (flat, readout outputs'
       hold, half, fast)
     - 0.184 ns
     - 0
     - R19
   * - flat timing, worst setup (full, slow)
     - +0.013 ns
     - 0
     - R22
   * - flat timing, worst hold (shift, fast)
     - +0.018 ns (release 1.1: +0.015 ns, R19)
     - 0
     - R22
   * - setup and hold slack, top at sign-off
     - +0.227 and +0.043 ns
     - 0
     - R20
   * - setup and hold slack, partition at sign-off
     - +0.073 and +0.057 ns, as release 1.1 in R20
     - 0
     - R22
   * - insertion delay (flat, full, slow)
     - 4.116 ns
     - 5.1 ns
     - R19
   * - latency of the PHY-facing registers (flat, slow)
     - 3.700 to 3.799 ns
     - 3.5 +/- 0.4 ns
     - R19
   * - skew of the core tree across the block (flat, slow)
     - 0.225 ns
     - 0.8 ns
     - R19
   * - asynchronous inputs, port to synchronizer (flat, slow)
     - 3.472 ns
     - 6.238 ns
     - R19
   * - static IR drop on VDD
     - 0.259% (top), 0.217% (partition)
     - 1.5%
     - R20

11 Spare cells
==============

Release 1.3 places groups of spare cells at both levels, so that a later
logic change can be made in the metal layers alone (Charlock-DAQ link
receiver: specification, section 11.7). The flow adds them after global
placement, once the scan chains are stitched, so that no spare joins a
chain. Every input is tied and every output is left unconnected, and the
groups are legalized with the other cells. The combinational spares and
the tie cells are kept from repair with ``dont_touch``, while the spare
flops are left free, because the tree builder stops on a kept flop
(``ODB-0370``). Every instance, tie cells included, is named
``spare_<group>_<cell>_<copy>``.

The groups of release 1.3's layout (runs R27 and R28, which build the
same layout) are given below, as the flow's spare report gives them at
detailed placement. The share is taken against the level's cell area at
that stage without the spares (324,723 um2 in the partition, 394,973 um2 at
the top), which is smaller than the routed one.
The distance is from the farthest logic cell to the centre of its nearest
group. The limits are 1.5% and 100 um.

========== ====== ===== ===== ========== ========= =============
Level      Groups Cells Flops Area (um2) Share (%) Distance (um)
========== ====== ===== ===== ========== ========= =============
link_pair  48     432   24    4,790.0    1.48      89.8
daq_top    140    603   21    5,715.4    1.45      99.3
========== ====== ===== ===== ========== ========= =============

11.1 Places
-----------

The groups stand on a grid over the level's rows, 140 by 110 um in each
partition (two columns in each logic column, a line along each link
channel) and 140 by 125 um at the top (three lines along the band, one
over each derandomizer bank, and the gap between the banks). A share of
the grid that held no logic cell at placement gets no group. Where a logic
cell then lies more than 90 um from every group on the legal placement, as
in the top's port buffer strip, the nearest empty share gets a smaller
group: a NAND, a NOR and an inverter in the partition, a NAND and a NOR at
the top. The kinds of the grid's groups take turns along every line and
column, so that a flop is never more than one group away. Each layout's
``spares.rpt`` lists them, and ``spares.png`` shows them.

11.2 Metal-only changes
-----------------------

A change that uses spare cells changes wires and vias only, on Metal1 to
Metal5 in the partition and on Metal1 to TopMetal1 at the top. No cell is
added, moved or removed, fill included, so the base layers stay as they
are. Sign-off's frozen check, with ``base_layers`` kept, compares this
with the release layout. The connections change as listed below.

================================= ============================================
Connection                        After the change
================================= ============================================
spare input that the change uses  taken off its tie net and wired to the new
                                  driver
spare input that it leaves unused stays on its tie cell, such as the unused
                                  data input of a mux used as a gate
spare output                      wired to the loads that the change gives
                                  it, which leave their old nets
tie cell with every load taken    stays placed, with its output unconnected
spare flop ``CLK``                off the tie-low net, onto a leaf net of its
                                  domain's tree that has room for one more
                                  load under the limit of 8
spare flop ``RESET_B``            off the tie-high net, onto a leaf of its
                                  domain's reset tree
spare flop ``D``                  off the tie-low net, onto the new logic
================================= ============================================

The edit lifts ``dont_touch`` from the combinational spares that it
rewires, because a kept cell's pins cannot be disconnected, and sets it
again afterwards. The nets whose pins change lose their wires and are
routed again, as in release 1.2's routed change. A spare flop has no scan
twin, so a state bit that it takes stays out of the scan chains.

12 Release 1.3 beside release 1.2
=================================

Release 1.3 keeps release 1.2's outline, pins, ports, modes and
constraints at the chip's side. The sections above give release 1.2's
figures where they name its runs. Release 1.3's figures, from its build
and sign-off from a clean checkout in run R28, are given below. Release
1.3 is not released: sign-off gives SIGNOFF OPEN at both levels, with the
partition's mutant score under the locked bench open.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.3 (R28)
   * - power in the workload run, typical corner
     - 251.0 mW (R23)
     - 175.1 mW, partition 36.04 mW
   * - cell area, spare cells included
     - 484,779 um2, partition 380,434 um2
     - 449,596 um2, partition 364,433 um2
   * - cells at first synthesis
     - 78,981
     - 66,668
   * - setup and hold slack, top at sign-off
     - +0.227 and +0.044 ns
     - +0.367 and +0.084 ns
   * - setup and hold slack, partition at sign-off
     - +0.073 and +0.057 ns
     - +0.130 and +0.069 ns
   * - flat timing, worst setup (full, slow)
     - +0.013 ns
     - +0.100 ns
   * - flat timing, worst hold (full, half, shift, fast)
     - +0.044, +0.068, +0.018 ns
     - +0.041, +0.047, +0.010 ns
   * - insertion delay (flat, full and half, slow)
     - 4.116 ns
     - 4.204 and 4.260 ns
   * - latency of the PHY-facing registers (flat, slow)
     - 3.700 to 3.799 ns
     - 3.528 to 3.654 ns
   * - skew of the core tree across the block (flat, slow)
     - 0.225 ns
     - 0.593 ns (limit 0.8)
   * - static IR drop on VDD
     - 0.259% (top), 0.217% (partition), R20
     - 0.220% (top), 0.244% (partition)

What changes for the chip:

* Clock gates. Banks behind clock gates at both levels load only on the
  cycles of their enables. Every gate is held open by ``scan_en`` in scan
  shift, and is open while its bank's reset is asserted. The partition's
  ``scan_en`` now reaches its gates' test pins as well as its scan muxes
  (Charlock-DAQ link receiver: interface, and specification, section 10.5).
  Scan shift needs ``scan_en`` high, as before.
* Clocks. The partition's Liberty views carry its new tree latencies, and
  its four SRAMs are clocked 0.44 to 0.56 ns ahead of its registers inside
  it. The top delivers the partition's clock pins within the spreads of run
  R27 (``constraints/link_pair/delivered_clocks.tcl``).
* Idle logic. The header search stops while a link stays locked, and an
  SRAM is selected only on the cycles in which it is written or read; the
  function at the ports is release 1.2's (check-lockstep, every port in
  every bench run).
* Spare cells, for metal-only changes after release (section 11).

13 Release 1.4 beside release 1.3
=================================

Release 1.4 keeps release 1.3's outline, pins, ports, modes and
constraints at the chip's side, and repairs three faults of its RTL. Both
levels are laid out anew. Its figures, from its build and sign-off from a
clean checkout in run R31, are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (R28)
     - Release 1.4 (R31)
   * - power in the workload run, typical corner
     - 175.1 mW, partition 36.04 mW
     - 180.1 mW, partition 37.34 mW
   * - cell area, spare cells included
     - 449,596 um2, partition 364,433 um2
     - 455,746 um2, partition 370,014 um2
   * - cells at first synthesis
     - 66,668
     - 67,869
   * - setup and hold slack, top at sign-off
     - +0.367 and +0.084 ns
     - +0.326 and +0.046 ns
   * - setup and hold slack, partition at sign-off
     - +0.130 and +0.069 ns
     - +0.065 and +0.043 ns
   * - flat timing, worst setup (full, slow)
     - +0.100 ns
     - +0.021 ns
   * - flat timing, worst hold (full, half, shift, fast)
     - +0.041, +0.047, +0.010 ns
     - +0.019, +0.019, +0.001 ns
   * - insertion delay (flat, full and half, slow)
     - 4.204 and 4.260 ns
     - 4.372 and 4.424 ns
   * - latency of the PHY-facing registers (flat, slow)
     - 3.528 to 3.654 ns
     - 3.328 to 3.632 ns
   * - arrival spread at each partition's clock pins
     - 0.083 ns
     - 0.077 ns
   * - recovery at the reset pins, partition (full, slow)
     - +0.692 ns
     - +0.237 ns
   * - relock after a rate change (netlist, worst link)
     - 43.2 BX
     - 44.2 BX
   * - static IR drop on VDD
     - 0.220% (top), 0.244% (partition)
     - 0.212% (top), 0.140% (partition)

What changes for the chip:

* ``LATENCY_x`` loads. A read is judged with the latency that gave its
  address, so an L1A near a ``LATENCY_x`` load after a break no longer
  reads a stale entry as valid (Charlock-DAQ link receiver: specification,
  section 3.7).
* Header search after a restart. The first block checked after a reset or
  a rate change holds only words received since then, so a link locks at
  the lowest offset that matches and relocks no later than its window
  order allows. Each lock after a restart comes one block later than in
  release 1.3.
* Word reset. The transfer register that the core samples no longer
  clears asynchronously. A lone reset of the word, core or transmit domain
  reaches the registers that another domain samples two clock edges after
  its input falls, and they leave reset one edge after the rest of their
  domain. The ports keep their reset behaviour: ``phy_bitslip``,
  ``ro_valid``, ``fc_busy`` and ``phy_tx_data`` change at once (interface,
  section 8). L1As queued before the second core edge after the core
  leaves reset build no event, one core cycle later than in release 1.3.
* Reset-domain crossings that remain. The fast-command word and
  ``ro_valid`` must clear at once and are taken by the L1A queue and the
  rate control, which run on through the reset. In release 1.4 several
  registers take each at the same edge (mended in release 1.5, section 14).
* Clocks. The partition's four SRAMs are clocked 0.63 to 0.84 ns ahead of
  its registers, and the top delivers the partition's clock pins within the
  spreads of run R30 (``constraints/link_pair/delivered_clocks.tcl``).

14 Release 1.5 beside release 1.4
=================================

Release 1.5 keeps release 1.4's outline, pins, ports, modes and
constraints at the chip's side, and mends four faults of its RTL. Both
levels are laid out anew. Its figures, from its build and sign-off from a
clean checkout in runs R33 and R34, are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4 (R31)
     - Release 1.5 (R33)
   * - power in the workload run, typical corner
     - 180.1 mW, partition 37.34 mW
     - 179.6 mW, partition 37.11 mW
   * - cell area, spare cells included
     - 455,746 um2, partition 370,014 um2
     - 456,140 um2, partition 369,285 um2
   * - cells at first synthesis
     - 67,869
     - 67,919
   * - setup and hold slack, top at sign-off
     - +0.326 and +0.046 ns
     - +0.528 and +0.083 ns
   * - setup and hold slack, partition at sign-off
     - +0.065 and +0.043 ns
     - +0.058 and +0.052 ns
   * - flat timing, worst setup (full, slow)
     - +0.021 ns
     - +0.020 ns
   * - flat timing, worst hold (full, half, shift, fast)
     - +0.019, +0.019, +0.001 ns
     - +0.018, +0.051, +0.036 ns
   * - insertion delay (flat, full and half, slow)
     - 4.372 and 4.424 ns
     - 4.252 and 4.307 ns
   * - latency of the PHY-facing registers (flat, slow)
     - 3.328 to 3.632 ns
     - 3.402 to 3.697 ns
   * - static IR drop on VDD
     - 0.212% (top), 0.140% (partition)
     - 0.193% (top), 0.137% (partition)

What changes for the chip:

* Reset exit. A reset pulse of the word domain or of the top's core or
  transmit domain with no rising clock edge inside it ends one edge later
  than before, at the third edge after its fall, so that the registers
  that another domain samples are cleared by the edge at which the domain
  leaves reset (interface, section 8). Longer pulses end as before.
* L1A queue. An L1A of BX n is written into the L1A queue in the middle of
  BX n+1, half a BX later, from registers that take each fast-command word
  whole or not at all at a transmit reset. The capture and the readout
  latency are unchanged (interface, section 5.1).
* Rate change. The core mux select changes one core cycle later in the
  drain, from a register that alone samples ``ro_valid``.
* Word 0 bit 11 is the core mux select at the capture, also for events
  captured during a transmit reset.
* Clocks. The top delivers the partition's clock pins within the spreads
  of run R32 (``constraints/link_pair/delivered_clocks.tcl``), up to 0.06
  ns wider than release 1.4's, and the partition signs off against them.

