.. ===========================================================================
.. specification.rst : Charlock-DAQ link receiver specification
.. ===========================================================================

=========================================
Charlock-DAQ link receiver: specification
=========================================

1 Design
========

Charlock-DAQ receives eight front-end links from the PHY row, aligns and
decodes one uplink frame per link per bunch crossing (BX, 25 ns), holds every
frame for a programmed trigger latency, builds an event from the eight
expiring frames on each level-1 accept (L1A) and streams it to the readout
serializer. Each link also sends one downlink frame of fast commands per BX.
The kit is IHP SG13G2 with its standard cells and the single-port SRAM
``RM_IHPSG13_1P_512x64_c2_bm_bist``.

The block has two hardened levels. The top ``daq_top`` holds the clock
muxes, the fast-command input, the event builder, the derandomizer and the
readout, around four instances ``u_pair0`` to ``u_pair3`` (west to east) of
the partition ``link_pair``. Partition ``u_pairK`` serves link 2K (link a,
west half) and link 2K+1 (link b, east half). The ports and registers are
specified in Charlock-DAQ link receiver: interface.

This specification describes release 1.3, whose function at every port is
release 1.2's. Release 1.3 recovers power and area: it gates the register
banks' clocks, stops logic that has no work, selects the SRAMs only when
they are accessed (section 10.5) and adds spare cells (section 11.7). Where
release 1.2 or 1.1 behaves differently, its behaviour is given beside.

The sizing parameter ``HEADER_OFFSETS`` (header-search offsets checked per
frame) lives in the package ``daq_pkg``. Its accepted range is 32 to 128.
It is chosen once, after the first synthesis, as the value that brings the
block nearest 79,000 cells (logic cells, without buffers and ties), and it
never goes below 32 (section 12.4). The placed count, which adds the clock
trees and the SRAM tie cells, is reported beside the synthesized one. The first synthesis put every
setting from 32 to 128 below 79,000, so the value is 128. The counts of
that synthesis are given below (run R01 of the run records).

================== ================= =========== ============
Item               Estimate          Synthesized Ceiling
================== ================= =========== ============
HEADER_OFFSETS     32 to 128         128
daq_top own cells  11,000            12,075      22,000
link_pair cells    17,000            16,551      34,000
Block cells        79,000            78,279
SRAM macros        18                18
================== ================= =========== ============

The synthesized counts include buffers and ties. Without them the block
has 73,388 cells.

In release 1.3 the hold multiplexers of the gated banks give way to clock
gates (section 10.5), so the count falls. The synthesis of release 1.3
gives 13,696 cells for ``link_pair`` and 11,884 for the top's own, 66,668
in all, against release 1.2's 78,981 (16,559 and 12,745; runs R23 and
R26). ``HEADER_OFFSETS`` is at the top of its range already, and the block
is not padded to hold the old count, so the planned size of release 1.3 is
67,000 cells.

2 Clocks, BX and modes
======================

2.1 Clocks
----------

All periods derive from one BX constant, BX = 1000/40.08 ns = 24.950100 ns.
The clock ports are listed below.

=========== ============ =========== ========================================
Port        Frequency    Period (ns) Role
=========== ============ =========== ========================================
clk_160     160.32 MHz   BX/4        word clock at full rate
clk_120     120.24 MHz   BX/3        core clock at full rate
clk_80      80.16 MHz    BX/2        transmit clock, and word and core clock
                                     at half rate
ring_clk    20 MHz       50          register ring, asynchronous
test_clk    25 MHz       40          scan shift only
=========== ============ =========== ========================================

A BX boundary is an instant at which clk_160, clk_120 and clk_80 all rise.
Within a BX the rising edges of a clock are numbered from 0, and edge 0 is
at the boundary. The cycle that starts at edge k is phase k. At full rate
the word clock has phases 0 to 3 and the core clock 0 to 2. At half rate
both have phases 0 and 1. The transmit clock always has phases 0 and 1.

2.2 Modes
---------

The clock that reaches each domain in each of the three modes is given
below.

=========== =========== =========== ===========
Domain      full        half        shift
=========== =========== =========== ===========
word        clk_160     clk_80      test_clk
core        clk_120     clk_80      test_clk
transmit    clk_80      clk_80      test_clk
ring        ring_clk    ring_clk    test_clk
=========== =========== =========== ===========

The rate is selected by the asynchronous input ``rate_half`` (1 = half rate).
The word and core clocks pass through glitch-free muxes at the top, and
every root has a test-clock mux (section 10).

2.3 BX numbering
----------------

The trigger source launches the first half of fast-command word n, with
``fc_strobe`` high, at the boundary that starts BX n. The block samples it at
the clk_80 edge 1 of BX n and samples the second half at the boundary that
starts BX n+1. The transmit domain counts BX from ``fc_strobe``.

* ``bx_count`` is a free-running 9-bit BX count (mod 512) kept in the
  transmit domain. It is never cleared by BC0 and serves the latency buffers
  only. A transmit reset restarts it at 0.
* The BX number is a 12-bit count, cleared to 0 in the BX that carries BC0
  and incremented every BX after. It is written into events.
* The event number is a 24-bit count of L1As, cleared by EC0 (the L1A in the
  same BX as an EC0 gets number 0) and by a transmit reset.

2.4 BX count and markers
------------------------

The BX is counted in the transmit domain because the transmit clock never
switches. The top derives the markers ``bx_word`` and ``bx_core`` and the
core-domain copy of ``bx_count`` from that count and drives every partition
from the same registers, so every partition sees them in the same cycle
(section 9).

The latency buffers load their addresses from ``bx_count`` every BX and
never count markers themselves. The core clock stops for more than a BX
while the core mux switches (section 6.5), and a core reset, synchronized
separately in each partition, can release one partition a cycle later than
another. In either case a buffer that counted markers would run one BX late
without any sign. A ``bx_count`` that is not the previous value plus one is a break, and
the buffers treat it as in section 3.7.

3 Uplink
========

3.1 Bit order
-------------

The serial line carries bit 31 of a PHY word first. A frame is written
F[N-1:0] with F[N-1] the first bit on the line, so an aligned full-rate frame
is {w0, w1, w2, w3} with w0 the first word received.

3.2 Frame formats
-----------------

The payload P is scrambled to Q (section 3.4) and protected by
interleaved, shortened Reed-Solomon codewords (section 3.3). The header is
neither scrambled nor coded. The fields of the two frame formats are given
below.

======== ===================== ===================
Field    Full rate (128 bits)  Half rate (64 bits)
======== ===================== ===================
header   F[127:126] = 2'b10    F[63:62] = 2'b10
Q        F[125:24], 102 bits   F[61:16], 46 bits
parity   F[23:0], 3 x 8 bits   F[15:0], 2 x 8 bits
======== ===================== ===================

The payload holds the slow-control bits first, P = {IC[1:0], EC[1:0],
user}, with 98 user bits at full rate and 42 at half rate. The formats
follow the lpGBT-FPGA documentation, section "Uplink frame".

3.3 RS(15,13) over GF(16)
-------------------------

The field polynomial is x^4 + x + 1 and alpha = 4'b0010. The generator is
g(x) = (x + alpha)(x + alpha^2) = x^2 + alpha^5 x + alpha^3. A codeword is
c(x) = sum m_j x^(j+2) + p1 x + p0, systematic, with p1 x + p0 =
(m(x) x^2) mod g(x). Symbol bit 3 is the coefficient of x^3.

Interleaving. The data region is D = {2'b00, Q} (104 bits at full rate, 48
at half). Slot i is D[4i+3:4i]. With K codewords (3 at full rate, 2 at half)
slot i is data symbol m_j, j = i div K, of codeword k = i mod K. The parity
region R (F[23:0] or F[15:0]) has slots R[4i+3:4i], and slot i is parity
symbol p_(i div K) of codeword i mod K. The top two bits of the last data
slot are the shortening zeros and are not transmitted. The data symbols of
each codeword are counted below.

========= ================================== ===========================
Codeword  Full rate data symbols (length n)  Half rate data symbols (n)
========= ================================== ===========================
0         9 (11)                             6 (8)
1         9 (11), last holds Q[101:100]      6 (8), last holds Q[45:44]
2         8 (10)                             none
========= ================================== ===========================

Decoding computes S1 = c(alpha) and S2 = c(alpha^2) per codeword. When both
are zero there is no error. When both are nonzero, the error position is
p = log S2 - log S1 (mod 15) and the value is e = S1^2 / S2. If p < n the
symbol at position p is corrected (positions 0 and 1 are parity) and the
codeword counts as corrected, otherwise it is uncorrectable. When exactly
one is zero the codeword is uncorrectable. An uncorrectable codeword is
passed on uncorrected.

3.4 Descrambler
---------------

The payload is scrambled by the front end with the self-synchronizing
polynomial x^58 + x^39 + 1. The bits of P are taken in order from the MSB,
frame after frame, as one stream p_t. The line carries q_t = p_t ^ q_(t-39)
^ q_(t-58), and the receiver recovers p_t = q_t ^ q_(t-39) ^ q_(t-58). The
stream is continuous across frames and across rates, so the first 58 bits
after a break are not recovered.

The descrambler keeps the last 58 line bits (``previous``) at the correct
stage. It takes the frame held there when the next frame arrives, not when
the frame itself arrives. A core reset clears that history, so the
descrambler also keeps a 2-bit history state, which the core reset clears
and every frame taken advances. The states are given below.

===== ===========================================================
State Meaning
===== ===========================================================
0     no frame at the correct stage since the core reset
1     a frame held, no history
2     one half-rate frame of history (46 bits)
3     at least 58 bits of history
===== ===========================================================

A full-rate frame taken in state 1 moves the state to 3, and any other
frame taken moves it up by one, to 3 at most. The history of an arriving
frame is complete when the state after its arrival is 3, that is when the
58 line bits before it were all taken since the core reset. The number of
frames needed is set by the rate of the frames taken, not by that of the
frame written. One full-rate frame or two half-rate frames are enough, so a
half-rate frame that follows a full-rate one needs only that one frame. A
frame whose history is not complete is written invalid (section 3.7).

Only a core reset clears the state. After an aligner unlock and relock, a
word reset alone or a rate change the state stays at 3, and no clearing is
needed, because a relocking aligner passes its four confirm frames (header
found, not valid) at the new alignment through the correct stage before its
first valid frame (section 3.5). Those frames are taken and refill the
history with more than 58 bits.

Release 1.1 has no history state and writes a frame valid whatever history
the descrambler holds.

3.5 Frame alignment
-------------------

The aligner looks at the word stream in blocks of one frame length (four
words at full rate, two at half) on a free-running block counter. A
candidate offset o (0 to 127 at full rate, 0 to 63 at half) puts the header
at bits o and o+1 of the block, counted from the first bit. Offsets are
searched in windows of ``HEADER_OFFSETS`` offsets (at most 64 at half rate),
window w holding offsets w*HEADER_OFFSETS upwards. Every block, each
surviving candidate of the window is checked against the header value. A
candidate that fails is dropped. After a reset or a rate change the first
block checked is the first whose words were all received since then. A
search restarted by four header misses checks first the block that held the
fourth miss. When none survives, the next window starts with all its
candidates alive (wrapping to window 0). A candidate with 16 consecutive
matches locks the search (the lowest such offset wins).

After the search locks at offset o, the aligner raises ``phy_bitslip`` for o
mod 32 consecutive word cycles, waits four word cycles, sets the gearbox's
word phase to o div 32 and confirms the header at bit 31 of that word for 4
frames. Any confirm miss restarts the search at window 0. While locked, a
header miss counts as a header error, and 4 consecutive misses unlock the
link and restart the search. A rate change restarts every link's search, and
may add the counts of one frame to ``HDR_ERR_x``, ``RS_CORR_x`` and
``RS_UNCORR_x``: the frame that the word clock's switch cuts.

