.. ==========================================================================
.. spec.rst : Polegate-FFU design specification
.. ==========================================================================

=================================
Polegate-FFU design specification
=================================

Polegate-FFU is the position and time feature-fusion unit that sits beside
each matrix-engine cluster of a recommendation training accelerator. In the
forward pass it turns each item of a jagged batch into three 6-bit indices
(reverse position in its sequence, log-bucketed time delta, action), gathers
three embedding rows, adds the item embedding in FP32, applies a
per-dimension gain and sends the fused BF16 vector east. In the backward pass
it scales each gradient by the same gain and scatter-adds it into FP32
accumulators for the three tables. Both passes run at one item every four
cycles, including runs in which every item hits the same index.

The ports, registers, formats and ordering rules are in the Polegate-FFU
interface specification, which is the reference for verification. This
document gives the structure, clocking, floorplan and budgets.

1 Structure
===========

The design has two levels. The top level ``ffu_top`` holds the index
generation, the segment table, the register interface and the fan-out to and
from four instances of the hardened partition ``ffu_slice`` (``u_slice0`` to
``u_slice3``, west to east). Slice s owns dimensions 8b+2s and 8b+2s+1 of
every beat b, which is bits 32s+31 to 32s of each beat. Each slice therefore
takes and returns exactly 32 bits a cycle, and its two lanes each handle one
dimension a cycle. The sizing parameter ``LANES`` is 2, because a slice needs
8/LANES cycles an item and the target is four.

2 Top units
===========

The top contains the following units, from west to east along the data flow.

.. table:: Top units

   ===================  ==================  ====================================================
   Unit                 Module              Function
   ===================  ==================  ====================================================
   Input stage          ffu_input_stage     registers ``meta_*`` and ``emb_*``; embedding beat FIFO
   Segment walker       ffu_seg_walker      reads both segment-table macros at one address,
                                            prefetches the next entry, matches offsets
   Index generator      ffu_index_gen       reverse position, time delta and bucket, action
   Issue control        ffu_issue_ctrl      one operation at a time, output credits, round trip
   Slice port stage     ffu_slice_port      one register stage each way, placed under its slice
   Output reassembly    ffu_output_buffer   joins slice results into beats, drives ``fused_*``
   Gradient input       ffu_grad_input      registers ``grad_*``, gradient beat FIFO
   Table port engine    ffu_table_engine    decodes ``tbl_in``, writes the segment table,
                                            forwards loads, returns drained words on ``tbl_out``
   Register interface   ffu_axil_slave,     AXI4-Lite slave in ``axil_clk``; register file in
                        ffu_regfile         ``core_clk``; gain accesses over the register bus
   Reset and clocks     ffu_reset_ctrl,     reset synchronizers and sequence; divide-by-2 with
                        ffu_clock_divider   test bypass
   ===================  ==================  ====================================================

2.1 Issue control and credits
-----------------------------

The slices have a fixed latency and no stall input. The issue control sends an
item only when its four beats and its indices are ready, and when the output
buffer has room for every beat in flight plus the four new ones. The same rule
holds for drain words and the ``tbl_out`` buffer. The next operation starts
only when a counter shows that 40 cycles have passed since the last beat or
table word was sent to the slices. The counter covers the two port stages,
the slice latency and the read-modify-write depth, and does not rest on any
status returned by the slices.

2.2 Output stage
----------------

``fused_ready`` arrives 765 ps into the cycle. It drives only the enable of the
output registers and the read pointer of the output buffer in its own cycle.
The output register bank and its prefetch register each sit behind a clock
gate whose enable is ``fused_ready`` or not ``fused_valid``, so the port
reaches three cells and no data flop. A registered copy of the handshake
returns credits to the issue control one cycle later. The buffer holds 18
beats and the two output registers two more, which is the smallest depth that
sustains one beat a cycle.

2.3 Segment walker
------------------

Each segment-table macro registers its read data in its wrapper, so an entry
reaches the walker two cycles after its address, and the start plus length
sum takes one more stage. The walker streams entries in order through three
registers (current, next and spare), so that two moves may follow each other
back to back, as runs of length-1 sequences need. The macros may therefore
stand far from the walker.

3 Slice
=======

3.1 Units
---------

Each slice has the following units.

.. table:: Slice units

   ===================  ==================  ====================================================
   Unit                 Module              Function
   ===================  ==================  ====================================================
   Port registers       ffu_slice           every input registered at the pin, every output
                                            driven from a register
   Gain registers       ffu_gain_regs       8 FP32 gains, written and read over the register bus
   Gather               ffu_gather          three 256x32 tables; word address {index, beat}
   Datapath             ffu_lane            per lane: FP32 adders and multiplier shared by both
                                            passes
   Scatter-add control  ffu_scatter_ctrl    in-flight address check and merged-operand select
   Table access         ffu_table_access    embedding loads, accumulator drain and clear
   ===================  ==================  ====================================================

3.2 Slice ports
---------------

The slice ports are given below. Every input is registered at the pin and
every output comes from a register. Every data output is zero while its
valid is low. A beat and a table command never arrive in the same cycle, and
``in_data`` carries whichever of the two is valid. The slice also relies on
the issue control to keep table commands and the beats of a pass out of its
pipeline at the same time, since a drain read and an accumulator update
share each register file's read port.

