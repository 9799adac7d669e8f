.. ==========================================================================
.. interface.rst : ports, registers and table-port formats
.. ==========================================================================

=====================================
Polegate-FFU interface specification
=====================================

Polegate-FFU fuses position and time features into the item embeddings of a
jagged batch. In the forward pass it takes one metadata word and four
embedding beats for each item, and returns four fused beats. In the backward
pass it takes one metadata word and four gradient beats for each item, and
adds the scaled gradient into accumulators for three embedding tables. This
document gives what is seen at the ports and registers of ``ffu_top``. The
internal structure is in the Polegate-FFU specification.

1 Conventions
=============

Every stream is a valid and ready pair. A transfer happens at a rising edge of
``clk`` where both are high. A source may not withdraw valid or change data
while valid is high and ready is low. The block's ready outputs depend only on
its own state. Every data output of the block (``fused_data``,
``tbl_out_data``, ``axil_rdata``, ``axil_rresp``, ``axil_bresp``) is zero while
its valid is low.

A cycle is one period of ``clk`` (core_clk, 1.176 ns). All vector layouts are
little-endian: bit 0 is the least significant.

An item is 32 dimensions. A beat is 128 bits and holds eight dimensions as
BF16 values. Beat b of an item holds dimensions 8b to 8b+7, and dimension
8b+j occupies bits 16j+15 to 16j. Every item is carried as beats 0, 1, 2 and 3
in that order, on consecutive transfers of its stream.

2 Ports
=======

The ports are listed below by interface. Direction is seen from the block.

.. table:: Ports of ffu_top

   ==================  =====  =====  ====================================================
   Port                Dir    Bits   Description
   ==================  =====  =====  ====================================================
   ``clk``             in     1      core_clk, 850 MHz; scan_clk (100 MHz) in shift mode
   ``rst_n``           in     1      core reset, asynchronous, active low
   ``axil_aresetn``    in     1      AXI4-Lite protocol reset, asynchronous, active low
   ``scan_en``         in     1      scan shift enable, 0 in functional use
   ``test_mode``       in     1      test mode (clock divider bypass), 0 in functional use
   ``scan_in``         in     44     scan chain inputs
   ``scan_out``        out    44     scan chain outputs
   ``meta_valid``      in     1      item metadata valid
   ``meta_ready``      out    1      item metadata ready
   ``meta_data``       in     64     item metadata word (section 3)
   ``emb_valid``       in     1      item embedding beat valid
   ``emb_ready``       out    1      item embedding beat ready
   ``emb_data``        in     128    item embedding beat, BF16
   ``fused_valid``     out    1      fused beat valid
   ``fused_ready``     in     1      fused beat ready
   ``fused_data``      out    128    fused beat, BF16
   ``grad_valid``      in     1      gradient beat valid
   ``grad_ready``      out    1      gradient beat ready
   ``grad_data``       in     128    gradient beat, BF16
   ``tbl_in_valid``    in     1      table port input word valid
   ``tbl_in_ready``    out    1      table port input word ready
   ``tbl_in_data``     in     64     table port input word (section 5)
   ``tbl_out_valid``   out    1      table port output word valid
   ``tbl_out_ready``   in     1      table port output word ready
   ``tbl_out_data``    out    64     table port output word (drained sums)
   ``axil_awvalid``    in     1      AXI4-Lite write address valid
   ``axil_awready``    out    1      AXI4-Lite write address ready
   ``axil_awaddr``     in     12     AXI4-Lite write address (byte)
   ``axil_wvalid``     in     1      AXI4-Lite write data valid
   ``axil_wready``     out    1      AXI4-Lite write data ready
   ``axil_wdata``      in     32     AXI4-Lite write data
   ``axil_wstrb``      in     4      AXI4-Lite write strobes
   ``axil_bvalid``     out    1      AXI4-Lite write response valid
   ``axil_bready``     in     1      AXI4-Lite write response ready
   ``axil_bresp``      out    2      AXI4-Lite write response
   ``axil_arvalid``    in     1      AXI4-Lite read address valid
   ``axil_arready``    out    1      AXI4-Lite read address ready
   ``axil_araddr``     in     12     AXI4-Lite read address (byte)
   ``axil_rvalid``     out    1      AXI4-Lite read data valid
   ``axil_rready``     in     1      AXI4-Lite read data ready
   ``axil_rdata``      out    32     AXI4-Lite read data
   ``axil_rresp``      out    2      AXI4-Lite read response
   ``axil_phase``      out    1      high in each core cycle that ends in a rising edge of axil_clk, outside a core reset
   ==================  =====  =====  ====================================================

