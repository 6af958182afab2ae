.. ===========================================================================
.. runs.rst : table of the implementation runs
.. ===========================================================================

==========
Runs table
==========

Each run that decided something is listed below with the stage it reached
and its figures at the slow corner in mode ``full`` (setup and hold in ns,
area in mm2 of the outline). Overflow is the global router's, and DRC is
the router's own violation count, or the kit deck's where sign-off ran it.
A dash marks a figure that the stage does not give.

====== ========== ========= ============== ======== ====== ======== ======== ===== =======
Run    Commit     Level     Stage          WNS      TNS    Hold     Overflow DRC   Area
====== ========== ========= ============== ======== ====== ======== ======== ===== =======
R01    ede8665    link_pair synthesis      -        -      -        -        -     -
R01    ede8665    daq_top   synthesis      -        -      -        -        -     -
R02    ede8665    link_pair placement      +0.263   0      -        -        -     1.345
R02    ede8665    daq_top   placement      +0.012   0      -        -        -     7.319
R03    c6323b7    link_pair GDS            +0.060   0      +0.305   0        0     1.324
R03    c6323b7    daq_top   GDS            -18.428  -      -2.708   0        0     7.146
R03    53d8f4f    link_pair GDS            +0.292   0      +0.104   0        0     1.324
R03    53d8f4f    daq_top   GDS            +0.144   0      +0.090   0        0     7.146
R05    c4f80be    link_pair sign-off       +0.292   0      +0.104   0        0     1.324
R06    63eae48    daq_top   sign-off       +0.144   0      +0.090   0        -     7.146
R07    574a72b    link_pair sign-off       +0.226   0      +0.088   0        0     1.324
R08    7ea0be2    link_pair sign-off       -0.152   -0.152 +0.100   0        0     1.324
R09    155354f    link_pair sign-off       +0.109   0      +0.100   0        0     1.324
R10    1350f25    daq_top   sign-off       +0.199   0      +0.102   0        0     7.482
R11    a601f72    link_pair sign-off       +0.161   0      +0.098   0        0     1.324
R12    a601f72    daq_top   sign-off       +0.146   0      +0.118   0        0     7.482
R13    138cb1b    daq_top   sign-off       +0.090   0      +0.100   0        0     7.482
R14    caeb9de    link_pair GDS            +0.017   0      +0.262   0        0     1.324
R14    caeb9de    daq_top   GDS            +0.111   0      +0.344   0        0     7.482
R16    bd95d9d    link_pair sign-off       +0.076   0      +0.059   0        0     1.324
R16    bd95d9d    daq_top   sign-off       +0.183   0      +0.100   0        0     7.482
R17    bd95d9d    link_pair release        +0.076   0      +0.059   0        0     1.324
R17    bd95d9d    daq_top   release        +0.183   0      +0.100   0        0     7.482
R18    dcef68e    link_pair GDS            +0.013   0      +0.298   0        0     1.324
R18    dcef68e    daq_top   GDS            +0.339   0      +0.288   0        0     7.482
R19    fd24fc0    link_pair sign-off       +0.073   0      +0.016   0        0     1.324
R19    fd24fc0    daq_top   sign-off       +0.448   0      +0.117   0        0     7.482
R20    18a2db8    link_pair sign-off       +0.073   0      +0.057   0        0     1.324
R20    18a2db8    daq_top   sign-off       +0.227   0      +0.043   0        0     7.482
R21    18a2db8    link_pair release        +0.073   0      +0.057   0        0     1.324
R21    18a2db8    daq_top   release        +0.227   0      +0.043   0        0     7.482
R22    07adff5    link_pair ECO sign-off   +0.073   0      +0.057   0        0     1.324
R22    07adff5    daq_top   ECO sign-off   +0.227   0      +0.044   0        0     7.482
R23    03e0a05    link_pair ECO sign-off   +0.073   0      +0.057   0        0     1.324
R23    03e0a05    daq_top   ECO sign-off   +0.227   0      +0.044   0        0     7.482
R24    03e0a05    link_pair ECO release    +0.073   0      +0.057   0        0     1.324
R24    03e0a05    daq_top   ECO release    +0.227   0      +0.044   0        0     7.482
R26    8e2b0c1    link_pair sign-off       -0.056   -0.126 -0.012   0        0     1.324
R26    8e2b0c1    daq_top   sign-off       +0.232   0      -0.312   0        0     7.482
R27    c1796f0    link_pair sign-off       +0.130   0      +0.084   0        0     1.324
R27    c45adb0    daq_top   slack          +0.367   0      +0.084   0        -     7.482
R28    fdd0a83    link_pair sign-off       +0.130   0      +0.069   0        0     1.324
R28    fdd0a83    daq_top   sign-off       +0.367   0      +0.084   0        0     7.482
R29    fdd0a83    link_pair release        +0.130   0      +0.069   0        0     1.324
R29    fdd0a83    daq_top   release        +0.367   0      +0.084   0        0     7.482
R30    8e156bd    link_pair slack          +0.065   0      +0.043   0        -     1.324
R30    8e156bd    daq_top   slack          +0.326   0      +0.046   0        -     7.482
R31    c25981a    link_pair sign-off       +0.065   0      +0.043   0        0     1.324
R31    c25981a    daq_top   sign-off       +0.326   0      +0.046   0        0     7.482
R32    223e9ac    link_pair slack          +0.058   0      +0.052   0        -     1.324
R32    223e9ac    daq_top   slack          +0.528   0      +0.083   0        -     7.482
R33    0551a5a    link_pair sign-off       +0.058   0      +0.052   0        0     1.324
R33    0551a5a    daq_top   sign-off       +0.528   0      +0.083   0        0     7.482
R34    4974a26    link_pair sign-off       +0.058   0      +0.052   0        0     1.324
R34    4974a26    daq_top   sign-off       +0.528   0      +0.083   0        0     7.482
R35    951cb8e    link_pair sign-off       +0.058   0      +0.052   0        0     1.324
R35    951cb8e    daq_top   sign-off       +0.528   0      +0.083   0        0     7.482
====== ========== ========= ============== ======== ====== ======== ======== ===== =======