.. table:: Ports of ffu_slice

   ===================  =====  =====  ====================================================
   Port                 Dir    Bits   Description
   ===================  =====  =====  ====================================================
   ``clk``              in     1      core clock
   ``rst``              in     1      synchronous reset, active high
   ``scan_en``          in     1      scan shift enable, clock-gate test enable
   ``scan_in``          in     8      scan chain inputs
   ``scan_out``         out    8      scan chain outputs
   ``beat_valid``       in     1      item beat valid
   ``beat_num``         in     2      beat number b
   ``beat_bwd``         in     1      1 in the backward pass
   ``pos_index``        in     6      position index of the item
   ``time_index``       in     6      time index of the item
   ``action_index``     in     6      action index of the item
   ``in_data``          in     32     beat data (lane 0 bits 15:0, lane 1 bits 31:16),
                                      or table write data
   ``tcmd_valid``       in     1      table command valid
   ``tcmd_op``          in     2      0 write embedding word, 1 drain word, 2 clear word
   ``tcmd_table``       in     2      0 position, 1 time, 2 action, 3 all (clear only)
   ``tcmd_addr``        in     8      {row, beat}
   ``reg_valid``        in     1      register bus access
   ``reg_write``        in     1      1 write, 0 read
   ``reg_index``        in     3      local gain {beat, lane}
   ``reg_wdata``        in     32     write data
   ``reg_rvalid``       out    1      read data valid
   ``reg_rdata``        out    32     read data
   ``out_valid``        out    1      fused result valid
   ``out_data``         out    32     fused result (lane 0 bits 15:0, lane 1 bits 31:16)
   ``drain_valid``      out    1      drained word valid
   ``drain_data``       out    64     drained word (lane 0 bits 31:0, lane 1 bits 63:32)
   ===================  =====  =====  ====================================================

Dimension k of an item is lane k mod 2 of slice (k mod 8)/2, in beat k/8.
Its gain is local gain {k/8, k mod 2} of that slice.

3.3 Latencies
-------------

Latencies count from the cycle in which an input is at the slice pins (it is
captured at the end of that cycle) to the cycle in which the result is at the
output pins. They are fixed, and the top relies on them.

.. table:: Slice latencies

   ==============================  ========  =================================================
   Path                            Cycles    Note
   ==============================  ========  =================================================
   beat to fused result            10        at most 13 by the architecture
   drain command to drained word   6
   register read to read data      3
   beat to accumulator write       at most   read-modify-write, see 3.4
                                   16
   ==============================  ========  =================================================

3.4 Scatter-add
---------------

Each table's accumulators occupy two 128x64 1R1W macros, one for beats 0 and 1
and one for beats 2 and 3, with word address {index, beat[0]} and two FP32
lanes in a word. The same address comes back every four cycles at most, while
a read-modify-write takes five cycles from read to write. Every update that
hits an address still in its pipeline takes the newest in-flight sum instead of
the memory word. The comparison with the in-flight addresses and the operand
select resolve in one cycle. Read and write of one address in the same cycle
is never relied on. Forward and backward share the adders and multipliers, and
only one pass runs at a time.

4 Memories
==========

All 38 macros are the kit's fakeram and fakeregfile views, each behind its own
wrapper module.

.. table:: Memories

   =====  =============================  ======================  =====  =============================
   Level  Use                            Macro                   Count  Wrapper
   =====  =============================  ======================  =====  =============================
   Top    segment table: start, length   fakeram7_2048x39        1      ffu_sram_2048x39
   Top    segment table: query time      fakeram7_2048x39        1      ffu_sram_2048x39
   Slice  position, time, action tables  fakeram7_256x32         3x4    ffu_sram_256x32
   Slice  FP32 accumulators              fakeregfile_128x64      6x4    ffu_regfile_128x64
   =====  =============================  ======================  =====  =============================

The kit's behavioural model of ``fakeregfile_128x64`` does not have the pins of
its LEF and Liberty views, so the project keeps its own model with the
Liberty pins (``rclk``, ``ren_in``, ``raddr_in``, ``rdata_out``, ``wclk``,
``wen_in``, ``waddr_in``, ``wdata_in``, ``wmask_in``). The macros have typical
timing views only, so every figure that rests on them is an estimate.

4.1 Memory accesses in the slice
--------------------------------

Every enabled cycle of a macro costs its read or write energy, which the
power figures count, and each accumulator's read port serves both the
updates and the drains. A slice therefore enables its macros only for the
accesses below, one enabled cycle each, and in no other cycle. A read is a
cycle with ``ce_in`` = 1 and ``we_in`` = 0 on a ``fakeram7_256x32``, or with
``ren_in`` = 1 on a ``fakeregfile_128x64``. A write is a cycle with ``ce_in``
= 1 and ``we_in`` = 1, or with ``wen_in`` = 1.

.. table:: Accesses of the slice's macros

   ========================  ==========================  ==========================================
   Input at the slice pins   Embedding tables            Accumulators
                             (``fakeram7_256x32``)       (``fakeregfile_128x64``)
   ========================  ==========================  ==========================================
   forward beat              one read in each of the     none
                             three tables
   backward beat             none                        one read and one write in each of the three
                                                         tables, in the macro of the beat's half
   write embedding word,     one write in the named      none
   table 0 to 2              table
   drain word, table 0 to 2  none                        one read, and one write of +0, in the macro
                                                         of the address's half of the named table
   clear word, table 0 to 2  none                        one write of +0 in that table, in the macro
                                                         of the address's half
   clear word, table 3       none                        one write of +0 in each of the three tables
   write embedding word or   none                        none
   drain word, table 3
   register access           none                        none
   ========================  ==========================  ==========================================

The half of a backward beat is bit 1 of ``beat_num``, and that of a table
command is bit 1 of ``tcmd_addr``. Idle cycles enable nothing. An input that
a reset cuts off inside the pipeline may or may not make its accesses, and
from the second cycle after ``rst`` is first high at the pins until the
first input after the reset no macro is enabled. The counts of reads and
writes over a run therefore equal those that its inputs give, and fall
short only by inputs that a reset cut off.

5 Clocks, resets and modes
==========================

The clocks and modes are named as follows.

.. table:: Clocks

   ============  ===============================================  ==========  ======
   Clock         Source                                           Period      Mode
   ============  ===============================================  ==========  ======
   core_clk      port ``clk``                                     1.176 ns    func
   axil_clk      divide-by-2 of core_clk, on the divider output   2.352 ns    func
   scan_clk      port ``clk``                                     10.0 ns     shift
   ============  ===============================================  ==========  ======

