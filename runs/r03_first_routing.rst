.. ===========================================================================
.. r03_first_routing.rst : first route of both levels and its misses
.. ===========================================================================

==========================
R03 First routing
==========================

1 Result
========

Both levels were taken from synthesis to GDS for the first time: clock
trees to the latency target, eight scan chains per partition with lockup
latches, eight block chains at the top, global and detailed routing,
routed repair, fill and the GDS merge. The partition routed clean and met
every mode and corner. The top routed clean (no overflow, no router or
antenna violation) and failed timing.

The top's worst figures from the flow's own extraction are given below.

============ ======== ========== =========== ================================
Mode, corner Clock    Setup WNS  Hold WNS    Cause
============ ======== ========== =========== ================================
full, slow   clk_80   -18.428    -2.708      scan ports timed on test_clk
full, slow   clk_120  -2.884     +0.325      reset ports and tx-to-core
half, slow   clk_80   -18.428    -2.708      as full
shift, slow  test_clk +7.637     -0.290      PHY outputs at the mean arrival
============ ======== ========== =========== ================================

2 Diagnosis and fixes
=====================

The scan ports were timed against ``test_clk`` in the functional modes,
while every chain starts and ends on a transmit-clock flop. They are now
timed on ``clk_80`` at the locked 50%.

The partition's timing views left ``test_mode`` free, so the views gave the
reset pins the test bypass's setup, and the asynchronous inputs took their
delay from the mean clock arrival, which adds the 3.5 ns tree to a path that
``set_max_delay -ignore_clock_latency`` bounds. The views now hold
``test_mode`` at 0 and the asynchronous inputs take a plain clock delay.

The transmit-to-core crossing from the fast-command queue into the builder
lost 0.3 to 0.45 ns on a tree branch of ``buf_1`` and ``inv_1`` cells,
which sign-off's extraction reads slower than the router's. The trees and
the repair now use ``buf_4`` and larger only. The derandomizer's read
registers had spread next to bank 1, so bank 0's read data ran 900 um. The
read side and the stream are now fenced between the two SRAM banks.

3 After the fixes
=================

The slack figures of sign-off's own timing check (``--only slack``) on the
rebuilt layouts are given below, in ns.

========= ===== ====== ======= ======= ========== ==========
Level     Mode  Corner Setup   Hold    Out setup  Out hold
========= ===== ====== ======= ======= ========== ==========
daq_top   full  slow   +0.144  +0.341  +0.913     +0.409
daq_top   full  fast   +0.986  +0.090  +1.726     +0.118
daq_top   half  slow   +2.507  +0.341  +2.512     +0.409
daq_top   shift fast   +1.527  +0.090  +17.57     +0.137
link_pair full  slow   +0.292  +0.359  +0.534     +0.605
link_pair full  fast   +1.217  +0.104  +1.416     +0.201
link_pair shift fast   +17.07  +0.104  +17.82     +0.226
========= ===== ====== ======= ======= ========== ==========

The top's port buffer check still fails on 586 ports: 529 pass straight
from a top port to a partition pin, with no rows between, and 57 band-edge
ports start on a flop or a hold cell.

4 Source
========

Commits ``c6323b7`` (first route) and ``53d8f4f`` (fixes), ``make
gds-link_pair gds-daq_top``, figures from ``build/<level>/final_timing.rpt``
and from sign-off's ``--only slack,electrical,clocks,sdc,constrained,exceptions``
runs of each level.
