.. ===========================================================================
.. r06_signoff_daq_top.rst : first whole sign-off of daq_top
.. ===========================================================================

===================================
R06 First whole sign-off of daq_top
===================================

1 Verdict
=========

The top was signed off whole, in modes ``full``, ``half`` and ``shift``,
on its routed layout with the partition's views and the merged GDS, at
commit ``63eae48`` (before the last testbench and register-file changes).
Timing, clocks, constraints, crossings, power, IR drop, routing, gate-level
simulation and coverage pass. The lines of the failing checks are given
below.

::

    PASS  slack        78 of 78 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    FAIL  electrical   27 of 28 items passed
      fail port_buffers: 571 ports meet logic with no buffer or pad between:
      phy_bitslip[0], phy_bitslip[1], ... and 566 more
    FAIL  equiv        5 of 6 items passed
      fail macros: 32 of 1048 macro inputs differ from the synthesised
      netlist: u_pair3/scan_in[0], ...
    FAIL  rtl          4 of 6 items passed
      fail macros: 32 of 1048 macro inputs differ from the RTL: u_pair3/scan_in[0], ...
    ERROR lvs          11 of 12 items passed
      error inside/link_pair: nothing shows that this macro is clean
    FAIL  mutants      1 of 2 items passed
      fail all: 76.667 % (at least 85), 23 of 30 caught

The DRC with the kit's extra rules on the 7.1 mm2 die had not finished
after about 70 minutes and the run was stopped, so it gave no verdict line,
and DRC, levels, goals and record were not judged. The next run should
take the extra rules out as at a release (``[decks] extra_rules``) or raise
the run's patience.

2 Diagnosis and what followed
=============================

The partitions' scan inputs are rewired by the stitching, which the RTL
ties low. The sign-off configuration now holds them at 0 for the
comparison with the scan enable, and equivalence then passes (``--only
equiv``, 6 of 6, at commit ``574a72b``).

The LVS of the top needs a passing whole run of the partition on the same
GDS, and the levels check needs the partition's PASS. The partition's
second run (R07) passes DRC and LVS but not the whole verdict.

The mutant bars were missed with the earlier testbench. The strengthened
testbench of commit ``fff20b6`` catches both bars at the top's draw in CI.

The port buffer check fails on the 529 PHY and ring ports that run from a
top pin straight to a partition pin, with no rows between to hold a buffer,
and on 57 band-edge ports whose first cell is a flop or a hold cell.
Buffers in the band or in rows north of the partitions broke routing (853
and 1,262 router violations).

3 Source
========

``signoff run signoff/daq_top.toml`` at commit ``63eae48``. Layout picture:

.. image:: r06_daq_top_routed.png
