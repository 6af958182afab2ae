.. ===========================================================================
.. interface.rst : Charlock-DAQ ports, registers and interface timing
.. ===========================================================================

=====================================
Charlock-DAQ link receiver: interface
=====================================

1 Design
========

``daq_top`` sits between the PHY row to the north and the readout serializer
to the south. It takes one 32-bit word per word cycle from each of eight PHY
channels and returns bitslip requests and downlink words to them. It takes
fast commands from the trigger, streams events to the serializer and is
configured over a byte-wide register ring. Inside, four instances of
``link_pair`` serve two links each.

Frame, code and event formats are those of Charlock-DAQ link receiver:
specification, sections 3 to 6. BX, edge and phase numbering is that of its
section 2.1. The word clock is clk_160 at full rate and clk_80 at half rate,
and the core clock is clk_120 at full rate and clk_80 at half rate.

Budgets count from the mean clock arrival at the block's registers. An input
figure is the external delay after the launching edge (max, and min where
given). An output figure is the output delay reserved outside the block
before the capturing edge, so an output delay of 60% means the output is
valid 40% of the period after the edge. Percentages are of the period of the
port's clock. Inputs are driven by ``sg13g2_buf_4`` (clock inputs by
``sg13g2_buf_8``), and outputs drive 20 fF. In mode shift every port of
``daq_top`` is held to 50% of the test_clk period each way.

2 Ports
=======

2.1 daq_top
-----------

The ports of ``daq_top`` are listed below. Link i owns bits [32i+31:32i] of
each PHY bus.

============== === ========= ======== ==========================================
Port           Dir Bits      Clock    Budget
============== === ========= ======== ==========================================
clk_160        in  1         clock    none
clk_120        in  1         clock    none
clk_80         in  1         clock    none
ring_clk       in  1         clock    none
test_clk       in  1         clock    none
rate_half      in  1         async    max 6.238 ns to each synchronizer
rst_word_n     in  1         async    max 6.238 ns to each synchronizer
rst_core_n     in  1         async    max 6.238 ns to each synchronizer
rst_tx_n       in  1         async    max 6.238 ns to each synchronizer
rst_ring_n     in  1         async    max 6.238 ns to each synchronizer
test_mode      in  1         static   50% in shift
scan_en        in  1         static   50% in shift
scan_in        in  [7:0]     test_clk input 50% in every mode
scan_out       out [7:0]     test_clk output 50% in every mode, low until the
                                      chains are stitched
phy_rx_data    in  [255:0]   word     input max 45%, min 0.8 ns
phy_bitslip    out [7:0]     word     output 60%
phy_tx_data    out [255:0]   clk_80   output 60%
ro_data        out [63:0]    core     output 50%
ro_valid       out 1         core     output 50%
ro_last        out 1         core     output 50%
ro_ready       in  1         core     input 50%
ro_rate_half   out 1         core     output 50%
fc_data        in  [15:0]    clk_80   input 55%
fc_strobe      in  1         clk_80   input 55%
fc_busy        out 1         clk_80   output 55%
ring_in_data   in  [7:0]     ring_clk input 20 ns
ring_in_valid  in  1         ring_clk input 20 ns
ring_out_data  out [7:0]     ring_clk output 30 ns
ring_out_valid out 1         ring_clk output 30 ns
============== === ========= ======== ==========================================

2.2 link_pair
-------------

The ports of ``link_pair`` are listed below. Link a owns the low half of
each PHY bus and of ``rd_data``, and link b the high half.

============== === ========= ======== ==========================================
Port           Dir Bits      Clock    Budget
============== === ========= ======== ==========================================
clk_word       in  1         clock    none
clk_core       in  1         clock    none
clk_tx         in  1         clock    none
clk_ring       in  1         clock    none
rst_word_n     in  1         async    max 2.495 ns to the synchronizer
rst_core_n     in  1         async    max 2.495 ns to the synchronizer
rst_tx_n       in  1         async    max 2.495 ns to the synchronizer
rst_ring_n     in  1         async    max 2.495 ns to the synchronizer
rate_half      in  1         async    max 2.495 ns to the synchronizer
test_mode      in  1         static   none
scan_en        in  1         static   none
scan_in        in  [7:0]     test_clk input 50%
scan_out       out [7:0]     test_clk output 50%, low until the chains are
                                      stitched
