.. ===========================================================================
.. specification.rst : Charlock-DAQ link receiver specification
.. ===========================================================================

=======================================
Charlock-DAQ link receiver: specification
=======================================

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
west half) and link 2K+1 (link b, east half).

The sizing parameter ``HEADER_OFFSETS`` (header-search offsets checked per
frame) lives in the package ``daq_pkg``. Its accepted range is 32 to 128.

2 Clocks, BX and modes
======================

2.1 Clocks
----------

All periods derive from one BX constant, BX = 1000/40.08 ns = 24.950100 ns.

=========== ============ ============== ============================================
Port        Frequency    Period (ns)    Role
=========== ============ ============== ============================================
clk_160     160.32 MHz   BX/4           word clock at full rate
clk_120     120.24 MHz   BX/3           core clock at full rate
clk_80      80.16 MHz    BX/2           transmit clock; word and core clock at half rate
ring_clk    20 MHz       50             register ring, asynchronous
test_clk    25 MHz       40             scan shift only
=========== ============ ============== ============================================

A BX boundary is an instant at which clk_160, clk_120 and clk_80 all rise.
Within a BX the rising edges of a clock are numbered from 0; edge 0 is at the
boundary. The cycle that starts at edge k is phase k. At full rate the word
clock has phases 0 to 3 and the core clock 0 to 2. At half rate both have
phases 0 and 1. The transmit clock always has phases 0 and 1.

2.2 Modes
---------

=========== =========== =========== ===========
Domain      full        half        shift
=========== =========== =========== ===========
word        clk_160     clk_80      test_clk
core        clk_120     clk_80      test_clk
transmit    clk_80      clk_80      test_clk
ring        ring_clk    ring_clk    test_clk
=========== =========== =========== ===========

The rate is selected by the asynchronous input ``rate_half`` (1 = half rate).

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
neither scrambled nor coded.

======== ===================== ===================
Field    Full rate (128 bits)  Half rate (64 bits)
======== ===================== ===================
header   F[127:126] = 2'b10    F[63:62] = 2'b10
Q        F[125:24], 102 bits   F[61:16], 46 bits
parity   F[23:0], 3 x 8 bits   F[15:0], 2 x 8 bits
======== ===================== ===================

The payload holds the slow-control bits first: P = {IC[1:0], EC[1:0],
user}, with 98 user bits at full rate and 42 at half rate.

3.3 RS(15,13) over GF(16)
-------------------------

The field polynomial is x^4 + x + 1 and alpha = 4'b0010. The generator is
g(x) = (x + alpha)(x + alpha^2) = x^2 + alpha^5 x + alpha^3. A codeword is
c(x) = sum m_j x^(j+2) + p1 x + p0, systematic, with p1 x + p0 =
(m(x) x^2) mod g(x). Symbol bit 3 is the coefficient of x^3.

Interleaving. The data region is D = {2'b00, Q} (104 bits at full rate, 48
at half). Slot i is D[4i+3:4i]. With K codewords (3 at full rate, 2 at half)
slot i is data symbol m_j, j = i div K, of codeword k = i mod K. The parity
region R (F[23:0] or F[15:0]) has slots R[4i+3:4i]; slot i is parity symbol
p_(i div K) of codeword i mod K. The top two bits of the last data slot are
the shortening zeros and are not transmitted.

========= ================================= ===========================
Codeword  Full rate data symbols (length n)  Half rate data symbols (n)
========= ================================= ===========================
0         9 (11)                             6 (8)
1         9 (11), last holds Q[101:100]      6 (8), last holds Q[45:44]
2         8 (10)                             none
========= ================================= ===========================

Decoding computes S1 = c(alpha) and S2 = c(alpha^2) per codeword. Both zero:
no error. Both nonzero: the error position is p = log S2 - log S1 (mod 15)
and the value e = S1^2 / S2; if p < n the symbol at position p is corrected
(positions 0 and 1 are parity) and the codeword counts as corrected,
otherwise it is uncorrectable. Exactly one zero: uncorrectable. An
uncorrectable codeword is passed on uncorrected.

3.4 Descrambler
---------------

The payload is scrambled by the front end with the self-synchronizing
polynomial x^58 + x^39 + 1. The bits of P are taken in order from the MSB,
frame after frame, as one stream p_t. The line carries q_t = p_t ^ q_(t-39)
^ q_(t-58), and the receiver recovers p_t = q_t ^ q_(t-39) ^ q_(t-58). The
stream is continuous across frames and across rates, so the first 58 bits
after a break are not recovered.

3.5 Frame alignment
-------------------

