.. ===========================================================================
.. r22_release12_change.rst : the release 1.2 change on the 1.1 layout
.. ===========================================================================

==================================================
R22 The release 1.2 change on the 1.1 layout
==================================================

1 Result
========

Release 1.1 marks the first entries after a lone core reset valid at half
rate before the descrambler has 58 bits of line history, so payload bits 45
to 34 of those entries can be wrong. Run R22 wrote the bench check that
shows it, saw it fail on release 1.1's RTL, made the RTL change as a patch,
had the change reviewed, and built it as an ECO on the routed release 1.1
partition. Both levels of release 1.2 were then signed off whole on that
build, and every own check passed on the changed layout. Run R23 built the
same layout, byte for byte, from a clean checkout of the release commit.

::

    SIGNOFF PASS link_pair_eco1: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS daq_top_eco1: 32 passed; not applicable: faults, record

The frozen figures of the partition, against the release 1.1 database that
the same build made, are given below with their bounds (section 4.3).

====================== ======== =======
Figure                 Measured Bound
====================== ======== =======
cells added            37       38
cells removed          2        2
cells resized          0        0
cells moved            0        0
nets rerouted          118      130
====================== ======== =======

2 The failing test on release 1.1
=================================

The check reads, by L1As on all eight links, the entries around the first
valid one after each of six lone core resets in ``test=reset_core``: the
reset input rising in core phases 1, 0 and 2 at full rate, in phases 0 and
1 at half rate, and one reset that ends while a change back to full rate is
settling. Every entry that reads back valid must carry the model's payload.
At half rate the entry of BX r+1 may be invalid, and must be valid where
the input rises in core phase 0 and the link's lock phase is 1 (the rule of
Charlock-DAQ link receiver: specification, section 3.7).

On release 1.1's RTL with the bench patches (sign-off's bench, Verilator)
the run fails with seven wrong entries, all the half-rate entry of BX r+1,
on links 0, 4 and 6 after the reset in phase 0 and on links 0, 4, 5 and 6
after the reset in phase 1. The eleven other runs pass. The first wrong
entry is printed below. BX 1579 is the bench's own count, and 75 the
entry's address.

::

    ERROR 41624 ns resets: link 0 BX 1579 (75 mod 512), half rate, r+1, reset input rising in
      core phase 0 of BX 1577: payload bits 42,38,36..35 differ, bits 42..35 read 8'h8b
      expected 8'h0, payload read 46'h3c5b1607d378 expected 46'h38031607d378

The differing bits all lie in 45 to 34, as the defect predicts. The same
run in the simulator (``make check-eco1-bench``, seed 1) fails first on
link 2 for the same BX (bits 43 to 41), and over 24 further seeds in the
simulator every release 1.1 run failed, with 145 wrong entries, all the
half-rate entry of BX r+1 and all within bits 45 to 34. The three
full-rate resets and the settling case find no wrong entry on release 1.1.

On release 1.2's RTL all twelve runs pass, in sign-off's bench and in the
simulator (24 seeds of ``test=reset_core``). A copy of the change that
needs two frames at full rate too fails with "full rate, r+2: must be
valid, read invalid", so the check also holds the full-rate rule.

3 The change and its review
===========================

The descrambler keeps a 2-bit history state that the core reset clears and
each frame taken advances, and ``link_rx`` marks a frame valid at the
correct stage only if the state after its arrival says that the 58 line
bits before it were taken since the reset (Charlock-DAQ link receiver:
specification, section 3.4). The entry gate and the latency buffer are
unchanged. ``eco/history_holdoff.patch`` holds the RTL change and
``eco/series`` the order in which make applies it and the bench patches to
a copy of ``rtl/``, ``model/`` and ``tb/``. The reference model needs no
change: it holds the codes, the descrambler and the latency buffer's store,
while the rule for the first valid entry after a reset lies in the bench's
package, which the bench patch changes.

The change was reviewed on the requirements and the changed sections
alone. The four cases named for it were worked through: a rate change
during the hold-off, a break in ``bx_count``, an aligner unlock inside the
hold-off, and a word reset together with a core reset. The break and the
word reset with a core reset showed no fault. The findings are rows E1 to
E5 of Charlock-DAQ link receiver: design review, section 2. E2 (stale
history after a relock, a word reset alone or a rate change) needs no
change, because a relocking aligner passes its four confirm frames through
the correct stage before its first valid frame. A directed check
in ``test=reset_word`` reads, after a word reset in mid-traffic, entries
P-1 to P+2 of every link, where P is the first frame after the four confirm
frames, and checks the payload of each valid one. It passes on release 1.2
and on release 1.1, and fails on every link at its first valid entry with a
copy of the RTL whose descrambler takes only valid frames (link 3 first,
payload bits 98 to 44 differing within the top 58 bits). The bench without
that check also failed on the copy, but only where random L1As happened to
read a first valid entry.