phy_rx_data    in  [63:0]    clk_word input max 50%, min 0.8 ns
phy_bitslip    out [1:0]     clk_word output 65%
phy_tx_data    out [63:0]    clk_tx   output 65%
bx_word        in  1         clk_word input max 40%, min 0
bx_core        in  1         clk_core input max 40%, min 0
bx_count       in  [8:0]     clk_core input max 40%, min 0
fc_data        in  [15:0]    clk_tx   input max 40%, min 0
fc_strobe      in  1         clk_tx   input max 40%, min 0
rd_data        out [255:0]   clk_core output 50%
ring_in_data   in  [7:0]     clk_ring input 20 ns
ring_in_valid  in  1         clk_ring input 20 ns
ring_out_data  out [7:0]     clk_ring output 30 ns
ring_out_valid out 1         clk_ring output 30 ns
============== === ========= ======== ==========================================

In ``daq_top``, ``u_pairK`` takes ``phy_rx_data[64K+63:64K]``,
``phy_bitslip[2K+1:2K]`` and ``phy_tx_data[64K+63:64K]``. Its ``clk_word``
and ``clk_core`` come from the word and core roots, ``clk_tx`` is clk_80
through the matching gate and the test-clock mux, and ``clk_ring`` is
ring_clk through the test-clock mux. Resets and ``rate_half`` reach every
partition unsynchronized. The ring runs from ``ring_in`` through the top's
node and u_pair0 to u_pair3 to ``ring_out``. Until the scan chains are
stitched, every partition's ``scan_in`` is tied low.

Release 1.3 keeps every port, budget and function of release 1.2. Its
partition's ``scan_en``, unused in release 1.2, now holds the clock gates
open in scan shift, so the top must drive it as it drives the top's own
``scan_en``: low in the functional modes and high in shift (Charlock-DAQ
link receiver: specification, section 10.5).

3 PHY interface
===============

3.1 Receive
-----------

The PHY launches one 32-bit word per link at every word-clock edge, from the
same PLL clock as the block. Bit 31 of a word is the first bit on the line.
A word launched at an edge must be stable from 45% of the word period after
that edge until 0.8 ns after the next edge. A frame belongs to the BX that
contains the edge at which its last word is launched.

3.2 Bitslip
-----------

``phy_bitslip[i]`` asks the PHY of link i to slip. While it is high at a
word-clock edge, the PHY moves its word boundary one bit later in the stream
(the skipped bit is lost), and the moved words appear on ``phy_rx_data``
from four word cycles later. The block raises it only between a lock of the
header search and the confirmation, for o mod 32 consecutive word cycles at
lock offset o, and holds it low during a word reset.

3.3 Transmit
------------

Link i sends its downlink frame T[63:0] on ``phy_tx_data[32i+31:32i]`` on
clk_80, T[63:32] in transmit phase 0 and T[31:0] in transmit phase 1. The
frame that carries fast-command word n is sent in BX n+2. The rate mode does
not change the downlink. ``phy_tx_data`` is 0 during a transmit reset.

4 Fast commands
===============

4.1 Timing
----------

The trigger source sends one 32-bit word per BX as two halves on clk_80. It
launches bits [31:16] with ``fc_strobe`` high at the boundary that starts BX
n, and bits [15:0] with ``fc_strobe`` low at transmit edge 1 of BX n. The
block samples the first half at transmit edge 1 of BX n and the second half
at the boundary that starts BX n+1. ``fc_strobe`` must be high with every
first half and low with every second half. Each half must be stable from 55%
of the clk_80 period after its launch edge until the next edge.

4.2 Bits
--------

The command bits are listed below. Bits 28 to 0 reach every downlink
unchanged.