PHY bitslip contract. While ``phy_bitslip`` is high at a word-clock edge,
the PHY moves its word boundary one bit later in the stream (the skipped bit
is lost), and the moved words appear on ``phy_rx_data`` from four word
cycles later.

3.6 Receive pipeline
--------------------

The launch edge of a frame is the word-clock edge at which the PHY launches
its last word. The frame belongs to the BX that contains its launch edge.
The stages are listed below.

================= ======= =============================================
Stage             Clock   Action
================= ======= =============================================
PHY capture       word    PHY-facing register, one edge after launch
transfer          word    whole frame, one word cycle after its last word
crossing capture  core    next core edge after the transfer, no logic
syndromes         core    deinterleave, S1 and S2 per codeword
locate, correct   core    one core cycle
write             core    descramble, SEC-DED, write in core phase 1
================= ======= =============================================

Every BX has one write slot per link, in core phase 1, and one read slot
common to all links, in core phase 0. The write slot of BX m writes the
entry of BX m-2 at full rate and BX m-3 at half rate. It writes the frame
that the correct stage holds then, or an invalid entry if the stage holds no
new frame. For every lock phase the write edge comes 7 core cycles or less
after the launch edge (limit 8). A frame spends at most 5 core cycles between
the crossing capture and its write at full rate, where lock phase 0 waits
one extra cycle for its slot, and at most 4 at half rate.

The edge of each stage is given below for a frame of BX b whose last word
is launched at word edge k. Wn and Cn are word and core edge n of BX b, En
is edge n at half rate (word and core edges coincide), and +j marks BX b+j.
The last column counts core cycles from the launch edge to the write edge.
The crossing capture sees the transfer register's old value at a coinciding
edge and takes the frame at the next core edge.

==== ==== ====== ====== ======== ======== ========= ======= ====== ===========
Rate k    Launch PHY    Transfer Crossing Syndromes Correct Write  Core cycles
==== ==== ====== ====== ======== ======== ========= ======= ====== ===========
full 0    W0     W1     W2       C2       +1 C0     +1 C1   +2 C1  7.00
full 1    W1     W2     W3       +1 C0    +1 C1     +1 C2   +2 C1  6.25
full 2    W2     W3     +1 W0    +1 C1    +1 C2     +2 C0   +2 C1  5.50
full 3    W3     +1 W0  +1 W1    +1 C1    +1 C2     +2 C0   +2 C1  4.75
half 0    E0     E1     +1 E0    +1 E1    +2 E0     +2 E1   +3 E1  7.00
half 1    E1     +1 E0  +1 E1    +2 E0    +2 E1     +3 E0   +3 E1  6.00
==== ==== ====== ====== ======== ======== ========= ======= ====== ===========

The worst case is 7 core cycles at both rates (58.2 ns at full rate and
87.3 ns at half rate) against the limit of 8 (66.5 ns and 99.8 ns). Every
lock phase of a rate writes in the same slot, so the BX that a latency
selects does not depend on the lock phase. Descrambling and SEC-DED encoding
are combinational from the correct stage into the SRAM inputs. The SRAM of a
link sees one access per core cycle at most, the read in phase 0 and the
write in phase 1, and is idle in phase 2 at full rate. Release 1.3 makes the
read only while the entry can be current (section 10.5).

The partition places both slots from ``bx_core``. The read is set up in the
marker cycle and the write in the cycle after it, so the slots follow the
core clock that actually runs. The rate of the core domain is measured in
the same way. At each marker the partition counts the core cycles of the BX
that ends, two at half rate and three at full rate, and that rate sets the
write offset (BX m-2 or m-3) and the half bit that a frame needs to be
written. The core clock takes a new rate only after the readout has paused
(section 6.5), so the partition's own synchronizer of ``rate_half`` serves
only to stop valid writes as soon as a change is requested.

3.7 Latency buffer entry
------------------------

Each link has two 512x64 SRAMs addressed together by the frame's BX number
mod 512. An entry holds E[113:0] under two (64,57) SEC-DED codes. SRAM 0
holds code(E[113:57]) and SRAM 1 holds code(E[56:0]). The fields are given
below.

========== ===========================================================
Bits       Content
========== ===========================================================
E[113]     valid, the aligner was locked for this frame and its history
           was complete (section 3.4)
E[112]     half, the frame was received at half rate
E[111]     header error
E[110:108] RS corrected, codeword 2 to 0
E[107:105] RS uncorrectable, codeword 2 to 0
E[104:102] the entry's address mod 8, that is ``bx_count`` of its BX,
           which BC0 does not clear
E[101:0]   payload P (half rate: P in E[45:0], E[101:46] zero)
========== ===========================================================

An invalid entry has E = 0. After a core reset, a rate change or a break in
``bx_count``, entries read back as invalid until the BX that they hold has
been rewritten. That is judged with the latency that gave the read's
address, which a ``LATENCY_x`` load between the two may have changed. For a
rate change this holds from the moment the core domain's synchronizer of
``rate_half`` changes. Until the core clock has then run three BX in a row
at the requested rate, every write is invalid, because a frame may have been
held up by the stopped clock and its BX is no longer known. Every link
relocks after a rate change, and its confirm frames give the descrambler its
history before the first valid frame (section 3.4).

After a core reset alone, with the core domain leaving reset in BX r
(section 8), writes are invalid until the core clock has run the three BX
that follow r at its rate. The first write that may be valid is therefore
made in the write slot of BX r+4 and holds the entry of BX r+2 at full rate
or of BX r+1 at half rate. A frame is written valid there only if its
history is complete (section 3.4). At full rate that is always so. At half
rate the entry of BX r+1 needs the frames of BX r-1 and BX r both taken
after the reset, and otherwise the first valid entry is that of BX r+2. The
frame of BX r-1 crosses into the core domain about when the core leaves
reset. The crossing registers reset to 0, so that frame reaches the correct
stage only if the transfer toggle reads 1 at the first core edge out of
reset. The first valid entry is given below for the reset input rising in
BX t, with k the lock phase of section 3.6.

====== ================= ========== ===================== ================
Rate   Input rises in    k          First valid entry     Release 1.1
====== ================= ========== ===================== ================
full   core phase 0      any        BX t+2 (r = t)        BX t+2
full   core phase 1, 2   any        BX t+3 (r = t+1)      BX t+3
half   core phase 0      1          BX t+2 (r = t+1)      BX t+2
half   core phase 0      0          BX t+2 or t+3         BX t+2
half   core phase 1      0 or 1     BX t+2 or t+3         BX t+2
====== ================= ========== ===================== ================

Release 1.1 writes the entry of BX t+2 valid in every half-rate case,
although the descrambler has then taken only one 46-bit frame since the
reset, so payload bits 45 to 34 of that entry can be wrong.

An uncorrectable codeword is passed on uncorrected, and the descrambler
carries its errors into the 58 payload bits that follow it on the line. The
next entry is then written valid with zero RS counts. The readout should
treat the entry after one with uncorrectable codewords as suspect. Both
releases behave so.

3.8 SEC-DED (64,57)
-------------------

Extended Hamming code. Codeword bits c[62:0] are positions 1 to 63
(position p in c[p-1]). Parity bits sit at positions 1, 2, 4, 8, 16 and 32,
and data bits fill the other positions in increasing order of both. Hamming
parity bit 2^i makes the XOR of all positions with bit i set equal to zero.
c[63] makes the XOR of all 64 bits zero. Decoding forms the syndrome s (6
bits) and the overall parity a. With s = 0 and a = 0 the word is clean. With
a = 1 there is a single error at position s (s = 0 means c[63]), and it is
corrected. With s /= 0 and a = 0 the word is uncorrectable.

3.9 Latency
-----------

An L1A in fast-command word n takes from link i the entry of BX n - L_i,
where L_i (0 to 500) is the link's programmed latency. Writes of larger
values store 500. The read slot of BX n+4 reads it, and ``rd_data`` carries
it from the core phase 1 edge of BX n+4 to that of BX n+5.

4 Downlink
==========

Each link sends one 64-bit frame T[63:0] per BX as two 32-bit words,
T[63:32] in transmit phase 0 and T[31:0] in transmit phase 1. The frame
that carries fast-command word n is on ``phy_tx_data`` in BX n+2. The fields
are given below.

======== ===========================================================
Field    Content
======== ===========================================================
T[63:60] header 4'b1001
T[59:24] scrambled data, from {IC[1:0], EC[1:0], fc word[31:0]}
T[23:0]  parity of four RS(7,5) codewords
======== ===========================================================

The scrambler is self-synchronizing with x^36 + x^25 + 1, bits taken from
the MSB, continuous across frames, s_t = d_t ^ s_(t-25) ^ s_(t-36). RS(7,5)
over GF(8) uses x^3 + x + 1, alpha = 3'b010 and g(x) = (x + alpha)(x +
alpha^2), systematic as in section 3.3. The 36-bit data field has slots of 3
bits (slot i is bits [3i+2:3i]), slot i being data symbol i div 4 of
codeword i mod 4 (three data symbols, n = 5). Parity slot i of T[23:0] is
parity symbol i div 4 of codeword i mod 4. IC and EC come from the link's
register. The frame follows the lpGBT-FPGA documentation, section "Downlink
Frame".

5 Fast commands
===============

The 32-bit fast-command word arrives as two 16-bit halves on ``fc_data``,
bits [31:16] with ``fc_strobe`` high, then bits [15:0]. The bits are
assigned as below.

===== =====================================================
Bit   Meaning
===== =====================================================
31    L1A
30    BC0, this BX gets BX number 0
29    EC0, the event-number count restarts at 0
28:0  passed to the downlinks unchanged
===== =====================================================

6 Events and readout
====================

6.1 Event format
----------------

An event is 18 words of 64 bits, sent in the order below.

====== ==================================================================
Word   Content
====== ==================================================================
0      [63:56] 8'hA5, [55:32] event number, [31:20] BX number,
       [19:12] valid bit of each link (link 0 in bit 12), [11] the core
       mux select (``ro_rate_half``) when the event was captured, [10] a
       valid link of the other rate, which cannot occur because entries
       that straddle a change read invalid, [9] an L1A was lost since the
       previous event, [8] any link word uncorrectable, [7:0] zero
1..16  link i word w at 1+2i+w, [56:0] SEC-DED corrected data, [57]
       single error corrected, [58] uncorrectable, [59] zero, [62:60] i,
       [63] w
17     [63:56] 8'h5A, [55:32] event number, [31:0] CRC-32 of words 0..16
====== ==================================================================

Link word 0 carries E[113:57] and word 1 carries E[56:0].

CRC-32 is the IEEE 802.3 CRC (polynomial 0x04C11DB7, reflected, initial
value 0xFFFFFFFF, final XOR 0xFFFFFFFF) over words 0 to 16, each word taken
as eight bytes from bits [7:0] upwards. The CRC of the ASCII bytes
"123456789" is 0xCBF43926.

6.2 Capture, build and derandomizer
-----------------------------------

Every L1A first enters the L1A queue (four entries) in the transmit
domain, with its BX number, its event number and the BX of its read, in the
middle of BX n+1 for an L1A of BX n. The
core takes the head in the bx_seen cycle (phase 1) of BX n+4, and the
capture queue (two entries) then takes the eight ``rd_data`` slices, the BX
number and the event number. The builder writes an event into
the derandomizer in 18 core cycles. The derandomizer holds 1024 words in two
banks interleaved by word address. A bank conflict between the writer and
the reader is won by the writer, and the reader's buffer hides it.