The AXI4-Lite channels are sampled and driven on rising edges of ``axil_clk``,
which is ``clk`` divided by two inside the block. ``axil_phase`` is high in the
core cycle that ends with a rising edge of ``axil_clk``. A master on ``clk``
changes AXI inputs only at the rising ``clk`` edge that follows a cycle in which
``axil_phase`` was high, and samples AXI outputs at the same edges. In a core
reset ``axil_phase`` is low from the cycle that ends in the 4th ``clk`` edge
that sees ``rst_n`` low to the cycle that ends in the 3rd edge that sees it
high, although ``axil_clk`` runs on. ``axil_clk`` then rises at the 4th edge
that sees ``rst_n`` high, whatever its alignment before the reset. Each count
is one edge later when a synchronizer's first stage goes metastable.

3 Metadata word
===============

Each item has one metadata word, laid out as follows.

.. table:: meta_data fields

   =========  ============  ========================================================
   Bits       Field         Description
   =========  ============  ========================================================
   31:0       timestamp     item timestamp, unsigned
   37:32      action        action index, 0 to 63
   61:38      offset        position of the item in the batch, unsigned
   63:62      reserved      ignored
   =========  ============  ========================================================

The two reserved bits are read and dropped by the input register, which keeps
the port a plain 64-bit word.

4 Passes
========

4.1 Segment table
-----------------

The segment table holds one entry for each non-empty sequence of the batch,
in batch order: the start offset (24 bits), the length (15 bits) and the query
timestamp (32 bits). It holds at most 2,048 entries. ``SEQ_COUNT`` is the
number of entries and ``ITEM_TOTAL`` the sum of their lengths modulo 2^24, as
for the starts, so a batch holds fewer than 2^24 items. Start offsets are not
written by software. The segment-table write (section 5) computes each
start as the sum of the lengths before it.

4.2 Starting a pass
-------------------

A write of 1 to ``CTRL.START`` requests a pass in the direction given by
``CTRL.BACKWARD`` in the same write. The pass starts when no table operation
is running or waiting and the previous operation's round trip has ended
(section 6). A pass takes exactly ``ITEM_TOTAL`` items, and is running until
its last beat has been sent to the slices. Its round trip then follows, and
``STATUS.PASS_BUSY`` does not include it. A pass requested with
``ITEM_TOTAL`` equal to 0 ends at once and takes nothing. A START written while
a pass is requested or running is ignored; the write still writes
``BACKWARD``, and the pass keeps its direction.

``meta_ready`` is low from reset until a pass starts, and low again once the
pass has taken its last metadata word. ``emb_ready`` is high only during a
forward pass, and ``grad_ready`` only during a backward pass, until each has
taken four beats for every item of the pass. Words offered before the pass
starts wait, and are indexed from the table as it stands at the start.

4.3 Segment walk and indices
----------------------------

Items must arrive in ascending offset order, with the items of each sequence
together. At the start of each pass the walker selects entry 0. For each item
with offset o, if the current entry c has ``o >= start[c] + length[c]`` and
entry c+1 exists, the walker moves to entry c+1. It moves at most one entry
for each item. If the item then still lies at or beyond the end of the
selected entry, the item skipped a sequence or lies beyond the last one, and
``STATUS.SEQ_ERR`` is set. The item is still processed with the selected
entry.

The three indices of an item are formed from entry c as follows.