===== ====== ===============================================================
Bit   Name   Action
===== ====== ===============================================================
31    L1A    level-1 accept for BX n
30    BC0    BX n gets BX number 0
29    EC0    the event number restarts at 0, and an L1A in BX n gets 0
===== ====== ===============================================================

The BX number is 12 bits wide. It is 0 in the BX that carries BC0 and
increments every BX after, wrapping at 4096. The event number is 24 bits
wide and counts L1As. The first L1A after a transmit reset, and the first
L1A in or after the BX of an EC0, get event number 0. Every further L1A,
lost ones included, takes the next number. ``L1A_COUNT`` shows the event
number of the last L1A.

4.3 Accepted sequences and fc_busy
----------------------------------

An L1A of word n selects from link i the entry of BX n - L_i, where L_i is
the link's latency (0 to 500). An L1A sequence is accepted without loss when
both of these hold:

* for every k >= 1, no window of 6k BX at full rate (9k BX at half rate,
  and at either rate within 64 BX of a change of ``rate_half``) holds more
  than k+1 L1As,
* no more than 4 L1As arrive from a rise of ``fc_busy`` until its next fall.

``fc_busy`` is high while the derandomizer holds more than ``BUSY_LEVEL``
words (916 by default), while both capture entries are taken, and during a
transmit reset. The 18 words of an event count from the start of its build
until they move into the 4-word output buffer, so words in that buffer and
on ``ro_data`` do not count. ``fc_busy`` follows the word count and the
capture entries within 2 BX. The guarantee holds for a ``BUSY_LEVEL`` of 916
or less. ``fc_busy`` does not block an L1A. Every L1A that arrives outside a
transmit or core reset is either captured or counted as lost. An L1A whose
word a transmit reset cuts counts as arriving in the reset (section 8). An
L1A queued in the window that section 8 gives after a core reset counts as
arriving in the reset.

An L1A that finds both capture entries taken is lost. It builds no event,
``L1A_LOST`` counts it, its event number is used up, and the next event
carries the lost flag (word 0, bit 9). While the derandomizer lacks room for
a whole event the builder waits, so the derandomizer never overflows, and
further L1As are lost in the same way once both capture entries are taken.
An L1A that finds the L1A queue of the transmit domain full, which only a
sequence beyond the rule can do, is lost in the same way.

Across a rate change no L1A of an accepted sequence is lost. An L1A whose
entries cannot be read across the switch still builds its event, with
every link invalid (Charlock-DAQ link receiver: specification, section
6.5).

5 Readout stream
================

5.1 Handshake
-------------

``ro_data``, ``ro_valid``, ``ro_last`` and ``ro_ready`` form a valid/ready
stream on the core clock. A word transfers at a core edge at which
``ro_valid`` and ``ro_ready`` are both high. Once ``ro_valid`` is high,
``ro_valid``, ``ro_data`` and ``ro_last`` hold until the word transfers,
and only a core reset drops them. ``ro_ready`` may change at any edge.

Events are sent whole and in the order of their L1As, 18 words each, with
``ro_last`` high on word 17. With ``ro_ready`` high at full rate the stream
sustains one event per 18 core cycles.

With the stream idle and ``ro_ready`` high, word 0 of the event of an L1A in
BX n is taken at the core edge 13 2/3 BX after the start of BX n at full
rate and 18 1/2 BX at half rate, and is on ``ro_data`` from the edge before.
The capture is made at core phase 1 of BX n+4, and
28 core cycles follow for the 18-cycle build and the derandomizer's read
into the 4-word output buffer.

5.2 Rate change
---------------

``ro_rate_half`` is the select of the core mux. The serializer switches its
own clock mux from it. A change of ``rate_half`` is seen at the readout in
this order:

1. The word on ``ro_data``, if any, stays valid until it transfers, and
   ``ro_valid`` then stays low.
2. ``ro_rate_half`` changes at a core edge on the old core clock, together
   with the core mux select.
3. The core mux switches about 2 BX later. No core edge occurs for up to
   42 ns (1.7 BX).
