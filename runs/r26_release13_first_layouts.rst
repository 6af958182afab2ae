.. ===========================================================================
.. r26_release13_first_layouts.rst : first layouts of release 1.3's RTL
.. ===========================================================================

==============================================
R26 First layouts of release 1.3, not closed
==============================================

1 Result
========

Run R26 laid out release 1.3's RTL (clock gates, idle header search, SRAM
selects), with spare cells and the top's hold repair fixed at its causes,
seven times on the working build, each time from the stage that a change
touched. The last layout (commit ``8e2b0c1``, with the top's gap groups of
``flow/daq_top/setup.tcl`` as committed after it) was signed off at both
levels. It does not close: the partition misses setup by 0.056 ns and hold
by 0.012 ns at four endpoints each, one SRAM data pin misses its slew limit,
and the top misses hold in mode half at the slow corner (section 5). The
power and area goals are given in section 6.

::

    SIGNOFF FAIL link_pair (not signed off): 26 passed; failed: mutants, slack, electrical, rebuilt, record; not applicable: frozen, levels, faults
    SIGNOFF FAIL daq_top (not signed off): 28 passed; failed: slack, rebuilt, levels, record; not applicable: frozen, faults

2 Clock trees through the gates
===============================

The first layout put each of the partition's 16 gates where global
placement left it, by its enable logic and up to 900 um from its bank. The
tree builder balances every register of a domain against its latest gated
branch, and the branch below a far gate took 1.2 to 1.4 ns, so the core tree
came out at a mean latency of 1.49 to 1.94 ns over the first four layouts,
against 1.23 ns in release 1.2. The word tree stayed at 1.25 to 1.38 ns.
The word-to-core transfer, whose setup window at full rate is 2.08 ns, then
had a later capture than launch. Hold repair on global-route estimates
padded it with two delay cells (1.28 ns at the slow corner), and setup at
full rate failed by 0.41 ns on 225 endpoints.

Three changes followed, each at a cause:

* Each gate is cloned into copies of at most 24 registers within 200 um.
  In the last layout the partition's 16 gates stand as 134 cells and the
  top's 35 as 273.
  Copies of 8 gave the core tree 1.50 ns and 9,000 um2 more cells, copies
  of 24 gave 1.51 ns and 2,400 um2, one gate a bank 1.83 ns (the partition's
  tree step alone, on one placement).
* The copies are locked on free row sites by their registers, clear of
  fence edges. Left to the legalizer in the full channel of the latency
  buffer, a copy moved up to 400 um, and the tree builder then put the
  first buffers of its branch 800 um away. The gates are placed at the start
  of the tree step, on the legal placement, since legalizing that channel
  had moved registers by up to 400 um from where global placement had them.
* The partition repairs hold on extracted wires only, as the top does.

The tree builder's result still moves by 0.3 ns between placements of the
same netlist. In the last layout the tree step gives the core tree a mean
latency of 1.746 ns and the word tree 1.538 ns, with skews of 0.166 and
0.047 ns. Sign-off's mean arrivals at the slow corner, against release
1.2's (run R23), are given below (ns).

========== ============ ============
Clock      Release 1.2  Release 1.3
========== ============ ============
clk_word   1.229        1.430
clk_core   1.135        1.734
clk_tx     1.220        1.287
clk_ring   1.138        1.065
========== ============ ============

The word tree, which holds the PHY-facing registers, stands 0.20 ns later,
and the core tree now follows it by 0.30 ns where it led by 0.09 ns.

One more layout, in a build folder of its own and not kept, bounded the
tree builder's sink clusters to 40 um across. The tree step then gave the
word tree 1.325 ns and the core tree 1.392 ns, near release 1.2's, but the
routed partition missed setup by 0.308 ns (22 end points) and hold by
0.249 ns at the slow corner and 0.133 ns at the fast one, so the flow keeps
the unbounded clusters of the signed-off layout.

3 Reset bypass
==============

