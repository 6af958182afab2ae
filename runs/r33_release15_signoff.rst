.. ===========================================================================
.. r33_release15_signoff.rst : release 1.5 from a clean checkout
.. ===========================================================================

=============================================
R33 and R34 Release 1.5 from a clean checkout
=============================================

1 Result
========

Run R33 cloned commit ``0551a5a`` into a new folder, linked ``build/`` to
an empty folder and ran ``make signoff SIGNOFF_FLAGS=--record`` at 8
threads (40 minutes). It built both levels to GDS and their views, signed
each off whole and ran every own check. The routed DEF of each level is
byte for byte that of run R32, and every own check passed. Sign-off failed
at both levels on its crossings check alone (section 2)::

    SIGNOFF FAIL link_pair (not signed off): 28 passed; failed: crossings; open: mutants
    SIGNOFF FAIL daq_top (not signed off): 29 passed; failed: crossings, levels

Run R34 took the same checkout to commit ``4974a26``, which lists the
synchronizers' hold logic under ``gated_by``, makes the crossings of both
levels pending with a reason starting 'tool:' and adds the synchronizers'
structure to ``make check-reset-crossings``. ``make`` rebuilt none of the
layout stages, and ``signoff run --record`` signed both levels off whole
again, followed by ``make check-reset-crossings check-reset-crossings-bad``::

    SIGNOFF OPEN link_pair (not signed off): 28 passed; open: mutants, crossings
    SIGNOFF OPEN daq_top (not signed off): 29 passed; open: crossings, levels

The reset-crossing check and its two bad inputs passed as expected (R34,
29 minutes in all).

.. image:: r32_link_pair_routed.png
   :width: 45%

.. image:: r32_daq_top_routed.png
   :width: 45%

2 Sign-off's crossings
======================

The mended synchronizer releases its domain only at an edge at which its
clocked output is low, so its last stage takes the first stage, its own
value and the clocked output's two stages. Run R33's report::

    fail reset/rst_word_n: rst_word_n to u_reset_word.meta: logic between stage 1
      (u_reset_word.meta) and u_reset_word.sync takes u_reset_word.sync,
      u_reset_word.sync_held, u_reset_word.sync_meta (a clear or an enable goes
      under gated_by), rst_word_n to u_reset_word.sync: stage 1 of 2
      (u_reset_word.sync) must feed one flip-flop of its own clock and nothing
      else, and feeds u_counters_a.u_header_errors.count[0] ... and 635 more

With the hold logic under ``gated_by`` the first part passes. The second
part remains: the scheme takes a last stage that feeds back to itself for
the first stage of a second chain, and no setting describes it. Two other
structures were tried on paper and not built. A hold from a copy of the
last stage on the chip reset releases the domain early, and never clears
the clocked registers, when that copy misses the fall at its first edge;
a third plain stage moves every exit one edge later. The design is kept,
and the crossings stand in ``signoff/pending``. The own reset-crossing
check now reads each synchronizer with a clocked output: the first stage
on a constant, the last on its own stages alone, and raw reset ports at
no other register. A copy whose word synchronizer takes the raw port as
its last stage's data fails it.

3 Sign-off
==========

Excerpts of run R33's reports (R34's are the same but for the crossings)::

    link_pair
    OPEN  mutants      all: 83.3 % (at least 85), 25 of 30 caught; control: 65 %, 13 of 20
    PASS  slack        setup +0.058 ns, hold +0.052 ns, recovery +0.894 ns
    PASS  power        37.11 mW; goals: cell_area_um2 369,285 (at most 380,434)
    PASS  coverage     lines 99.40 %, branches 97.62 %
    PASS  bench 18 items, gatesim 24 items, drc, lvs, equiv, rtl, ir (0.137 %), rebuilt

    daq_top
    PASS  mutants      all: 90 % (at least 85), 27 of 30; control: 80 %, 16 of 20
    PASS  slack        setup +0.528 ns, hold +0.083 ns, recovery +2.206 ns
    PASS  goals        bench_event_cycles 18, power_mw 179.59, cell_area_um2 456,140
    PASS  coverage     lines 99.16 %, branches 97.80 %
    PASS  bench 19 items, gatesim 24 items, drc, lvs, equiv, rtl, ir (0.193 %), rebuilt

The partition's survivors are those of run R31 (run R31, section 4). The
top's three survivors include 31, the entry gates' ``l1a_taken`` term
inverted, which writes an entry one transmit edge early from the same
copies and differs only for a word with an L1A and an EC0 or BC0 together.

4 Own checks
============

Every own check passed in run R33 (abridged)::

    setup full slow              WNS    0.020 ns                             PASS
    hold full fast               WNS    0.018 ns                             PASS
    hold  full  clk_tx -> clk_word  measured 0.185 ns (u_pair2) allowed 0.186 ns  PASS
    u_fast_command (tx) -> chip  fc_strobe_sampled to 1 samplers an instance      PASS
    u_stream (core) -> chip      ro_valid to 1 samplers an instance               PASS
    slow relock of link 1        45.5 BX, worst of 4 changes (limit 64)           PASS
    slow readout words           2898 words in 161 events, 0 stream, L1A and rate errors  PASS
    reset crossing: 7 passed, 0 failed
    reset decisions, all spreads PASS
    counters: 65 passed, 0 failed

5 Not run
=========

``signoff run --release`` was not run: it would fail on the open items.

6 Documents corrected after the run
===================================

Two statements of the documents were corrected after runs R33 and R34,
with no change to the design, the views or the figures above.

* Word 0 bit 11. Specification section 6.1 said that the bit tells
  whether the core ran at half rate at the capture, while section 6.5
  makes it the core mux select, which changes about 2 BX before the core
  clock. The builder takes ``ro_rate_half`` (the select), so section 6.1
  now names the select. An event captured between the two changes
  carries no valid link, since the read buses are not trusted then.
* Reset exit. Interface section 8, specification section 8 and
  integration notes section 6.1 gave the exit at the third edge after the
  fall to the word, core and transmit domains of both levels. Only the
  synchronizers with a clocked output release so, and the RTL has three:
  the partition's word synchronizer and the top's core and transmit
  synchronizers. The partition's core and transmit synchronizers release
  their domains at the second edge after the rise, as before. The
  sentences now name those three domains, and the core row of
  specification section 8 gives the first valid entry from the BX in
  which ``rst_core_n`` rises, as interface section 8 and specification
  section 3.7 do, since the latency buffers are written in the
  partition's core domain. Integration notes section 14 and the README
  name the same three domains.
