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

Both levels are signed off whole in modes full, half and shift, the
partition in run R11 and the top in run R13. Every figure below that comes
from a run report names its run. A figure of run R13 comes from the layout
that R13 signed off, and where it comes from that layout timed flat across
both levels, the text says so. Flat timing still misses by up to 0.084 ns
(section 10). Ports, budgets, formats and registers are specified in
Charlock-DAQ link receiver: interface.

2 Outline and pins
==================

2.1 Outline
-----------

The outline and the main objects inside it are given below (run R13).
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
     - y = 1,319.22 to 1,341.90, six rows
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
east or from south to north (run R13). Positions are pin centres. North and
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

The 85 pins of the second south group lie about 1.3 um apart in the gap
between the derandomizer SRAMs, so the chip reaches them on Metal4 from
below. Each link's 65 PHY pins lie 3.84 or 4.32 um apart, each right above
the partition pin that it feeds, at the positions below (run R13).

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
   * - TopMetal1 strap ends
     - pin squares of 2.20 x 1.64 um on the north and south edges
     - chip TopMetal1 along these edges joins a square of its own net or
       keeps the layer's spacing from it

3 Power
=======

3.1 Supply pins and straps
--------------------------

Both levels feed their cells from vertical TopMetal1 straps 2.20 um wide,
on a pitch of 76.80 um for each net, with each VDD strap 38.40 um east of a
VSS strap. The strap columns are given below (run R13).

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
are the top's over the full height. Each column ends in a pin square on
both edges, so each net has 144 pin shapes. The SRAMs' array and periphery
supplies join VDD and VSS inside the block.

The chip's TopMetal2 straps run east to west across these columns, and each
must drop a TopVia2 onto every strap of its own net that it crosses.
Sign-off fed the top at its strap ends on both edges and each partition
along the whole length of its straps. To match this, at least one VDD and
one VSS TopMetal2 strap must cross the band (y = 0 to 340.20 um), and the
straps that cross the partition row (y = 340.20 to 1,319.22 um) must be no
more than 200 um apart (section 3.2).

3.2 Static IR drop
------------------

The limits and measured static drops of both levels are given below. Both
analyses take the supplies as ideal at their own level's TopMetal1 pins,
and both draw the power of the workload run at the typical corner
(estimate, section 9).

=========== ====== ======== ======== ===== ==========================================
Level       Limit  VDD      VSS      Run   Supplies taken as ideal at
=========== ====== ======== ======== ===== ==========================================
link_pair   1.5%   0.186%   0.096%   R11   its straps, along their whole length
daq_top     1.5%   0.233%   0.163%   R13   its strap ends on both edges, without
                                           the partitions' current
=========== ====== ======== ======== ===== ==========================================

The specification's budget is 3% per rail, and each level is held to 1.5%
of it, because the drops of the two levels add. At the limits nothing of
the 3% is left for the chip's grid down to the block's TopMetal1 straps. At
the measured drops 2.58% is left. The chip's share is therefore open
(section 10). Either the chip's drop to the straps is budgeted outside the
3%, or the levels' limits come down towards their measured drops and the
rest goes to the chip.

Neither analysis carries the partitions' current along the TopMetal1
straps over the partition row. A partition draws 44.9 mA (53.84 mW in run
R11 at 1.2 V), which is 2.64 mA on each of its 17 VDD straps. Fed only from
the block's edges, that current drops about 5.1 mV (0.43%) at the middle of
the partition row. Fed from TopMetal2 straps 200 um apart, it drops about
0.13 mV (0.01%). Both figures are estimates, with the current spread evenly
along the straps and TopMetal1 at 0.021 ohm per square.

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
at its output may be shorter than 3.1 ns. At the slow corner the shortest
high pulse there was 3.1072 ns, from a high phase of 3.1188 ns at the port
(run R13, rate-switch netlist simulation). The chip must therefore deliver
clk_160 with its high phase no more than 7 ps short of half the period,
duty-cycle error and jitter together. The low phase has 29 ps in hand.

4.2 Skew between the PLL clock ports
------------------------------------

Sign-off takes the three PLL clocks as ideal and aligned at the ports, so
any skew between the ports comes out of the slack of the paths that cross
between their domains. The worst functional crossing paths in mode full are
given below (run R13, layout timed flat, scan data pins aside, estimate).
There is no functional path from clk_120 to clk_160 or from clk_160 to
clk_80. In mode half every domain runs on clk_80, and skew between the
ports does not matter.

=========== =========== ================= ================= ================================
Launch      Capture     Setup, slow (ns)  Hold, fast (ns)   Path
=========== =========== ================= ================= ================================
clk_160     clk_120     0.099             0.061             word-to-core transfer in the
                                                            partitions
clk_120     clk_80      0.372             0.296             builder to the fast-command
                                                            queue
