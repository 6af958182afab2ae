.. ===========================================================================
.. r04_rate_change.rst : entries and L1As across a rate change
.. ===========================================================================

==============================
R04 Rate change under traffic
==============================

1 Failure
=========

Testbench run ``test=rate_switch`` failed on the first complete RTL, with
the default seed and with 9 of the seeds 1 to 10. Around a change of
``rate_half`` the design handed out entries marked valid that came from the
wrong BX, and it lost L1As that kept the accepted rule.

::

    rate_half rose in BX 579: event 23 (L1A BX 576), link 0 at latency 124
    returned the frame of BX 452 (bx%8 = 3) for BX 453 (bx%8 = 4)
    rate_half fell in BX 1812: event 127 (L1A BX 1813) holds half-rate frames
    of BX n-L-4 on all eight links
    seed 5: L1A of BX 994 has no event, event 54 carries the lost flag

2 Causes
========

The partition's core domain took its rate from its own synchronizer of
``rate_half``, while the core clock switches only after the readout pause.
For up to several BX the read slot was looked for at a phase that the
running clock never had, so the read register held the SRAM's previous
output and the invalidation count went on as if the slots had run.

An L1A stood in a transmit register for one BX and was sampled once per BX
by the core. The core clock stops for 25 to 42 ns during the switch, so an
L1A sampled in that time was never seen and was counted as lost.

3 Fix
=====

The partition now measures its core rate from the spacing of the
``bx_core`` markers and places the read and write slots from the markers
of the running clock. Writes count as settled only after three regular BX
at the requested rate, and every entry written earlier reads as invalid.
L1As wait in a four-entry queue in the transmit domain. An L1A whose read
slot was missed during the switch builds its event with every link
invalid, and is never lost. The stream resumes at BX c+9 after the select
change in BX c.

4 Result
========

The runs of the testbench before and after are given below.

======================================== ============ ==============
Run                                      Before       After
======================================== ============ ==============
test=rate_switch, default seed           fail         pass
test=rate_switch, seeds 1 to 10          1 of 10      10 of 10
test=rate_switch, seeds 1 to 100         not run      100 of 100
all twelve runs                          11 of 12     12 of 12
RTL assertions from random start states  fail (N=1,3) pass (N=1..5)
======================================== ============ ==============

The top grew from 12,081 to 12,751 cells with the queue.

5 Source
========

Commit ``39462a0``, ``signoff run signoff/daq_top.toml --only
lock,design,bench`` and the bench's own command lines with ``+seed=N``.
