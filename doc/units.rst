.. ===========================================================================
.. units.rst : unit boundaries and cycle contracts
.. ===========================================================================

===================================
Mealybug-IMD unit contracts
===================================

1 Conventions
=============

Every unit is one module, clocked by its group clock and reset by its own
unit reset register, which registers the synchronized core reset
(``reset``, high active) once more. Flops use synchronous reset. Data
registers that a valid bit qualifies have no reset. Types and constants come
from ``ime_pkg``.

Cycle numbers count rising edges of ``core_clk``. "Driven in cycle T" means
that a register output holds the value from the edge that starts cycle T to
the edge that ends it. Every signal between units is a register output,
except where this document says otherwise.

A block is processed as 4x2 cells in 4x4 order. Cell k of a block has
4x4 index q = k div 2. For a 16x16 block the 4x4 lies at row q div 4 and
column q mod 4, and for an 8x8 block at row q div 2 and column q mod 2. The
cell's row (in cell units) is 2 x (4x4 row) + (k mod 2), and its column is
the 4x4 column. Sample (y, x) of a cell, y 0 to 1 and x 0 to 3, is at bits
[8(4y+x)+7 : 8(4y+x)] of a 64-bit cell word. A 16x16 block has 32 cells
and an 8x8 block 8 (``ncells``).

2 Slots and blocks
==================

The sequencer holds two block slots, allocated alternately. A slot is taken
when a BLOCK header takes effect and freed when the ranker has written the
block's last record into the output queue (``close``). While taken, a slot's
context is held in sequencer registers and is stable:

=================== ====== ===========================================
Signal              Width  Content
=================== ====== ===========================================
``slot_busy[s]``    1      slot taken
``slot_loaded[s]``  1      left samples received
``slot_tag[s]``     8      block tag
``slot_size[s]``    1      0 8x8, 1 16x16
``slot_sbx[s]``     3      sb_x
``slot_sby[s]``     3      sb_y
``slot_lambda[s]``  16     lambda
``slot_mask[s]``    66     candidate mask
``slot_table[s]``   1      rate table
``slot_bank[s]``    1      source bank
``slot_expect[s]``  7      enabled candidates, 0 to 66
=================== ====== ===========================================

A block runs as passes of ``ncells`` cycles. In pass p, lane l runs the
directional candidate that is number p x DIR_LANES + l among the enabled
ones (rising order), and the non-directional generator runs the p-th enabled
of candidates 56 to 60. Filter intra runs in the first five passes when any
of candidates 61 to 65 is enabled, one cell each cycle: in block cycle c it
runs cell c div 5 in mode c mod 5. A block has P passes, the largest of
ceil(directional / DIR_LANES), the non-directional count, and 5 if filter
intra is enabled. A block with P = 0 has no pass.

The next block starts only after the current block's last pass, only when
its slot is loaded, and only when the sequencer holds four output credits
(section 8). The pass parity ``bank`` toggles at every pass, across blocks
too.

3 Issue buses
=============