.. table:: Index formation

   ===============  ==============================================================
   Index            Rule
   ===============  ==============================================================
   position         r = start[c] + length[c] - 1 - o, as a signed 26-bit value;
                    0 if r < 0, 63 if r > 63, else r
   time             d = ts_query[c] - timestamp if ts_query[c] >= timestamp,
                    else 0 (unsigned 32-bit); the index is the number of
                    i in 0 to 62 with d >= BOUND[i]
   action           the action field of the metadata word
   ===============  ==============================================================

The time index counts bounds, so it is defined for any contents of the bound
registers. With ascending bounds it is the usual bucket number.

4.4 Forward pass
----------------

For each item, and each dimension k with beat b = k / 8 and j = k mod 8, the
fused value is

    fused[k] = bf16( ((P[p][k] + T[t][k]) + (A[a][k] + E[k])) x GAIN[k] )

where p, t and a are the item's indices, P, T and A are the position, time
and action tables (BF16), E is the item embedding beat value (BF16) and GAIN is
the FP32 gain. The additions and the multiplication are FP32 operations in the
order shown (section 8). The fused item leaves on ``fused_data`` as four beats
in the layout of section 1, in item order.

4.5 Backward pass
-----------------

For each item, and each dimension k, the scaled gradient is
s = G[k] x GAIN[k], in FP32, where G[k] is the gradient beat value (BF16). It
is added into three accumulators:

    ACC_P[p][k] = ACC_P[p][k] + s
    ACC_T[t][k] = ACC_T[t][k] + s
    ACC_A[a][k] = ACC_A[a][k] + s

Each accumulator is an FP32 value. Updates to one accumulator are applied in
item order, as if each item's additions finished before the next item's began.
Items that share an index therefore give exactly the sum of sequential FP32
additions in item order, however close together they arrive.

4.6 Throughput
--------------

Both passes sustain one item every four cycles when the block's inputs are
always valid and ``fused_ready`` is always high, including runs in which every
item has the same time and action index, and runs of sequences of length 1.

5 Table port
============

5.1 Operations
--------------

``tbl_in`` carries operations, each a header word and the data words that its
header calls for. The engine takes the next header only when the previous
operation has taken all its data words. The header layout is given below.

.. table:: tbl_in header word

   =========  ============  ========================================================
   Bits       Field         Description
   =========  ============  ========================================================
   63:60      op            1 segment-table write, 2 embedding load,
                            3 accumulator drain, 4 accumulator clear
   57:56      table         0 position, 1 time, 2 action, 3 all (clear only)
   21:16      row           first row, 0 to 63
   11:0       count         words (segment-table write) or rows (other operations)
   =========  ============  ========================================================

Unused header bits are ignored. A header with another op code, or with table 3
in a load or drain, sets ``STATUS.HDR_ERR`` and is dropped with no data
words. For loads, drains and clears, only count bits 6:0 are used, rows run
from ``row`` upward modulo 64, and a count of 0 does nothing. Software should
not give more than 64 rows.

5.2 Segment-table write
-----------------------

A segment-table write (op 1) is followed by count words, one for each
sequence of the batch in order, including empty ones.

.. table:: Segment-table data word

   =========  ============  ========================================================
   Bits       Field         Description
   =========  ============  ========================================================
   31:0       ts_query      query timestamp of the sequence
   46:32      length        number of items, 0 to 32,767
   63:47      reserved      ignored
   =========  ============  ========================================================

The table always fills from entry 0. Sequences of length 0 are skipped and
take no entry. The start of each entry is the sum of the lengths before it,
modulo 2^24. ``SEQ_COUNT`` and ``ITEM_TOTAL`` take their new values when the
last word has been taken. Non-empty sequences beyond the 2,048th are dropped
and set ``STATUS.HDR_ERR``. A count of 0 leaves an empty table.

5.3 Embedding load
------------------

An embedding load (op 2) is followed by eight words for each row. Word w of a
row holds dimensions 4w to 4w+3 as BF16 values, dimension 4w+i in bits 16i+15
to 16i. Rows are written to the table named in the header.

5.4 Accumulator drain
---------------------