6.3 Accepted L1A sequences
--------------------------

An L1A sequence is accepted without loss when, for every k >= 1, no window
of 6k BX at full rate (9k BX at half rate) holds more than k+1 L1As, and no
more than 4 L1As arrive while ``fc_busy`` is high. Within 64 BX of a change
of ``rate_half`` the windows are 9k BX at either rate. ``fc_busy`` is high
when the derandomizer holds more than 916 words or both capture entries are
taken, and during a transmit reset. The 18 words of an event count from the
start of its build until they move into the 4-word output buffer. An L1A
that finds both capture entries taken is counted as lost, its event number
is used up, and the next event carries the lost flag. An L1A that finds the
L1A queue full is lost in the same way, which the accepted rule never
allows.

6.4 Readout stream
------------------

``ro_data``, ``ro_valid`` and ``ro_last`` (high on word 17) are valid/ready
with ``ro_ready`` on the core clock. A word transfers at a core edge at
which ``ro_valid`` and ``ro_ready`` are both high. At full rate with
``ro_ready`` high the stream sustains one event per 18 core cycles.

6.5 Rate change
---------------

When ``rate_half`` changes, the readout finishes the word in progress and
pauses (``ro_valid`` low) on the old core clock. Only then does the core
mux select, and the output ``ro_rate_half`` for the serializer's own mux,
change. The stream then stays paused for at least 8 BX.

The serializer switches its own clock mux on its own synchronizers, so for
a BX or two the two sides of the stream would run at different rates, and a
word would be taken twice or lost. The pause keeps the stream idle across
that time. A change runs in this order:

1. The word mux switches on its own synchronizers, and every link restarts
   its search.
2. The core domain sees the change through its synchronizer. The word on
   ``ro_data`` stays valid until it transfers, and ``ro_valid`` then stays
   low.
3. The core mux select and ``ro_rate_half`` change together, on the old
   core clock, one core edge after the core sees ``ro_valid`` low. Word 0
   bit 11 of an event is this select at the capture.
4. The core mux switches about 2 BX after step 3. The core clock stops for
   up to half an old period plus three new periods, which is 42 ns
   (1.7 BX) on the way to half rate.
5. ``ro_valid`` may rise again at core edge 1 of BX c+9, where c is the BX
   in which ``ro_rate_half`` changed.

No L1A is missed while the core clock stops, because each one waits in the
L1A queue until the core takes it. From the core domain's first sight of
the change until the stream resumes, the read buses are not trusted. An L1A
whose read slot falls in that time, or has already passed when the core
takes it, builds its event with every link invalid, and it waits for a
free capture entry instead of being lost. The stop costs the builder more
time than the accepted rule leaves it to spare at half rate (section 12.3),
so until the builder has next run empty an L1A that finds both capture
entries taken is treated in the same way. Under the accepted rule of
section 6.3 no L1A is lost across a rate change, and each one produces its
event.

The latency buffers treat the change as a break (section 3.7), so links
whose entries straddle it are shown invalid.

7 Register ring
===============

7.1 Packets
-----------

The ring is one byte per ``ring_clk`` cycle, with a valid bit, through the
top's node and then u_pair0 to u_pair3. Every node registers each byte. A
packet is seven consecutive valid bytes, and packets are separated by at
least one idle cycle. The bytes of a packet are given below.

====== ==============================================================
Byte   Content
====== ==============================================================
0      [7] write, [6:4] hop, [3:0] zero
1      register address
2..5   data, bits [7:0] first
6      [0] acknowledge, [1] error, [7:2] zero
====== ==============================================================

Hop 0 addresses the top's node and hop 1 to 4 the partitions. A node that
sees hop 0 executes the access and forwards hop 7 with acknowledge set (and
error for an unknown address). It returns read data in bytes 2 to 5. A node
that sees hop 1 to 6 forwards hop-1, and hop 7 passes unchanged. A write
takes effect after byte 5.

7.2 Partition registers
-----------------------

Each partition holds the registers below.

======= ============== ===== ============================================
Address Name           Type  Content
======= ============== ===== ============================================
0x00    ID             RO    0x4C500100
0x01    LINK_CTRL      RW    [1:0] IC a, [3:2] EC a, [5:4] IC b, [7:6] EC b
0x02    LATENCY_A      RW    [8:0] latency of link a in BX
0x03    LATENCY_B      RW    [8:0] latency of link b
0x04    STATUS_A       RO    [0] locked, [1] searching, [2] slipping or
                             confirming, [9:3] lock offset, [11:10] word
                             phase of the last word, [12] half rate
0x05    STATUS_B       RO    as STATUS_A
0x06    HDR_ERR_A      RO    [15:0] header errors, saturating
0x07    HDR_ERR_B      RO
0x08    RS_CORR_A      RO    [15:0] corrected codewords of frames received
                             while locked, saturating
0x09    RS_CORR_B      RO
0x0A    RS_UNCORR_A    RO    [15:0] uncorrectable codewords of frames
                             received while locked, saturating
0x0B    RS_UNCORR_B    RO
0x0C    LOCKS_A        RO    [15:0] locks, counted when the confirmation
                             passes, saturating
0x0D    LOCKS_B        RO
0x0E    CLEAR          WO    [0] clears every counter of the partition
======= ============== ===== ============================================

7.3 Top registers
-----------------

The top's node holds the registers below.

======= ============== ===== ============================================
Address Name           Type  Content
======= ============== ===== ============================================
0x00    ID             RO    0x44540100
0x01    BUSY_LEVEL     RW    [9:0] derandomizer words above which fc_busy
                             rises, default 916
0x02    L1A_COUNT      RO    [23:0] event number of the last L1A since the
                             transmit domain left reset (0 before one),
                             unchanged by an EC0 alone
0x03    EVENTS         RO    [31:0] events built
0x04    L1A_LOST       RO    [15:0] L1As lost, saturating
0x05    TOP_STATUS     RO    [0] core at half rate, [1] fc_busy, [2]
                             readout paused, [13:3] derandomizer words,
                             counted as for fc_busy (section 6.3)
0x06    CLEAR          WO    [0] clears the top's counters
======= ============== ===== ============================================

7.4 Configuration and status transfer
-------------------------------------

Configuration registers live in the ring domain and reach the word, core
and transmit domains by a synchronized load toggle. Each destination also
loads the whole set once after its own reset ends, so the live setting
never depends on the number of earlier writes. A ring reset alone returns
the registers to their defaults and loads the defaults into every domain.
Status and counters return through a snapshot that the source domain
refreshes continuously, and a read returns a self-consistent copy at most
1 us old. A configuration write takes effect in its destination domain
within 1 us of the packet's last byte. An L1A in that time may use the old
or the new value, and every later L1A uses the new one.

8 Resets
========

Each domain has an asynchronous active-low reset, synchronized in every
level, bypassed by ``test_mode``. A domain leaves reset at the second
rising edge of its clock after its reset input rises, and the word domain
and the top's core and transmit domains no earlier than the third after it
falls. No port accepts a transfer while the logic behind it is in reset,
and a transfer presented earlier is ignored whole. In particular a ring
node leaving reset waits for an idle cycle before it takes a packet, so a
packet already under way is dropped whole and passed on to no node. The
outcome of a reset of one domain alone is given below.

========== ====================================================================
Reset      What a reset of this domain alone does
========== ====================================================================
word       Aligners restart the search, ``phy_bitslip`` is low. Entries are
           written invalid until the links relock. Only a frame whose words
           all came before the reset input fell can still be written valid.
core       Capture queue, builder, derandomizer and stream are emptied
           (``ro_valid`` low), and events in flight are lost, as are the
           L1As queued before the second core edge after the core leaves
           reset.
           Latency-buffer entries read as invalid until rewritten. With
           ``rst_core_n`` rising in BX t, the first valid entry is that of
           BX t+2 at full rate (t+3 if it rises in core phase 1 or 2) and
           of BX t+2 or t+3 at half rate (section 3.7). Release 1.1 writes
           BX t+2 valid at half rate, with payload bits 45 to 34 possibly
           wrong. Core configuration is reloaded from the ring registers.
transmit   Fast commands are not taken and ``fc_busy`` is high. The BX
           number, event number and ``bx_count`` restart at 0. Downlink
           frames stop (``phy_tx_data`` 0).
ring       Ring inputs are ignored and ``ring_out_valid`` is low. Registers
           return to their defaults, which every domain then loads, and the
           counters of every domain are cleared once.
========== ====================================================================

Every register of a domain, counters included, takes its reset value with
that domain's reset. The top's clock muxes, rate sequencing, BX phase
trackers and L1A queue are the exception. They are reset only while every
domain reset is asserted, so that a domain leaving reset finds its clock and
markers running, and an L1A queued before a transmit reset still produces
its event.

A register that another domain samples without a synchronizer must change
only at edges of its own clock, also when its domain enters reset, or the
other domain can take it between the arrivals of the clear at its bits. Such
registers take the clocked output of their domain's synchronizer as a
synchronous clear. It falls two clock edges after the reset input, once the
rest of the domain is cleared, and rises one edge after the domain leaves
reset. The synchronizer releases the domain only at an edge at which the
clocked output is low, so these registers are cleared by the edge at which
the domain leaves reset, also after a pulse with no clock edge inside it,
which therefore ends one edge later. They clear at once only while every reset input is low, when every
domain is in reset. In the partition these are the aligners' gearbox and
transfer registers, the open-frame flag and the lock offset, from which the
core takes each frame. The frame's valid flag still clears at once, because
the PHY's words after the fall may be anything, so only a frame received
before the fall can be moved valid, at the first edge after it. The word
history and the word domain's synchronizer of ``rate_half`` feed them and
clear only while every reset input is low. At the top they are
``bx_count_next``, the BX and event numbers, read by the core and word
domains and the L1A queue, and the queue's read pointer and the busy flag,
read by the transmit domain. Two signals that must clear at once are sampled
by a domain that runs on: the fast-command word, which the L1A queue takes,
and ``ro_valid``, which the rate control takes. One register alone samples
each, so that a clear arriving at its edge gives one decision. For the L1A
queue it samples the strobe at the BX end, the command bits come from a
copy of ``fc_data`` that the transmit reset leaves alone, and the queue
writes one transmit edge later, so a word at the reset is taken whole or
not at all. In the rate control it takes ``ro_valid`` low in the drain
state, and the select changes one core edge later.

9 Partition interface timing
============================

The top drives the partitions' BX and fast-command inputs from registers, so
every partition sees them alike.

* ``bx_core`` is high for exactly one core cycle per BX, the last core cycle
  of BX n-1, and ``bx_count`` holds n from that cycle until the next marker.
  A partition register clocked at the edge that starts BX n therefore samples
  ``bx_core`` = 1 and ``bx_count`` = n.
* ``bx_word`` is high for the last word cycle of every BX.
* ``fc_data`` and ``fc_strobe`` repeat the top's port sequence one transmit
  cycle after the top samples it. The partition samples the first half of
  word n, with ``fc_strobe`` high, at the boundary that starts BX n+1, and
  the second half at transmit edge 1 of BX n+1.
* ``rd_data`` of link a is bits [127:0] and of link b bits [255:128], each
  {SRAM 1 word, SRAM 0 word}, that is {code(E[56:0]), code(E[113:57])}. The
  top samples it at the first core edge after the phase 1 edge of BX n+4
  (phase 2 at full rate, phase 0 of BX n+5 at half rate).

10 Clock structure
==================

10.1 Clock muxes
----------------

