.. ===========================================================================
.. design_review.rst : findings against the plan and their checks
.. ===========================================================================

=========================================
Charlock-DAQ link receiver: design review
=========================================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through
it. Findings R1 to R8 and L1 to L5 come from that review, and C1 to C6 are
further cases found in the plan. A finding of high severity corrupts data or
timing without any sign, a medium one misses a target or a check, and a low
one corrects a figure or a rule. Each finding is listed below with its
failing case, its fix in Charlock-DAQ link receiver: specification (or the
reason for none) and the checks that cover it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Periods typed as 6.2375 and 8.3167 ns are not exactly 4:3 (24.9500
       against 24.9501 ns), so the timer finds no common edge and times
       every word-to-core bit at about -1 ns.
     - Every constraint file derives the periods from BX = 1000/40.08 ns,
       and the locked limits hold the exact values (section 12.5).
     - Timing reports of the word-to-core (2.079 ns) and transmit-to-core
       (4.158 ns) setup relations in both rate modes.
   * - R2
     - high
     - The core clock has no edge for 25 to 33 ns while its mux switches,
       so a buffer that counts ``bx_core`` misses one and runs a BX late for
       up to 500 BX. A partition whose core reset is released a cycle late
       does the same.
     - The BX is counted in the transmit domain, ``bx_count`` reaches every
       partition every BX and the buffers take their addresses from it. A
       break invalidates the entries (sections 2.4 and 3.7).
     - test=rate_switch, and test=reset_word, test=reset_core,
       test=reset_tx and test=reset_ring (all eight links of every event
       from one BX).
   * - R3
     - medium
     - On the 3.119 ns half period of clk_160 an AND-OR mux stage loses 20
       to 43 ps and a plain test-clock mux 20 to 31 ps more, which leaves
       pulses of 3.03 to 3.08 ns against the 3.1 ns floor.
     - NAND-NAND output stages with matched loads in both muxes and in the
       test-clock muxes, at most 10 ps per mux at every corner (section
       10.1).
     - Rate-switch netlist simulation with back-annotated delays at the
       slow and typical corners, every pulse at both mux outputs.
   * - R4
     - medium
     - The serializer switches its clock after its own synchronizer delay.
       For a BX or two the two sides run at different rates, and a word is
       taken twice or lost.
     - The stream pauses across a rate change (section 6.5).
     - test=rate_switch (no word repeated or lost, every CRC correct) and
       the rate-switch netlist simulation.
   * - R5
     - medium
     - With the transfer fixed at word phase 3, a last word that just
       misses it waits a BX, and the write comes 8.5 core cycles after the
       launch edge.
     - Each link transfers one word cycle after its last word, descrambling
       and SEC-DED encoding feed the SRAM directly, and the budget counts
       from the PHY's launch edge. The worst case is 7 core cycles (section
       3.6).
     - RTL assertions ``write_in_phase_one`` and ``valid_write_age``, and
       test=full and test=half at every lock phase (the BX of every entry).
   * - R6
     - high
     - With both derandomizer SRAMs at the band centre, 108 um remain above
       them. About 660 nets must cross there against 516 raw tracks, and
       the 2,120 capture flops alone fill 79% of that strip.
     - The capture queue is split into halves west and east of the SRAMs,
       each beside its read buses, so only 64-bit word paths cross the SRAM
       span (section 11.4).
     - Track count at every cut of the band before the first top placement,
       and the global-route overflow of the top.
   * - R7
     - medium
     - An outline of 1,570 by 990 um leaves 954,000 um2 beside the SRAMs
       for about 360,000 um2 of cells, which is 38% utilization instead of
       52%.
     - The height is set by the SRAM column (about 925 um) and the width by
       52% of the first scan-inserted synthesis, about 1,440 um (section
       12.1).
     - Floorplan check script (starting utilization and aspect ratio).
   * - R8
     - medium
     - "Valid 45% after the edge" is the sender's share. Read the same way,
       the outputs' 40% is an output delay of 60%, and the lock had the
       looser 40%.
     - The lock takes the tighter reading for every output whose sense is
       open, 60% for ``phy_bitslip`` and ``phy_tx_data`` and 30 ns for the
       ring outputs.
     - Locked limits, and sign-off's constraint check at the top.
   * - L1
     - low
     - The relock table's confirm row is 8 BX at half rate, and the restart
       row must include the mux switch-over of 3 to 4 BX.
     - The table gives 54 BX at full rate and 52 BX at half rate, within
       64 (section 12.4).
     - test=rate_switch (relock time) and the rate-switch netlist
       simulation.
   * - L2
     - low
     - Above 64 offsets a half-rate window spans two frames, so offsets o
       and o+64 would both lock.
     - At half rate a window holds at most 64 candidates (section 3.5).
     - test=half with the chosen ``HEADER_OFFSETS``.
   * - L3
     - low
     - The mux control registers run on the PLL clocks ahead of the
       test-clock muxes, so they cannot shift on ``test_clk``.
     - They stay out of the chains and are held by ``test_mode``, and the
       PLL clocks exist in every mode's constraints (section 10.1).
     - Scan shift simulation, and sign-off in mode shift.
   * - L4
     - low
     - The partition's lowest SRAM sits on its south edge, so a pin there
       would lie under the Metal1 to Metal4 blockage.
     - No pin lies under the SRAM column (section 11.3).
     - Floorplan check script (pin sides and keep-outs).
   * - L5
     - low
     - The size is set on the first synthesis count, but SRAM tie cells and
       the clock trees add cells later.
     - The placed count is reported beside the synthesized one (section 1).
     - Runs table.
   * - C1
     - high
     - With the write taken at the first free cycle of each link's phase,
       one programmed latency selected a different BX in each rate mode and
       lock phase.
     - Latency counts from the BX of the launch edge. The write slot is
       fixed in core phase 1 and writes BX m-2 at full rate and BX m-3 at
       half rate (section 3.6).
     - test=full, test=half and test=latency, and the RTL assertions of R5.
   * - C2
     - high
     - Mux enables clocked at the end of the 3.5 ns tree change more than a
       clk_160 half period after the mux input edge and can cut a pulse.
       The case analysis on the enables in every mode hides the gating
       check that would show it.
     - The control registers are clocked from the mux input nodes and
       excluded from the balancing, and a gating check runs without case
       analysis at both corners (section 10.1).
     - Clock-gating timing run without case analysis, and the rate-switch
       netlist simulation.
   * - C3
     - high
     - A link that loses lock stops writing, and its buffer keeps entries
       512 BX old with clean SEC-DED, which an L1A reads as good data.
     - Every BX without a good frame writes an invalid entry. Entries read
       as invalid after a core reset, a rate change or a break in
       ``bx_count`` until rewritten, and the valid bits go into the event
       header (section 3.7).
     - test=rs_errors (unlock and relock), test=reset_core, test=reset_tx
       and test=rate_switch.
   * - C4
     - medium
     - A rate change could repeat or lose a readout word, because the
       serializer's mux switches on its own synchronizer.
     - The stream pauses on the old clock, the core mux select and the new
       output ``ro_rate_half`` then change together, and the stream resumes
       at BX c+9, c being the BX of the select change, so the serializer has
       8 BX to follow (section 6.5). L1As sampled while the core clock
       stops wait in a queue and are never lost.
     - test=rate_switch and the rate-switch netlist simulation.
   * - C5
     - none
     - The port budgets seemed to ignore the 3.5 ns clock latency on both
       sides of the PHY interface.
     - No change. Budgets count from the mean clock arrival at the
       registers (sign-off's ``at_mean_arrival``), which stands for the
       PHY's own 3.5 ns tree, and the PHY-facing registers are held to
       3.5 +/- 0.4 ns (section 10.3).
     - Sign-off timing of the port budgets at both levels, and the clock
       latency check of the PHY-facing registers.
   * - C6
     - medium
     - After a reset of one domain alone, the active configuration depended
       on the number of writes made before it.
     - Each destination reloads the whole set after its own reset, and a
       ring reset loads the defaults into every domain (section 7.4).
     - test=reset_word, test=reset_core, test=reset_tx, test=reset_ring
       and test=ring.

2 Release 1.2
=============

The sections of Charlock-DAQ link receiver: specification that release 1.2
changes were reviewed with only the requirements beside them. Four named
cases were worked through them: a rate change during the hold-off, a break
in ``bx_count``, an aligner unlock inside the hold-off, and a word reset
together with a core reset. The break in ``bx_count`` and the word reset
with a core reset showed no fault. The findings are listed below with the
severities of section 1, where r is the BX in which the core domain leaves
reset.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - At half rate a lone core reset clears the descrambler's 58-bit
       history (``descrambler58.previous``), and release 1.1 writes the
       entry of BX r+1 valid after the descrambler has taken only one
       46-bit frame since the reset. E[113] is set, and payload bits 45 to
       34 can be wrong.
     - A 2-bit history state in the descrambler, and a frame written valid
       only once its history is complete (sections 3.4 and 3.7).
     - test=reset_core, every valid entry after lone core resets at three
       full-rate and two half-rate reset phases and one ending while a
       rate change settles, read by L1As on all eight links. It fails on
       release 1.1's RTL (run R22). The first wrong entry is that of link
       0 for BX 1579 of the bench (entry address 75) at half rate, the
       entry of BX r+1 with the reset input rising in core phase 0 of BX
       1577. Payload bits 42, 38 and 36 to 35 differ, 46'h3c5b1607d378
       read against 46'h38031607d378 expected.
   * - E2
     - high (raised)
     - The history state is cleared only by a core reset, so after an
       aligner unlock and relock, a word reset alone or a rate change it
       stays at 3, and the first valid frame could be descrambled from
       stale history.
     - None needed, and no RTL change. A relocking aligner passes its four
       confirm frames (header found, not valid) at the new alignment
       through the correct stage before its first valid frame (section
       3.5), and they refill more than 58 bits. Section 3.4 now says so.
     - test=reset_word reads entries P-1 to P+2 of every link after a word
       reset in mid-traffic, P being the first frame after the four confirm
       frames, and checks the payload of each valid one. It passes on both
       releases and fails on every link with a copy of the RTL whose
       descrambler takes only valid frames (run R22).
   * - E3
     - medium
     - The sentence of section 3.7 on a rate change ("a frame written in
       the first of those writes also needs the descrambler history")
       referred to writes that the same paragraph makes invalid.
     - Reworded. After a rate change every link relocks, so its confirm
       frames give the history (E2).
     - test=rate_switch, and the case of test=reset_core that ends while a
       rate change settles.
   * - E4
     - low
     - "One frame at full rate, two at half rate" depends on the rate of
       the frames taken and not on that of the entry, since a half-rate
       frame after a full-rate one needs one frame. "Taken" must not mean
       "arrives".
     - Reworded in section 3.4.
     - No test.
   * - E5
     - low
     - The errors of an RS-uncorrectable frame carry through the
       self-synchronizing descrambler into the first 58 payload bits of
       the next frame, whose entry is written valid with zero RS counts.
     - No RTL change, since both releases behave so. Section 3.7 now says
       that the readout should treat the entry after one with
       uncorrectable codewords as suspect.
     - No directed run. The model descrambles the same corrected bits, so
       the bench expects the same payload.

Over 24 seeds of test=reset_core the half-rate entry of BX r+1 was valid
in 96 of 96 cases with the input rising in core phase 0 at lock phase 1,
in 51 of 96 at phase 0 and lock phase 0, in 51 of 96 at phase 1 and lock
phase 0, and in 45 of 96 at phase 1 and lock phase 1. No first valid entry
contradicted the rule of section 3.7 at either rate.

3 Release 1.3
=============

The RTL change of release 1.3 (clock gates, idle logic and SRAM selects,
specification sections 3.6 and 10.5) was reviewed before it was built, with
only the requirements and the changed sections beside it. Four named cases
were worked through for every gate: a gate that closes while a bank's load
is pending across a rate change, a gate in the transfer between the word
and core clocks, a gate that is open or closed when reset is released, and
scan shift through every gated bank. The rate change and the transfer showed
no functional fault, and scan shift none beyond G6. The findings are listed
below with the severities of section 1.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - medium
     - The top's gate enables include the bank's reset, a new path from
       each reset synchronizer to the gates. Left untimed, a core reset
       released one edge late at a gate would load ``event_base`` with 18,
       ``build_pointer`` with 1 and ``events`` with 1 in the first cycle
       after release.
     - The term stays (G2), and the path is timed as a clock-gating check
       in every mode at every corner. No exception covers a reset
       synchronizer's output (section 10.5).
     - The own check of the clock gates, which lists every gate's worst
       setup and hold at GATE in every mode and corner with the gates whose
       enable starts at a reset synchronizer, and sign-off's slack.
   * - G2
     - medium
     - The partition's gates and release 1.2's capture gates lack the reset
       term. In a two-state run with a reset low from the start, a gated
       bank takes its reset value only at an edge of its gated clock: the
       header search's ``alive`` stays 0 instead of its reset candidates and
       a link in window 0 locks one window sweep later than in release 1.2.
     - Every gate at both levels is open while its bank's reset is asserted
       (section 10.5, one rule).
     - The bench's twelve runs, and the lockstep run of both releases, which
       compares every port of the top and of each partition.
   * - G3
     - low
     - The changed sections did not parse: a heading inside a table, table
       borders that did not match, a stray title underline.
     - Section 10.5 rebuilt from its two parts, with a common part of rules.
     - The document parses without a warning.
   * - G4
     - low
     - "No port reaches the select" is wrong, since ``bx_core`` reaches the
       SRAM select through the read slot, as in release 1.2. The select now
       also carries the 9-bit compare of the current-entry decision.
     - Reworded in section 10.5.1. The compare is timed with the select.
     - Sign-off's slack, mode full at the slow corner.
   * - G5
     - medium
     - The transfer register's gate lies in the launch clock of the
       tightest crossing, word to core, 2.08 ns at full rate with zero-cycle
       hold at coinciding edges, on 8 x 130 paths. The gate's delay does not
       track buffer delay across corners.
     - No RTL change. The trees are built through the gate, and the
       crossing is timed in every mode at both corners at the partition and
       flat.
     - Sign-off's slack at both levels, the flat timing check, and the
       rate-switch netlist simulation at three corners.
   * - G6
     - low (raised)
     - The partition's ``scan_en`` was unused in release 1.2 and now drives
       the gates' test pins. Left free in a mode, those pins would be
       unconstrained.
     - None needed: every mode's constraints already set ``scan_en`` by case
       analysis (0 in full and half, 1 in shift), and the flow's constraints
       time it as in shift.
     - Sign-off's constrained check, the scan shift check through every
       chain.
   * - G7
     - question
     - Does the busy-level gate's enable come from the ``ring_in_valid``
       port?
     - No: ``reg_write`` and ``reg_address`` are registers of the ring
       clock in ``ring_node``.
     - The own check of the clock gates (enable start points).
   * - G8
     - question
     - Is the enable of the BX count's gate formed from a transmit register?
     - No: ``core_last_next`` is formed from ``toggle_sampled`` and
       ``toggle_previous``, core registers that sample the transmit toggle as
       a timed transfer of related clocks.
     - The own check of the clock gates (enable start points).
   * - G9
     - question
     - ``link_counters`` is clocked whole from the counters' gates. Does it
       hold anything besides its four counters?
     - No: it holds the four ``pair_counter`` instances, and its increments
       are combinational.
     - ``make check-counters`` and the bench's register reads.
   * - G10
     - low
     - Statements of section 10.5 contradicted each other: the reset term
       described at one level only, synchronizer outputs given as a reason
       not to gate at one place and used as enables at another, and a bench
       reason given for an exception to the threshold.
     - One set of rules in section 10.5. The configuration shadows stay
       ungated because the locked unit bench of the counters elaborates
       ``pair_regs`` without the gate cell, which the section now says as
       the reason.
     - No test.
   * - G11
     - medium
     - "No change of function" was not shown: release 1.3 is not
       combinationally equal to release 1.2 (the oldest history word holds
       while an offset is found).
     - A lockstep simulation of both releases in the locked bench.
     - The lockstep check, which runs release 1.2's RTL beside release
       1.3's in the twelve runs of the bench and compares every port of the
       top and of the four partitions.
   * - G12
     - medium (layout)
     - Raised at the first layout of the change, not by the review. With
       the reset term in the gates' enables, synthesis mapped the
       partition's core reset bypass as three NAND gates, which the
       layout's reset step did not recognize as the bypass mux. The raw
       core reset then crossed the partition through six buffers, and its
       recovery missed the port budget by 0.30 ns at the slow corner, with
       the gates' enables 0.41 ns short on the same path.
     - The bypass in ``reset_sync`` is a kit mux (``sg13g2_mux2_1``), kept
       by synthesis as the clock wrappers' cells are, so that it stays one
       cell beside its synchronizer whatever logic reads the reset. Its
       function is unchanged.
     - The lockstep check and the bench, sign-off's recovery and removal
       in every mode, and the reset trees' report, which names the
       synchronizer behind every root.


4 Checks
========

The checks named above, and whether each exists and runs, are listed
below.

======================================================= ============ ==============
Check                                                   Kind         Status
======================================================= ============ ==============
locked limits                                           sign-off     runs in CI
RTL assertions write_in_phase_one, valid_write_age      RTL          runs in CI
testbench runs test=full to test=rate_switch (twelve)   testbench    runs in CI
test=reset_core, payload of valid entries after reset   testbench    runs in CI
test=reset_word (first valid entries after relock)      testbench    runs in CI
test=reset_ring (ring write in the first cycle)         testbench    runs in CI
timing reports of the crossing relations, both modes    timing       runs in CI
sign-off constraint checks (sdc, constrained)           sign-off     runs in CI
band track count before the first top placement         floorplan    runs in the flow
floorplan check script                                  floorplan    runs in CI
global-route overflow of the top                        routing      runs in the flow
sign-off timing of the port budgets, both levels        timing       whole runs
sign-off in mode shift                                  sign-off     whole runs
clock latency check of the PHY-facing registers         layout       exists
scan shift simulation                                   simulation   exists
clock-gating timing run without case analysis           timing       exists
rate-switch netlist simulation                          simulation   exists
runs table                                              record       exists
lockstep of releases 1.2 and 1.3, every port compared   simulation   exists
clock gates, every mode and corner, reset-sourced paths timing       exists
======================================================= ============ ==============