The aligner looks at the word stream in blocks of one frame length (four
words at full rate, two at half) on a free-running block counter. A
candidate offset o (0 to 127 at full rate, 0 to 63 at half) puts the header
at bits o and o+1 of the block, counted from the first bit. Offsets are
searched in windows of ``HEADER_OFFSETS`` offsets (at most 64 at half rate),
window w holding offsets w*HEADER_OFFSETS upwards. Every block, each
surviving candidate of the window is checked against the header value. A
candidate that fails is dropped. When none survives, the next window starts
with all its candidates alive (wrapping to window 0). A candidate with 16
consecutive matches locks the search (the lowest such offset wins).

After the search locks at offset o, the aligner raises ``phy_bitslip`` for
o mod 32 consecutive word cycles, waits four word cycles, sets the gearbox's
word phase to o div 32 and confirms the header at bit 31 of that word for 4
frames. Any confirm miss restarts the search at window 0. While locked, a
header miss counts as a header error, and 4 consecutive misses unlock the
link and restart the search. A rate change restarts every link's search.

PHY bitslip contract: while ``phy_bitslip`` is high at a word-clock edge,
the PHY moves its word boundary one bit later in the stream (the skipped bit
is lost), and the moved words appear on ``phy_rx_data`` from four word
cycles later.

3.6 Receive pipeline
--------------------

The launch edge of a frame is the word-clock edge at which the PHY launches
its last word. The frame belongs to the BX that contains its launch edge.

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
entry of BX m-2 at full rate and BX m-3 at half rate: the frame that the
correct stage holds then, or an invalid entry if the stage holds no new
frame. For every lock phase the write edge comes 7 core cycles or less after
the launch edge (limit 8). A frame spends at most 4 core cycles between the
crossing capture and its write.

3.7 Latency buffer entry
------------------------

Each link has two 512x64 SRAMs addressed together by the frame's BX number
mod 512. An entry holds E[113:0] under two (64,57) SEC-DED codes: SRAM 0
holds code(E[113:57]) and SRAM 1 holds code(E[56:0]).

========== ===========================================================
Bits       Content
========== ===========================================================
E[113]     valid: the aligner was locked for this frame
E[112]     half: the frame was received at half rate
E[111]     header error
E[110:108] RS corrected, codeword 2 to 0
E[107:105] RS uncorrectable, codeword 2 to 0
E[104:102] entry's BX number mod 8 (its address mod 8)
E[101:0]   payload P (half rate: P in E[45:0], E[101:46] zero)
========== ===========================================================

An invalid entry has E = 0. After a core reset, a rate change or a break in
``bx_count``, entries read back as invalid until the BX that they hold has
been rewritten.

3.8 SEC-DED (64,57)
-------------------

Extended Hamming code. Codeword bits c[62:0] are positions 1 to 63
(position p in c[p-1]); parity bits sit at positions 1, 2, 4, 8, 16 and 32
and data bits fill the other positions in increasing order of both. Hamming
parity bit 2^i makes the XOR of all positions with bit i set equal to zero.
c[63] makes the XOR of all 64 bits zero. Decoding: syndrome s (6 bits) and
overall parity a. s = 0, a = 0: clean. a = 1: single error at position s (s
= 0 means c[63]), corrected. s /= 0, a = 0: uncorrectable.

3.9 Latency
-----------

An L1A in fast-command word n takes from link i the entry of BX n - L_i,
where L_i (0 to 500) is the link's programmed latency. Writes of larger
values store 500. The read slot of BX n+4 reads it; ``rd_data`` carries it
from the core phase 1 edge of BX n+4 to that of BX n+5.

4 Downlink
==========

Each link sends one 64-bit frame T[63:0] per BX as two 32-bit words,
T[63:32] in transmit phase 0 and T[31:0] in transmit phase 1. The frame
that carries fast-command word n is on ``phy_tx_data`` in BX n+2.

======== ===========================================================
Field    Content
======== ===========================================================
T[63:60] header 4'b1001
T[59:24] scrambled data, from {IC[1:0], EC[1:0], fc word[31:0]}
T[23:0]  parity of four RS(7,5) codewords
======== ===========================================================

The scrambler is self-synchronizing with x^36 + x^25 + 1, bits taken from
the MSB, continuous across frames: s_t = d_t ^ s_(t-25) ^ s_(t-36). RS(7,5)
over GF(8) uses x^3 + x + 1, alpha = 3'b010 and g(x) = (x + alpha)(x +
alpha^2), systematic as in section 3.3. The 36-bit data field has slots of 3
bits (slot i is bits [3i+2:3i]), slot i being data symbol i div 4 of
codeword i mod 4 (three data symbols, n = 5). Parity slot i of T[23:0] is
parity symbol i div 4 of codeword i mod 4. IC and EC come from the link's
register.

5 Fast commands
===============

The 32-bit fast-command word arrives as two 16-bit halves on ``fc_data``,
bits [31:16] with ``fc_strobe`` high, then bits [15:0].