``axil_clk`` drives only the AXI4-Lite protocol logic. Paths between core_clk
and axil_clk are ordinary synchronous paths of one core period. The AXI domain
holds the channel handshakes, one request register and one response register.
A four-phase handshake moves each request to the core domain and its response
back, and the core side drops a response whose request was withdrawn by an AXI
reset.

``rst_n`` and ``axil_aresetn`` pass through two-stage synchronizers, and
nothing else samples the pins. Every register then uses a synchronous reset,
because the kit's scan flops have no asynchronous reset. The synchronized
core reset first clears the core port registers, then reaches the AXI domain
through a core register that changes only where ``axil_clk`` falls, and
reaches the other core registers eight cycles later. The AXI ready outputs
are therefore low before the register file resets. At release the core
registers come out first and the AXI domain after them. The
divider is cleared in the cycle after the core synchronizer releases, at each
release of ``rst_n``, and runs freely otherwise, so ``axil_clk`` has edges
throughout the AXI domain's reset. The ``axil_phase`` pin register is held low
while the synchronized core reset is high; the core's copy of the phase is
not. Clock-gate enables are forced on while their domain is in
reset.

In mode ``shift``, ``scan_en`` = 1, ``test_mode`` = 1 and ``rst_n`` is inactive.
In mode ``func``, ``scan_en`` = 0 and ``test_mode`` = 0.

6 Test
======

The design is full scan with clock gating. Clock gates are the kit's ICG
cells behind a wrapper, with the test enable driven by ``scan_en``. Each slice
has 8 chains and the top 12 chains of its own, none longer than 800 flops.
The top's own chains run from ``scan_in[11:0]`` to ``scan_out[11:0]``, and
slice chain k of slice s from ``scan_in[12+8s+k]`` to ``scan_out[12+8s+k]``.
The kit's scan flop has only an inverted output, so chains invert.

6.1 Reset tests
---------------

The resets are tested at the pins of ``ffu_top`` by the top testbench. In
every cycle of every run it checks that each ready and valid output is low
from the edge at which section 9.1 of the Polegate-FFU interface
specification closes its port until the port's domain is out of reset, and
it counts the rising edges of ``clk`` that see each reset pin low. A pulse
shorter than its minimum is a bench error, and a test that asks for a length
must see exactly that count. The reference model follows the state after
each reset. A core reset that lands while an operation or its round trip is
under way leaves the tables and accumulators unknown to the model, and they
are reloaded before they are read again.

Both resets act only through clocked logic, so ``clk`` must run for the
whole pulse. ``axil_clk`` comes from the divider, which runs in either
reset and is cleared again at each release of ``rst_n``; the ``axil_phase``
pin is held low in a core reset (Polegate-FFU interface specification,
section 2).

``rst_n`` is held for at least 16 cycles of ``clk``. Its synchronizer takes
two edges, or three with a metastable first stage. The delay line then
resets the core registers from the 11th edge for as many cycles as the pin
is low, and the slices two cycles later, through the port stage and their
pin register. The core ports stay closed until the core registers leave
reset, so no result of an item issued before the reset leaves the block
after it. Datapath registers without a reset load in every cycle of the
reset, because their clock-gate enables are forced on, so 16 cycles replace
every value in the deepest slice pipeline (16 cycles from beat to
accumulator write). A GAIN read on the slice register bus, the longest
request of the four-phase handshake, is cut off by the slice reset. The AXI
protocol logic is held by the core for the pin length plus 8 cycles. After an
all-X power-up ``axil_clk`` starts only at the release, and the delay line
alone then gives the AXI logic four ``axil_clk`` edges of reset.

``axil_aresetn`` is held for at least 4 cycles of ``axil_clk`` (8 of
``clk``). Its synchronizer and the AXI reset register close the AXI ports
from the 4th ``axil_clk`` edge when the first stage goes metastable, and the
pin must still be low at that edge. A response that the logic raises in the
closing window is then cleared inside the reset, and none appears after the
release. A request already passed to the core is still carried out there, in
at most 8 cycles of ``clk``, and the AXI logic takes no new transaction
until it has ended.

The cases below are each covered by a run of the top testbench. The run
``reset`` holds the directed cases. After their random traffic, the three
``random`` runs land one reset of each kind at a random point of a further
pass or table operation.

.. table:: Reset test cases

   ==================================  ============  ==========================================================
   Case                                Run           Check
   ==================================  ============  ==========================================================
   ``rst_n`` alone                     reset,        every register reads its reset value, SEQ_COUNT and
                                       random        ITEM_TOTAL are 0, no beat, word or response of the dropped
                                                     work appears, and tables and accumulators survive an idle
                                                     reset (drain and pass after it)
   ``axil_aresetn`` alone              reset,        the running pass or drain completes with the expected
                                       random        words, registers are unchanged, the dropped transaction
                                                     gets no response, a write taken before the reset acts
   Forward pass, each reset            reset,        as for the reset alone, with the pass under way
                                       random
   Backward pass, each reset           reset,        as for the reset alone, and after the AXI reset every
                                       random        accumulator is drained and compared
   Table operation, core reset         reset         segment-table write with gaps, accumulator clear
   Table operation, AXI reset          reset         drain with ``tbl_out_ready`` random, every word compared
   AXI read or write, each reset       reset,        as in the handshake row below, with the written
                                       random        address read back
   First cycle after ``rst_n``         reset         a segment-table header, drain headers, metadata,
                                                     embedding beats and an AXI read are offered inside the
                                                     reset and held, the header is taken within 16 cycles and
                                                     the read within 25, and drained words and fused beats
                                                     match the model
   First cycle after                   reset         START write offered inside the reset and taken within
   ``axil_aresetn``                                  25 cycles, a clear header taken during the reset, and the
                                                     pass that follows
   First cycle after both              reset         as after ``rst_n``, with gradient beats and a backward
                                                     pass, and ``axil_aresetn`` released last
   ``rst_n`` at 16 cycles alone        reset,        each pulse asked for at the minimum is seen low by
                                       random        exactly 16 edges
   ``axil_aresetn`` at 8 cycles        reset,        each pulse asked for at the minimum is seen low by
   alone                               random        exactly 8 edges
   Both at their minimum, each order   reset,        ``axil_aresetn`` falling from 7 cycles before to 15
                                       random        after ``rst_n``, which covers either first, the same
                                                     fall, the same release and one inside the other
   Power-up at the minimum             every run     both released together, AXI first, AXI again across
                                                     the core release, or ``rst_n`` alone, by run
   Random start state                  every run     gate-level simulation, see below
   Random traffic state                random,       resets land at random points of passes, table operations
                                       reset         and transactions, drawn from the run's seed
   Each cycle of the four-phase        reset         BOUND write, GAIN write and GAIN read, with a reset
   handshake, each reset                             landing in each ``clk`` cycle from before the address
                                                     to two cycles after the response, one in three on a
                                                     falling edge, for ``axil_aresetn``, ``rst_n`` and both
   ==================================  ============  ==========================================================

