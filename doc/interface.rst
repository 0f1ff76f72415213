.. ===========================================================================
.. interface.rst : ports, packets, records and ordering rules
.. ===========================================================================

=======================================
Mealybug-IMD ime_array interface
=======================================

1 Overview
==========

``ime_array`` scores every AV1 intra candidate of one 8x8 or 16x16 block of
8-bit luma and returns the best four. Packets enter on a 128-bit valid/ready
port from fetch and reconstruction. Candidate records leave on a 64-bit
valid/ready port to mode decision. This document gives everything that is
seen at the ports, in enough detail to verify the block from it.

2 Ports
=======

The table lists every port. All functional ports are sampled and driven on
the rising edge of ``core_clk``.

=============== ===== ===== ====================================================
Port            Dir   Width Function
=============== ===== ===== ====================================================
``core_clk``    in    1     functional clock, 943 ps
``core_rst_n``  in    1     functional reset, low active
``in_valid``    in    1     input word valid
``in_ready``    out   1     input word accepted when high with ``in_valid``
``in_data``     in    128   input word
``out_valid``   out   1     output record valid
``out_ready``   in    1     output record taken when high with ``out_valid``
``out_data``    out   64    output record
``test_clk``    in    1     test clock, 1.25 ns, asynchronous to ``core_clk``
``test_rst_n``  in    1     reset of the test clock controller, low active
``test_mode``   in    1     0 functional, 1 test; static
``scan_en``     in    1     1 shift, 0 capture; used only when ``test_mode`` is 1
``scan_in``     in    16    scan chain inputs
``scan_out``    out   16    scan chain outputs
=============== ===== ===== ====================================================

A word moves on a port at a rising edge of ``core_clk`` at which valid and
ready are both high. ``in_ready`` and ``out_valid`` are driven from
registers. ``out_ready`` may change in any cycle, and a record is shown until
it is taken. Once ``out_valid`` is high it stays high, with ``out_data``
unchanged, until the record is taken or a core reset takes effect.
``in_valid`` may fall, and ``in_data`` change, before a word is taken.

3 Packets
=========

3.1 Header
----------

Every packet is one header word followed by ``length`` payload words. Packets
take effect in arrival order. The header fields common to all opcodes are
given below.

=========== ======== =====================================================
Bits        Field    Meaning
=========== ======== =====================================================
[127:124]   opcode   1 SOURCE, 2 ABOVE, 3 BLOCK, 4 CONFIG, 5 RATE
[123:116]   length   number of payload words that follow (0 to 255)
=========== ======== =====================================================

A packet with any other opcode is skipped, payload included, and has no
effect. Header bits that an opcode does not define are ignored.

3.2 SOURCE
----------

SOURCE writes source samples into one of two source banks. Each bank holds
one 64x64 superblock as 512 cells of 4x2 samples. Cell (r, c) covers sample
rows 2r and 2r+1 and sample columns 4c to 4c+3, with r from 0 to 31 and c
from 0 to 15.

=========== ========= =====================================================
Bits        Field     Meaning
=========== ========= =====================================================
[115:108]   address   first word address, {r[4:1], c[3:0]}
[107]       bank      source bank, 0 or 1
=========== ========= =====================================================

Payload word k writes word address ``address + k`` (modulo 256). Its bits
[63:0] hold cell (2R, C) and bits [127:64] hold cell (2R+1, C), where R and C
are the upper and lower four bits of that address. Within a cell, the sample
at row y (0 or 1) and column x (0 to 3) is at bits [8(4y+x)+7 : 8(4y+x)].

3.3 ABOVE
---------

ABOVE writes the above line of the current 4,096-sample tile. The line is
256 words of 16 samples.

=========== ========= =====================================================
Bits        Field     Meaning
=========== ========= =====================================================
[115:108]   address   first word address; word a holds samples 16a to 16a+15
=========== ========= =====================================================

Payload word k writes word ``address + k`` (modulo 256), with sample 16a+s at
bits [8s+7 : 8s].

3.4 BLOCK
---------

BLOCK starts the scoring of one block. Its header carries the position and
neighbour state, and its payload carries the left column. A BLOCK packet has
one payload word for an 8x8 block and two for a 16x16 block. Any other length
is a protocol error. The unit stays in step with packet boundaries, and the
block is still scored. It gives as many records as section 6 gives a legal
block, with its tag, and last set on the last, and it uses its source bank
and rate table like any block. Only the records' candidates and costs are
undefined.

