==========================================================
R35: release 1.5 rebuilt, and sign-off's crossings retried
==========================================================

1 What was run
==============

Commit ``951cb8e`` (release 1.5; it changes documents only after run R34)
on a replaced machine, with an empty build area, ``make THREADS=8`` for
both levels' layouts, GDS, views and bench sources (28 minutes). The routed
layouts are those of run R32: every view file written matches
``views/release15`` byte for byte, and sign-off's rebuilt check passes at
both levels. The pictures of run R32 therefore show this layout.

.. image:: r32_link_pair_routed.png
   :width: 45%

.. image:: r32_daq_top_routed.png
   :width: 45%

On that build:

* ``signoff run --only crossings`` at each level, with the committed
  configuration (own output folders);
* the same at the partition with a trial configuration, not committed,
  that adds a reset entry for the crossing from ``rst_word_n`` into
  ``u_reset_word.sync`` alone, with ``stages = 1``;
* ``signoff run`` whole at both levels, one after the other, without
  ``--record``;
* every own check (``make own-checks``, the scan checks and the view
  check);
* the CI command from a clean clone of ``951cb8e`` with an empty
  environment and home (11 min 20 s, passed).

2 Sign-off's crossings
======================

The committed configuration fails the same item as in run R33 at each
level (abridged)::

    link_pair  OPEN  crossings    10 of 11 items passed
      fail reset/rst_word_n: rst_word_n to u_reset_word.sync: stage 1 of 2
        (u_reset_word.sync) must feed one flip-flop of its own clock and
        nothing else, and feeds u_counters_a.u_header_errors.count[0] ...
        and 635 more
    daq_top    OPEN  crossings    11 of 12 items passed
      fail reset/rst_word_n: rst_core_n to u_reset_core.sync: stage 1 of 2
        (u_reset_core.sync) ... and 3693 more, rst_tx_n to u_reset_tx.sync:
        stage 1 of 2 (u_reset_tx.sync) ...

The trial entry describes the crossing into the last stage as a chain of
that stage alone. Sign-off refuses the configuration before it runs::

    ERROR crossings    0 of 1 items passed
      error run: [[crossing]] reset/rst_word_n: stages is 2 or more, and
      the modes are full, half, shift

So no setting describes a last stage that the raw reset clears and that
holds its own value, and the crossings stay pending at both levels with
the reason 'tool:'. The own check ``make check-reset-crossings`` stands in
(section 4). The last stage's own value in its hold term is kept: a hold
taken from the clocked output's two stages alone would let a runt pulse
that clears the last stage and not the first one release the domain again
at the next edge, before the clocked clears have fallen.

3 Sign-off
==========

Both levels whole (abridged)::

    SIGNOFF OPEN link_pair (not signed off): 29 passed; open: mutants, crossings; not applicable: frozen, levels, faults
    SIGNOFF OPEN daq_top (not signed off): 30 passed; open: crossings, levels; not applicable: frozen, faults

    link_pair  OPEN mutants all 83.333 % (at least 85), 25 of 30; control 65 %, 13 of 20
               PASS slack setup +0.058 ns, hold +0.052 ns; power 37.11 mW;
               cell area 369,285 um2; record 16 of 16
    daq_top    PASS mutants; PASS slack setup +0.528 ns, hold +0.083 ns;
               power 179.59 mW; cell area 456,140 um2; record 16 of 16

Every figure equals run R34's, and the record check passes against
``runs/signoff.csv``.

4 Own checks
============

Every own check passed, with the figures of run R33 (abridged)::

    setup full slow              WNS    0.020 ns                             PASS
    hold full fast               WNS    0.018 ns                             PASS
    reset crossing: 7 passed, 0 failed
    reset decisions, all spreads                                             PASS
    counters: 65 passed, 0 failed
    scan chains of both levels, and the views' arcs and figures at every
    mode and corner                                                          PASS

5 Not run
=========

``--release`` and ``--record`` were not run, and no layout stage was
changed.