The register-level simulation starts every run from zeros. Gate-level
sign-off repeats every run on the synthesized and the final netlist from
three random states and from all ones, and only there does the power-up
reset meet an arbitrary start. The runs differ in their power-up order, so
each order meets these starts. No run starts from an all-X state.

The bench does not judge an AXI response in the closing window after a pin
falls. It also cannot see the guard that keeps a new AXI transaction waiting
for a dropped GAIN read, since at the minimum lengths the ports reopen only
after that read has ended.

7 Sizes and floorplan
=====================

The planned sizes were replaced by the first synthesis (runs R01 and R03). The
slice is smaller than planned, because its tables and accumulators are
macros and its two lanes share the FP32 units of both passes. The top is
larger, because its output buffer, bound registers and beat FIFOs hold 6,300
flops between them. ``LANES`` stays 2, since one lane would give eight cycles
an item. The figures below are those of the routed levels in run R07.

.. table:: Sizes

   =========================  ==========  ==========  ===================
   Figure                     Plan        Slice       Top
   =========================  ==========  ==========  ===================
   Cells from synthesis       28,000 /    15,308      19,213
                              15,000
   Flops                      4,500 /     1,964       8,587
                              6,000
   Standard cells, routed                 17,300      29,523
   Cell area, routed (um2)    3,300 /     2,286       5,218
                              2,800
   Macro area (um2)                       2,739       6,774
   =========================  ==========  ==========  ===================

The assembled design holds 98,723 placed standard cells, fill aside, and
the 38 macros, against the 127,000 of the first estimate.

The die is set by the segment-table macros. A ``fakeram7_2048x39`` is
20.33 um by 166.6 um, with 24 nm M4 pins on one long side and M1 to M4
obstructed over its whole area. Turned by 90 degrees its pins lie on a
horizontal edge, where the kit allows no M4 wire across the edge and the
only V4 via has an M4 pad wider than the pin, so they cannot be reached
(three routed trials, records R02 and R09). Both macros therefore stand
upright at the west end of the die, pins facing east, and the die height is
the macro height plus margins (172.8 um). The slices
sit in a row along the north edge, R0, with 10.08 um channels, and the top
logic fills the strip below them.

Each region starts at 53% utilization. The slice's core is its cell area plus
its macro area over 0.53, which gives 9,221 um2. Its macros stand in three
columns (a register-file column at each side and the three table RAMs in the
middle), 131.8 um tall, so the slice die is 74.3 um by 136.1 um. The top
region is the die outside the slices and their channels, and holds the top's
cells and its two macros at 54.6%. The die is 393.6 um by 172.8 um, an
aspect ratio of 2.28:1. The requirement of about 3:1 cannot be met with
upright macros at 53%, since a 3:1 die of this height would leave the top
region near 25% utilized.

Slices route on M1 to M6 and carry their supply pins on M6. The top routes
signals on M1 to M7, and M8 and M9 carry its power mesh.

The routed slice is shown below. The register files stand in a column at
each side and the three table RAMs in the middle, all with their pins toward
the logic, and the slice pins lie on the south edge.

.. image:: images/ffu_slice_routed.png
   :width: 300

7.1 Outline at RTL freeze
-------------------------

The RTL is frozen at commit cd59d06, and the outline below is fixed with it.
Each core is 2.16 um inside its die on every side. The slice core was sized
from its synthesized cell area and its macro area at 53%, then rounded to
whole rows and to the macro columns. Placement fills 54.3% of it, and 55.1%
after the clock tree and hold repair. The top core holds the slices, their
channels and the top region of 21,018 um2, which the top's cells and its two
macros fill to 54.6% at placement and 57.2% at the end of the flow.

.. table:: Final outline

   =========  ======================  ======================  ============  ============
   Level      Die (um)                Core (um)               Die (um2)     Core (um2)
   =========  ======================  ======================  ============  ============
   Slice      74.304 x 136.080        69.984 x 131.760        10,111.3      9,221.1
   Top        393.552 x 172.800       389.232 x 168.480       68,006.8      65,577.8
   =========  ======================  ======================  ============  ============

A later RTL change needs a reason from a sign-off report, a review or a
failing test, and is recorded in the runs.

7.2 Fanout limit
----------------

No net of either level drives more than 32 loads, in every mode. The
library sets no fanout limit, so the value is derived from its load range
and its slew limit of 320 ps. A drive-1 output is characterized up to
46.08 fF, and a drive-2 output reaches the slew limit at about the same
load at SS (BUFx2_ASAP7_75t_R: 331 ps at 46.08 fF, 320 ps at 44.5 fF, with
a 40 ps input slew). A load costs its input pin, 0.77 fF on average over the
library's input pins, and its share of the wire, 0.42 fF in the slice and
0.76 fF in the top on average over the routed nets of release 1.0. A net of
46 fF therefore serves 30 to 38 loads, and the limit is rounded down to 32.