With each bank's reset in its gate's enable, synthesis mapped the
partition's core reset bypass as three NAND gates, which the layout's reset
step does not take for the bypass mux. The raw reset crossed the partition
through six buffers, and recovery failed by 0.30 ns at the slow corner. The
bypass is now a kept kit mux in ``reset_sync`` (design review row G12), and
recovery is +1.2 ns. The flow constraints leave out the raw resets' path to
the gates' enables, which no mode has: test_mode shuts the bypass in full
and half, and scan_en holds every gate open in shift.

4 Spare cells and hold repair
=============================

The spare groups stand on a grid over the rows, 140 by 110 um in the
partition and 140 by 125 um at the top, and groups of two or three gates go
where logic lies over 90 um from the grid's groups after legalization, such
as in the top's port buffer strip. In the last layout the partition has 48
groups (432 cells, 4,790 um2, 1.48% of the cell area placed, at most 90 um
from a logic cell) and the top 140 (601 cells, 5,688 um2, 1.43%, at most
91 um).

The top's hold-repair cells fell from 3,085 (46,661 um2, run R25) to 294
(4,433 um2): 232 from the shift pass of the routed changes, 53 from the
flow pass, 7 at global route and 2 at the tree step (``make measure-hold``
on the last layout). That is within the half of release 1.2's count that
the target allows, but the top's hold in mode half at the slow corner is
open (section 5), and its repair will add cells.

5 What is open
==============

Sign-off of the partition fails on these checks:

* slack: setup -0.056 ns in mode full at the slow corner, four end points,
  from the SRAMs' read data to the read register (``read_data``), whose
  branch of the core tree comes 0.05 ns ahead of the SRAMs' clock pins;
  hold -0.012 ns in mode full at the fast corner, four end points of the
  word-to-core transfer (``transfer_frame`` to ``crossing_frame``) in link
  b, which the transfer step's buffers did not reach;
* electrical: one SRAM data pin (``u_link_b.u_buffer.u_sram1``,
  ``A_DIN[44]``) at 0.903 ns of slew against 0.595 ns at the slow corner;
* mutants: 24 of 30 caught (at least 85% asked), 17 of 20 in control logic.
  Of the survivors, 12 and 99 only keep a counters gate open (power alone),
  110 raises an SRAM's read strobe with its write strobe, 18 inverts the
  raw reset at the bypass mux's test input, which the bench never selects,
  and 31 removes the rate-change term from the transfer gate's enable. The
  bench is locked and the prover decided none of these five;
* rebuilt: no views of release 1.3 are committed yet.

Sign-off's ``clock_skew_ns`` of the partition reads 1.122 ns (0.209 in
release 1.2), the spread of all register clock pins of the level with the
gated branches; the own check of the skew within a partition did not run.

The top's sign-off fails on these checks:

* slack: hold -0.289 ns in mode half and -0.312 ns in mode shift at the
  slow corner, on 256 end points each, from ``phy_rx_data`` to the
  partitions' receive pins. The partition's word tree stands 0.20 ns later
  than in release 1.2 (section 2), and the PHY's receive hold budget does
  not cover it; the top, which routes those inputs straight to the pins, has no
  cell to pad them with. The minimum period of ``u_pair0``'s core pin,
  which the partition's view carries from its own setup miss, is 0.108 ns
  short in mode full at the slow corner.
* levels: the partition's own sign-off fails.
* record: the figures recorded for release 1.2 (cell area, power, cell
  count, hold) differ, as release 1.3 means them to.
* rebuilt: no views of release 1.3 are committed yet.

Every other check passes at the top, drc, lvs, equiv, rtl, gatesim, bench,
coverage (99.1% of lines, 97.6% of branches) and mutants (28 of 30, 17 of
20 in control) among them.

6 Power and area
================

Sign-off's figures from the workload run are given below against release
1.2's (run R23). Both goals of power and both of area are met, and the
top's goals check passes.