The word clock is selected by the glitch-free mux ``u_word_mux`` (clk_160 at
full rate, clk_80 at half rate, selected by ``rate_half`` through its own
synchronizers). The core clock is selected by ``u_core_mux`` (clk_120 or
clk_80), whose select is the sequenced rate of section 6.5. Each of the four
roots then has a test-clock mux that selects ``test_clk`` while
``test_mode`` is high. The clk_80 path to the transmit root passes a gate of
the same structure as the mux output stage, so that its root delay matches
the muxes. The root paths from clk_160, clk_120 and clk_80 to the two muxes
are placed together and length-matched.

Each input of a glitch-free mux has its own enable, synchronized on that
input's clock and interlocked with the other input's enable, so one input
is off before the other is switched on. The last enable stage changes while
its clock is low. The output stage is NAND-NAND with matched loads,
out = NAND(NAND(clk_a, en_a), NAND(clk_b, en_b)), so that the rise and fall
delays of its inverting stages cancel. The test-clock muxes are built the
same way.

No pulse at a mux output may be shorter than 3.1 ns. At full rate every word
clock pulse is a clk_160 half period of 3.119 ns, which leaves 19 ps for
duty-cycle distortion. An AND-OR stage followed by a plain test-clock mux
loses 40 to 90 ps, so it is not used. Each of the two muxes is allowed at
most 10 ps of distortion at every corner, measured at its output with
back-annotated delays.

The mux control registers are clocked from the mux input clock nodes, not
from a tree, and are excluded from the 3.5 ns balancing of section 10.2.
An enable clocked at the end of a 3.5 ns tree would change more than a
clk_160 half period after the mux input edge, inside the high phase, and
could cut a pulse. These registers stay out of the scan chains and are held
by ``test_mode``. Each mode's constraints fix the enables by case analysis,
which hides the clock-gating check at the mux gates, so a separate timing
run without the mode case analysis checks the enables against their clocks
at the slow and fast corners.

10.2 Clock trees
----------------

Every functional tree is built to one latency target of 3.5 ns at the slow
corner, measured from the clock port to the register clock pin. One target
serves three needs:

* the PHY-facing registers meet the PHY's own 3.5 ns clock delay within
  0.4 ns,
* the word, core and transmit trees stay balanced at every crossing
  register in both rate modes, although the word and core roots pass the
  muxes and the transmit root passes only the matching gate,
* the latency stays under the 5.1 ns insertion-delay ceiling.

The tree limits are given below.

=================================================== ===============
Item                                                Limit
=================================================== ===============
latency, port to register clock pin (slow corner)   3.5 ns target
insertion delay                                     5.1 ns max
PHY-facing registers                                3.5 +/- 0.4 ns
skew within a partition                             0.6 ns
skew across the block and at crossing registers     0.8 ns
skew at the transfer and crossing register pairs    0.3 ns
=================================================== ===============

Balance is checked flat across both levels in both rate modes.

Each PLL clock reaches its mux inputs through one root buffer and a trunk
of three pairs of ``inv_8``, which also clock the mux control registers.
A pair passes a rising and a falling edge through the same two delays, so
the pulses keep their width. Three ``buf_4`` in their place narrowed the
word mux's high pulses to 3.039 ns, and three ``buf_8`` its low pulses to
3.099 ns, at the slow corner (run R18).
clk_80 has one root buffer and one trunk for the word mux, the core mux
and the transmit gate. Its last pair would drive 13 pins against the
library's fanout limit of 8, so the mux gates and clock inverters keep its
second inverter and the control registers take a third on the pair's
middle net. ``ring_clk`` has a trunk of the same depth ahead of its test
mux. The rest of each tree's root delay stands after the muxes.
In mode half the word and core trees both carry clk_80, so a transfer
between them shares the root buffer and the trunk, and reconvergence
pessimism removal gives back their derates (0.037 ns at the fast corner,
run R18). In mode full the two trees carry different clocks and nothing is
shared. The test clock enters at the test muxes, after the trunks, so every
tree loses the same three stages in scan shift.

After routing, the top measures the word, core and transmit pins of every
partition on extracted wires, in mode full at the slow corner, and delays
the earlier ones towards the latest by one ``buf_4`` stage (about 0.15 ns)
a pass at most, over up to three passes, and only where a pin lags by more
than 60% of a stage. The pins still differ by up to 60% of a stage, and
the derates act on the whole tree of each clock. Each partition's
constraints therefore carry, for each pair of its clocks with transfers
between them, the spread of rising edges that the routed top delivers
(section 12.7). A lockup latch is followed by a delay cell
(``sg13g2_dlygate4sd2_1``), because it opens on the falling edge of one
tree while the next flop samples on the rising edge of another, and at the
fast corner the fall of the top's core root and the rise of its word root
reach a partition up to 0.1 ns apart. Latch and delay cell are kept out of
timing repair, which otherwise takes the delay cell out for setup at full
rate. The latch stands by the flop or partition pin that it feeds, since
the wire ahead of it has a whole period of its own tree and the wire after
it only the time from that tree's fall to the next tree's rise (2.079 ns
from a transmit fall to a core rise at full rate).

The top aligns the rising edges of a partition's word, core and transmit
pins, but their falling edges arrive ahead of another of these clocks'
rising edge at the fast corner and after it at the slow one, derates
included. The partition's repair gives the falling edges of its three
functional clock ports the spread that the routed top delivers (section
12.8), so that the paths out of its lockup latches hold and meet setup flat
as they do in the partition.

In scan shift one test clock reaches a partition's four clock pins through
four trees of the top. The word, core and transmit pins are aligned, but
the ring pin is not, and its late arrival runs behind the early arrival at
another pin. The partition's repair therefore lets ``clk_ring`` lag the
other clock ports for the test clock by as much as the routed top delivers
at the fast corner (section 12.8), in the flow's constraints and in the
repair pass of scan shift. The same lag on all four ports padded the
word-to-core transfers for hold and cost them 0.9 ns of setup at full rate.
Sign-off of the partition keeps the plain constraints of mode shift.

10.3 Timing constraints
-----------------------

Every constraint file derives the three PLL periods from the BX constant,
as BX/4, BX/3 and BX/2. Clocks are created on ports only and named after
them. At the top the three PLL clocks exist in every mode, because the mux
control registers run on them, and no generated clock is created at a mux.
Each mode selects one input of each mux by case analysis on the enable
registers. At the partition, modes full and half create ``clk_word``,
``clk_core``, ``clk_tx`` and ``clk_ring`` on their ports, and mode shift
creates one clock, ``test_clk``, on all four clock ports. Setup uncertainty
is 3% of each period and hold uncertainty 50 ps, with derates of 5% early
and late on cells and nets.

