.. ===========================================================================
.. r01_first_synthesis.rst : first synthesis and the HEADER_OFFSETS choice
.. ===========================================================================

=====================================
R01 First synthesis and size setting
=====================================

1 Purpose
=========

The size of the link receiver is set by ``HEADER_OFFSETS``, the number of
header-search candidates checked per frame. The specification asks for the
value from 32 to 128 whose first synthesis comes nearest 79,000 cells in
total. Both levels were synthesized at full size, with every SRAM and all
four partitions, at the slow corner with the technology LEF and every
register kept.

2 Counts
========

The partition was synthesized at four settings. The top does not depend on
the setting and has 12,075 standard cells (3,666 registers, 7,526 gates, 880
buffers, 3 ties) and 2 SRAMs.

============== ========= ======= ======= ===== ============ ==============
HEADER_OFFSETS registers gates   buffers ties  link_pair    block total
============== ========= ======= ======= ===== ============ ==============
32             2,853     11,224  904     6     14,987       72,023
64             2,917     11,608  1,010   6     15,541       74,239
96             2,981     12,098  999     6     16,084       76,411
128            3,045     12,504  996     6     16,551       78,279
============== ========= ======= ======= ===== ============ ==============

The block total is four partitions plus the top. Without buffers and ties
it is 73,388 at 128. Every setting stays below 79,000 and the count rises
with the setting, so 128 comes nearest in either count.

3 Decision
==========

``HEADER_OFFSETS`` is 128. One search window then covers every offset of a
full-rate frame, and a half-rate window holds its 64 offsets. The relock
search at full rate shrinks from up to 34 BX at 32 offsets to 16 BX.

Each doubling of the offsets adds about 550 cells a partition, because a
candidate costs one survivor flop and a 2-bit compare. The bulk of the
partition is the frame path, the RS decoders and the crossing registers.

4 Source
========

Commit ``ede8665``, synthesis of each level from a clean build folder
(``make synth-link_pair synth-daq_top``), figures from
``build/<level>/synth_count.rpt``.