An accumulator drain (op 3) takes no data words. For each row it returns 16
words on ``tbl_out``, and sets each accumulator it has read to +0. Word w
holds dimension 2w in bits 31:0 and dimension 2w+1 in bits 63:32, as FP32
values. ``tbl_out`` never loses a word: when ``tbl_out_ready`` is low the
drain waits. ``STATUS.TABLE_BUSY`` falls when a drain has read its last row;
up to 9 of its words may then still wait for ``tbl_out``.

5.5 Accumulator clear
---------------------

An accumulator clear (op 4) takes no data words and sets every accumulator of
the named rows to +0, in one table or, with table 3, in all three.

6 Ordering between operations
=============================

One operation runs at a time: a forward pass, a backward pass, or one
table-port operation. The block decides the order as follows.

.. table:: Requests that meet on one resource

   ==============================================  ===============================================
   Case                                            Outcome
   ==============================================  ===============================================
   Two updates to one accumulator in flight        merged; the result equals sequential addition
                                                   in item order (section 4.5)
   Header while a pass is requested or running     the header is taken; the operation starts after
                                                   the pass and its round trip have ended
   START written during a table operation          the pass starts after the operation and its
                                                   round trip have ended
   Table header and START wait together            the operation that was requested first runs
                                                   first; a header and a START in the same cycle
                                                   run the table operation first; a header taken
                                                   between a START's address handshake and its
                                                   write response may run before or after that
                                                   pass
   Segment-table write after a pass                waits until the pass has ended, so a pass
                                                   always reads the table as it stood at its start
   Drain or load straight after a pass             waits for the round trip, so it sees every
                                                   update and every read of the pass
   AXI write and read presented together           the write is taken first and the read next;
                                                   the read returns the written value
   GAIN write during a pass                        the order is free: each item uses for each
                                                   dimension either the old or the new gain
   BOUND write during a pass                       the order is free: each item uses either the
                                                   old or the new bound for each i
   Metadata before START                           waits (ready low); indexed from the table as
                                                   it stands when the pass starts
   Error bit set and cleared in one cycle          the bit stays set (``SEQ_ERR`` and ``HDR_ERR``,
                                                   cleared by a write of 1)
   ==============================================  ===============================================

A GAIN or BOUND write issued after a STATUS read has returned
``PASS_BUSY`` = 0 does not change that pass.

The round trip is a fixed count of 40 cycles from the last beat or table word
sent to the slices. It covers the port stages, the slice latency and the
read-modify-write depth, so no operation can read or write a table word that
an earlier one has still in flight.

7 Registers
===========

The registers are 32 bits wide at word addresses. Address bits 1:0 are
ignored.

.. table:: Register map

   ===============  ==========  ======  ============  ====================================================
   Address          Name        Access  Reset         Description
   ===============  ==========  ======  ============  ====================================================
   0x000            CTRL        RW      0             bit 0 START (write 1 to request a pass, reads 0);
                                                      bit 1 BACKWARD (direction of the next pass)
   0x004            STATUS      RO/W1C  0             bit 0 PASS_BUSY (requested or running, RO);
                                                      bit 1 TABLE_BUSY (waiting or running, RO);
                                                      bit 2 SEQ_ERR (W1C); bit 3 HDR_ERR (W1C)
   0x008            SEQ_COUNT   RO      0             bits 11:0, entries in the segment table
   0x00C            ITEM_TOTAL  RO      0             bits 23:0, items in a pass
   0x100 + 4i       BOUND[i]    RW      0             time-bucket bound i, i = 0 to 62, unsigned
   0x200 + 4k       GAIN[k]     RW      0x3F800000    gain of dimension k, k = 0 to 31, FP32
   ===============  ==========  ======  ============  ====================================================

Bits not listed read 0, and writes to them are ignored.

Responses are OKAY (0) or SLVERR (2). An address outside the map gives SLVERR
and reads 0. A write whose strobes are not all ones gives SLVERR and changes
nothing. A write to a read-only field is ignored. Reads have no side effects.

The block takes one transaction at a time. A write is taken when both AW and W
are valid, with both handshakes in the same ``axil_clk`` cycle. A read and a
write offered together are ordered as in section 6. Each response is held
until the master takes it, and no new address is taken before then.