clk_80      clk_120     0.830             0.311             fast-command queue to the
                                                            builder
clk_80      clk_160     3.871             0.365             BX count to the word phase
                                                            tracker
=========== =========== ================= ================= ================================

A capture clock that arrives late takes its lateness from hold and adds it
to setup, and an early one does the reverse. The ports may therefore be
skewed as below, on top of the constraints' uncertainty of 3% of the period
in setup and 50 ps in hold.

========== ========== ===================== =======================
Port       Against    Later by at most (ns) Earlier by at most (ns)
========== ========== ===================== =======================
clk_120    clk_160    0.061                 0.099
clk_80     clk_120    0.296                 0.311
clk_80     clk_160    3.871                 0.365
========== ========== ===================== =======================

clk_160 and clk_120 are the tight pair, so the chip should feed those two
ports from one balanced point of its clock tree.

4.3 Insertion delay
-------------------

The insertion delay from each clock port to the register clock pins is
given below for each mode and corner, in ns (run R13, flow reports). For
the partitions it adds the arrival at their clock pins to the partition's
own tree, which bounds their registers. In mode half clk_80 feeds the word,
core and transmit domains.

====== ====== ========== ================ =====================
Mode   Corner Port       Top's registers  Partitions' registers
====== ====== ========== ================ =====================
full   slow   clk_160    3.578 to 3.582   3.417 to 3.503
full   slow   clk_120    3.384 to 3.813   3.511 to 3.615
full   slow   clk_80     3.482 to 3.527   3.474 to 3.539
full   slow   ring_clk   3.576 to 3.583   3.401 to 3.500
full   fast   clk_160    1.561 to 1.564   1.495 to 1.559
full   fast   clk_120    1.520 to 1.647   1.507 to 1.589
full   fast   clk_80     1.533 to 1.542   1.533 to 1.584
full   fast   ring_clk   1.558 to 1.564   1.466 to 1.550
half   slow   clk_80     3.422 to 3.851   3.472 to 3.653
half   slow   ring_clk   3.576 to 3.583   3.401 to 3.500
half   fast   clk_80     1.533 to 1.667   1.522 to 1.610
half   fast   ring_clk   1.558 to 1.564   1.466 to 1.550
====== ====== ========== ================ =====================

The largest insertion delay, at a register of the builder, is 4.039 ns in
mode full and 4.078 ns in mode half at the slow corner, against a ceiling
of 5.1 ns (run R13, flat clock check). In mode shift test_clk reaches the
top's registers at a mean of 3.744 ns at the slow corner and 1.656 ns at
the fast corner (run R13, sign-off). The flow does not report the typical
corner.

4.4 Clock delay of the neighbours
---------------------------------

Port budgets count from the mean clock arrival at the block's registers,
about 3.5 ns after the clock port at the slow corner and about 1.55 ns at
the fast corner (section 4.3). The PHYs, the serializer and the trigger
source are taken to clock their own registers at that same delay after the
point that feeds the block's clock ports, the PHYs through their own 3.5 ns
tree. The block's PHY-facing registers sit at 3.436 to 3.557 ns at the slow
corner (run R13, flat clock check, limit 3.5 +/- 0.4 ns).

A neighbour whose clock arrives later than this takes the difference from
the block's input setup and output hold, and one whose clock arrives
earlier takes it from input hold and output setup. The margins of each port
group are listed below, each the worst of modes full and half (run R13,
layout timed flat, estimate).

.. list-table::
   :header-rows: 1
   :widths: 30 12 29 29

   * - Ports
     - Neighbour
     - Neighbour later, ns
     - Neighbour earlier, ns
   * - ``phy_rx_data``
     - PHY
     - 1.620, setup (full, slow)
     - 0.822, hold (full, fast)
   * - ``phy_bitslip``
     - PHY
     - 0.431, hold (half, fast)
     - -0.084, setup (full, slow)
   * - ``phy_tx_data``
     - PHY
     - 0.409, hold (half, fast)
     - 1.906, setup (half, slow)
   * - ``ro_ready``
     - serializer
     - 0.026, setup (full, slow)
     - 0.180, hold (half, fast)
   * - ``ro_data``, ``ro_valid``, ``ro_last``, ``ro_rate_half``
     - serializer
     - 0.193, hold (full, fast)
     - 2.071, setup (full, slow)
   * - ``fc_data``, ``fc_strobe``
     - trigger
     - 3.531, setup (half, slow)
     - 0.137, hold (full, fast)
   * - ``fc_busy``
     - trigger
     - 0.445, hold (half, fast)
     - 2.896, setup (half, slow)