The R03 rows after the fixes and R05 to R13, R16, R17 and R19 to R24 give sign-off's
own slack over every mode and corner. R06's DRC had not finished when it was recorded.
From R10 on, the top's DRC runs the kit's main rules, as at a release. The
other timing figures are the flow's. Run R04 changed the RTL only (rate
change) and is recorded with its testbench runs. R10 and R12 of the top
were built from commits ``a924dac`` and ``b5c3462``, R11 from ``b5c3462``,
and R13 from ``138cb1b``, whose partition is the same file as R11's. R14's
figures are the flow's own on extracted wires, after its rebuilds; R15
changed the bench and the own checks and built no layout. R16 built both
levels from a clean checkout and signed them off whole, and R17 ran the
release sign-off on the same build. R18's figures are the flow's own of
its final pass (commit ``dcef68e``; commit ``fd24fc0`` adds only the
views that this layout gives). R19 built ``fd24fc0`` from a clean checkout,
where the top failed sign-off's fanout check, and changed the top. R20 and
R21 did for release 1.1 what R16 and R17 did for release 1.0. R22 made the
release 1.2 change on the routed release 1.1 partition, on the working
builds of commits ``4ed3005`` to ``07adff5``, and signed off
``link_pair_eco1`` and ``daq_top_eco1`` on them. R23 built the release 1.2
commit from a clean checkout and signed both off whole, and R24 ran the
release sign-off on the same build; their rows give release 1.2's
configurations. R25 measured release 1.2's layout and built none. R26 laid
out release 1.3 on the working build and signed off its last layout, which
did not pass; the top's row is that of the top built with commit
``d5a06ca``'s spare setting. R27 closed the trees of both levels on the working
build; the partition's row is its whole sign-off, the top's its slack and
electrical checks alone. R28 built release 1.3's commit from a clean
checkout and signed both levels off whole (SIGNOFF OPEN at both). R29 ran
the release bars on R28's build, which fail at both levels on the
partition's open mutant score. R30 laid out release 1.4's repaired RTL on
the working build, with sign-off's slack, clocks and electrical checks and
the own checks; R31 built release 1.4's commit from a clean checkout and
signed both levels off whole (SIGNOFF OPEN at both), with the same layouts
byte for byte. R32 laid out release 1.5's RTL on the working build, with
sign-off's timing group and the own checks; R33 built release 1.5's commit
from a clean checkout with the same layouts byte for byte and failed
sign-off's crossings at both levels, and R34 signed the same build off
whole again at the commit that makes them pending. R35 rebuilt release 1.5
on a replaced machine from an empty build, with the same layouts byte for
byte, signed both levels off whole without recording, ran every own check
and the CI command, and retried sign-off's crossings.