4 The ECO on the routed partition
=================================

4.1 Steps
---------

``make signoff`` builds release 1.1 to GDS, then the change
(``flow/eco1.mk``):

#. synthesis of the patched RTL with release 1.1's script and constraints;
#. ``flow/eco_cones.py`` simulates both netlists on the same random values
   at the matched register outputs and input ports, and finds the register
   inputs whose function differs: the D inputs of ``correct_valid`` in both
   links, and the four new ``history_state`` registers, with 22 gates in
   their cones;
#. ``flow/link_pair/eco1.tcl`` reads the routed release 1.1 database, takes
   the fill out, brings in the cones where register names match (new
   registers as their scan twins), removes the gate that the old cone left
   unloaded in each link, legalizes the new cells with every start cell
   locked, gives the new registers a clock branch and a reset leaf, puts
   them into the scan chains, routes the touched nets again, puts the fill
   back and fills the gaps;
#. release 1.1's final stage, extraction, GDS, views and hand-off views,
   made by release 1.1's rules in a build folder of release 1.2
   (``build/eco1``), around the top's release 1.1 layout.

The top's own layout does not change, so its DEF of release 1.2 is release
1.1's under one first comment line that names it. Sign-off refuses a frozen
start that is byte for byte the final layout ("frozen.start is the final
layout itself"). With the line it reads both and compares them in full, and
finds the netlist, placement, base layers, pins and outline unchanged.

4.2 Size
--------

A metal-only change was not possible, because release 1.1 has no spare
cells. The change therefore touches the base layers. It added 37 cells and
removed 2, listed below, and the fill gave way where the new cells stand
(73 fill cells dropped, 45 new ones in the gaps). No cell of release 1.1
moved or changed size.

========================== ====== =============================================
Cells                      Count  Purpose
========================== ====== =============================================
``sg13g2_sdfrbpq_1``       4      ``history_state[1:0]`` of each link, in scan
gates of the cones         22     11 a link: the state's next value and the
                                  ``correct_valid`` input
``sg13g2_buf_1``           7      taps by the drivers of the start's nets that
                                  the cones read from afar
``sg13g2_buf_4``           4      reset leaves, one for each new register
``sg13g2_a21o_1`` removed  2      the old ``correct_valid`` input of each link
========================== ====== =============================================

The rerouted nets are 116 by a comparison of the two DEF files (37 new, 51
with only their wires changed, the rest with new pins) and 118 by
sign-off's count. Their wires lie on Metal1 to Metal5 with the vias between
them. TopMetal1 and TopMetal2 are untouched, as are the ports, pins, pin
order, outline and the clock tree apart from its four new sinks (sign-off's
frozen check).

The link channels are full. In link a the legalizer found free sites only
at the channel's west end and near ``correct_valid``, so half of the new
cells stand 130 um or more from the mean place of the cells that they
connect to, and up to 433 um (12 of 26 within 20 um). The first build
loaded ``correct_half``, which starts the SRAM write path, with the cones'
long wires and missed setup by 0.646 ns there. Each net of the start that
the cones read from over 50 um away now gets an ``sg13g2_buf_1`` by its
driver, which takes those loads, and the partition's slack came back to
release 1.1's. Every core reset leaf near the new registers already had
its eight loads, so each new register takes a new leaf of the tree's own
kind, fed from the nearest net one level up that had room.

4.3 Bounds
----------

The bounds of ``signoff/link_pair_eco1.toml`` follow from the patch.
Cells added: the 26 cells of the cones and registers, one tap for each of
the 8 nets of the start that the cones read, and one reset leaf for each of
the 4 registers, 38 in all. Cells removed: the 2 gates that the patch
replaces. No cell may move or change size. Nets rerouted: the 65 nets that
the script touches (new nets, nets that gained or lost a pin), and one
neighbour for each that the router may move, 130.

4.4 Scan
--------

The new registers join the chain of the nearest core-tree flop after it, so
no lockup latch is needed: chain 3 (link a) and chain 1 (link b) of the
partition have 384 flops, and the block's chains 1 and 3 have 2,011 (2,003
in release 1.1). The top's chain list is written again from the
partition's (``flow/eco_top_chains.py``, which gives release 1.1's list
back from release 1.1's partition list). The scan shift simulation passes
every chain at both levels.

