.. ===========================================================================
.. r32_release15_layouts.rst : layouts of the second reset repairs
.. ===========================================================================

========================================
R32 Layouts of the second reset repairs
========================================

1 Result
========

Run R32 laid out both levels anew from release 1.5's RTL on a working
build, at 8 threads. The RTL mends four faults of release 1.4: a reset
pulse with no clock edge inside it left the clocked clears one edge after
the domain's exit, the fast-command word and ``ro_valid`` were each sampled
by several registers of a domain that runs on through the reset, and word
0 bit 11 took the BX markers' measured rate, which a transmit reset upsets.
The layouts come from commit ``fab2b59`` with the delivered clocks of
commit ``223e9ac``; the views of commit ``0551a5a`` are these layouts'.
Sign-off's timing group passes at both levels, and every own check passes,
the utilization check with its listed miss::

    link_pair  slack  PASS  setup +0.058 ns, hold +0.052 ns (63 items)
    daq_top    slack  PASS  setup +0.528 ns, hold +0.083 ns (78 items, views as given)
    flat       setup +0.020 ns (full, slow), hold +0.018 ns (full, fast),
               +0.051 ns (half, fast), +0.036 ns (shift, fast)

.. image:: r32_link_pair_routed.png
   :width: 45%

.. image:: r32_daq_top_routed.png
   :width: 45%

2 What the layouts needed
=========================

The first layouts of the new RTL missed in three places. Each was traced
to its cause and fixed in the flow.

============================================ ========================================== ==========================================
Miss                                         Cause                                      Fix
============================================ ========================================== ==========================================
partition, routed transfer step stopped      the trim of delay cells walked into a      scan lockup delays are skipped
(ODB-0368)                                   scan lockup delay, which is dont_touch
flat setup -0.048 ns, ``transfer_frame[96]`` the new top tree left the partitions'      a trim after the alignment resizes each
to ``crossing_frame[96]`` of ``u_pair0``;    clock pins up to 0.10 ns apart at the      pin's own driver or adds one buffer,
top delivers 0.183 ns of word-to-core hold   slow corner and 0.08 ns at the fast one;   whichever leaves the pins closest at both
spread against 0.144 ns allowed              the alignment adds whole 0.15 ns stages    corners
partition sign-off with the new spreads:     a 0.66 ns delay cell with 0.15 ns of hold  the trim swaps to the next smaller delay
setup -0.012 ns on the same transfer         to spare could only go to a plain buffer   cell that keeps hold
============================================ ========================================== ==========================================

The delivered clocks had a second effect. Each new spread file restamped
every partition stage, whose transfer trim read it, and the views then
differed in the fifth decimal, so the top was laid out again and delivered
other spreads. Two rounds of this moved the worst pin spread from 0.08 to
0.10 ns and back. The trim now reads ``transfer_spreads.tcl`` (``make
transfer-spreads``, from the top of the round before), no layout stage and
no view reads ``delivered_clocks.tcl``, and the views leave the spreads
out, since the top times its own trees. ``delivered_clocks.tcl`` was then
written from the final top, and the partition's sign-off uses it.

Spread of the clock pins after the trim (ns, from the flow's final
reports):

========== ====== ===== ===== =====
Corner     Pair 0 1     2     3
========== ====== ===== ===== =====
full slow  0.025  0.059 0.029 0.019
full fast  0.029  0.051 0.050 0.048
========== ====== ===== ===== =====

Delivered spreads against those of release 1.4's top (hold at the fast
corner, setup at the slow one, ns):

========================= ============ ============
Transfer, mode full       R30 (1.4)    R32
========================= ============ ============
word to core              0.144  0.302 0.162  0.322
core to word              0.167  0.344 0.172  0.357
transmit to word          0.163  0.324 0.186  0.377
transmit to core          0.137  0.305 0.185  0.335
========================= ============ ============

3 Own checks
============

Every own check passed on this build (abridged)::

    setup full slow                          WNS    0.020 ns            PASS
    hold full fast                           WNS    0.018 ns            PASS
    u_fast_command (tx) -> chip  fc_strobe_sampled to 1 samplers an instance: u_fast_command.word_taken  PASS
    u_stream (core) -> chip      ro_valid to 1 samplers an instance: u_rate_control.drained              PASS
    reset decisions, all spreads             46 s on 4 jobs          PASS
    reset crossing: 7 passed, 0 failed
    counters: 65 passed, 0 failed

4 Not run here
==============

Sign-off's other groups, the bench and mutants ran on the clean checkout
of run R33. The flow's alignment and trim judge the clock pins by their
arrivals with both corners loaded; the final figures above come from one
corner a session.