============================== ============ ============ ==========
Figure                         Release 1.2  Release 1.3  Goal (max)
============================== ============ ============ ==========
link_pair ``power_mw``         53.99        38.39        48.6
daq_top ``power_mw``           251.03       184.52       225.9
link_pair ``cell_area_um2``    380,434      369,782      380,434
daq_top ``cell_area_um2``      484,779      449,325      484,779
============================== ============ ============ ==========

Sign-off's split of the partition's power is given below (mW). The top's
own cells, with its two SRAMs, draw 184.52 less four times 38.39, that is
30.97 mW against 35.08.

=========================== ============ ============
Part                        Release 1.2  Release 1.3
=========================== ============ ============
clock                       9.16         8.50
sequential                  18.91        13.50
combinational               6.04         4.13
SRAM macros                 19.88        12.25
leakage                     0.007        0.007
=========================== ============ ============

The SRAMs' share fell most. Sign-off charges a macro's clock pin by the
state of its strobes, and release 1.2 held ``A_REN`` high in every cycle
without a write, selected or not, while release 1.3 raises it only with a
read that can matter. How much of the fall comes from the skipped reads and
how much from the states of the strobes was not measured. The measurement
by class of section 2 of run R25 was not run on this layout.

7 Own checks
============

Three own checks ran on the last layout. ``make check-clock-gates`` passes
at both levels: the partition's 134 gate cells and the top's 273 have a
timed check at GATE in every mode at every corner, with the worst setup
+1.172 ns and hold +0.282 ns in the partition, and every functional gate's
reset path is timed. ``make check-clocks`` fails on these items:

::

    full latency of phy_rx_data registers        3.852 to 3.969 ns, 256 registers (3.5 +/- 0.4)             FAIL
    full latency of phy_bitslip registers        3.860 to 3.952 ns, 8 registers (3.5 +/- 0.4)               FAIL
    half crossing word/core                      1.141 ns, 1040 launch and 1040 capture registers (limit 0.8) FAIL
    half insertion delay                         5.114 ns at u_pair2/u_link_b.u_aligner.transfer_frame[62]$_DFF_PN0_/CLK, 16269 pins (limit 5.1) FAIL
    half latency of phy_rx_data registers        4.649 to 4.767 ns, 256 registers (3.5 +/- 0.4)             FAIL

Skew within each partition is 0.494 ns (limit 0.6) and across the block at
most 0.646 ns (limit 0.8) in mode full. ``make check-delivered-clocks``
fails: to land the partition's later core tree level with its word tree,
the top delivers the core pins 0.57 ns ahead of the word pins, and the
spreads between the pins that the partition's sign-off constraints allow
(release 1.2's, from run R19) are exceeded, up to 1.593 ns against 0.342 ns
for setup from word to core in mode half. Those constraints were not
regenerated from this top, since the trees that set them are still open.

All of these come back to the latencies of the gated trees in the
partition (section 2).

8 Pictures
==========

The routed levels of the last layout, and their spare groups alone with the
macros, drawn by ``flow/picture.tcl`` and ``flow/spares_picture.tcl``:

.. image:: r26_link_pair_routed.png

.. image:: r26_daq_top_routed.png

.. image:: r26_link_pair_spares.png

.. image:: r26_daq_top_spares.png

9 Not run
=========

The own checks other than those of section 7 and the lockstep and counter
checks did not run on these layouts. The power measurement by class (``make
measure-power``) ran its two simulations on the last layout and then
stopped in the clock-pin step of the partition's half-rate power, on an
object that OpenSTA does not find (``STA-2204``, ``power_classes.tcl``):
a spare flop's output, the first register pin without a net, which the
script took for a net named ``NULL``. The script now passes over such pins,
and that step then ran through on this layout (47,175 instances, 3,106
register clock pins). The whole measurement was not run again, so the table
by class before and after is not given.
The release views were not rebuilt or committed, so sign-off's rebuilt check
fails at both levels. The layouts are the working build's, not a clean
checkout's.