4. ``ro_valid`` stays low until BX c+9, where c is the BX in which
   ``ro_rate_half`` changed, so for at least 8 BX, and the stream then
   resumes where it paused.

The serializer must have switched its own clock within those 8 BX. No word
is repeated or lost across the change. ``TOP_STATUS`` bit 2 is high from
the core's first sight of a change, the wait for ``ro_ready`` included,
until the stream resumes. ``rate_half`` must hold each value for at least 1 us,
because the word mux and the core domain synchronize it apart, and a
shorter pulse can reach one and not the other.

6 Register ring
===============

6.1 Packets
-----------

The ring carries one byte per ring_clk cycle with a valid bit. A packet is
seven consecutive valid bytes, and packets are separated by at least one
idle cycle. The master sends bytes as listed below, with byte 6 zero.

====== ==============================================================
Byte   Content
====== ==============================================================
0      [7] write, [6:4] hop, [3:0] zero
1      register address
2..5   data, bits [7:0] first
6      [0] acknowledge, [1] error, [7:2] zero
====== ==============================================================

Hop 0 addresses the top's node and hops 1 to 4 address u_pair0 to u_pair3.
The addressed node executes the access and forwards the packet with hop 7
and acknowledge set, with the error bit set for an unknown address. A read
returns its data in bytes 2 to 5, and a write passes its data on unchanged.
A node that sees hop 1 to 6 forwards hop-1, and hop 7 passes unchanged, so a
packet sent with hop 5 or 6 leaves the block with hop 0 or 1 and
acknowledge low. Every node registers each byte, so the five nodes delay a
packet by five ring_clk cycles from ``ring_in`` to ``ring_out``.

A write takes effect in the ring domain after byte 5. A node executes
packets in the order in which they arrive.

6.2 Access rules
----------------

The following rules hold at every node:

* A read of a configuration register returns the last value written to it
  (after the clamp of ``LATENCY_x``), even before that value has reached its
  destination domain.
* A configuration write reaches its destination domain within 1 us of the
  packet's last byte, as a whole and at one clock edge.
* A read of a status or counter register returns a copy taken in one
  source-domain cycle at most 1 us before the read.
* Counters marked saturating stop at their largest value.
* A write of 1 to bit 0 of ``CLEAR`` clears the counters of that node. A
  write of 0 has no effect.
* A write to a read-only register is acknowledged without error and has no
  effect. ``CLEAR`` reads as 0.
* An access to an unknown address is acknowledged with the error bit set and
  has no effect, and a read of it returns 0.
* Bits not listed read as 0, and writes to them have no effect.

6.3 Partition registers
-----------------------

Each partition (hops 1 to 4) holds the registers below. Configuration
registers take their reset values with a ring reset, and counters with the
reset of the domain that counts them or a ring reset (section 8).

======= ============== ===== ========== ======================================
Address Name           Type  Reset      Content
======= ============== ===== ========== ======================================
0x00    ID             RO    0x4C500100 identifier
0x01    LINK_CTRL      RW    0          [1:0] IC a, [3:2] EC a, [5:4] IC b,
                                        [7:6] EC b
0x02    LATENCY_A      RW    0          [8:0] latency of link a in BX. Bits
                                        8:0 of the write are taken, and a
                                        value above 500 stores 500.
0x03    LATENCY_B      RW    0          [8:0] latency of link b, as LATENCY_A
0x04    STATUS_A       RO               [0] locked, [1] searching, [2]
                                        slipping or confirming, [9:3] lock
                                        offset, [11:10] word phase of the
                                        last word, [12] half rate
0x05    STATUS_B       RO               as STATUS_A, for link b
0x06    HDR_ERR_A      RO    0          [15:0] header errors while locked
0x07    HDR_ERR_B      RO    0          as HDR_ERR_A, for link b
0x08    RS_CORR_A      RO    0          [15:0] corrected codewords of frames
                                        received while the link is locked
0x09    RS_CORR_B      RO    0          as RS_CORR_A, for link b
0x0A    RS_UNCORR_A    RO    0          [15:0] uncorrectable codewords of
                                        frames received while the link is
                                        locked