===== =====================================================
Bit   Meaning
===== =====================================================
31    L1A
30    BC0: this BX gets BX number 0
29    EC0: the event-number count restarts at 0
28:0  passed to the downlinks unchanged
===== =====================================================

6 Events and readout
====================

6.1 Event format
----------------

An event is 18 words of 64 bits, sent in order.

====== ==================================================================
Word   Content
====== ==================================================================
0      [63:56] 8'hA5, [55:32] event number, [31:20] BX number,
       [19:12] valid bit of each link (link 0 in bit 12), [11] built at
       half rate, [10] rate mix (a valid frame of the other rate), [9] an
       L1A was lost since the previous event, [8] any link word
       uncorrectable, [7:0] zero
1..16  link i word w at 1+2i+w: [56:0] SEC-DED corrected data, [57]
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

On an L1A the capture queue (two entries) takes the eight ``rd_data``
slices, the BX number and the event number. The builder writes an event into
the derandomizer in 18 core cycles. The derandomizer holds 1024 words in two
banks interleaved by word address. A bank conflict between the writer and
the reader is won by the writer; the reader's buffer hides it.

6.3 Accepted L1A sequences
--------------------------

An L1A sequence is accepted without loss when, for every k >= 1, no window
of 6k BX at full rate (9k BX at half rate) holds more than k+1 L1As, and no
more than 4 L1As arrive while ``fc_busy`` is high. ``fc_busy`` is high when
the derandomizer holds more than 916 words or both capture entries are
taken, and during a transmit reset. An L1A that finds both capture entries
taken is counted as lost, its event number is used up, and the next event
carries the lost flag.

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
change. The stream resumes 8 BX after the core mux has switched.

7 Register ring
===============

7.1 Packets
-----------

The ring is one byte per ``ring_clk`` cycle, with a valid bit, through the
top's node and then u_pair0 to u_pair3. Every node registers each byte. A
packet is seven consecutive valid bytes, and packets are separated by at
least one idle cycle.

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
error for an unknown address); it returns read data in bytes 2 to 5. A node
that sees hop 1 to 6 forwards hop-1, and hop 7 passes unchanged. A write
takes effect after byte 5.

7.2 Partition registers
-----------------------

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
0x08    RS_CORR_A      RO    [15:0] corrected codewords, saturating
0x09    RS_CORR_B      RO
0x0A    RS_UNCORR_A    RO    [15:0] uncorrectable codewords, saturating
0x0B    RS_UNCORR_B    RO
0x0C    LOCKS_A        RO    [15:0] locks acquired, saturating
0x0D    LOCKS_B        RO
0x0E    CLEAR          WO    [0] clears every counter of the partition
======= ============== ===== ============================================

7.3 Top registers
-----------------

======= ============== ===== ============================================
Address Name           Type  Content
======= ============== ===== ============================================
0x00    ID             RO    0x44540100
0x01    BUSY_LEVEL     RW    [9:0] derandomizer words above which fc_busy
                             rises, default 916
0x02    L1A_COUNT      RO    [23:0] event number of the last L1A
0x03    EVENTS         RO    [31:0] events built
0x04    L1A_LOST       RO    [15:0] L1As lost, saturating
0x05    TOP_STATUS     RO    [0] core at half rate, [1] fc_busy, [2]
                             readout paused, [13:3] derandomizer words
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
refreshes continuously; a read returns a self-consistent copy at most 1 us
old.

8 Resets
========

Each domain has an asynchronous active-low reset, synchronized in every
level, bypassed by ``test_mode``. No port accepts a transfer while the
logic behind it is in reset.

========== ====================================================================
Reset      What a reset of this domain alone does
========== ====================================================================
word       Aligners restart the search, ``phy_bitslip`` is low; entries are
           written invalid until the links relock.
core       Capture queue, builder, derandomizer and stream are emptied
           (``ro_valid`` low); events in flight are lost. Latency-buffer
           entries read as invalid until rewritten. Core configuration is
           reloaded from the ring registers.
transmit   Fast commands are not taken and ``fc_busy`` is high. The BX
           number, event number and ``bx_count`` restart at 0; downlink
           frames stop (``phy_tx_data`` 0).
ring       Ring inputs are ignored and ``ring_out_valid`` is low; registers
           return to their defaults, which every domain then loads.
========== ====================================================================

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
  cycle after the top samples it: the partition samples the first half of
  word n, with ``fc_strobe`` high, at the boundary that starts BX n+1, and
  the second half at transmit edge 1 of BX n+1.
* ``rd_data`` of link a is bits [127:0] and of link b bits [255:128], each
  {SRAM 1 word, SRAM 0 word}, that is {code(E[56:0]), code(E[113:57])}. The
  top samples it at the first core edge after the phase 1 edge of BX n+4
  (phase 2 at full rate, phase 0 of BX n+5 at half rate).