=========== ================ ===================================================
Bits        Field            Meaning
=========== ================ ===================================================
[115:108]   tag              returned in every record of the block
[107]       size             0 8x8, 1 16x16
[106:95]    tile_x           column of the block's first sample in the tile
                             line; a multiple of 8 (8x8) or 16 (16x16)
[94:92]     sb_x             block column in the superblock, in 8-sample units
[91:89]     sb_y             block row in the superblock, in 8-sample units
[88]        have_above       above neighbours available
[87]        have_left        left neighbours available
[86:81]     above_count      valid above samples from tile_x, 1 to 2w,
                             ignored when have_above is 0
[80:75]     left_count       valid left samples from the top row, 1 to 2h,
                             ignored when have_left is 0
[74]        above_smooth     above neighbour uses a smooth mode
[73]        left_smooth      left neighbour uses a smooth mode
[72:65]     top_left         sample above and left of the block
=========== ================ ===================================================

For a 16x16 block, sb_x and sb_y are even. Payload word w holds left samples
16w to 16w+15, sample 16w+s at bits [8s+7 : 8s]. Left sample i is the sample
in column -1 of block row i.

The block takes the above samples at tile_x to tile_x + 2w - 1 from the above
line when its header takes effect (section 7), and the source cells of its
position from the source bank in force. ``above_count`` must not exceed
4,096 - tile_x.

3.5 CONFIG
----------

CONFIG sets the configuration state that later BLOCK packets copy. It has no
payload. A CONFIG whose length is not 0 takes effect, and its payload is
skipped.

=========== ============= =====================================================
Bits        Field         Meaning
=========== ============= =====================================================
[115:100]   lambda        cost weight of the rate, unsigned
[99]        rate_table    rate table used by later blocks
[98]        source_bank   source bank used by later blocks
[65:0]      mask          bit n enables candidate n
=========== ============= =====================================================

After a core reset, lambda is 0, the mask enables all 66 candidates, and rate
table 0 and source bank 0 are selected.

3.6 RATE
--------

RATE writes entries of one of two rate tables.

=========== ========= =====================================================
Bits        Field     Meaning
=========== ========= =====================================================
[115:108]   address   first entry address
[107]       table     rate table, 0 or 1
=========== ========= =====================================================

Payload word k writes entry ``address + k`` (modulo 256) with bits [31:0] of
the word. Entry n holds the rate of candidate n: bits [15:0] for 8x8 blocks
and bits [31:16] for 16x16 blocks. Entries 66 to 255 are not read.

4 Candidates
============

The table gives the candidate numbering. Directional candidate n is nominal
mode n div 7 with angle delta (n mod 7) - 3, and its prediction angle is the
nominal angle plus three times the delta.

========== ============================ ===============
Candidate  Mode                         Nominal angle
========== ============================ ===============
0 to 6     V_PRED                       90
7 to 13    H_PRED                       180
14 to 20   D45_PRED                     45
21 to 27   D135_PRED                    135
28 to 34   D113_PRED                    113
35 to 41   D157_PRED                    157
42 to 48   D203_PRED                    203
49 to 55   D67_PRED                     67
56         DC_PRED
57         SMOOTH_PRED
58         SMOOTH_V_PRED
59         SMOOTH_H_PRED
60         PAETH_PRED
61 to 65   filter intra modes 0 to 4
========== ============================ ===============

Filter intra modes 0 to 4 are FILTER_DC, FILTER_V, FILTER_H, FILTER_D157 and
FILTER_PAETH.

Every prediction follows the AV1 Bitstream and Decoding Process
Specification, section 7.11.2 (intra prediction process), for a luma block
that lies wholly inside the frame, with the intra edge filter enabled. The
edge arrays are prepared from the BLOCK packet as follows:

- With have_above, above sample i (0 to 2w-1) is the tile line sample at
  tile_x + min(i, above_count - 1).
- With have_left, left sample i (0 to 2h-1) is payload sample
  min(i, left_count - 1).
- Without above but with left, every above sample is left sample 0. Without
  left but with above, every left sample is above sample 0. Without either,
  above samples are 127 and left samples 129.
- The corner sample is top_left with both neighbours, above sample 0 with
  above only, left sample 0 with left only, and 128 with neither.
- The filter type is 1 when above_smooth or left_smooth is set.