0x0B    RS_UNCORR_B    RO    0          as RS_UNCORR_A, for link b
0x0C    LOCKS_A        RO    0          [15:0] locks, each counted when its
                                        confirmation passes
0x0D    LOCKS_B        RO    0          as LOCKS_A, for link b
0x0E    CLEAR          WO               [0] clears every counter of the
                                        partition
======= ============== ===== ========== ======================================

The counters of the partition are 16 bits wide and saturating. A rate
change may add the counts of one frame to ``HDR_ERR_x``, ``RS_CORR_x`` and
``RS_UNCORR_x``: the frame that the word clock's switch cuts.

6.4 Top registers
-----------------

The top's node (hop 0) holds the registers below.

======= ============== ===== ========== ======================================
Address Name           Type  Reset      Content
======= ============== ===== ========== ======================================
0x00    ID             RO    0x44540100 identifier
0x01    BUSY_LEVEL     RW    916        [9:0] derandomizer words above which
                                        fc_busy rises
0x02    L1A_COUNT      RO    0          [23:0] event number of the last L1A
                                        since the transmit domain left
                                        reset, 0 before one. An EC0 alone
                                        leaves it unchanged.
0x03    EVENTS         RO    0          [31:0] events built
0x04    L1A_LOST       RO    0          [15:0] L1As lost, saturating
0x05    TOP_STATUS     RO               [0] core at half rate, [1] fc_busy,
                                        [2] readout paused, [13:3]
                                        derandomizer words, counted as for
                                        fc_busy (section 4.3)
0x06    CLEAR          WO               [0] clears EVENTS and L1A_LOST
======= ============== ===== ========== ======================================

7 Partition interface
=====================

The top drives every partition's BX and fast-command inputs from the same
registers. Their timing is listed below.

=========== ==================================================================
Port        Timing
=========== ==================================================================
bx_core     high for exactly one core cycle per BX, the last core cycle of
            BX n-1. The partition takes the rate of its core clock from
            the spacing, two core cycles at half rate and three at full
            rate.
bx_count    holds n from the cycle in which bx_core is high before BX n until
            the next marker, so a register clocked at the edge that starts
            BX n samples bx_core = 1 and bx_count = n
bx_word     high for the last word cycle of every BX
fc_data     the top's port sequence one transmit cycle later, the first half
            of word n (fc_strobe high) sampled at the boundary that starts BX
            n+1 and the second half at transmit edge 1 of BX n+1
rd_data     from the core phase 1 edge of BX m to that of BX m+1, the entry
            of BX m-4-L of each link (L its latency), as {code(E[56:0]),
            code(E[113:57])} per link
=========== ==================================================================

The top samples ``rd_data`` at the first core edge after the phase 1 edge
of BX n+4 for the L1A of word n (phase 2 at full rate, phase 0 of BX n+5 at
half rate). ``bx_count`` counts mod 512, and a value that is not the previous
one plus one is a break after which the partition's entries read as invalid
until rewritten.

8 Resets
========