A PHY whose tree is longer than the block's arrival by more than 0.409 ns
breaks the hold of ``phy_tx_data``. A PHY whose tree is shorter by any
amount adds to the setup miss of ``phy_bitslip`` that flat timing already
shows (section 10), and by more than 0.822 ns it breaks the hold of
``phy_rx_data``. The serializer's clock may be no more than 26 ps later
than the block's before ``ro_ready`` misses setup. The PHYs' trees must
follow the block's at the fast corner too. Where every neighbour's tree
differs from the block's arrival by the same amount, a delay before the
block's clock ports moves every budget together, because the block's own
paths do not depend on the latency.

5 Rate change
=============

``rate_half`` selects the rate, 0 for full and 1 for half. It is
asynchronous, is synchronized inside, and must hold each value for at
least 1 us, because the word mux and the core domain synchronize it apart.
``ro_rate_half`` is the core mux's select. It changes on a core edge of the
old clock, timed at the readout budget of 50% of the core period. The
serializer switches its own clock mux from ``ro_rate_half`` on its own
synchronizers, and it must have switched within 8 BX (199.6 ns) of that
edge. A change runs in the order below (Charlock-DAQ link receiver:
specification, section 6.5).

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
     - within 64 BX, 45.1 BX at most in run R13 (rate-switch netlist
       simulation, worst link over four changes)

L1As keep arriving through a change and wait in the L1A queue, so none of
an accepted sequence is lost. Within 64 BX of a change the trigger must
keep to the half-rate rule of 9k BX windows at either rate (Charlock-DAQ
link receiver: interface, section 4.3). Entries that straddle the change
read as invalid, and an event built at one rate from a valid frame of the
other carries the rate-mix flag.

The block leaves reset at full rate with ``ro_rate_half`` low. If
``rate_half`` is high then, it makes the change to half rate at once, with
the pause of step 2 to step 5.

6 Resets
========

6.1 Order
---------

``rst_word_n``, ``rst_core_n``, ``rst_tx_n`` and ``rst_ring_n`` are
asynchronous, active low and synchronized in each level. A domain leaves
reset at the second rising edge of its clock after its reset input rises.
While all four are low, the rate muxes hold both of their enables off and
the word and core clocks stand still. They start a few cycles of their
input clocks after the first reset rises. Any release order is allowed,
because each domain loads its whole configuration when it leaves reset.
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
   L1As that wait in the L1A queue when the core leaves reset build no
   event.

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
     - ``phy_bitslip`` is low and ``phy_rx_data`` is ignored.
     - Every link searches from window 0, and its entries are written
       invalid until it relocks. ``HDR_ERR_x`` and ``LOCKS_x`` restart at 0.
   * - core
     - ``ro_valid`` is low and ``ro_ready`` is ignored. The capture queue,
       builder, derandomizer and stream are emptied, and the events in them
       are lost. L1As taken and not yet captured build no event.
     - Entries read as invalid until rewritten. ``LATENCY_x`` and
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

7 Scan
======

Scan shift runs every register of both levels from ``test_clk`` at 25 MHz
in eight chains. Chain j runs from ``scan_in[j]`` through the top's own
segment j and then chain j of ``u_pair0`` to ``u_pair3`` to
``scan_out[j]``. A lockup latch sits wherever a chain passes from one
clock tree to another, and adds no shift cycle. The chains are given below
(run R13).

====== =================== ============ ================ ===============
Chain  Flops, shift cycles Top segment  Each partition   Lockup latches
====== =================== ============ ================ ===============
0      1,993               473          380              15
1      2,003               475          382              15
2      1,993               473          380              15
3      2,003               475          382              15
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
control registers stay out of the chains. A whole load takes 2,003 cycles,
80.1 us. In modes full and half the scan ports are timed on clk_80 at 50%
each way, because every chain starts and ends on a transmit-tree register,
and ``scan_out`` then follows the last register of its chain.

8 Views
=======

The views of the block are listed below. The corners are slow (1.08 V,
125 C), typ (1.20 V, 25 C) and fast (1.32 V, -40 C), with the SRAMs' fast
view at -55 C. The file names follow the hand-off folder and may still
change.

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 14 32

   * - View
     - File
     - Corner
     - Mode
     - Models
   * - GDS
     - ``daq_top.gds``
     - all
     - all
     - the layout of the whole block, partitions, SRAMs and cells merged
   * - LEF
     - ``daq_top.lef``
     - all
     - all
     - outline, signal pins, supply pin squares and the obstruction of
       Metal1 to TopMetal1
   * - Liberty
     - ``daq_top_<corner>_full.lib``
     - slow, typ, fast
     - full
     - port timing at full rate, with the drivers and loads of the
       constraints
   * - Liberty
     - ``daq_top_<corner>_half.lib``
     - slow, typ, fast
     - half
     - port timing at half rate
   * - Liberty
     - ``daq_top_<corner>_shift.lib``
     - slow, typ, fast
     - shift
     - port timing in scan shift on ``test_clk``
   * - Liberty
     - ``link_pair_<corner>.lib``
     - slow, typ, fast
     - full, used in all
     - the partition, with ``test_mode`` low and ``scan_en`` free, for
       timing the top and the block flat
   * - netlist
     - ``daq_top.v``, ``link_pair.v``
     - all
     - all
     - routed netlists with scan chains and port buffers, each partition
       an instance in the top
   * - SPEF
     - ``daq_top_<corner>.spef``, ``link_pair_<corner>.spef``
     - slow, typ, fast
     - all
     - extracted wires of each level
   * - SDC
     - ``daq_top_full.sdc``, ``daq_top_half.sdc``, ``daq_top_shift.sdc``
     - all
     - full, half, shift
     - the sign-off constraints of each mode, written after the clock
       trees
   * - SDC
     - ``flow.sdc``
     - all
     - full, test inputs free
     - the constraints of synthesis and layout, with ``test_mode`` and
       ``scan_en`` free