Port budgets count from the mean clock arrival at the block's registers
(the sign-off command's ``at_mean_arrival`` procedure). That arrival stands
for the PHY's own 3.5 ns tree, and the PHY-facing registers are held to it
within 0.4 ns, so the clock latency on both sides of the PHY interface is
accounted for. ``ring_clk`` is asynchronous to the other clocks. Its
crossings and the asynchronous inputs are bounded by a maximum delay that
ignores clock latency, with no hold check.

10.4 Reset distribution
-----------------------

Each domain's reset leaves its synchronizer through the test-bypass mux and
reaches every asynchronous reset pin of the domain through a buffer tree of
equal depth, built by the flow before any timing repair. The loads are cut
by location into groups of at most eight, the fan-out limit of the library,
with a ``sg13g2_buf_4`` at the middle of each group, then the same again
with ``sg13g2_buf_8`` until one ``sg13g2_buf_16`` drives the whole tree.
The synchronizer, its mux and the buffers between them move to the middle
of the loads. Synthesis's own buffers on these nets are removed first, since
they formed chains of 2 to 15 stages. The tree's buffers and nets, the
root net and the bypass mux are kept out of timing repair, so no later
change to the design can rebuild the reset as a chain or pad it for hold.
The trees are given below.

========= ============ ===================== ======= ====== =========
Level     Domain       Root                  Loads   Depth  Buffers
========= ============ ===================== ======= ====== =========
link_pair core         ``u_reset_core``      1,413   4      204
link_pair word         ``u_reset_word``      1,125   4      163
link_pair ring         ``u_reset_ring``      258     3      39
link_pair transmit     ``u_reset_tx``        245     3      36
daq_top   core         ``u_reset_core``      3,254   4      466
daq_top   transmit     ``u_reset_tx_chip``   191     3      28
daq_top   ring         ``u_reset_ring``      170     3      26
daq_top   transmit     ``u_reset_tx``        118     3      18
daq_top   core         ``u_reset_core_chip`` 38      2      6
daq_top   word         ``u_reset_word_chip`` 10      2      3
========= ============ ===================== ======= ====== =========

The partition's word synchronizer and the top's core and transmit
synchronizers have a second, clocked output (section 8). It drives only the
synchronous clears of the registers that another domain samples, as
ordinary logic that repair may buffer, and never an asynchronous pin, which
the reset-crossing check confirms on both netlists. The partition's
``u_reset_word_chip``, held only while every reset input is low, clears
those registers of the word domain at power-up through a tree of its own.

The raw reset reaches a moved synchronizer through ``sg13g2_buf_8``
repeaters at most 350 um apart on the line from its driver, also kept out of
repair. Left to repair, that route grew into a chain of 22 buffers and
2.7 ns. The raw resets are asynchronous inputs with a budget at each level
(section 12.6). Recovery and removal are timed in every mode at both
corners at each level, and flat across both.

10.5 Clock gating and idle logic
--------------------------------

Release 1.2 gates only the capture entries of the top, and every other
register with a load enable is a flop with a hold multiplexer ahead of D,
clocked at every edge. In release 1.3 the banks of 8 or more flops that
share a load enable stand behind a clock gate at both levels, and logic that
has no work in a state is not clocked in it. The threshold follows the
measurement of run R25. Banks of 8 flops or more hold 2,076 of the
partition's 2,193 flops with a load enable and 1,234 of the top's 1,308,
and most load once per bunch crossing. The remaining 191 flops lie in 84
banks of 1 to 7, which would each need a gate of their own (30.8 um2 against
18.1 um2 for a hold multiplexer) and a branch of the clock tree for about 5%
of the gain.

These rules hold at both levels:

* The gate is the project's ``clock_gate`` (``sg13g2_slgcp_1``). Its latch
  is transparent while the clock is low, and its test pin takes the level's
  ``scan_en``, so that every gate is open in scan shift.
* The enable is a function of registers of the gate's own clock, the outputs
  of a domain's synchronizers included, and never of a port or of a register
  of another clock. Where a load condition also takes a port, that part stays
  as a hold term in the bank.
* Every gate is also open while its bank's reset is asserted. The registers
  reset asynchronously whatever the clock does, but a synchronized reset
  that is low from the start of a two-state simulation makes no edge, and
  its registers then take their reset value at clock edges only. A bank
  cleared by the clocked reset of section 8 clears only through its gate,
  which opens on that reset. The reset
  term is an ordinary timed path from the domain's reset synchronizer to the
  gate, with setup and hold checked at the gate in every mode; no exception
  covers it.
* No PHY-facing register, synchronizer stage or register of the clock muxes
  is gated. Neither are the configuration shadows of ``pair_regs``, because
  the locked unit bench of the counters elaborates that module without the
  gate cell (nor, for the same reason, the counters and the busy level of
  ``top_regs``), nor the banks of the modules shared by both levels
  (``status_snapshot``, ``config_load``, ``ring_node``), which keep release
  1.2's form at both.
* The layout clones each gate into copies of at most 8 registers within
  200 um, each on the gate's clock, enable and test pin and placed by its
  registers, so that a copy drives its registers through one leaf buffer
  at most and no gated branch of a tree sets its domain's latency. The tree
  builder aims at a slew of 154 ps at the registers (1.0 of the libraries'
  pace, against its own 0.6), which takes a stage out of the trees. Run
  R26, with copies of 24 at the builder's own aim, left the partition's
  word and core trees at 1.54 and 1.75 ns at the tree step; run R27 gives
  1.34 and 1.26 ns, near the 1.30 ns of every partition tree in release
  1.2. In run R27 the partition's 16 gates stand as 284 cells and the
  top's 35 as 500.
* The partition's four SRAMs hang on the core tree ahead of their leaf,
  each through a buffer of its own, 0.44 to 0.56 ns earlier than the
  registers (run R27), as the top's derandomizer SRAMs do. Their read data
  leaves about 6.9 ns after their clock at the slow corner, and their data
  inputs ask 0.83 ns of hold there: clocked with the registers, the read
  registers missed setup by 0.45 ns.
* At the top the clock roots' nets, from each PLL root buffer to the mux
  gates, carry no tree. The tree builder balances every branch of a clock
  through the muxes, and on clk_80's root net it had put six stages
  (0.75 ns at the slow corner) ahead of the word mux to meet the transmit
  registers, so that the word tree, and with it the PHY-facing registers,
  ran 0.8 ns later in mode half than in mode full (run R26). Each tree
  meets its latency by its own root delay after the muxes, in every mode
  alike.

10.5.1 Partition
~~~~~~~~~~~~~~~~

This section describes release 1.3's partition. Release 1.2 clocks every
register of ``link_pair`` from its root and keeps a bank's value through a
multiplexer ahead of D.

In release 1.3 the wide banks of ``link_pair`` that share a load enable
stand behind a clock gate, ``clock_gate`` (``sg13g2_slgcp_1``). The gate's
latch is transparent while the clock is low, and its test pin takes the
partition's ``scan_en``. A gated bank loads at every edge of its gated
clock, so it has no hold multiplexer, and its asynchronous reset is
unchanged. Every enable is a function of registers of the gate's own clock
and never of a port or of another domain, so each gate has a clock-gating
check. A bank of 8 flops or more is gated.

The gates of each link are listed below, with instance names inside
``u_link_a`` and ``u_link_b``. The duty is the share of clock edges at which
the gate opens, as the function sets it for a locked link.

=================================== ===== ================================= ===== =========================== =================
Gate                                Clock Bank                              Flops Enable                      Duty by function
=================================== ===== ================================= ===== =========================== =================
``u_aligner.u_transfer_gate``       word  transfer register: frame,         130   last word of an open frame, 1/4 full rate,
                                          toggle, valid, header error, half       no rate change              1/2 half rate
``u_aligner.u_search_gate``         word  search control (window, match     56    restart pending or no       0 while an offset
                                          count, checked, pending, found          offset found                is found
                                          index, found, found offset), 24,
                                          and the oldest history word, 32
``u_aligner.u_search.u_alive_gate`` word  candidates ``alive``              128   restart, a check, or a      0 while an offset
                                                                                  window change while         is found
                                                                                  searching
``u_syndrome_gate``                 core  syndrome stage: payload 102,      153   ``crossing_new``            1/3 full rate,
                                          syndromes and logarithms 48,                                        1/2 half rate
                                          valid, header error, half
``u_correct_gate``                  core  correct stage: payload 102, RS    169   ``syndrome_new``            1/3 full rate,
                                          flags 6, valid, header error,                                       1/2 half rate
                                          half, and the descrambler's
                                          ``previous``, 58
``u_buffer.u_read_gate``            core  read register ``read_data``       128   write slot                  1/3 full rate,
                                                                                                              1/2 half rate
=================================== ===== ================================= ===== =========================== =================

The gates of the partition's counters are listed below. A counter adds
zero in a cycle without an event, so the counters of one link and one
domain share a gate that opens on a clear or on any of their events.

============================ ===== ======================================== ===== ====================================
Gate                         Clock Bank                                     Flops Enable
============================ ===== ======================================== ===== ====================================
``u_counters_word_gate_a``   word  header errors and locks of link a        32    ``clear_word``, a header error or a
                                                                                  lock acquired
``u_counters_word_gate_b``   word  the same of link b                       32    the same of link b
``u_counters_core_gate_a``   core  corrected and uncorrectable codewords    32    ``clear_core``, or a decoded frame
                                   of link a                                      with an RS flag set
``u_counters_core_gate_b``   core  the same of link b                       32    the same of link b
============================ ===== ======================================== ===== ====================================

The 16 gates clock 1,656 flops of the partition. The banks of 8 flops or
more that keep their root clock are listed below, with the reason (widths
per instance).

======================================= ============== ======= ==================== =======================================
Bank                                    Clock          Flops   Load enable          Reason
======================================= ============== ======= ==================== =======================================
``u_aligner.capture``                   word           32      none                 PHY-facing
``u_aligner.history``                   word           96      none                 shifts every cycle, read by the gearbox
crossing register                       core           130     none                 loads every core edge, and an enable
                                                                                    could only come from the word domain
``u_buffer`` BX count and addresses     core           27      ``bx_core``          enable from a port
``u_buffer.written_slots``              core           9       write slot, break    the break comes from ports
``u_downlink_a/b`` history, second word transmit       68      frame start          enable from ``fc_strobe``, a port
``u_downlink_a/b.phy_tx_data``          transmit       32      none                 PHY-facing
``u_fc_capture.fc_word`` halves         transmit       2 x 16  frame start, inverse enable from ``fc_strobe``, a port
``u_regs`` configuration shadows        ring           8, 9, 9 register write of    see below
                                                               the address
``u_regs`` configuration loads          transmit, core 8, 18   synchronized toggle  module shared with the top, kept as
                                                                                    in release 1.2 at both levels
``u_regs`` snapshot sources             word, core     90, 64  handshake            module shared with the top, kept as
                                                                                    in release 1.2 at both levels
``u_regs`` snapshot copies              ring           154     handshake            module shared with the top, kept as
                                                                                    in release 1.2 at both levels
``u_ring`` data shift, address          ring           32, 8   ``ring_in_valid``    enable from a port, module shared
                                                                                    with the top
======================================= ============== ======= ==================== =======================================

The configuration shadows of LINK_CTRL, LATENCY_A and LATENCY_B stay on the
ring clock because the unit bench of the counters elaborates ``pair_regs``
without the gate cell. They run at 20 MHz and load only on a register write.
Banks below 8 flops keep their multiplexers: the lock offset (7), the slip,
settle, confirm and miss counts, the frame flags and launch phase of the
aligner, the ages and fresh flag of the correct stage, the descrambler's
history state and the buffer's rate and steady count.

Idle logic. The header search works only from a restart until it finds an
offset. From the edge at which ``found`` rises until a restart is pending,
which covers slip, settle, confirm and every locked cycle, its registers and
the oldest history word (bits 127 to 96 of release 1.2's 128-bit history)
are not clocked. Only the search reads that word, since the gearbox takes at
most 94 bits of history. The gate opens with ``restart_pending``, in the
cycle before the search sees ``found`` low, so the word is reloaded at the
same edge as the search restarts, and the first check after a restart sees
the same bits as in release 1.2. The candidates are clocked only at a check,
a window change and a restart. The match logic of the search still follows
the history that the gearbox shifts.

The SRAMs of a link are selected at every write slot, and at a read slot
only while the entry read can be current, that is once the core rate has
settled and enough slots have been written for the programmed latency
(section 3.7). A read that would be replaced by the zero code is not made. A
break is left out of that decision, so that the select takes no new path
from the ports (``bx_core`` reaches it through the read slot, as in release
1.2), and
the read made at a break is dropped as in release 1.2. In every cycle
without an access ``A_MEN``, ``A_WEN`` and ``A_REN`` are low. Release 1.2
read at every read slot and held ``A_REN`` high whenever it did not write,
selected or not, which the macro's Liberty charges 0.35 pJ an idle edge
against 69 pJ a read and 80 pJ a write. The wrapper ``sram_512x64`` is
shared with the derandomizer, whose macros also see both strobes low while
they are not selected.

Rate change. The gates lie after the top's glitch-free muxes and see only
whole pulses, never shorter than 3.1 ns (section 10.1). A mux switch only
stretches a low phase, during which the gate's latch stays transparent. The
enable is a function of registers of the same clock, which do not change
while the clock stops, so a load that is pending when the old clock stops is
taken at the first edge of the new clock, as release 1.2's multiplexer takes
it. No gate can close on a pending load. The aligner drops the frame in
flight at a word rate change as before, because ``transfer_load`` holds
``!rate_change``, and the restart that a rate change causes opens the search
gate in the next cycle.

Reset. The gate's latch is not reset. While a domain is in reset its gated
banks are held by their asynchronous reset whatever the gated clock does,
and the enables settle to their reset values, which the latch takes in the
first low phase of the clock. At those values every gate is closed except
the search gate, which is open because nothing is found, and the search
registers then take their first loads at the same edges as in release 1.2.
Every enable comes from registers that the same domain reset clears, so a
reset of one domain alone leaves the gates of the other domains untouched.
Recovery and removal of the gated flops are timed to their gated clock pins.

Scan shift. ``scan_en`` holds every gate open, so every gated flop takes
every test clock edge and shifts as an ungated flop does. The chain
stitching traces a gated flop's clock through its gate to the root, so the
flop joins the chains of its own tree, with lockup latches where a chain
changes tree as before (section 13). In a capture cycle the gate follows its
functional enable, which the scanned registers set.

Word-to-core transfer. The transfer register of each aligner is gated, and
the crossing register of the core domain is not. The transfer register still
changes only at the word edges at which release 1.2 loaded it, so the
crossing register sees the same values at every core edge. The gate's delay
lies in the launch clock, which the clock tree builder balances to the same
3.5 ns target and 0.3 ns skew at the transfer and crossing pairs (section
10.2), and the word-to-core paths are timed through the gate in every mode
with the budgets of section 12.8. The gate's enable comes from word-domain
registers only. The crossing register keeps the free core clock, because the
only signal that tells when it loads a new frame is the word domain's
toggle.

10.5.2 Top
~~~~~~~~~~

This section describes release 1.3 at the top. Release 1.2 gates only the
capture entries of the top (section 12.3), and every other register with a
load enable is a flop with a hold mux ahead of D, clocked every cycle.

In release 1.3 each of the top's own banks of 8 or more registers that share
a load enable loads from a clock gate (``sg13g2_slgcp_1``, the project's
``clock_gate``) and has no hold branch. A narrower bank keeps its hold mux.
The enable of each gate is a function of registers of the bank's own clock.
Where a load condition also takes a port or a register of another clock,
that part stays as a hold term in the bank and the gate opens on the rest.
This applies to ``ro_data``, whose load needs ``ro_ready``, and to the L1A
queue entries, whose load needs ``queue_full``, which is formed from core
registers. The asynchronous resets are unchanged.

The gates are listed below. The load rate is the rate implied by the logic.
The measured duties of the workload run are not given here. The widths are
those of the synthesis netlist (the decoder keeps 57 of its 64 code bits).

======================================== ======== ==================================== ======= ============================= ======================
Gate                                     Clock    Bank                                 Width   Enable                        Loads
======================================== ======== ==================================== ======= ============================= ======================
u_builder.u_trigger_gate                 core     ``trigger_*`` (head copy)            46      ``trigger_load``              1 per L1A
u_builder.g_entry[0..1].u_gate           core     ``entry_event``, ``_bx``, ``_lost``, 39 each capture into the entry        1 per L1A, alternating
                                                  ``_half``, ``_void`` of one entry
u_builder.u_west.u_word_gate             core     ``word`` of the west half            64      ``read``                      8 per event
u_builder.u_east.u_word_gate             core     ``word`` of the east half            64      ``read``                      8 per event
u_builder.u_issue_gate                   core     ``issue_base``, ``build_entry``,     12      ``event_start``               1 per event
                                                  ``build_pointer``
u_builder.u_decode.u_code_gate           core     ``code_held``, ``syndrome``,         64      link word in ``tag_words``    16 per event
                                                  ``parity``
u_builder.u_decode.u_data_gate           core     ``data``, ``corrected``,             59      ``held_valid``                16 per event
                                                  ``uncorrectable``
u_builder.u_fields_gate                  core     ``write_event``, ``_bx``, ``_lost``, 48      ``first_decoding``            1 per event
                                                  ``_half``, ``write_base``
u_builder.u_fix_gate                     core     ``fix_numbers``                      32      first word in ``tag_decoded`` 1 per event
u_builder.u_crc.u_term_gate              core     ``data_term``                        32      ``data_valid``                16 per event
u_builder.u_crc.u_state_gate             core     ``crc_state``                        32      ``term_valid``                16 per event
u_builder.u_write_gate                   core     ``write_address``, ``write_word``    74      item in ``tag_decoded``       18 per event
u_derandomizer.u_base_gate               core     ``event_base``                       10      ``event_start``               1 per event
u_derandomizer.u_words_gate              core     ``words``                            11      ``event_start`` or a read     up to 19 per event
u_derandomizer.u_ready_gate              core     ``ready_words``                      11      ``event_done`` or a read      up to 19 per event
u_derandomizer.u_pointer_gate            core     ``read_pointer``, ``read_index``,    18      a read                        9 to 18 per event
                                                  ``flight_bank``, ``flight_last``
u_derandomizer.buffer_entry[0..3].u_gate core     ``buffer`` entry                     65 each word written into the entry   4 or 5 per event
u_stream.u_data_gate                     core     ``ro_data``, ``ro_last``             65      ``head_valid`` and no pause   while a word waits
u_markers.u_count_gate                   core     ``bx_count``                         9       ``core_last_next``            1 in 3 (full), 1 in 2
                                                                                                                             (half)
u_rate_control.u_switch_gate             core     ``switch_bx``                        9       select change                 1 per rate change
u_fast_command.u_bx_gate                 transmit ``bx_count_next``, ``bx_number``     21      ``bx_end``                    1 in 2
u_fast_command.u_number_gate             transmit ``event_number``                     24      L1A                           1 per L1A
u_fast_command.u_count_gate              transmit ``event_count``                      24      L1A or EC0                    1 per L1A or EC0
u_fast_command.g_queue[0..3].u_gate      transmit L1A queue entry                      46 each L1A at the write index        1 per 4 L1As
======================================== ======== ==================================== ======= ============================= ======================

The 31 gates hold 1,251 registers, and with the four capture gates of
release 1.2, 3,299 of the top's 3,814 registers load from a gate. The
decoder has one register more than in release 1.2 (``held_valid``, the
enable of its second stage).

The other candidate banks, which stay on their clock, are listed below.

=========================================== ======== ===== ==========================================
Bank                                        Clock    Width Reason
=========================================== ======== ===== ==========================================
u_fast_command.fc_data_sampled              transmit 16    follows ``fc_data`` every cycle and drives
                                                           the partitions, no enable
u_builder.count_now                         core     9     copy of ``bx_count_next`` taken every
                                                           cycle, no enable
u_builder.tag_words, u_decode.tag_held/out  core     8     each tag must fall to zero behind the
                                                           last word of an event, no enable
u_builder.link_valid, link_half             core     2     eight banks of 2, one per link, below the
                                                           threshold
u_regs.events and u_regs.lost               core     48    ``top_regs``, which the locked unit bench
                                                           of the counters elaborates without the
                                                           gate cell
u_regs.level_shadow                         ring     10    ``top_regs``, as above
u_regs.u_busy_level.dst_data                core     10    ``config_load``, shared with link_pair
u_regs.u_core_status.src_hold               core     61    ``status_snapshot``, shared with link_pair
u_regs.u_tx_status.src_hold                 transmit 25    ``status_snapshot``, shared with link_pair
u_regs.u_core_status.dst_data               ring     61    ``status_snapshot``, shared with link_pair
u_regs.u_tx_status.dst_data                 ring     25    ``status_snapshot``, shared with link_pair
u_ring.data_shift                           ring     32    ``ring_node``, shared with link_pair
u_ring.reg_address                          ring     8     ``ring_node``, shared with link_pair
=========================================== ======== ===== ==========================================

The last seven banks are in modules that the partition instantiates too, so
they are gated, or not, with the partition. Their enables are formed from
registers of their own clock (the outputs of the load and snapshot
synchronizers), so the rules above would allow their gates. Both levels keep them as in
release 1.2.

Some registers of the builder, the derandomizer and the stream were
clocked every cycle in release 1.2 and changed, or held their value, without
effect while the builder idles. They now load only in the cycles listed
below, and their outputs are the same in every cycle in which they are
used.

* The decoder's code stage loads only with a link word (16 of the 18 items
  of an event) and its data stage one cycle later. Before, the code stage
  followed the half words and the empty mark of the build entry, which
  change when an entry is captured while the builder idles.
* ``fix_numbers`` loads in the cycle after the event fields, once per
  event, and holds until the trailer of that event is written.
* The write stage's address and word load only with an item, so the
  derandomizer SRAMs' address and data inputs hold while the builder idles.
  The SRAMs are selected (``A_MEN``) only in the cycles that write or read
  them, as in release 1.2.
* The derandomizer's word counts and read pointer load only with an event
  start, an event end or a read.
* ``ro_data`` loads only while a word waits in the derandomizer and the
  stream is not paused, so not while the stream is paused for a rate change.

A rate change switches the core clock between 120.24 and 80.16 MHz through
``u_core_mux``. Every gate of the core domain stands after the mux and the
test mux. The clock that stops during the switch stops low, and the gate's
latch is open while the clock is low, so it holds the enable that the
registers formed at the last edge of the old clock. The first edge of the
new clock loads exactly the banks that the hold muxes of release 1.2 would
have loaded. No load is left pending across the stop, since every enable is
formed anew at each edge from registers of the same clock. The time from the
last old edge to the first new edge is longer than a period of either
clock, so the gating check of each rate covers the change. The gate cannot
shorten a pulse of the mux, because its latch changes only while the clock
is low. The top has no gated bank in the word domain, and the transmit and
ring clocks never switch.

The gate's latch is not reset. While a bank's reset is asserted its gate is
open, and at power-up the core clock stays low until the muxes leave reset,
so each latch holds a known enable before the first edge. The reset is
released at a clock edge by its synchronizer, and the latch then takes the
load enable, which is low in the first cycle because every register that
forms it is at its reset value (no L1A, no item, no read, no marker). A
reset of one domain alone leaves the gates of another domain as they were.
The L1A queue entries open on the chip reset, as their registers reset
only with the whole block (section 8).

In scan shift ``scan_en`` holds every gate open at ``test_clk``, so every
gated register shifts. The chains are stitched by clock tree, traced through
the gates, so a gated register lies on the tree of its domain and needs no
lockup latch from its ungated neighbours. ``scan_en`` reaches every unit of
the top that holds a gate: the fast-command unit, the BX markers, the
builder with its decoder and CRC, the derandomizer, the stream and the
rate control. In capture the gates follow their functional
enables. In ``test_mode`` the reset term of each enable comes from the reset
port through the synchronizer's bypass, as the reset pins of the registers
do.

No register of the transfers between the word and core clocks is at the
top. These transfers lie inside the partitions, whose section of this
specification covers them. The top's gated banks that take data from
another clock are the head copy and ``bx_count`` (from transmit registers
that change only at BX boundaries), and the top's gated sources of a
crossing are the L1A queue entries and ``bx_count_next``. Their enables are formed in the destination's or the
source's own domain, so no enable crosses a clock. The transmit and core
clocks are related and their transfers keep the relations of section 12.5,
with the gate inside the clock tree that is built to the same latency. No
synchronizer stage and no register of the clock muxes is gated. The top
has no PHY-facing register. Its PHY paths are the port buffers of section
12.6.

11 Floorplan
============

11.1 Outline
------------

The block lies between the PHY row to the north and the readout block to
the south. Its outline is 5,559.84 by 1,345.68 um, 4.13 times as long as it
is tall (section 11.6). The four partitions sit in a row along the north
edge, u_pair0 to the west, with 30 um channels between them (limit 40 um),
so that each partition's PHY pins face the PHY row. A strip of six rows
between the partitions and the north edge holds the buffer of every PHY
port, since each port of the block must meet a buffer before a partition
pin. Each buffer stands under its port, so the buffers fill the upper
three rows and the lower three stay empty. The strip's height is set by
the wires that run along it to the west channel rather than by its cells.
With three rows, and the band three rows taller, global routing overflowed
at the strip's west end (three times the capacity near x = 29 um) and
stopped (run R18). The top owns a band of 340 um along the south edge. The main
dimensions are given below, as the flow derives them from the first
scan-inserted synthesis (run R03 of the run records).

============================= ==================== =========================
Item                          Size (um)            Set by
============================= ==================== =========================
SRAM macro                    784.48 x 191.34      kit
partition                     1,352.16 x 979.02    SRAM column, 52% start
channel between partitions    30.24                limit 40
port buffer strip height      22.68                six rows, wires along it
south band height             340.20               strip over the SRAMs
block                         5,559.84 x 1,345.68  row, strip and band
============================= ==================== =========================

11.2 Partition
--------------

The partition's height is set by its SRAM column. The four SRAMs take
765 um of the 979 um, and the two 70 um link channels, the SRAM halos and
the margins share the rest. A channel of 70 um gives the 32 routing tracks
that its mouth needs. Its width is set by 52% starting utilization (cell area
over the core area less the macros), taken from the first scan-inserted
synthesis (section 12.1).

The SRAMs (pins on the bottom edge, Metal1 to Metal4 blocked) are stacked
in a centre column, each with a halo, in the order below from north to
south.

======== ============================ ===========
Position Object                       Orientation
======== ============================ ===========
1        link a SRAM 0, pins down     R0
2        link a channel
3        link a SRAM 1, pins up       MX
4        link b SRAM 0, pins down     R0
5        link b channel
6        link b SRAM 1, pins up, on   MX
         the south edge
======== ============================ ===========

Link a's logic fills a column on the west side under its PHY pins, and link
b's a column on the east side. Each link's channel holds its buffer control
and the SRAM input and output registers and opens to its own logic column.
Data flows from the PHY pins south through the aligner and decoder, into the
channel, and out of the column's south edge as ``rd_data``. No bus crosses
an SRAM. Partitions route signals on Metal1 to Metal5.

11.3 Pins
---------

Pins are placed by interface, as listed below. No partition pin lies under
the SRAM column, because its lowest SRAM sits on the south edge. Every
signal port of both levels meets one buffer before any logic or partition
pin, and the flow puts one back wherever timing repair has taken it out or
turned it into an inverter pair.

================= ============================== ==============================
Interface         daq_top                        link_pair
================= ============================== ==============================
PHY               north, in PHY order over each  north, in PHY order, link a
                  partition                      west of link b
readout           south, centre
read bus                                         south, under each link's
                                                 logic column
BX and commands   fast commands west             south, under a logic column
ring              in west, out east              in west, out east
clocks            south, centre                  south, under a logic column
control and test  south                          south, under a logic column
================= ============================== ==============================

11.4 South band
---------------

The read buses drop from the partitions into the band on Metal3 and Metal5.
The two derandomizer SRAMs sit side by side at the band's centre on its
south edge, pins facing north. The capture queue is split into a west half
(links 0 to 3) west of them and an east half (links 4 to 7) east of them,
each beside the read buses that it serves. The builder, its CRC and the
derandomizer control sit in the strip above the SRAMs, which carries only
64-bit word paths. A gap between the SRAMs carries the stream to the
readout pins at the south centre. The fast-command input registers and the
top's ring node sit at the band's west end, and the clock muxes near the
centre next to the clock pins. The derandomizer's read registers and the
stream are held between the two banks, so that each bank's read data stays
short.

The band was first 302 um high, which left about 108 um above the SRAMs.
An unsplit capture queue there would have needed about 660 nets to cross
against 516 raw tracks, and its 2,120 flops alone would have filled 79% of
that strip. With the queue split, the routed top still needed 963 nets
across the strip over bank 1 against 794 tracks, and its detailed route
stalled there, so the band was raised by ten rows to 340 um, which leaves
about 145 um above the SRAMs. The track count at every cut of the band is
checked against demand before each top placement.

11.5 Power grid
---------------

The grid layers are listed below.

========== ========== ==========================================================
Layer      Direction  Use
========== ========== ==========================================================
Metal1     horizontal standard-cell rails
Metal5     horizontal partition straps, also over the SRAMs, crossing their
                      vertical Metal4 supply pins
TopMetal1  vertical   partition straps over the full height, which are the
                      partition's supply pins, continued by the top through
                      the band on the same pitch and offsets
TopMetal2  horizontal chip straps that feed the block
========== ========== ==========================================================

The top's TopMetal1 straps meet the partitions' straps at their south and
north edges, so every strap column runs the full height of the block.
TopMetal2 belongs to the chip, whose straps cross the TopMetal1 straps and
feed them. Sign-off takes the supplies as ideal at each level's TopMetal1
pins, at the strap ends on both edges of the top and along the whole
length of the partition's straps. The top routes up to TopMetal1. Static IR
drop is limited to 1.5% at each level, because the drops of the two levels
add and the budget is 3% per rail.

11.6 Aspect ratio
-----------------

The requirements ask for an outline about five times as long as it is
tall. The outline is 4.13 times as long, because its height is a stack of
parts that each have a fixed size, and its width follows from the
partitions' starting utilization. The parts of the height are given below.

====================== =========== ==========================================
Part                   Height (um) Set by
====================== =========== ==========================================
south margin           3.78        one row, grid vias inside the outline
south band             336.42      derandomizer SRAM (191.34), its halo and
                                   the strip above it for the read buses
partition              979.02      SRAM column
port buffer strip      22.68       six rows, wires along it, one buffer
                                   per PHY port in the upper three
north margin           3.78        one row
block                  1,345.68
====================== =========== ==========================================

The partition's column holds four SRAMs of 191.34 um (765.36 um), two link
channels of 70 um with the halos of the SRAMs beside them and the rounding
to rows (92.16 um each), the halos between link a's SRAM 1 and link b's
SRAM 0 (20.34 um), and the margins (9.00 um). A channel of 70 um gives its
mouth the 32 tracks that it needs, where 50 um gave 20 to 24, and each
channel holds its link's buffer (1,712 cells in run R13). The band's strip
above the SRAMs is 145.08 um high, which gives 345 Metal3 and 718 Metal5
tracks across a bank (run R13, section 11.4).

The width is four partitions of 1,352.16 um and five channels of 30.24 um,
5,559.84 um. In run R13 a partition needs (322,689 um2 / 0.52 +
680,075 um2) / 979.02 um = 1,328.50 um, rounded up so that a partition and
its channel span whole strap pitches (section 12.1).

The ways towards a 5:1 outline at the same starting utilization are given
below, and none of them keeps every target.

======================= ===================== ========== ============================================
Way                     Outline (um)          Area (mm2) What no longer holds
======================= ===================== ========== ============================================
same height             6,728.40 x 1,345.68   9.054      The cells stay as they are, so the
                                                         1,168.56 um more width either widens the
                                                         channels to 264 um (limit 40 um) or the
                                                         partitions to 1,644 um, which starts their
                                                         rows at 35% against the 52% target. The outer
                                                         partitions move 351 um (wider channels) to
                                                         438 um (wider partitions) further from the
                                                         clock pins and the builder at the band's
                                                         centre, which lie 2,074 um from them now.
same area               6,116.28 x 1,223.26   7.482      122.42 um of the height must go. Taken
                                                         from the band, the strip above the SRAMs
                                                         falls to 23 um and the tracks across a bank
                                                         from 1,063 to about 480, where the routed top
                                                         needed 963 nets across the strip over
                                                         bank 1. Taken from the link channels, each
                                                         falls to 8.8 um, where 50 um already left
                                                         its mouth 20 to 24 tracks of the 32 it
                                                         needs.
SRAMs two by two        11,089.44 x 850.50    9.432      The partition becomes 2,734.56 by 483.84 um
                                                         and the outline overshoots to 13.0:1.
======================= ===================== ========== ============================================

With the band and the strip as they are, a 5:1 block of the same area
would need partitions of about 1,514 by 875 um. A column of four SRAMs
cannot be shorter than 979.02 um, and the next shorter arrangement sets
the four SRAMs two high and two wide, so the partition has only these two
shapes, and 4.13:1 is the one nearer five. Dropping the port buffer strip would give 4.20:1 and leave the
PHY ports without their buffers.

Setting the derandomizer SRAMs under the SRAM columns of u_pair1 and
u_pair2, where no read bus drops, was also weighed. The band could then
shrink to about 253 um (an SRAM, its halo and the 45.36 um read fence), for
about 4.4:1. The two pins of each read bit would then lie 1,382.40 um apart
instead of 904.48 um, and the read buffer has under a nanosecond of the
core period left after the SRAM's clock-to-output. Run R03 had to fence the
read side between the banks once one bank's read data ran 900 um. The
floorplan is kept as it is.

11.7 Spare cells
----------------

Both levels carry groups of spare cells, so that a logic change can be
made in the metal layers alone. A group stands on a grid over every free
area of the rows that holds logic: the partition's two logic columns and
its two link channels, and the top's band and the rows of the strip over
the PHY ports' buffers. The SRAMs with their halos and the partitions hold
no rows and so no group. The grid's pitch is at most 140 by 110 um in the
partition and 150 by 125 um at the top, which leaves every point of a row
within about 92 um of a group's centre. Spare cells may take at most 1.5%
of the level's cell area, and no logic cell may lie more than 100 um from
the centre of a group.

A change of logic most often needs an inverting gate of two inputs and an
inverter, a buffer to tap a loaded net, a mux where a select changes, an
and-or-invert for a new enable term, and a flop with reset for a new state
bit (release 1.2's change needed 4 flops and 22 gates in each partition,
and new base layers for them). Every group of the partition holds the
gates and the mux, and the two kinds alternate along the grid, one with a
buffer and the other with a flop. The top's band is long and full, so its
groups are smaller and of three kinds in turn. Every group also holds the
tie cells of its inputs, at most 8 inputs a tie cell. The kinds are listed
below.

========== ===== ========================================================== =========
Level      Kind  Cells                                                      Area (um2)
========== ===== ========================================================== =========
link_pair  1     2 ``nand2_1``, 2 ``nor2_1``, ``inv_2``, ``buf_2``,          87.1
                 ``mux2_1``, ``a21oi_1``, 2 ``tielo``
link_pair  2     ``dfrbpq_1``, ``nand2_1``, ``nor2_1``, ``inv_2``,           112.5
                 ``mux2_1``, ``a21oi_1``, ``tielo``, ``tiehi``
daq_top    1     ``nand2_1``, ``nor2_1``, ``inv_2``, ``a21oi_1``, ``tielo``  38.1
daq_top    2     ``mux2_1``, ``buf_2``, ``nand2_1``, ``nor2_1``, ``tielo``   49.0
daq_top    3     ``dfrbpq_1``, ``inv_2``, ``tielo``, ``tiehi``               70.8
========== ===== ========================================================== =========

12 Sizes and margins
====================

12.1 Partition size
-------------------

About 3,300 scan flops and 13,700 gates at about 21 um2 a cell come to
about 360,000 um2. At 52% this needs 690,000 um2 of core area outside the
macros. The four SRAMs add 600,400 um2 plus their halos, about 1.33 mm2 in
all, which over the 925 um height of the plan gives a width of about
1,440 um. The first scan-inserted synthesis gave 322,758 um2 of cells,
and with the 979 um column the width comes to 1,328.64 um, rounded up to
1,352.16 um so that a partition and its channel span whole strap pitches
of the top. The rows then start at 50.1% utilization.

12.2 Latency buffer
-------------------

Each link has two SRAMs, so the eight links need 16 and the derandomizer
adds 2, 18 in all. An entry is 114 bits (3 flags, 6 RS flags, 3 address
bits and the 102-bit payload), two SEC-DED data fields of 57 bits.

The buffer is addressed by BX mod 512. The entry of BX b is written in BX
b+2 (b+3 at half rate), read in BX b+L+4 and overwritten in BX b+514 (b+515)
when its address comes round again. The read offset of 4 BX is the smallest
that reads after the half-rate write at latency 0, because the write of BX
b+3 in core phase 1 precedes the read of BX b+4 in core phase 0. Reading
before the overwrite needs L+4 < 514 at full rate and L+4 < 515 at half
rate, so L could reach 509. The range stops at 500, which leaves 10 BX at
full rate and 11 BX at half rate between the read and the overwrite.

12.3 Capture queue and derandomizer
-----------------------------------

A capture entry holds eight 128-bit slices, the 12-bit BX number and the
24-bit event number, 1,060 bits, so the two entries take about 2,120 flops.
They sit behind clock gates, split into the two halves of section 11.4.

An event takes 18 core cycles to build, which is 6 BX at full rate and 9 BX
at half rate. The builder therefore clears one event per 6 (9) BX, and the
two capture entries absorb one more, which gives the rule of k+1 L1As in
any window of 6k (9k) BX. A capture entry is free again after slot 15 of
its event, 8 of the 9 BX at half rate, so at the limit of the rule the
builder has 1 BX to spare. The stop of a rate change takes up to 1.7 BX of
building time, which is why an L1A may then wait for a capture entry
instead (section 6.5). Near a change the 9k windows apply at full rate too, because
events accepted at the full-rate rule just before a change to half rate
would be built at the slower rate.

The L1A queue holds four L1As of 46 bits (read BX, event number, BX number
and a lost mark), and the core holds the next one in a register of its own.
At one L1A per BX an L1A waits from the end of its BX to phase 1 of BX n+4,
so four are queued at most, and the accepted rule never fills the queue.

The derandomizer holds 1024 words, 56 whole events. When ``fc_busy`` rises,
the capture queue can still hold two events (one of them partly written),
and the trigger may send four more L1As before it stops. These six events
need 6 x 18 = 108 words, so ``fc_busy`` rises above 1024 - 108 = 916 words.
A BUSY_LEVEL above 916 gives up this guarantee.

12.4 Relock budget
------------------

After a rate change every link must be relocked with clean frames within 64
BX. The same bound holds from the BX in which the word domain leaves reset
and from the BX in which a link's signal returns. The budget at the smallest
setting, ``HEADER_OFFSETS`` = 32, is given below for the worst window order,
in which the right offset lies in the last window searched. The payload is
scrambled, so a wrong candidate matches the 2-bit header in one frame out of
four, and after 6 frames 32 x 4^-6 = 0.008 wrong candidates of a window
survive on average.

====================================================== ========== ==========
Step                                                   Full (BX)  Half (BX)
====================================================== ========== ==========
mux switch-over and search restart                     4          4
search (wrong windows 6 frames each, then 16 to lock)  3 x 6 + 16 1 x 6 + 16
bitslip, up to 31 word cycles plus 4                   9          18
confirm (4 frames) and pipeline to a clean entry       7          8
total                                                  54         52
====================================================== ========== ==========

The search rows come to 34 and 22 BX. With 16 offsets the full-rate search
alone takes 7 x 6 + 16 = 58 BX and the total 78 BX, over the limit, so
``HEADER_OFFSETS`` stays at 32 or more. At the chosen 128 a single window
covers a full-rate frame, and the full-rate search row falls to 16 BX.
Above 64 offsets a half-rate window would span two frames, and offsets o
and o+64 would both lock, so at half rate a window holds at most 64
candidates.

12.5 Clock relations
--------------------

With BX = 1000/40.08 ns the three PLL clocks are BX/4 = 6.237525 ns,
BX/3 = 8.316700 ns and BX/2 = 12.475050 ns and coincide every BX. The
tightest setup relations at full rate are given below.

================== ======================================= ===================
Launch, capture    Edges                                   Setup relation
================== ======================================= ===================
word, core         word edge 1 to core edge 1              BX/12 = 2.079 ns
core, word         core edge 2 to word edge 3              BX/12 = 2.079 ns
transmit, core     transmit edge 1 to core edge 2          BX/6 = 4.158 ns
core, transmit     core edge 1 to transmit edge 1          BX/6 = 4.158 ns
================== ======================================= ===================

At half rate the word, core and transmit domains all run on clk_80, and
every transfer between them has a full period of 12.475 ns. Periods typed as
truncated decimals break these relations. With 6.2375 and 8.3167 ns, four
word periods are 24.9500 ns but three core periods are 24.9501 ns, so the
timer finds no common edge and times a crossing at about -1 ns.

12.6 Partition port budgets
---------------------------

The top's port budgets are locked, and the partition's are derived from
them. The partition's PHY pins lie 22.68 um below the top's north edge,
behind one port buffer, so the top keeps 5% of the period for that buffer
and its short route, and the partition gets the top's figure plus 5 points (50% for ``phy_rx_data``, 65% for ``phy_bitslip`` and
``phy_tx_data``). Every other partition input is driven by a top register,
whose register and route across the band take 60% of the period, so
``bx_word``, ``bx_core``, ``bx_count``, ``fc_data`` and ``fc_strobe`` get
40%. ``rd_data`` is captured by a top register in the south band, which
takes half the core period. The ring and scan ports keep the top's figures,
with one node per hop. The budgets of every port are listed in Charlock-DAQ
link receiver: interface, section 2.