8 Arithmetic
============

All arithmetic is IEEE 754 binary32 with these rules:

* Rounding is to nearest, ties to even, in every operation.
* BF16 values widen to FP32 exactly, by appending 16 zero bits.
* A subnormal input is taken as zero of the same sign.
* A result is first rounded to a 24-bit significand with an unbounded
  exponent. If its magnitude is then below 2^-126, it is replaced by zero of
  the sign of the exact result. Overflow gives infinity.
* Any NaN result is the canonical quiet NaN, 0x7FC00000 in FP32 and 0x7FC0 in
  BF16. Infinity minus infinity and zero times infinity give NaN.
* The exact sum of two values of opposite sign that cancel is +0.
* The fused value is rounded from FP32 to BF16 to nearest, ties to even. A NaN
  gives 0x7FC0. A value that rounds above the BF16 range gives infinity.

The order of operations in sections 4.4 and 4.5 is part of the
specification.

9 Resets
========

9.1 Core reset
--------------

``rst_n`` resets everything in the ``core_clk`` domain and the AXI protocol
logic. It must be held low for at least 16 cycles of ``clk``, with ``clk``
running. The table below gives its effect.

.. table:: State after rst_n

   ======================================  ==================================================
   State                                   After rst_n
   ======================================  ==================================================
   Registers (CTRL, STATUS, BOUND, GAIN)   reset values of section 7
   SEQ_COUNT, ITEM_TOTAL                   0, so the segment table is empty
   Passes, table operations, FIFOs         idle and empty; words in flight are dropped
   AXI protocol logic                      reset, with any transaction dropped
   Embedding tables and accumulators       keep their contents; they are not cleared
   ======================================  ==================================================

Both reset inputs are asynchronous and reach the logic only through two-stage
synchronizers, so the block runs on for a few edges after a reset pin falls.
No port accepts a transfer while the logic behind it is in reset. The table
below gives the last edge at which a port may still take a transfer, counted
from the first ``clk`` edge that sees the pin low. One more edge is allowed
when the synchronizer's first stage goes metastable.

.. table:: Port closing after a reset pin falls

   ====================  ======================================  ==================================
   Reset                 Ports                                   Closed from
   ====================  ======================================  ==================================
   ``rst_n``             core ports (``meta``, ``emb``,          4th ``clk`` edge
                         ``grad``, ``tbl_in``, ``fused``,
                         ``tbl_out``)
   ``rst_n``             AXI4-Lite ports                         6th ``clk`` edge
   ``rst_n``             core registers reset                    11th ``clk`` edge
   ``axil_aresetn``      AXI4-Lite ports                         4th ``axil_clk`` edge
   ====================  ======================================  ==================================

Every ready and valid output then stays low until its domain is out of reset,
so the AXI ports are closed before the core registers are reset. While a reset
holds a port closed, its source may withdraw valid or change data.
``axil_phase`` marks no edge of ``axil_clk`` from the 4th ``clk`` edge (section
2), so a handshake at the one unmarked edge before the AXI ports close belongs
to the transaction that the reset drops. From an all-X power-up, the AXI
outputs are known from 8 cycles after both resets are released, since
``axil_clk`` starts only at the release. The core ports are ready again within
16 cycles of ``rst_n`` rising, and the AXI ports within 24 cycles.

9.2 AXI reset
-------------

``axil_aresetn`` resets only the AXI protocol logic. It must be held low for
at least 4 cycles of ``axil_clk`` (8 cycles of ``clk``). The transaction in
progress is dropped, and no response to it ever appears. A write whose AW and W
handshakes both completed before the reset takes effect. A read or write that
was not taken has no effect. The register file, passes and table operations
go on unchanged. No new AXI transaction is taken until the block has finished
with the dropped one. The AXI ports are ready again within 24 cycles of ``clk``
after ``axil_aresetn`` rises, counted from the rise.

9.3 Both resets
---------------

Both resets may assert and release in any order and at any time. The block is
out of reset when both are high, and ready within the times above.