.. table:: Fanout limit

   ===============================  ================
   Figure                           Value
   ===============================  ================
   Drive-1 load range               46.08 fF
   Drive-2 load at the slew limit   44.5 fF
   Input pin, library mean          0.77 fF
   Wire per load, slice / top       0.42 / 0.76 fF
   Loads in 46 fF                   30 to 38
   Limit                            32
   ===============================  ================

The limit is set by set_max_fanout in the fanout constraint file, which the
sign-off configurations of release 1.1 add to every mode of both levels.
Release 1.0 was laid out without it and is brought within it by an ECO on
its routed databases (integration notes, section on release 1.1).

8 Slice budgets
===============

Every slice input is registered at its pin and every output comes from a
register, and the top drives and takes every slice pin from its port stage
directly under the slice. The slice's port budgets therefore give 65% of the
core_clk period to the top, which is 764 ps outside the slice for inputs and
outputs alike, and leave 412 ps for the pin register's setup inside, or for
the output register's clock-to-output and the pin's wire. The minimum delay
outside is 0 ps on both sides, so hold inside the slice closes with no help
from the top, and the top closes its own side. Budgets count from the mean
clock arrival at the slice's registers, so the same set holds in all four
placements. In shift mode the slice ports take 6.5 ns of the 10 ns scan
period outside, the same share.

9 Wide derivative (release 2.0)
===============================

Release 2.0 is a derivative of release 1.1 that reaches the outline of about
3:1. Its slice is the netlist of release 1.x in a lower and wider outline.
Its top keeps the RTL of release 1.x except for the segment table, which is
built from 256x64 banks that are short enough to lie in a strip under the
slices. Release 1.1 is unchanged and is built beside it.

9.1 Memories
------------

Each ``fakeram7_2048x39`` of section 4 is replaced by eight
``fakeram_256x64`` banks. A bank is 16.72 um by 42.0 um, with its pins on M4
along one 42 um side. It has no write mask, and its Liberty area is
688.0 um2. The top holds 16 banks, which are listed below with the slice's
memories.

.. table:: Memories of release 2.0

   =====  =============================  ======================  =====  ====================================
   Level  Use                            Macro                   Count  Wrapper
   =====  =============================  ======================  =====  ====================================
   Top    segment table a: start,        fakeram_256x64          8      ffu_sram_2048x39 (``u_seg_ram_a``)
          length
   Top    segment table b: query time    fakeram_256x64          8      ffu_sram_2048x39 (``u_seg_ram_b``)
   Slice  position, time, action tables  fakeram7_256x32         3x4    ffu_sram_256x32
   Slice  FP32 accumulators              fakeregfile_128x64      6x4    ffu_regfile_128x64
   =====  =============================  ======================  =====  ====================================

Release 2.0 therefore departs from the memory set of the requirements. It
holds 52 SRAMs and no 2048x39, and is not compliant with that set. Release
1.1 keeps the memory set, and release 2.0 is offered beside it for the
architects' choice.