The top's part of a PHY path is one ``sg13g2_buf_4`` in the strip and its
route to the partition's pin. That buffer and the nets on both sides of it
are kept out of the top's timing repair, because hold repair in scan shift
had turned 313 port buffers into delay cells and put 0.76 ns into a
``phy_bitslip`` output at full rate. Measured at the slow corner with the
late derate (run R14), the buffer and its wires take 0.184 ns at most on
``phy_bitslip`` and 0.155 ns on ``phy_rx_data``, against the 0.312 ns (5%)
that the derivation keeps for them, and 0.252 ns on ``phy_tx_data``
against 0.624 ns.

The rate select and the raw resets are asynchronous. The top bounds each to
one 160 MHz period from its port to the synchronizer that takes it, in both
rate modes. The partition takes 40% of that period (2.495 ns) from its pin,
and the top's route to the partition's pin the other 60%. A partition's
timing view cannot carry a bound that ignores clock latency, so flat timing
checks the sum.

12.7 Extraction and repair margins
----------------------------------

Sign-off extracts the routed layout once with the kit's OpenRCX rules and
the via resistances of the technology LEF, and scales capacitance by 1.12
at the slow corner and 0.88 at the fast one. The flow extracts with the
same rules, each corner's copy scaled by the same factor, and the same via
resistances, where the platform's defaults are a tenth of them. Before this
change the flow's slow-corner capacitance was 0.92 of sign-off's over all
nets and its net resistance 0.27 of it, and a setup slack read by the flow
was up to 0.44 ns better than the same endpoint timed on sign-off's
parasitics (an SRAM data input).

