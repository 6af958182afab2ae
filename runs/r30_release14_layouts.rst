.. ===========================================================================
.. r30_release14_layouts.rst : layouts of the repaired RTL
.. ===========================================================================

=================================
R30 Layouts of the repaired RTL
=================================

1 Result
========

Run R30 laid out both levels anew from release 1.4's RTL, which repairs
three faults of release 1.3: a read across a ``LATENCY_x`` load after a
break was judged with the new latency and the address of the old one, the
header search checked a first block holding a word not received since its
restart, and a lone word reset cleared the word-to-core transfer register
asynchronously while the core sampled it at every edge. The third repair
reaches both levels: every register that another domain samples without a
synchronizer now changes only at its own clock's edges, on a clocked output
of its domain's synchronizer (Charlock-DAQ link receiver: specification,
section 8).

The layouts were built on a working build, at 8 threads, from commit
``8e156bd``; later commits up to the release change the own checks, the
views and the documents. Sign-off's slack, clocks and electrical checks
pass at both levels, and every own check passes, the utilization and
reset-crossing checks with their listed misses::

    link_pair  slack       PASS  setup +0.065 ns, hold +0.043 ns
    link_pair  electrical  PASS  28 of 28 items
    daq_top    slack       PASS  63 and 78 items, views as given
    flat       setup +0.021 ns (full, slow), hold +0.019 ns (full, fast),
               +0.001 ns (shift, fast)

.. image:: r30_link_pair_routed.png
   :width: 45%

.. image:: r30_daq_top_routed.png
   :width: 45%

2 What the layouts needed
=========================

The first layouts of the new RTL missed in five places. Each was traced to
its cause and fixed in the flow, and the whole flow ran again after each.

========================================= ======================================= =========================================
Miss                                      Cause                                   Fix
========================================= ======================================= =========================================
partition, global route: recovery         the new word chip synchronizer's        the flow's constraints give that path the
-0.79 ns from ``rst_core_n``              bypass takes the OR of all four reset   shift budget, half a test period, as shift
                                          ports, and the flow timed it to its     does; no functional mode has it
                                          550 loads under the resets' 2.5 ns
partition sign-off: hold -0.007 ns at     the top's new trees deliver other       ``make delivered-clocks RUN="run R30"``;
two word-to-core transfer endpoints       spreads than run R27's                  the partition laid out again is the same
                                                                                  byte for byte
partition sign-off: fan-out 11 of 8 on    all four advanced SRAM clocks joined    an advanced clock passes over a net that
``clkbuf_leaf_2_clk_core``                one tree net that had seven loads       already has the leaf limit of loads
partition sign-off: setup -0.030 ns,      the routed repair pads hold without the a last routed step times the transfers with
``crossing_valid`` of link b              spread, and with the core tree later    the delivered spreads and swaps delay cells
                                          than the word tree it stacked three     for buffers where setup is short and hold
                                          delay cells (1.1 ns at slow)            stays above 0.03 ns
top: delivered setup spread 0.50 ns,      the core pins of u_pair0 and u_pair1    up to six alignment passes; five brought
over the partition's budget               came 0.49 ns early, and three passes    every partition within 0.077 ns
                                          of one stage each left 0.19 ns
========================================= ======================================= =========================================

The partition's trees at the tree step (slow corner, ns) came out with the
core tree later than the word tree, unlike run R27's, which is why its
transfers needed the last step:

========== ========== ======== ======== ========
Tree       registers  min      mean     max
========== ========== ======== ======== ========
word       1,133      1.169    1.207    1.228
core       1,441      0.727    1.486    1.599
transmit   247        1.362    1.367    1.372
========== ========== ======== ======== ========

The core minimum is an SRAM clock, 0.63 to 0.84 ns ahead of the registers.
Three delay cells were swapped on three endpoints; three others, 0.006 to
0.048 ns short of the step's 0.03 ns setup margin, had no delay cell to
swap and pass sign-off. The top delivers the full-rate core-to-word
transfer 0.226 ns of hold spread against the layout's budget of 0.215 ns;
the partition's sign-off, which takes the delivered figure, passes.

3 Word reset during the layout
==============================

The partition's first layouts carried a version of the repair in which the
aligner's frame valid flag also took the clocked reset, two word edges
after ``rst_word_n`` fell. The new word-reset bench (``make
check-word-reset``) showed that a PHY retraining as the reset falls then
had frames never sent written valid (35 of 240 resets), so the flag clears
at once again, and the frame moves on the clock only with data received
before the fall. The layouts of section 2 are of that RTL. The bench on its
synthesis netlist, and on release 1.3's::

    netlist  every new valid frame was sent, none twice   0 wrong    PASS
    2ffd031  reset step 12, link a   valid, never sent, 33 bits off frame 506,
             98 bits zero, fall 5.406 ns after a core edge          FAIL

4 Own checks
============

``make own-checks`` on these layouts (abridged)::

    setup full slow       WNS    0.021 ns                             PASS
    hold full fast        WNS    0.019 ns                             PASS
    hold shift fast       WNS    0.001 ns                             PASS
    full skew in u_pair0  0.426 ns, core tree of 1437 (limit 0.6)     PASS
    full crossing word/core  0.552 ns (limit 0.8)                     PASS
    rtl simulation        exit status 0 (reset from X)                PASS
    netlist simulation    exit status 0                               PASS

The reset-crossing check lists three groups as misses (section 5). The
rate-switch check failed once on its first-stage item, which counted the
tie cells that the layout names after the synchronizers' first stages; it
now counts flops only, and was run again (section 6). The lockstep check
left the list: it compares release 1.2's ports with release 1.4's, which
the repairs change (12 runs, 3,414 mismatching samples in run full).

5 Reset-domain crossings
========================

``make check-reset-crossings`` links both levels' synthesis netlists flat
and lists every register cleared at once by a lone reset whose output a
register of another reset domain samples. Run by hand on release 1.3's
netlists (commit ``2ffd031``), it found 20 groups: the word-to-core
transfer register of both links, ``bx_count_next`` and the transmit
domain's BX and event numbers, the L1A queue's read pointer and aligned
flag, the busy flag, and the three groups below::

    u_fast_command.bx_count_next[*] (tx) -> core    9 registers    FAIL
    u_builder.queue_read_pointer[*] (core) -> chip  191 registers  FAIL
    u_derandomizer.busy (core) -> tx                1 registers    FAIL
    u_pair*.u_link_a.u_aligner.transfer_toggle (word) -> core
                                                    4 registers    FAIL

On release 1.4's three groups remain, listed as misses, because the
interface requires them to clear at once and their samplers run on through
that reset::

    u_fast_command.fc_data_sampled[*] (tx) -> chip    151 registers  MISS
    u_fast_command.fc_strobe_sampled (tx) -> chip     151 registers  MISS
    u_stream.ro_valid (core) -> chip                  3 registers    MISS

6 Not run here
==============

The whole sign-off of either level, the mutant and coverage checks on the
final bench, and the release bars were not run on this working build; run
R31 builds the release commit from a clean checkout and runs them.