Directional candidates use the filtered and, where the rules select it,
upsampled edges. DC, smooth, Paeth and filter intra use the edges unfiltered.

5 Cost
======

For each candidate the residual is the source minus the prediction. The
block's SATD is the sum, over its 4x4 sub-blocks, of the absolute values of
the 16 coefficients of the unnormalised 4x4 Hadamard transform of the
residual. The cost is

    cost = SATD x 256 + lambda x rate

with lambda from the block's CONFIG state and rate from entry n of the
block's rate table. Both products are exact.

6 Records
=========

Each record is one 64-bit word.

=========== ======== =====================================================
Bits        Field    Meaning
=========== ======== =====================================================
[63:56]     tag      block tag
[55:49]     cand     candidate, 0 to 65, or 127 for no candidate
[48:47]     rank     0 for the best
[46]        last     set on the block's last record
[45:0]      cost     candidate cost
=========== ======== =====================================================

A block gives min(4, n) records, where n is the number of enabled
candidates, in rising rank. Lower cost ranks first, and equal costs rank by
lower candidate number. A block with no enabled candidate gives one record
with candidate 127, rank 0, last set and cost 2^46 - 1. Records leave in
block order.

7 Ordering and shared resources
===============================

The table gives the outcome wherever two requests meet on one resource.

====================================== ====================================================
Case                                   Outcome
====================================== ====================================================
CONFIG between two BLOCK packets       Each block uses the CONFIG state in force when its
                                       header took effect. A later CONFIG never reaches
                                       an earlier block.
ABOVE after BLOCK                      The block read its above samples when its header
                                       took effect. The ABOVE affects only blocks
                                       accepted after it takes effect.
SOURCE to a bank that an accepted      The header is accepted and waits, with at most the
block uses                             two words after it. ``in_ready`` is then low until
                                       no accepted block uses that bank, and the SOURCE
                                       then writes.
RATE to a table that an accepted       The header is accepted and waits, with at most the
block uses                             two words after it. ``in_ready`` is then low until
                                       no accepted block uses that table, and the RATE
                                       then writes.
SOURCE or RATE to an unused bank or    Written at once, while blocks on the other bank or
table                                  table run.
BLOCK with two blocks accepted         The header is accepted and waits, with at most the
                                       two words after it. ``in_ready`` is then low until
                                       the oldest block has given its last record to the
                                       output queue.
Equal costs                            The lower candidate number ranks first.
Empty mask                             One record, candidate 127 (section 6).
Output held off                        Blocks wait before they start. No record is lost
                                       or repeated, and records leave in order.
====================================== ====================================================

A header that waits takes effect when it leaves the wait, and the words held
behind it follow in order. A block is accepted when its header takes effect,
so the header of a third block can wait while two blocks are accepted. A
block uses its source bank and rate table until its last record has entered
the output queue.

8 Resets
========

8.1 Core reset
--------------

``core_rst_n`` is sampled by a two-flop synchronizer on ``core_clk`` for
both assertion and release. A reset takes effect at the third rising edge of
``core_clk`` at which ``core_rst_n`` is low. From the cycle after that edge,
``in_ready`` and ``out_valid`` are low. A word accepted at the first three
edges is discarded, and a record taken at them counts as delivered. Words
accepted before the first of those edges take effect, including a header
that still waits and the words held behind it, which take effect in the
reset's first cycles. Records not yet taken are lost.

A core reset clears the packet state, the blocks in flight, the output queue
and the configuration state (section 3.5). Source banks, the above line and
rate tables keep their contents.

``core_rst_n`` must be low for at least 4 rising edges of ``core_clk``.
After it rises, ``in_ready`` rises no earlier than the fourth rising edge.
A core reset alone leaves the test clock controller running.

8.2 Test reset
--------------

``test_rst_n`` is synchronized on ``test_clk`` by two flops and clears only
the test clock controller. It must be low for at least 4 rising edges of
``test_clk``. A test reset alone has no effect in functional mode.

8.3 Test mode
-------------

In test mode (``test_mode`` high) the core reset synchronizer is bypassed
and ``core_rst_n`` acts on the unit reset registers directly.

9 Throughput
============

With two directional lanes, a 16x16 block with all 66 candidates takes
ceil(56 / 2) x 32 = 896 cycles, and an 8x8 block 224 cycles. Blocks run back
to back when the next block has been accepted and four entries of the output
queue are free.
