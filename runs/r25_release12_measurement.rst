.. ===========================================================================
.. r25_release12_measurement.rst : power, enables, hold repair and area of 1.2
.. ===========================================================================

==========================================================
R25 Release 1.2 measured: power, load enables, hold repair
==========================================================

1 Inputs and commands
=====================

Run R25 measured the layout of release 1.2 that run R23 built from a clean
checkout of the release commit 03e0a05 (the partition after its change, the
top's own layout unchanged from release 1.1). The scripts are those of
``analysis/`` at the commit that adds this record. Each was pointed at
R23's build folder, and release 1.2's patched sources, by its make
variables:

::

    make measure-power POWER_PARTITION_DIR=R23/eco1/link_pair POWER_TOP_DIR=R23/eco1/daq_top \
        POWER_DELAYS_DIR=R23/eco1/rate_switch POWER_SOURCES=R23/eco1/src
    make measure-enables measure-area MEASURE_LINK_PAIR=R23/eco1/link_pair MEASURE_TOP=R23/eco1/daq_top \
        MEASURE_SOURCES=R23/eco1/src MEASURE_DESIGN=<designs/daq_top_eco1.json of 03e0a05> \
        MEASURE_SIGNOFF_LINK=R23/signoff/link_pair_eco1/report.json MEASURE_SIGNOFF_TOP=R23/signoff/daq_top_eco1/report.json
    make measure-hold HOLD_BUILD=R23/daq_top

Mode full is the workload run (``+test=workload``, 0 to 43,907.313 ns, the
run and window of sign-off's power). The bench has no half-rate workload,
and only ``+test=half`` runs at half rate from its start, so it stands for
mode half (0 to 59,007.313 ns). It carries other traffic (12% L1A rate, the
readout ready 70% of the time), so the two modes do not compare traffic for
traffic. Each bad-input case of the four targets was run once and failed as
it should.

2 Power
=======

2.1 By class
------------

The routed netlists ran in the simulator with typical delays, every net's
activity was read from the dump, and each instance's power came from
OpenROAD at the typical corner with the flow's typical extraction. Flop
clock pins are the Liberty power of the clock pin at the simulated clock
rate, the rest of a flop's power is its data and internal power. The clock
network is every cell in the fan-in of a clock pin that is not a register
or macro, with its wires.

Power by class is given below (mW, and % of the level's total).

====================== =============== =============== =============== ===============
Class                  link_pair full  link_pair half  daq_top full    daq_top half
====================== =============== =============== =============== ===============
clock network            9.678  16.9 %   6.184  14.1 %  44.776  16.9 %  29.097  14.8 %
flop clock pins         13.906  24.3 %   8.946  20.5 %  62.568  23.6 %  40.956  20.8 %
flop data and internal   7.181  12.5 %   4.466  10.2 %  31.943  12.0 %  19.397   9.8 %
combinational logic      7.706  13.5 %   5.469  12.5 %  39.965  15.1 %  27.038  13.7 %
SRAM macros             18.776  32.8 %  18.675  42.7 %  86.021  32.4 %  80.618  40.9 %
leakage                  0.007   0.0 %   0.007   0.0 %   0.034   0.0 %   0.034   0.0 %
total                   57.254          43.747         265.307         197.141
====================== =============== =============== =============== ===============

The top's rows hold its own cells and four times the partition's row. At
half rate the SRAMs still write once and read once a BX, so their power
hardly falls while the clocks slow to two thirds.

2.2 By unit
-----------

Power of the partition by unit is given below (mW).

==================================================== ======= =======
Unit                                                 full    half
==================================================== ======= =======
aligner with header search                            10.296   5.336
RS decode, with the word-to-core crossing              6.417   4.444
descrambler                                            1.230   1.064
latency buffer, with its SRAMs                        23.604  22.080
downlink, with the fast-command capture                2.163   2.169
registers and counters, with the ring node             2.316   1.466
clock trees                                            9.679   6.184
other (port, hold and reset buffers, ties, lockups)    1.548   1.004
==================================================== ======= =======

Power of the top by unit is given below (mW).

==================================================== ======= =======
Unit                                                 full    half
==================================================== ======= =======
clock muxes and trunks                                 6.297   4.563
capture queue                                          1.500   0.800
builder and CRC                                        8.333   4.610
derandomizer, with its SRAMs                          15.013   8.157
stream                                                 0.769   0.440
ring, with the register set                            0.949   0.731
fast commands and BX markers                           1.417   1.299
four partitions                                      229.015 174.987
other (port, hold and reset buffers, ties, lockups)    2.013   1.554
==================================================== ======= =======

About 3,300 repair buffers of the partition and 5,000 of the top have no
module in their names. They count with the unit of most of the cells that
they drive.

2.3 Against sign-off's figure
-----------------------------

The flow's measurement gives 57.25 mW for the partition in mode full, where
sign-off's ``power_mw`` was 53.99 (R23). Each input was swapped for
sign-off's in turn, on the partition, as given below.

============================================================ ========
Step                                                         Total mW
============================================================ ========
this measurement                                                57.25
the platform's copy of the cell Liberty (0.1.3, not 0.1.4)      56.74
sign-off's extraction                                           56.52
sign-off's activity, without delays and so without glitches     54.74
sign-off's constraints of the ports alone                       53.89
============================================================ ========

0.10 mW is left against 53.99. Glitches, which sign-off's delay-free
activity does not see, are the largest single part. At the top the own
cells read 36.29 mW against sign-off's 35.08 (251.03 less four times
53.99), and the four partitions 13.07 mW more, since sign-off counts each
at its own figure. The same steps take the top's own cells to 32.09 mW, not
35.08. The 3.0 mW left there lie in combinational logic and registers and
were not explained.

3 Registers with a load enable
==============================

Each register of the synthesis netlists that holds its value through its
data logic was grouped by the net or nets whose level makes it hold, and by
clock. A counter module rebuilt every enable over the RTL's registers and
counted its loads in the RTL simulation of each run, from 200 ns after the
core reset. The duty is the share of a clock's cycles in which a bank loads.

The flops with a load enable are given below against all flops.

========= ============ ===================================================
Level     With enable  By clock (with enable / all)
========= ============ ===================================================
link_pair 2,193 of     clk_core 1,074 / 1,419, clk_word 713 / 1,127,
          3,053 (72 %) clk_tx 177 / 247, clk_ring 229 / 260
daq_top   1,308 of     clk_120 874 / 3,301, clk_80 286 / 323,
          3,813 (34 %) ring_clk 144 / 172, clk_160 4 / 17
========= ============ ===================================================

Another 139 flops of the partition (mostly its eight 16-bit counters) and
73 of the top hold through their data logic without a separable enable, and
are not counted above.

The banks by width are given below, with the mean duty of their flops.

========= ====== ===== ===== ========= =========
Level     Width  Banks Flops Duty full Duty half
========= ====== ===== ===== ========= =========
link_pair 1      31    31    0.458     0.461
link_pair 2-3    15    32    0.220     0.314
link_pair 4-7    8     52    0.002     0.002
link_pair 8-15   9     76    0.290     0.330
link_pair 16-63  4     120   0.220     0.298
link_pair 64+    15    1,880 0.401     0.517
daq_top   1      46    46    0.318     0.356
daq_top   2-3    5     12    0.185     0.228
daq_top   4-7    3     15    0.285     0.222
daq_top   8-15   9     89    0.218     0.233
daq_top   16-63  19    692   0.156     0.138
daq_top   64+    7     453   0.311     0.244
========= ====== ===== ===== ========= =========

The widest banks of the partition, each in both links, are the correct
stage with the descrambler history (171 flops, duty 0.33 at full rate and
0.49 at half), the syndrome stage (153, 0.33 and 0.49), the downlink
history (152, 0.50), the transfer frame (130, 0.25 and 0.49), the read
register (128, 0.33 and 0.50) and the header search's candidates (128,
0.998). Those of the top are the stream's word (65, 0.75 and 0.59), the
four derandomizer read entries (65 each, 0.19 and 0.15), the capture
words (64 each, 0.33 and 0.26), the event builder's write stage (48, 0.04)
and the four L1A queue entries (45 each, 0.016 and 0.008).

In 61 banks (537 flops) the enable found is sufficient but not exact, so
their duty is an upper bound. The random patterns that found the enables
can miss a rare load. A check of every bank while it held caught two
one-flop banks (``u_search.pending`` of both links), whose enables are
wrong.

4 Hold repair at the top
========================

The top holds 3,085 hold-repair cells (``hold*``) of 46,661 um2: 1,251
``buf_4`` and 1,834 delay cells. Global route inserted 2,168, the shift
pass of the routed changes 902, the flow pass 13 and the clock step 2. Each
chain's end points were timed in modes flow, full, half and shift at the
slow and fast corners, one corner loaded in a session, with the chain and
with every chain cell at no delay. The classes are given below. Each is
set at the fast corner in the view named; the arrival difference is the
capture latency less the launch latency there.

================================================ ===== ====== ========= ========== ==========
Class (start to end)                             Cells um2    View      Arrival    Slack
                                                                        diff. ns   without ns
================================================ ===== ====== ========= ========== ==========
scan paths within a capture half                 1,680 25,238 flow      +0.185     +0.067
partition ``rd_data`` to the builder's flops     660   10,124 flow      +0.680     +0.406
top logic, transmit to core tree                 186   2,919  flow      +0.122     +0.144
top logic on the core tree                       130   1,963  flow      +0.202     +0.146
top logic, core to ring tree                     101   1,555  flow      +0.252     +0.013
top logic, core to transmit tree                 59    860    flow      +0.264     +0.251
input ports (``ro_ready`` 42, ``ring_in_data``   104   1,540  shift     +0.13 to   -0.075 to
21, ``fc_data`` 16, ``scan_in`` 16, others 9)                           +0.25      +0.175
other (crossings, scan elsewhere, mux control,   165   2,462  flow,     various    mostly
SRAM inputs, lockups, side inputs)                            shift                margin
================================================ ===== ====== ========= ========== ==========

Without their chains, the end points of 1,664 cells still hold by the whole
0.10 ns margin, those of 1,346 hold by less than the margin, and those of
40 would miss hold in a sign-off mode (17 on ``ring_in_data``, 10 on
``scan_in``, the rest on ring and transmit transfers). No cell lies on a
path to or from a partition's word or transmit pin.

The causes found are these:

* The scan chains, stitched by location, changed from one capture entry's
  gated branch to the other's at almost every flop (1,321 branch changes in
  3,793 scan flops), so each link shared only the first stages of the core
  tree, and the derates on the rest left 0.02 to 0.10 ns.
