.. ===========================================================================
.. r29_release13_release_bars.rst : release bars on release 1.3's build
.. ===========================================================================

=======================================
R29 Release bars on release 1.3's build
=======================================

Run R29 ran ``signoff run --release`` on both levels of run R28's build
(commit ``fdd0a83``, the same checkout and build folder), the partition
first, each in an output folder of its own. The release bars fail on any
open item, and both levels fail on the one item that run R28 left open.

::

    SIGNOFF FAIL link_pair (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults
    FAIL  mutants      1 of 2 items passed, 830 s
            fail all: 80 % (at least 85), 24 of 30 caught (6 others proved equivalent)
    PASS  record       16 of 16 items passed, 0 s

    SIGNOFF FAIL daq_top (not signed off): 31 passed; failed: levels; not applicable: frozen, faults
    FAIL  levels       0 of 1 items passed, 0 s
            fail link_pair: build/signoff/link_pair/report.json says OPEN [open: listed at the block's level]
    PASS  mutants      2 of 2 items passed, 1384 s
    PASS  record       16 of 16 items passed, 0 s

Every other check passes at both levels, and each level's figures match
those that run R28 recorded. The layout is that of run R28 (pictures
there).