9 Estimates
===========

The figures below rest on an abstract or on a model of one corner, and are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Rests on
   * - top's sign-off slack, +0.090 ns setup and +0.100 ns hold (run R13)
     - the partitions timed through their Liberty views. Flat timing of the
       same layout misses (section 10).
   * - timing from the Liberty views of ``daq_top``
     - an abstract of the routed layout, which leaves out path exceptions
       given with ``-through`` or ``-to`` and may be tight on those paths
   * - power, 250.5 mW (run R13)
     - the typical corner only, the workload run without cell delays, and
       each partition at the 53.84 mW of its own run (R11)
   * - static IR drops (section 3.2)
     - that typical power
   * - drop along the partitions' straps (section 3.2)
     - the current spread evenly along the straps
   * - flat slack (sections 4.2 and 4.4) and insertion delays (section 4.3)
     - the flow's extraction, without the 12% more capacitance that
       sign-off adds at the slow corner
   * - every slack and delay
     - the kit's nominal RC rules, whose maximum and minimum are taken as
       1.12 and 0.88 times the capacitance
   * - mux pulses, distortion and relock (run R13)
     - the slow and typical corners only

10 Margins and open items
=========================

The open items are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Item
     - Figure
     - Run
   * - flat timing, setup of three ``phy_bitslip`` outputs (full, slow)
     - -0.084 ns
     - R13
   * - flat timing, hold of scan lockup latches whose delay cell repair
       took out (full, fast)
     - -0.050 ns
     - R13
   * - flat timing, hold of the core snapshot's data in ``u_pair0``
       (shift, fast)
     - -0.036 ns
     - R13
   * - the chip's share of the 3% rail budget (section 3.2)
     - none at the limits, 2.58% at the measured drops
     - R11, R13
   * - hand-off views written from the earlier outline. The abstract is
       1,285.20 um tall, it shows the supply pins only as the strap-end
       squares under an obstruction of all TopMetal1, so the chip can't
       drop TopVia2 onto the straps from it, and mode shift has no Liberty
       view.
     - 1,285.20 against 1,345.68 um
     - R06 outline
   * - the capture cycle in test mode, timed only by the flow's
       constraints, and no capture patterns
     -
     -
   * - the rate-switch netlist simulation at the fast corner
     - not run
     -

The known margins are listed below.

.. list-table::
   :header-rows: 1
   :widths: 46 22 16 16

   * - Item
     - Figure
     - Limit
     - Run
   * - shortest pulse of the word mux, slow corner
     - 3.1072 ns, 7 ps clear
     - 3.1 ns
     - R13
   * - shortest pulse of the word mux, typical corner
     - 3.1125 ns
     - 3.1 ns
     - R13
   * - duty-cycle distortion of a mux
     - 6.5 ps
     - 10 ps
     - R13
   * - clk_120 later than clk_160 at the ports (flat, hold, fast)
     - 0.061 ns
     - 0
     - R13
   * - ``ro_ready`` setup (flat, full, slow)
     - 0.026 ns
     - 0
     - R13
   * - setup and hold slack, top at sign-off
     - +0.090 and +0.100 ns
     - 0
     - R13
   * - setup and hold slack, partition at sign-off
     - +0.161 and +0.098 ns
     - 0
     - R11
   * - relock after a rate change
     - 45.1 BX
     - 64 BX
     - R13
   * - insertion delay
     - 4.078 ns
     - 5.1 ns
     - R13
   * - latency of the PHY-facing registers
     - 3.436 to 3.557 ns
     - 3.5 +/- 0.4 ns
     - R13
   * - skew of the core tree across the block
     - 0.429 ns
     - 0.8 ns
     - R13
   * - static IR drop on VDD
     - 0.233% (top), 0.186% (partition)
     - 1.5%
     - R13, R11