* At global route the estimates put the top's register clocks 0.45 to
  0.6 ns later than the extracted trees at the fast corner, and the
  partitions' pins 0.27 ns later. The repair there padded paths, such as the
  660 on ``rd_data``, that hold without it after routing.
* The routed repair also padded end points that already met its margin.
* The ring tree arrives 0.22 to 0.25 ns after the core and transmit trees at
  the fast corner under the test clock, which sets most of what is left.

5 Cell area by role
===================

Area by role is given below, from the final layouts, each master's area
from its LEF. The totals without fill equal sign-off's ``cell_area_um2``
(380,434.32 and 484,778.65), which counts every standard cell, ties and
antenna diodes included, and neither fill nor macros. The kit has no tap
cells.

============================ ========= ====== ========= ======
Role                         link_pair  %      daq_top   %
                             um2                um2
============================ ========= ====== ========= ======
logic                        88,920    23.4   65,605    13.5
flops                        149,703   39.4   187,355   38.7
enable muxes                 30,937    8.1    19,904    4.1
scan muxes                   44,315    11.6   55,056    11.4
scan lockups                 1,089     0.3    1,132     0.2
clock tree                   13,906    3.7    19,579    4.0
hold repair                  12,890    3.4    46,661    9.6
timing buffers               21,363    5.6    56,386    11.6
reset tree                   7,317     1.9    8,185     1.7
port buffers                 3,710     1.0    9,322     1.9
tie cells                    6,176     1.6    3,150     0.6
antenna diodes               109       0.0    12,443    2.6
fill (not in the share)      257,890   -      1,056,077 -
============================ ========= ====== ========= ======

