.. ===========================================================================
.. r23_release12_signoff.rst : release 1.2 signed off from a clean checkout
.. ===========================================================================

==================================================
R23 Release 1.2 signed off from a clean checkout
==================================================

1 Result
========

Commit ``03e0a05`` was checked out clean, with an empty build folder, and
``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran on it. It built
release 1.1 to GDS, made the release 1.2 change on the routed partition,
built the views, GDS and pictures of release 1.2, signed off both levels of
release 1.2 whole and ran every own check on the changed layout, in
4,404 s (73 minutes), and exited with status 0.

::

    SIGNOFF PASS link_pair_eco1: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS daq_top_eco1: 32 passed; not applicable: faults, record
    make signoff exit 0 in 4404 s

The routed DEF files and the GDS of both releases, the partition's chain
list and the top's were the same, byte for byte, as those of R22. Release
1.1's DEF files are also those of R20, so the start of the frozen checks is
release 1.1's layout as it was signed off.

The new cells of the change are marked in red over the partition's GDS
below. ``flow/eco1_picture.py`` of commit ``3fc0023``, which finds the
groups of cells correctly where that of ``03e0a05`` did not, drew them from
the layout of R22, which is this run's byte for byte. Link a's cells
stand at the west end of its channel and by ``correct_valid`` at the east
end, link b's by its correct stage.

.. image:: r23_eco1_cells.png

Close views of the groups of new cells follow, each with the cells' own
outlines.

.. image:: r23_eco1_cells_0.png

.. image:: r23_eco1_cells_1.png

.. image:: r23_eco1_cells_2.png

2 Sign-off
==========

Both configurations include their level's locked limits unchanged. The
report lines of the checks that the change bears on are given below.

::

    link_pair_eco1
    PASS  frozen       7 of 7 items passed, 208 s
    PASS  goals        6 of 6 items passed, 0 s
            cells_added 37 (at most 38), cells_removed 2 (at most 2), cells_resized 0 (at most 0),
            cells_moved 0 (at most 0), nets_rerouted 118 (at most 130)
    PASS  equiv        6 of 6 items passed, 157 s
    PASS  rtl          7 of 7 items passed, 951 s
            note: not a full proof: 10 of 10626 compare points rest on 20000 random cycles
            (the SRAM data inputs of link b)
    PASS  slack        63 of 63 items passed, 76 s
    PASS  bench        18 of 18 items passed, 202 s
    PASS  gatesim      24 of 24 items passed, 378 s
    PASS  mutants      2 of 2 items passed, 670 s
            all 27 of 30 caught, control 17 of 20 caught
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  drc          3 of 3 items passed, 1214 s
    PASS  lvs          10 of 10 items passed, 607 s

    daq_top_eco1
    PASS  frozen       5 of 5 items passed, 306 s
            netlist, placement, base_layers, pins, outline: 0 changes each
    PASS  goals        7 of 7 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 189 s
    PASS  slack        78 of 78 items passed, 183 s
    PASS  mutants      2 of 2 items passed, 1510 s
            all 28 of 30 caught, control 18 of 20 caught; survivors 16, 23, 97, 101
    PASS  rebuilt      10 of 10 items passed, 31 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1286 s
    PASS  lvs          11 of 11 items passed, 1243 s

3 Own checks on the changed layout
==================================

Every own check passed. Their summary lines are given below.

::

    setup full slow          WNS    0.013 ns  TNS      0.000 ns  (limit 0)          PASS
    hold full fast           WNS    0.044 ns  TNS      0.000 ns  (limit 0)          PASS
    hold half fast           WNS    0.068 ns  TNS      0.000 ns  (limit 0)          PASS
    hold shift fast          WNS    0.018 ns  TNS      0.000 ns  (limit 0)          PASS
    full skew of core tree   0.225 ns, 8972 registers, 3.511 to 3.736 (limit 0.8)  PASS
    full insertion delay     4.116 ns at scan_lockup_2_1/GATE_N (limit 5.1)        PASS
    netlist simulation       exit status 0 (reset from X)                          PASS
    slow u_word_mux pulses   min high 3.1091, low 3.1269 ns, 0 of 17029 under 3.1   PASS
    typ u_word_mux pulses    min high 3.1140, low 3.1220 ns, 0 of 17031 under 3.1   PASS
    fast u_word_mux pulses   min high 3.1174, low 3.1186 ns, 0 of 17031 under 3.1   PASS
    slow relock of link 6    43.3 BX, worst of 4 changes (limit 64)                PASS
    slow readout words       2844 words in 158 events, 0 stream, L1A and rate errors PASS
    hold  half  clk_word  -> clk_core  measured 0.087 ns (u_pair0) allowed 0.088 ns PASS
    counters: 65 passed, 0 failed
    link_pair: 8 of 8 chains pass, simulation 1 s, exit status 0
    daq_top: 8 of 8 chains pass, simulation 13 s, exit status 0
    figures full slow        largest +39.5 ps of 94.3 allowed, late ro_data[52]    PASS
    release 1.1 RTL, test=reset_core   fails, exit status 1                        PASS
    release 1.2 RTL, test=reset_core   passes, exit status 0                       PASS

4 Not run
=========

The bad-input cases of the own checks were not run again on the changed
layout. They last ran on release 1.1's layout (R20), and the checks' code
did not change since, apart from the new ``check-eco1-bench``, whose bad
input is release 1.1's RTL and which fails on it as it should.
