.. ===========================================================================
.. r02_first_placement.rst : first placement of both levels
.. ===========================================================================

==========================
R02 First placement
==========================

1 Result
========

Both levels were floorplanned, scan-swapped and placed at full size with
``HEADER_OFFSETS`` at 128. Timing is at the slow corner in mode ``full``,
with ideal clocks, scan flops and clock gates in the netlist, 5% derates
and the 3% setup uncertainty. Every clock has positive slack at both
levels, so the placed target of about 5% of each period (-0.31 ns on the
word clock, -0.42 ns on the core clock) is met.

The slack of each clock at each level is given below.

========= ========= ========== ========== ==========
Level     Clock     Period ns  WNS ns     TNS ns
========= ========= ========== ========== ==========
link_pair clk_word  6.238      +0.813     0
link_pair clk_core  8.317      +0.263     0
link_pair clk_tx    12.475     +2.932     0
link_pair clk_ring  50.000     +4.702     0
daq_top   clk_160   6.238      +0.012     0
daq_top   clk_120   8.317      +0.187     0
daq_top   clk_80    12.475     +1.732     0
daq_top   ring_clk  50.000     +2.213     0
========= ========= ========== ========== ==========

The cell counts after placement include the repair buffers and the tie
cells of the scan flops.

========= ========== ========= ======= ======= ===== ========== ============
Level     Stage      registers gates   buffers ties  std cells  area um2
========= ========== ========= ======= ======= ===== ========== ============
link_pair synthesis  3,045     12,504  996     6     16,551     277,505
link_pair placed     3,045     12,938  2,105   1,269 19,357     341,877
daq_top   synthesis  3,666     7,526   880     3     12,075     266,169
daq_top   placed     3,666     7,678   5,185   964   17,493     370,274
========= ========== ========= ======= ======= ===== ========== ============

The partition is 1428.96 x 941.22 um and the block 5867.04 x 1247.40 um,
with 30.24 um channels and a 302.40 um south band.

2 What decided the floorplan
============================

The first partition placement left the core clock at -0.745 ns. The SRAM's
clock-to-output at the slow corner is 6.75 ns, which leaves under a
nanosecond for the read registers, and the placer had spread each latency
buffer's registers into both logic columns. Each latency buffer is now
fenced into its link's channel between its two SRAMs, with the repair
buffers added to the fence before legalization. The core clock then came
to +0.26 ns. Fencing each link's whole logic into its own column was also
tried and rejected (-0.149 ns, one cell moved 876 um), so about a tenth of
link a's cells sit in the east column.

At the top, fencing the derandomizer alone over its SRAMs put the builder's
decoder and CRC 2.2 mm apart (-0.944 ns on clk_120). The builder core and
the derandomizer are now fenced together over the SRAMs, which met timing.

The track count at every cut of the south band, taken before the first top
placement, peaks at 22% of the tracks under the middle of u_pair1 and
u_pair2, where the derandomizer SRAMs block Metal1 to Metal4.

3 Pictures
==========

.. image:: r02_link_pair_placed.png

.. image:: r02_daq_top_placed.png

4 Not checked here
==================

Clock trees, hold, routing and the fast corner were not run at this stage.
The starting utilization of the partition rows is 0.49 in this run, below
the 0.52 target, because the width was rounded up to the top's 76.8 um
strap pitch.

5 Source
========

Commit ``ede8665``, ``make place-link_pair place-daq_top`` from a clean
build folder, figures from ``build/<level>/timing.rpt``,
``placed_count.rpt``, ``floorplan.rpt`` and ``band_tracks.rpt``.