Scan muxes are each scan flop's area above its plain twin. Enable muxes are
the cells on a flop's path from Q to D that feed that flop alone, up to
three stages deep. Hold repair counts the cells named ``hold*`` and
``transfer_hold*``. Delay cells named by other steps (46 port inputs and 13
timing buffers in the partition, 101 and 66 at the top) are counted with
those roles, though their use is likely hold.

6 What release 1.3 takes from it
================================

* Clock gating. Flop clock pins draw 13.9 mW of the partition's 57.3 (24%),
  and the clock network another 9.7. 72% of the partition's flops and 34% of
  the top's load through an enable, mostly once a BX (duty 0.25 to 0.5 at
  full rate). Banks of 8 flops or more hold 2,076 of the partition's 2,193
  enabled flops and 1,234 of the top's 1,308, so the threshold of gating is
  8 (specification section 10.5). Their muxes are 8.1% and 4.1% of the cell
  area.
* Idle logic. The header search's 128 candidates load in every word cycle
  (duty 0.998) although a locked link needs no search, and the aligner with
  its search draws 10.3 mW (18%).
* SRAMs. The macros draw 18.8 mW of the partition (33%). They are selected
  only in the read and write slots already; the rest is in their idle
  strobes and in reads of entries that can only be replaced by zero.
* Hold repair at the top, 9.6% of its cell area: chains ordered by clock
  gate, no hold repair on global-route estimates, and routed repair that
  pads only end points short of the margin (3,085 cells fell to 222 in a
  trial of the top's stages on release 1.1's placement).

7 Not measured
==============

The typical corner alone was measured, as sign-off's power is. The timing
checks that the two simulations reported (76 and 70) were recorded and not
judged. Hold need was found per end point, with all cells of a chain at no
delay together, so a chain shared by several end points counts with the
worst. The reorder of the scan chains was tried by stitching the existing
placement anew ahead of global route, not through a whole new placement.