5 Timing before and after
=========================

Sign-off's setup and hold slack of the partition, release 1.1 (R20) against
the change (R22), are given below in ns. This table and the next are
written by ``checks/slack_table.py`` from the two runs' reports.

===== ====== ========= ========= ======== ========
Mode  Corner Setup R20 Setup R22 Hold R20 Hold R22
===== ====== ========= ========= ======== ========
full  fast   +0.917    +0.917    +0.057   +0.057
full  slow   +0.073    +0.073    +0.343   +0.343
full  typ    +0.645    +0.646    +0.181   +0.181
half  fast   +2.042    +2.042    +0.093   +0.093
half  slow   +1.252    +1.252    +0.343   +0.343
half  typ    +1.762    +1.762    +0.181   +0.181
shift fast   +16.852   +16.852   +0.093   +0.093
shift slow   +13.554   +13.554   +0.343   +0.343
shift typ    +15.682   +15.681   +0.181   +0.181
===== ====== ========= ========= ======== ========

The top's, release 1.1 (R20) against the top around the changed partition
(R22):

===== ====== ========= ========= ======== ========
Mode  Corner Setup R20 Setup R22 Hold R20 Hold R22
===== ====== ========= ========= ======== ========
full  fast   +1.163    +1.163    +0.118   +0.118
full  slow   +0.227    +0.227    +0.304   +0.304
full  typ    +0.807    +0.807    +0.192   +0.192
half  fast   +2.763    +2.763    +0.118   +0.118
half  slow   +2.280    +2.280    +0.304   +0.304
half  typ    +2.675    +2.675    +0.192   +0.192
shift fast   +1.541    +1.541    +0.043   +0.044
shift slow   +1.083    +1.083    +0.257   +0.257
shift typ    +1.384    +1.384    +0.129   +0.129
===== ====== ========= ========= ======== ========

Flat timing across the hierarchy (``check-flat-timing``) is given below in
ns.

================== ========== ==========
Check              R20        R22
================== ========== ==========
setup, full, slow  +0.013     +0.013
hold, full, fast   +0.044     +0.044
hold, half, fast   +0.069     +0.068
hold, shift, fast  +0.015     +0.018
================== ========== ==========

6 Own checks on the changed layout
==================================

Every own check ran on the changed layout and passed: flat timing and
clocks, utilization, reset from X (RTL with the patch and both netlists),
clock gating, the rate-switch netlist simulation at the slow, typical and
fast corners, the delivered clocks, the counters, scan shift at both
levels, and the views. The rate-switch figures equal release 1.1's (word
mux shortest high pulse 3.1091 ns at the slow corner, relock 43.3 BX, 138
events and 2,844 words without error).

7 Mutants
=========

The partition's draw on the patched RTL leaves the same six survivors as
release 1.1's, one of them renumbered (9 is now 10). The top's draw leaves the same four survivors as
release 1.1's (16, 23, 97 and 101), and both levels keep their scores
(partition 27 of 30 and 17 of 20, top 28 of 30 and 18 of 20).

Top survivor 97 inverts the synchronized toggle of the latency load in
``u_pair2``. It was not decided in sign-off's 15 minutes, and the reason
given in R20 was wrong: the mutant adds no load. The toggle and the copy
that it is compared with are both inverted from the first core edge after
a core reset, so every load happens at the same edge with the same data,
and no port shows it. A directed check writes a latency in the first ring
cycle after a ring reset (``test=reset_ring``), as the reset rules call
for. It passes without the mutant and with it, and traces of all twelve
runs with and without the mutant show every top output the same. Only a
start state without a core reset tells them apart. The check stays in the
bench, since no other run writes in that cycle, and 97 stays a survivor
that the prover does not decide.

8 Not checked
=============

* The half-rate entry of BX r+1 is required valid only for the one reset
  and lock phase where the rule makes it so. Elsewhere the bench cannot
  tell which of r+1 and r+2 is first, since that follows the transfer
  toggle's parity.
* A core reset that falls between the readout sink's sample and its next
  edge lets a word of a cut event through to the sink (a fault of the
  bench's sink, not of the design). The new resets fall just after a BX
  boundary to keep clear of it, and the sink is not mended.
* The settling case cannot show a fault of the hold-off, because every
  link relocks after the rate change and its first entries are invalid by
  the rate-change rule.