The mismatch that remains sets the margins of the repair on routed wires.
The comparison is given below, on the routed layouts of run R13, over
sign-off's 100 worst endpoints of every mode.

============================================ ========== ================
Item                                         Remaining  Margin
============================================ ========== ================
setup slack, slow corner, flow better by     0.038 ns   0.05 ns
hold slack, fast corner, flow better by      0.085 ns   0.10 ns
capacitance of nets of 10 fF or more         1.098      10%
net resistance                               1.007      11% on slew
============================================ ========== ================

Wire estimates before routing take the platform's figures per layer with
the slow corner's factor on capacitance and the LEF's via resistances, and
the design repair at global route keeps the same load and slew margins, so
that routed repair meets few new violations.

The hold figure is larger because the repair judges both corners on one
extraction with the slow corner's capacitance. Slew follows load and wire
RC, so its margin covers both ratios (1.098 x 1.007). The flow's timer
reads slack up to 0.20 ns lower than sign-off's on the same parasitics at
the top. That difference is not taken as margin.

12.8 Clock spread at the partition pins
---------------------------------------

A partition is timed alone with its clock ports arriving together, while
at the top its word, core, transmit and ring pins are reached through
trees of their own. For each of the modes full and half at both corners,
and for scan shift at the fast corner, ``make delivered-clocks`` reads the
routed top and takes the early and late arrival of both edges at every
partition clock pin. A transfer from clock A to clock B meets, for hold,
the late rising arrival at B's pin less the early one at A's, and for setup
the late arrival at A's pin less the early one at B's, each less the
derates of the stages that the two paths share (section 10.2). Hold takes
the fast corner and setup the slow one, and each figure is the worst of the
four instances. A lockup latch opens on its clock's falling edge, whose
latency is taken against another pin's rising edge, the latest in mode full
at the slow corner and the earliest in either mode at the fast one. In scan
shift the ring pin's late arrival is taken against the earliest of the
other pins.