The wrapper keeps the module name ``ffu_sram_2048x39`` and its ports, so the
segment walker and the table port engine are unchanged. Address bits 10:8
select the bank and bits 7:0 the row. Bank k is enabled when ``ce_in`` is
asserted and ``addr_in[10:8]`` equals k. Each bank is written with
``{25'b0, wd_in}``, so bits 63:39 are written as zero and are not read. A
3-bit bank select register loads ``addr_in[10:8]`` in a read cycle
(``ce_in`` = 1, ``we_in`` = 0) and holds its value otherwise. An eight-way
multiplexer, steered by the bank select, takes bits 38:0 of the bank
outputs to the read data register of release 1.x. That register loads in
the cycle after a read through the same clock gate as before. The read
latency therefore stays at two cycles, and nothing changes at the wrapper's
ports. A read in cycle t passes through the wrapper as follows.

.. table:: Read timing of the banked wrapper

   =====  ==========================================  ==========================================
   Cycle  Ports                                       Banks and registers
   =====  ==========================================  ==========================================
   t      ``ce_in`` = 1, ``we_in`` = 0, ``addr_in``   bank ``addr_in[10:8]`` enabled, bank
                                                      select loaded at the end of the cycle
   t+1    free for the next access                    word at the bank output, bank select
                                                      steering the multiplexer, read data
                                                      register loaded at the end of the cycle
   t+2    word at ``rd_out``                          read data register held until the cycle
                                                      after the next read
   =====  ==========================================  ==========================================

The hold of the bank select cannot be seen at the ports. After a cycle
without a read, every bank output is unknown and the read data register
does not load, so the select matters only in the cycle after a read. The
hold keeps the multiplexer still while the address moves without reads,
and no bench can tell it from a select that loads in each cycle.

The kit's behavioural model of ``fakeram_256x64`` ORs each write into the
old word, and cannot stand for the bank. The project keeps its own model,
written from the pins of the LEF and Liberty views (``clk``, ``ce_in``,
``we_in``, ``addr_in``, ``wd_in``, ``rd_out``). A write replaces the word,
a read presents the word at ``rd_out`` from the edge that ends the read
cycle, and the output is unknown after any cycle without a read.

Entries are read in order from entry 0, and a batch of up to 256 sequences
reads only bank 0 of each table. One bank can therefore take every access of
a batch, and each bank counts in the IR analysis with the 4.0 mW that the
requirements give for a whole 2048x39 table. The banks count with 64 mW in
all, against 8.0 mW for the two 2048x39 SRAMs of release 1.x, and the
sign-off limits of the derivative hold this figure.

The constraints derate the arcs of the banks for their typical-only timing
view, as those of release 1.x derate the 2048x39. The derate names
``fakeram_256x64`` in place of ``fakeram7_2048x39``.

9.2 Floorplan
-------------

Both levels are sized from 53% utilization, as in section 7. Their cell area
is counted with every flop as its scan twin, because the scan flops replace
the flops after the floorplan. The top's macro area is that of the bank
outlines, not their Liberty area. The figures of the floorplan runs and of
placement are given below.

.. table:: Sizes and outline of release 2.0

   ==============================  ======================  ======================
   Figure                          Slice                   Top
   ==============================  ======================  ======================
   Macro area (um2)                2,738.7                 11,235.8
   Cell area with scan (um2)       2,125.8                 4,679.5
   Area needed (um2)               9,178.3 (core)          30,028.9 (region)
   Core (um)                       88.560 x 103.680        478.224 x 162.000
   Die (um)                        92.880 x 108.000        482.544 x 166.320
   Die area (um2)                  10,031.0                80,256.7
   Die aspect                                              2.90:1
   Core or region (um2)            9,181.9                 34,082.2
   Placed utilization              54.4%                   51.2%
   Utilization after global route                          53.4%
   ==============================  ======================  ======================

The slice's register files stand three high against each side edge, with
their pins inward. A column is 3 x 33.6 + 2 x 0.576 = 101.95 um high, since
stacked macros are kept 0.576 um apart to leave their pins on M4 tracks.
Rounded up to the 2.16 um macro grid, this sets the core height. The core
width follows from the area needed, and the margin is 2.16 um on every side.
The die is 80 um2 smaller than that of release 1.x.

The position and action RAMs stand back to back against the north edge in
the middle, the position RAM with its pins west and the action RAM with its
pins east. The time RAM stands under the position RAM, with its pins west.
A third RAM in the same row would face the back of another, with no channel
for its pins. The pin channels between the middle RAMs and the register-file
columns are 27.02 um each, and the floorplan requires at least 12 um. The
slice pins lie on the south edge between the register-file columns, in one
order for all four instances.

The top's strip holds the banks at its foot. A bank with a 0.54 um halo
above and below is 43.08 um high. Over the banks the strip keeps a band of
8.64 um, because a bank blocks M1 to M4 and every wire between the west
half, the middle and the east half of the strip must cross the bank pairs.
Without the band only M6 ran west to east over a pair, and global routing
failed with 2,392 nets to cross against 2,000 tracks; a band of 6.48 um
routed globally but left 2,711 violations over the inner pairs (record
R22). The band has no rows over the inner slices' pairs, where it carries
wires only. With the band the strip is 51.84 um high on the macro grid.
The core height is the slice height, a 2.16 um wiring gap and the strip,
108.00 + 2.16 + 51.84 = 162.00 um. The slice row is 4 x 92.88 + 3 x 10.08 =
401.76 um wide, with channels of 10.08 um between slices, where the
floorplan allows at most 12 um. The region is the core outside the slice
row. Its area at 53% would give a core 453.2 um wide and an aspect of
2.75:1, below the 2.85 that the sign-off limits allow, so the core is
widened to an aspect of 2.90:1, 478.22 um. This leaves 38.23 um at each end,
beside the slice row, and places 51.2% of the region at placement and
53.4% after the hold buffers and repairs of global routing (record R24).

The outline is frozen at 482.544 x 166.320 um, 80,256.7 um2, and the top's
configuration holds it as a goal (``die_area_um2`` at most 80,257), as the
slice's holds 10,032 um2.

Bank k of table a and bank k of table b are read at one address. Each such
pair faces a shared pin channel of 12 um, which makes the pair 45.44 um
wide. The pairs k = 0 to 3 stand under slices 0 to 3, each on the outer side
of its slice, and the outer slices take a third bank beside their pair.
Banks 5 to 7 of each table stand three high at the die's ends, with their
pins toward the slice row, and are stacked 1.152 um apart to keep both halos
and leave their pins on M4 tracks. The banks are placed as follows, from
west to east and, at the ends, from the south.

.. table:: Bank placement of the wide top

   ==================================  ================  ================================
   Place                               Banks             Pins
   ==================================  ================  ================================
   under ``u_slice0``, west part       a0, b0, a4        a0 and a4 east, b0 west
   under ``u_slice1``, west part       a1, b1            a1 east, b1 west
   under ``u_slice2``, east part       a2, b2            a2 east, b2 west
   under ``u_slice3``, east part       b4, a3, b3        b4 and b3 west, a3 east
   west end, three high                a5, a6, a7        east
   east end, three high                b5, b6, b7        west
   ==================================  ================  ================================

The middle of the strip, about 104 um between the pairs of the inner slices,
holds the segment walker, the index generator, the issue control and the
register file. The south pins (table port, AXI4-Lite, clock, resets and the
top's own scan chains) lie in that span, from 189.12 to 292.98 um. The
scan ports of each slice enter near it: those of slice 0 below its free
span (105.08 to 142.60 um) and those of slice 3 below its own (339.50 to
377.05 um), where the south edge is not under a bank, and those of slices
1 and 2 in the west and east halves of the middle. From the middle, the
path to slice 0 ran 180 um and missed its input budget by 13.4 ps (records
R23 and R24). The west and east stream
pins are on M6 over the two lower end banks, from 2.16 to 88.46 um up the
edge. Each port stage is held in a band atop the strip, in the free part of
its slice's span and 4.32 um clear of the banks, where the wires of the
routing band come out. The reset synchronizers are fenced at the middle of
the south edge, where the resets enter, because global placement buffered
the wire between their two stages when they were spread along the strip.
The farthest banks, in the end columns, stand about 230 um from the middle
of the strip, and the outer port stages about 150 um. Fences for the
register file in the middle and for the stream inputs in the end channels
were tried and dropped (record R22). The stream inputs' pin registers
(section 9.3) are held in the outer slices' free spans, below their port
stage bands and 4.32 um clear of the bank beside them, one bank block from
the stream pins (record R23).

The power grid is that of release 1.x, with two additions. Each bank gets
M5 straps at a 1.8 um pitch, a third of the core's M5 pitch, because a bank
draws up to 4 mW through its M4 supply bars and the core pitch leaves only
three M5 pairs over its width. Each slice gets M7 straps at 1.35 um, half
the pitch of release 1.x, placed so that a VSS and a VDD strap lie 0.336 um
either side of the slice's middle. The IR analysis of sign-off draws a
slice's current at the middle of each of its M6 supply straps, which run
the slice's width, and with the straps of release 1.x that current ran up
to 1.6 um along a 0.288 um strap to the nearest M7 strap, about a third of
the drop. No top wire runs on M7 over a slice. The bump array that the IR
analysis assumes (integration notes, section 6) is redrawn over the wider
die, which places 38 VDD and 37 VSS bumps over the block against 30 and 30
for release 1.x. The static drop at the top is 1.38% on VDD and 1.16% on
VSS at 342.3 mW, against its 1.5% share; with the M7 straps of release 1.x
it was 1.72% and 1.42% (records R23 and R24).

9.3 Clock and fanout
--------------------

The fanout limit of section 7.2 is part of every mode's constraints from the
first run of both levels, where release 1.1 reaches it by an ECO. The clock
tree builder is bounded by the same limit through the size of its sink
clusters. The scan enable is a constant in both modes, so the timer skips
its nets and repair leaves them alone. It therefore gets a tree within the
limit before the clock tree is built. A stage of the flow fails if any net
of its database drives more loads than the limit.

The stream inputs of the derivative take a register beside the pins. The
beat queue (``ffu_beat_queue``, a file of the derivative) writes a beat
accepted at ``emb_*`` or ``grad_*`` into its FIFO one cycle later, from that
register, and its ready and beat count take the beat in flight into
account. The gradient FIFO sits about 280 um from its pins, and its clock
gates take the clock about 190 ps ahead of the registers' mean arrival, from
which the port budgets count, so its write enables missed setup by 134.4 ps
from ``grad_valid`` in the first routed top (record R23). The added cycle
lies in the loop from ready to the consumer's pop, and a queue of release
1.x depth then took 5 cycles an item, so the FIFO holds one beat more
(7 in place of 6). The locked bench passes every run on it, at 3.982 cycles
an item in both passes. A clock gate for each 32-bit lane of the FIFO
entries was tried first and missed by more (record R23).

No register stage was added to the broadcast to the slices or to the
reassembly of their results. The output credit loop of section 2.2 and the
round trip of the interface specification, section 6, are therefore
unchanged. The figures of the derivative's sign-off (records R21 and R24)
are given below. They rest on the memories' typical-only views and are
estimates.

.. table:: Sign-off figures of release 2.0

   ====================================  ==============  ==============
   Figure                                Slice           Top
   ====================================  ==============  ==============
   Routed setup at SS (ps)               +31.0           +12.2
   Routed hold at FF (ps)                +4.8            +7.7
   Flat setup at SS (ps)                                 +7.8
   Flat hold at FF, func / shift (ps)                    +11.0 / +9.7
   Static IR drop, VDD / VSS             0.41% / 0.39%   1.38% / 1.16%
   Cycles per item, forward / backward                   3.982 / 3.982
   ====================================  ==============  ==============

10 Fast grade (release 1.2)
===========================

Release 1.2 is the fast grade of release 1.1, laid out again to close at
900 MHz in place of 850 MHz. It drops into the slot of release 1.1.
Its sign-off configurations are ``signoff/ffu_slice_fast.toml`` and
``signoff/ffu_top_fast.toml``.

10.1 Content
------------

The RTL is that of release 1.1, byte for byte. An RTL change would be a file
in ``rtl/fast`` that takes the place of the file of the same name, and it
must keep the cycle behaviour of every port. The grade keeps and redoes the
following parts of release 1.1.

.. table:: Release 1.2 against release 1.1

   ====================================  ==============================================
   Part                                  Release 1.2
   ====================================  ==============================================
   Function, RTL and ports               as release 1.1
   Memories                              as release 1.1, 38 SRAMs, two of them 2048x39
   Die of the top (um)                   393.552 x 172.800, as release 1.1
   Die of the slice (um)                 74.304 x 136.080, as release 1.1
   Pins and slice placements             as release 1.1
   Core clock                            900 MHz, from 850 MHz
   Placement, clock trees and routing    laid out again
   Power grid above the slices           laid out again
   ====================================  ==============================================

10.2 Clocks
-----------

The clocks of the grade are given below.

.. table:: Clocks of release 1.2

   ============  ===============================================  ==========  ======
   Clock         Source                                           Period      Mode
   ============  ===============================================  ==========  ======
   core_clk      port ``clk``                                     1.111 ns    func
   axil_clk      divide-by-2 of core_clk, on the divider output   2.222 ns    func
   scan_clk      port ``clk``                                     10.0 ns     shift
   ============  ===============================================  ==========  ======

core_clk runs at 900 MHz. axil_clk is still divided by 2 in the top and runs
at 450 MHz, which is faster than the 425 MHz that the requirements give, so
the AXI4-Lite paths are timed no looser than required. Every clock takes
an uncertainty of 35 ps for setup and 8 ps for hold, and the on-chip
variation derates are 5%, as in release 1.1.

10.3 Port budgets
-----------------

The outside delays stay the required figures in ps, because the wires to
the neighbours do not shorten with the clock. Only the time left inside the
block shrinks. The budgets are given below, counted from the mean clock
arrival at the registers, with the time left inside before uncertainty.

.. table:: Port budgets of release 1.2

   ========================  =====================  ==========  =================  ================
   Interface                 Ports                  Clock       Outside (ps)       Left inside at
                                                                                   1,111 ps (ps)
   ========================  =====================  ==========  =================  ================
   Metadata                  ``meta_*``             core_clk    530                581
   Embedding                 ``emb_*``              core_clk    530                581
   Table port                ``tbl_*``              core_clk    530                581
   Gradient                  ``grad_*``             core_clk    590                521
   Fused output and ready    ``fused_*``            core_clk    765                346
   Other functional ports    all others             core_clk    765                346
   AXI4-Lite                 ``axil_*`` channels    axil_clk    940 of 2,222       1,282 of 2,222
   AXI phase                 ``axil_phase``         core_clk    940                171
   Shift mode                every port             scan_clk    5,000 of 10,000
   ========================  =====================  ==========  =================  ================

The fused interface keeps 346 ps inside, which is 31% of the cycle. The
registers at the fused pins and the ``axil_phase`` register are placed next
to their pins and are LVT cells. The wire from each reset input to its
synchronizer is bounded to 346 ps, which is what a 765 ps budget leaves, as
release 1.1 bounds it to 400 ps.

10.4 Slice budgets
------------------

Release 1.1 gives every slice port 65% of the period outside, counted from
the mean clock arrival (section 8). The grade keeps that share of 1,111 ps
for every slice port in all four placements, as given below for functional
mode.

.. table:: Slice budgets of release 1.2

   ==============================  ==============  ==============
   Figure                          Release 1.1     Release 1.2
   ==============================  ==============  ==============
   core_clk period (ps)            1,176           1,111
   Outside the slice (ps)          764             722
   Left inside the slice (ps)      412             389
   ==============================  ==============  ==============

The shift budget of 6.5 ns is unchanged. The top's side of each boundary
path is checked in the top's sign-off and in flat timing across both
levels. The set is confirmed against the fast top in record R27.

10.5 Power and IR drop
----------------------

The SRAM power estimates of the IR analysis scale with the clock, by 1.059
(900 over 850 MHz), and the grade's locked limits hold the figures below.

.. table:: SRAM power estimates of release 1.2

   ======================  =====  ==============  ==============
   Macro                   Level  Release 1.1     Release 1.2
   ======================  =====  ==============  ==============
   fakeram7_256x32         Slice  1.5 mW          1.59 mW
   fakeregfile_128x64      Slice  2.0 mW          2.12 mW
   fakeram7_2048x39        Top    4.0 mW          4.24 mW
   ======================  =====  ==============  ==============

The IR limits stay 0.5% in the slice and 1.5% in the top. Scaled with the
clock from the static drops of release 1.1, the grade comes to the figures
below, before the leakage of faster cells. The measured drops are in
record R27.

.. table:: Static IR drop of release 1.2, estimate

   =====  ======  ==============  ==============================
   Level  Limit   Release 1.1     Release 1.2, scaled
   =====  ======  ==============  ==============================
   Slice  0.5%    0.35%           about 0.37%
   Top    1.5%    1.26%           about 1.34%
   =====  ======  ==============  ==============================

10.6 Threshold voltage
----------------------

The grade speeds its failing paths with faster cell flavours. The kit's LVT
and SLVT cells compare as below for a BUFx2, against the RVT cell.

.. table:: Cell flavours for a BUFx2

   ======  ======================  =====================  ============================
   Cell    Leakage at TT           Speed-up at SS         Share of cells
   ======  ======================  =====================  ============================
   LVT     1.34 nW                 about 22%              no limit
   SLVT    13.6 nW                 about 34%              at most 28%
   ======  ======================  =====================  ============================

Every cell of a failing path is first changed to LVT, since LVT has no limit
and leaks about a tenth of SLVT. SLVT is used only where LVT is not enough.
The SLVT share is counted at each level and over the assembled design, and
the flow stops at 25%. The slice port registers take no SLVT, and at the
top neither do the registers at the slice pins. A register at a top port
may take SLVT where LVT is not enough. One does: the ``axil_phase``
register launches about 50 ps after the mean arrival, and flat timing
takes its reference register in a slice, with less reconvergence credit
than the top alone (record R27). The routed stage therefore times that
output with 10 ps more margin than other paths.

The changes are made by two scripted stages of the layout flow, one after
placement repair and one after detailed routing. Each reports the cells it
changed and the share of each flavour. Setup repair, hold repair and the
clock tree builder never choose SLVT cells: hold repair takes the RVT hold
buffers only. In record R27 it was allowed every flavour, and 62 of the
top's 88 SLVT cells were hold buffers.

10.7 Hold
---------

Faster cells lower the hold margin at FF. Every path from or to a changed
cell is therefore checked in both modes at FF. This includes the scan hop
that a changed flop launches, and the path from a slice output register
into the top, which only the top and flat runs see. Hold is repaired with
the shift constraints as well as the functional ones, and the hold buffers
stay under 10% of the cell area. The repair pads only the ends that miss
its margin, and the routed repair prices every net's wires exactly;
in shift mode at the top its margin is 8 ps, since flat timing read a
scan input's hold 3.4 ps worse than the top alone (record R27).

10.8 Clock trees
----------------

The clock trees are built within the limits below, across both levels.

.. table:: Clock tree limits of release 1.2

   ===============================  ================
   Figure                           Limit
   ===============================  ================
   Skew across both levels          100 ps
   Insertion delay, core_clk        595 ps
   Insertion delay, axil_clk        714 ps
   ===============================  ================

Useful skew is applied only where a report shows that it pays. The launch
registers of the issue control may take an early branch, and so does the
``axil_phase`` register, which takes its clock one level up the tree
(a scripted stage after the clock tree): in record R29 it launched 62.6 ps
after the top's reference register and its output missed setup in flat
timing by 2.4 ps, with 14.1 ps of hold to spare. The port stages are
clocked no earlier than the mean arrival at the slices, because their
paths into the slices are the hold-critical broadcast.

The clock tree builder bounds its own fanout at the limit of 32
(section 7.2). The limit is in force in every mode from the first run, and
the scan enable tree is built within it, as in section 9.3.

10.9 Floorplan
--------------

The grade reads the floorplan of release 1.1, with its die, rows, tracks,
pins, memories and slice row. The taps, the power grid and the regions of
the top's port stages are laid out again. A project check compares the
routed die, pins (names, layers and positions), macro placements and slice
placements of both fast levels, and the outline and pin order of the slice
abstract, with those of release 1.1. It fails on a single moved pin.