Each of the four resets acts on its own domain in both levels. A domain
leaves reset at the second rising edge of its clock after its reset input
rises, and the word domain and the top's core and transmit domains no
earlier than the third after it falls, so a pulse with no rising edge
inside it ends one edge later there. No port accepts a transfer while the
logic behind it is in reset. A transfer presented before the domain has
left reset is ignored whole, even where it continues after that edge (a
fast-command word, a ring packet). A ring node takes a packet only after it
has seen an idle cycle out of reset. The outcome of each reset alone is
given below.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Reset
     - During the reset
     - After the reset
   * - word
     - ``phy_bitslip`` is low and ``phy_rx_data`` is ignored. Only a frame
       whose words all came before ``rst_word_n`` fell can still be written
       valid.
     - Every link searches from window 0. Its entries are written invalid
       until it relocks, which it does within 64 BX of the BX in which the
       word domain leaves reset, as within 64 BX of a rate change or of the
       BX in which its signal returns. ``HDR_ERR_x`` and ``LOCKS_x``
       restart at 0.
   * - core
     - ``ro_valid`` is low and ``ro_ready`` is ignored. The capture queue,
       builder, derandomizer and stream are emptied and the events in them
       are lost. An L1A of BX n is queued in the middle of BX n+1. One
       queued before the second core edge after the core leaves reset and
       not yet captured builds no event, is not counted as lost and uses up
       its event number.
     - Entries read as invalid until rewritten. With ``rst_core_n``
       rising in BX t, the first valid entry is that of BX t+2 at full
       rate (t+3 if it rises in core phase 1 or 2) and of BX t+2 or t+3 at
       half rate. Release 1.1 writes BX t+2 valid at half rate, and its
       payload bits 45 to 34 can be wrong (Charlock-DAQ link receiver:
       specification, section 3.7). ``LATENCY_x`` and ``BUSY_LEVEL`` are
       reloaded into the core domain. ``RS_CORR_x``, ``RS_UNCORR_x``,
       ``EVENTS`` and ``L1A_LOST`` restart at 0.
   * - transmit
     - ``fc_data`` and ``fc_strobe`` are ignored, ``fc_busy`` is high and
       ``phy_tx_data`` is 0. A word whose second half is sampled during the
       reset is ignored whole, L1A included, and is not counted as lost.
     - The first word whose first half is sampled after the exit sets the
       BX phase and is taken. The BX number,
       event number and ``bx_count`` restart at 0, so the latency buffers
       see a break and their entries read as invalid until rewritten.
       ``LINK_CTRL`` is reloaded into the transmit domain.
   * - ring
     - ``ring_in_data`` and ``ring_in_valid`` are ignored and
       ``ring_out_valid`` is low.
     - Every register holds its reset value, and the defaults are loaded
       into every domain within 1 us. Each node takes the first packet that
       follows an idle cycle. Every counter is cleared once within 1 us, and
       a read within 1 us of the reset may return 0 or the old value.

9 Concurrent requests
=====================

Where two requests meet on one address or resource, the outcome is given
below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Ring write to a configuration register in use (``LATENCY_x`` while
       L1As arrive, ``LINK_CTRL`` while frames are sent, ``BUSY_LEVEL``
       while the derandomizer fills)
     - Within 1 us of the packet's last byte the new value reaches its
       domain whole. An L1A, frame or busy decision in that time uses the
       old or the new value, never a mix of both, and every later one uses
       the new value.
   * - Counter or status read while it changes
     - The read returns a self-consistent copy at most 1 us old.
   * - ``CLEAR`` while a counter counts
     - Counts within 1 us of the packet's last byte may or may not survive
       the clear. Every later count is kept.
   * - Writer and reader of the derandomizer on one bank in one cycle
     - The writer wins and the reader's buffer hides the conflict. No word
       is lost, repeated or reordered, and the stream still sustains one
       event per 18 core cycles.
   * - L1A while both capture entries are taken
     - The L1A is lost as in section 4.3.
   * - L1A in the BX of a BC0, of an EC0, or of both
     - The event gets BX number 0, event number 0, or both.
   * - Rate change with events in flight
     - Events already captured are sent after the pause, whole and in
       order. L1As taken across the change produce their events, and the
       ones read while the core clock switches show every link invalid.
       Links whose entries straddle the change are shown invalid. A valid
       link word is never wrong.
   * - Rate change while a word waits for ``ro_ready``
     - The core mux switches only after that word has transferred. If
       ``rate_half`` returns to the core's rate before then, the core makes
       no change and the stream goes on.
   * - Ring packet arriving as its node leaves reset
     - The node drops the packet whole and passes it to no node, so no
       reply comes back. The next packet after an idle cycle is taken.
   * - Read and write slots of a latency buffer
     - They never meet. The write slot is core phase 1 and the read slot
       core phase 0 of every BX. At latency 0 and half rate the entry is
       written one core cycle before it is read, and at latency 500 it is
       read 10 BX (full rate) or 11 BX (half rate) before it is overwritten.
   * - Two packets for one node
     - They are executed in the order in which they arrive.