Two sets of figures come from this. The partition's sign-off constraints of
modes full and half add the measured figures of the final routed top
(``delivered_clocks.tcl``) to the clocks' own uncertainty, as inter-clock
uncertainty between rising edges, so that the partition's own timing sees
what flat timing sees. The paths out of the lockup latches start on falling
edges and keep the clocks' own uncertainty. The layout takes budgets
(``clock_budgets.tcl``), made the same way from the earlier routed tops of
run R18 with allowances of 0.02 ns on hold and 0.11 ns on setup, the
largest rises seen between its first two routed tops, and never lowered,
since the top's placement and pin alignment follow the partition's views
and the figures move from one routed top to the next. The budgets feed the falling-edge
spread and the ring lag of the repair's constraints (section 10.2) and the
transfer stage below. Only the word-to-core transfers are tight: at full
rate they have 2.079 ns from a word edge to the next core edge, and every
other pair has more than 5 ns. The figures of the release are given below,
in ns.

====== ========= ========= ========= ========= ========= =========
Mode   Launch    Capture   Hold,     Hold,     Setup,    Setup,
                           delivered budget    delivered budget
====== ========= ========= ========= ========= ========= =========
full   clk_word  clk_core  0.157     0.210     0.385     0.476
full   clk_core  clk_word  0.160     0.215     0.305     0.486
full   clk_tx    clk_word  0.202     0.221     0.372     0.483
full   clk_tx    clk_core  0.201     0.231     0.397     0.440
half   clk_word  clk_core  0.088     0.157     0.342     0.691
half   clk_core  clk_word  0.150     0.306     0.178     0.406
half   clk_tx    clk_word  0.181     0.296     0.245     0.323
half   clk_tx    clk_core  0.149     0.227     0.310     0.333
====== ========= ========= ========= ========= ========= =========

The falling edges and the ring lag are given below, in ns, in the same way.

=============================================== ========= =========
Item                                            Delivered Budget
=============================================== ========= =========
latest fall after another pin's rise (full)     0.224     0.453
earliest fall before another pin's rise         -0.271    -0.314
test clock's lag at the ring pin (shift, fast)  0.221     0.435
=============================================== ========= =========

The final top (run R19) delivers every figure within its budget. The top
of run R18 had delivered more in three places, by 0.029 ns at most. The
budgets shape the layout only. What the top delivers is judged by the
partition's sign-off with the delivered figures and by flat timing.

The layout's repair leaves the transfer figures out. With them, it padded
the word-to-core transfers with delay cells up to its margin, 0.67 ns at
the slow corner, and flat setup at full rate fell to -0.099 ns (run R18).
After the routed repair a stage of its own pads each word-to-core endpoint
whose hold slack at the fast corner, with the larger hold budget of the two
modes, is under the hold margin of section 12.7 (0.10 ns). It puts
``sg13g2_buf_1`` cells at the endpoint's D pin, one at a time, and stops
before the setup slack at the slow corner, with the setup budget, falls
under the setup margin (0.05 ns). A buffer gives 1.9 times its fast-corner
delay at the slow corner, where a delay cell gives 2.1 times.
``check-delivered-clocks`` measures the routed top again and fails where it
delivers more than the partition's sign-off figures allow.

Pin alignment stays in mode full at the slow corner. The stages for the
early pins of an instance are judged together first and kept if together
they narrow the spread, and otherwise each is judged alone, since a word
and a transmit pin that both run ahead of the core pin each widen the
spread alone. It leaves 0.061 ns at most between an instance's pins (run
R19). In mode half at the fast corner the word pins then arrive 0.029 to
0.033 ns after the core pins, which adds to the hold of the word-to-core
transfers. Alignment in other modes and corners was not tried. The
delivered figures include it.

13 Test
=======

Scan shift runs every register from ``test_clk`` at 25 MHz. ``test_mode``
selects the test clock at each root and bypasses the reset synchronizers,
and ``scan_en`` shifts. Each partition has eight chains, ``scan_in[7:0]`` to
``scan_out[7:0]``, and the block has eight chains on the same port names.
Block chain j threads the top's own segment j and then chain j of u_pair0 to
u_pair3, with a lockup latch and a delay cell wherever a chain changes
tree (section 10.2). No chain ends on a synchronizer's first stage. The mux
control registers stay out of the chains (section 10.1). Clock gates are ``sg13g2_slgcp_1``, with ``scan_en``
on their test pin.

14 RTL freeze
=============

The RTL of both levels is frozen at commit ``79a8f68``, the RTL that the
layouts of the first full pass are built from. From then on an RTL change
needs a reason from a report, a review or a failing test, and the change
and its reason are recorded with the run that follows it.

Release 1.1 (commit ``18a2db8``) is built from the frozen RTL. Release 1.2
leaves the frozen sources as they are and changes the RTL by the patch
``eco/history_holdoff.patch``, which the build applies to a copy of the
sources. The patch adds the history state of section 3.4 to
``descrambler58`` and gates ``correct_valid`` of ``link_rx`` with it. Its
reason is a failing test. test=reset_core, which reads every valid entry
after lone core resets, fails on release 1.1's RTL (run R22). The first
wrong entry is that of link 0 for BX 1579 of the bench at half rate, the
entry of BX r+1 of section 3.7 with the reset input rising in core phase 0
of BX 1577, where payload bits 42, 38, 36 and 35 differ from the model.