The sequencer drives ``issue`` (type ``issue_t``) in every cycle of a pass:
``valid``, ``slot``, ``size``, ``cell_index``, ``bank`` (pass parity), ``first``
(cell 0) and ``last`` (cell ncells-1). It drives ``filter_issue`` (type
``filter_issue_t``) in every cycle of the first five passes of a block with
filter intra: ``cell_index``, ``mode`` and ``enable`` (that mode's mask bit).

A generator registers the issue bus at its input. For a cell issued in cycle
T, a generator reads its window bank only in cycles T+1 to T+3.

4 Edge bus
==========

The sequencer sends beat requests (type ``beat_req_t``) to the edge unit,
one a cycle at most. The edge unit drives the matching beat (type
``edge_beat_t``) on the edge bus exactly ``EDGE_LATENCY`` cycles after the
request. The target unit copies the beat into window bank ``bank`` (lanes,
non-directional) or ``slot`` (filter intra, carried in ``bank``) at the end
of the cycle in which it is driven.

For pass p, the sequencer requests one beat for each lane (target l), then
one for the non-directional generator (target 4), then, in the first pass
of a block, one for filter intra (target 5). Every beat of pass p is driven
in a cycle X with T0(p-1) + 2 <= X <= T0(p), where T0(p) is the cycle that
issues cell 0 of pass p. For the first pass after an idle spell only the
upper bound applies. A beat for a slot is requested no earlier than
two cycles after ``blk_loaded`` for that slot.

A request with ``enable`` low (no candidate for that target in the pass)
still makes a beat, with ``enable`` low. The beat fields are:

================ ======================================================
Field            Content
================ ======================================================
``target``       0 to DIR_LANES-1 lane, 4 non-directional, 5 filter intra
``bank``         window bank (pass parity, or the slot for filter intra)
``enable``       a candidate is assigned
``cand``         candidate number
``size``         block size
``zone``         1 (angle below 90, or 90), 2 (between 90 and 180),
                 3 (above 180, or 180)
``dx``, ``dy``   AV1 derivatives for the angle (0 at 90 and 180)
``up_above``     above edge upsampled
``up_left``      left edge upsampled
``have_above``   from the BLOCK packet
``have_left``    from the BLOCK packet
``filter_mask``  mask bits of candidates 61 to 65 (filter intra beat)
``window``       36 samples, sample n at bits [8n+7 : 8n]
================ ======================================================

For a lane, the window holds the edges prepared for its candidate, filtered
and upsampled as AV1 prescribes:

- Zone 1: W[n] = AboveRow[min(n, m)] with m = (w + h - 1) << up_above.
- Zone 3: W[n] = LeftCol[min(n, m)] with m = (w + h - 1) << up_left.
- Zone 2: W[n] = AboveRow[n - 2] for n 0 to 17 and W[n] = LeftCol[n - 20]
  for n 18 to 35, with AboveRow[-2] and LeftCol[-2] taken as the corner
  sample where the edge is not upsampled. Entries beyond the prepared edge
  repeat its last sample.

Zone 2 of a 16x16 block includes the corner filter. The lane computes
positions exactly as section 7.11.2.4 of the AV1 specification does, with
AboveRow and LeftCol read through this window, and clamps zone 1 bases at
m as the specification does.

For the non-directional generator and filter intra, the window holds the
unfiltered edges: W[0] is the corner sample, W[1 + j] = AboveRow[j] and
W[17 + i] = LeftCol[i], for i and j from 0 to 15.

5 Source
========

For a cell issued in cycle T, the source unit drives the cell's 64 source
samples on ``src_cell`` in cycle T+3, from the broadcast register. For the
filter intra cell whose mode-0 issue is in cycle T, it drives ``filter_src``
with ``filter_src_valid`` in cycle T+4. Lanes and the non-directional
generator register ``src_cell`` at their input.

Superblock cell (r, c) of a block's cell with row rb and column cb is
r = 4 sb_y + rb and c = 2 sb_x + cb. It lies in macro ``r mod 2`` of the
block's bank, at address {r[4:1], c[3:0]}. Lane reads alternate between the
two macros every cycle, so a filter intra read always finds one of its two
cycles free.

6 Results
=========

Each generator sends one result (type ``result_t``: slot, candidate, SATD)
for each enabled candidate that it finishes, through a valid/ready
handshake with the cost unit. Its SATD unit keeps up to two results waiting.
The cost unit takes one result a cycle, filter intra first, then the
non-directional generator, then lanes in rising order.

SATD is the sum over the block's 4x4 sub-blocks of the absolute values of
the unnormalised 4x4 Hadamard coefficients of the residual (source minus
prediction). The 4x4 at index q is the top and bottom cells 2q and 2q+1.

7 Cost and ranker
=================

The cost unit reads rate entry ``cand`` of table ``slot_table`` and forms
cost = SATD x 256 + lambda x rate, with rate bits [15:0] for 8x8 and
[31:16] for 16x16. It sends {slot, cand, cost} to the ranker, one a cycle.

The sequencer pulses ``blk_start`` with the slot when a block starts (also
with P = 0). The ranker keeps the best four of each slot and closes the
oldest started slot once it has received ``slot_expect`` results. On close
it writes the records into the output queue, one a cycle, pulses ``close``
with the slot and returns the unused credits (4 minus the records).

8 Output and credits
====================

The output queue holds FIFO_DEPTH records. The sequencer keeps a credit
count, FIFO_DEPTH after reset. A block start takes four credits. The ranker
returns unused credits at close, and the output unit returns one credit for
each record taken at the port. So the queue never overflows, and a block
never starts without room for its records.

``out_valid`` and ``out_data`` are registers. The output register loads
from the queue head when ``out_ready`` is high or ``out_valid`` is low, and
the queue pops in the same cycle. This is the one path from an input port
that is not registered first.

9 Input
=======

Input words are registered at the pin. ``in_ready`` is a register, and a
skid buffer takes the word that arrives while it falls. The input unit
decodes one word a cycle at most and drives:

============================ ==================================================
Signal                       Content
============================ ==================================================
``source_write``             valid, bank, address (8), data (128)
``above_write``              valid, address (8), data (128)
``rate_write``               valid, table, address (8), data (32)
``above_read``               valid, slot, size, tile_x (12), at BLOCK header
``blk_alloc``                valid, at BLOCK header, with header fields and
                             the CONFIG state
``blk_loaded``               valid, slot, left samples (32 x 8), after the
                             BLOCK payload
============================ ==================================================

A BLOCK header is decoded only when ``slot_busy`` of the next slot is low. A
SOURCE header waits while a busy slot uses its bank, and a RATE header
while a busy slot uses its table. The edge unit reads the above macros in
the cycle of ``above_read`` and the next, so no ``above_write`` can meet it.

10 Test
=======

``ime_test_clocks`` gives the four group clocks and ``test_se``, the shift
enable of every scan flop, clock gate and SRAM hold. ``test_se`` changes
only while every group clock is held low (section 6 of the specification).
