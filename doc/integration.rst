.. ==========================================================================
.. integration.rst : notes for chip integration
.. ==========================================================================

=================================
Polegate-FFU integration notes
=================================

Polegate-FFU is delivered as one hard macro, ``ffu_top``, which contains four
copies of the hardened slice ``ffu_slice`` and two segment-table SRAMs. The
chip carries sixteen of them, one beside each matrix-engine cluster, and
times every copy against the block's own timing views. Ports, registers and
formats are in the Polegate-FFU interface specification, and the structure,
clocking and floorplan in the Polegate-FFU design specification. These
notes describe release 1.1 (section 9). Every figure in them comes from its
release run, record R20, unless it names another run, and those that rest
on the macros' typical-only timing and power views are estimates.

The block needs the following from the chip, and gives the chip the views of
section 8.

.. table:: What the chip provides

   ===========================  ===============================================
   Item                         Requirement
   ===========================  ===============================================
   Clock                        ``clk``, 850 MHz (1.176 ns) in functional use,
                                100 MHz in scan shift, at the pin of section 2
   Resets                       ``rst_n`` and ``axil_aresetn``, asynchronous,
                                held for the lengths of section 3
   Bus master                   AXI4-Lite master on ``clk``, using one edge in
                                two as ``axil_phase`` marks it
   Port timing                  the outside budgets of section 4
   Supply                       VDD and VSS through the bump array of
                                section 6, or a denser one
   Keep-out                     no chip routing over the block on M1 to M9
   ===========================  ===============================================

1 Outline, layers and pins
==========================

The block is 393.552 um by 172.800 um (68,006.8 um2), with its core 2.16 um
inside the die on every side. It routes signals on M1 to M7, carries its
power mesh on M8 and M9, and its abstract obstructs M1 to M9 over the whole
die, so the chip routes around it. The slice is 74.304 um by 136.080 um,
routes on M1 to M6 and carries its supply pins on M6. The four slices sit in
a row along the north edge, ``u_slice0`` in the west, and the two
segment-table SRAMs stand upright at the west end.

The signal pins lie on three edges, as follows. Positions are the range of
pin centers along the edge, from the south-west corner.

.. table:: Pin sides and layers of ffu_top

   =====================================  ======  ===========  =================
   Pins                                   Edge    Layer        Range (um)
   =====================================  ======  ===========  =================
   ``meta_*``                             west    M6           2.3 to 30.3
   ``emb_*``                              west    M6           30.7 to 86.1
   ``fused_*``                            east    M4, M6       6.4 to 27.8
   ``grad_*``                             east    M4, M6       7.9 to 27.4
   ``tbl_in_*``                           south   M5           83.2 to 140.3
   ``clk``                                south   M5           169.2
   ``axil_*`` and ``axil_phase``          south   M5           64.0 to 328.0
   ``rst_n``, ``test_mode``, ``scan_en``  south   M5           207.5 to 244.3
   ``tbl_out_*``                          south   M5           289.6 to 322.5
   ``scan_in``, ``scan_out``              south   M5           64.2 to 391.3
   =====================================  ======  ===========  =================

Each bus is placed in index order along its edge. The west and east pins lie
on M6 where they are behind the SRAMs, since M1 to M4 are blocked there.

2 Clocks
========

``clk`` is the only clock input. It carries core_clk at 850 MHz (1.176 ns)
in functional mode and scan_clk at 100 MHz in shift mode. The block divides
core_clk by two for its AXI4-Lite channels, and marks the divided clock's
phase on ``axil_phase``, which is held low during a core reset (Polegate-FFU
interface specification, section 2).

The bus master outside runs on ``clk``. It launches AXI inputs at the
``clk`` edge that follows a cycle with ``axil_phase`` high, and samples AXI
outputs at the same edges. Both ends therefore use one edge of ``clk`` out of
two, and all AXI paths are single-cycle paths of the divided clock, with the
940 ps budget of section 4 outside the block.

``test_mode`` bypasses the divider, so that every register is clocked by
``clk`` during scan. It must be 0 in functional use.

The block builds its own clock trees. The insertion delays below are the
late arrivals from the ``clk`` pin at SS with the 5% derates, on the routed
and extracted levels (flat clock report of the hand-off). The chip's clock
tree ends at the ``clk`` pin and needs no allowance beyond them.

.. table:: Insertion delay per clock, SS

   =======================  ============  ============  ============  ==========
   Clock                    Min (ps)      Mean (ps)     Max (ps)      Skew (ps)
   =======================  ============  ============  ============  ==========
   core_clk, all registers  408.0         427.6         452.2         44.2
   axil_clk                 436.9         440.6         442.6         5.6
   slice clock pins (top)   144.5         146.7         149.0         4.5
   =======================  ============  ============  ============  ==========

The divider flop, the source register of ``axil_clk``, is clocked about
230 ps ahead of the other registers, at 198.3 ps, so that the divided clock's
own tree brings the AXI registers level with the core registers. It is part
of a clock path and is left out of the skew above, which is 253.9 ps with it
counted in (record R10). Its data paths (its own toggle, the clear from the
reset control, and the ``phase`` and ``axil_phase`` registers) are timed
with its real arrival in every mode and corner.

3 Resets
========

``rst_n`` and ``axil_aresetn`` are asynchronous, active low, and pass through
two-stage synchronizers inside the block. The chip may assert and release
them in any order. ``clk`` must run while either reset is low, because every
register has a synchronous reset.

.. table:: Reset lengths

   ==================  ==================================  ==========================
   Reset               Minimum length                      Ports ready again after
   ==================  ==================================  ==========================
   ``rst_n``           16 cycles of ``clk``                16 cycles (core ports),
                                                           24 cycles (AXI ports)
   ``axil_aresetn``    4 cycles of ``axil_clk`` (8 of      24 cycles of ``clk``
                       ``clk``)
   ==================  ==================================  ==========================

The effect of each reset, the port closing order after a reset pin falls and
the reasons for the lengths are in the interface specification, section 9,
and the design specification, section 6.

4 Port timing
=============

Every port is timed against the mean clock arrival at the block's registers.
The budgets below are the time outside the block, of one core_clk period
(1,176 ps), except for the AXI4-Lite channels, which use the divided clock's
period. Minimum delays outside are 0 ps on every port.

.. table:: Port budgets outside ffu_top

   ===========================  ==================  ===================================
   Ports                        Outside (ps)        Clock
   ===========================  ==================  ===================================
   ``meta_*``, ``emb_*``        530                 core_clk
   ``grad_*``                   590                 core_clk
   ``fused_*``                  765                 core_clk
   ``tbl_*``                    530                 core_clk
   ``axil_*`` channels          940 of 2,352        axil_clk
   ``axil_phase``               940 of 1,176        core_clk
   ``scan_*`` in shift mode     5,000 of 10,000     scan_clk
   all others, functional       765                 core_clk
   ===========================  ==================  ===================================

Inputs are assumed driven by a ``BUFx4_ASAP7_75t_R`` and outputs loaded with
5 fF. ``fused_ready`` reaches only the output register enable and the buffer
read pointer in its own cycle, because it arrives 765 ps into the cycle.

Inside the block, every slice port has 764 ps outside the slice in
functional mode and 6.5 ns in shift mode, against the mean arrival at the
slice's registers, with the same driver and load. The derivation is in the
design specification, section 8.

5 Test
======

The block is full scan with clock gating. In shift mode ``scan_en`` = 1,
``test_mode`` = 1 and ``rst_n`` = 1. There are 44 chains: the top's own on
``scan_in[11:0]`` to ``scan_out[11:0]``, and chain k of slice s on
``scan_in[12+8s+k]`` to ``scan_out[12+8s+k]``. No chain is longer than 800
flops. The kit's scan flop has only an inverted output, so a chain inverts
once for each flop.

6 Power
=======

The block has one supply pair, ``VDD`` and ``VSS``. Its pins are the M9
straps of the top's mesh, 2.0 um wide, in pairs every 6.48 um along the
whole height of the die. M8 straps of the same width and pitch cross them.
M7 straps join the mesh to the cells of the south strip every 10.8 um, and
to the slices' M6 supply pins every 2.7 um.

The block draws 252.4 mW in the sustained workload of the testbench, of
which each slice draws 58.2 mW (sign-off power at the typical corner). The
SRAMs have no power model of their own. Sign-off takes each SRAM's Liberty
power and adds to it the figure that the requirements give for that SRAM
(1.5 mW for a 256x32, 2.0 mW for a 128x64 register file and 4.0 mW for a
2048x39). The analysis therefore carries more SRAM power than the
requirements state, 147.0 mW of Liberty power on top of their 74.0 mW, and
every power and IR-drop figure is an estimate. The split is given below.

.. table:: Power in the workload, TT (mW, estimates)

   ==================================  ==========  ==========  ==============
   Part                                One slice   Top alone   Whole block
   ==================================  ==========  ==========  ==============
   Standard cells, clock tree          1.15        1.84        6.44
   Standard cells, registers           2.11        2.75        11.19
   Standard cells, other logic         2.95        2.00        13.80
   SRAMs, Liberty power                35.54       4.83        146.99
   SRAMs, figures of the requirements  16.50       8.00        74.00
   Total                               58.24       19.42       252.39
   ==================================  ==========  ==========  ==============

The slice holds three 256x32 SRAMs and six 128x64 register files, and the
top two 2048x39 SRAMs. The whole block counts each slice at its own run's
58.24 mW, and its parts are rounded.

The static IR-drop limit of 2% a rail is shared between the levels, since
their drops add. The slice keeps its own drop, from its M6 pins to every
cell, under 0.5%, and the top keeps the drop from the bumps to every cell
and slice pin under 1.5%. Drop outside the block, in the package and the
chip's bumps, is not part of either share.

.. table:: Static IR drop at 252.4 mW (estimates)

   =========  ============  ==========  ==================  ====================
   Level      Share         VDD         VSS                 Run
   =========  ============  ==========  ==================  ====================
   slice      0.5%          0.30%       0.35%               slice sign-off, R20
   top        1.5%          1.26%       1.26%               top sign-off, R20
   =========  ============  ==========  ==================  ====================

The top's analysis assumes the chip's bump array over the block, as given
below. It is a requirement on the package and the chip: the block must get
this array or a denser one, or the analysis must be repeated with the
chip's own.

.. table:: Required bump array

   ===========================  ===============================================
   Item                         Value
   ===========================  ===============================================
   Pitch                        32.4 um in x and y, a bump over every fifth
                                M9 strap pair
   Rails                        VDD and VSS alternate in x and in y, like a
                                checkerboard
   First bump                   VDD, centered on the first strap pair, 16.2 um
                                from the die's south edge
   Pad                          16 um square, joined to the M9 straps of its
                                own rail below it
   Bumps over the block         30 VDD and 30 VSS
   Drop it gives                1.26% a rail at the top, 1.61% with the
                                slice's own drop
   ===========================  ===============================================

7 Open items
============

The items below are open, with their best figure and cause. The pending list
of the sign-off configurations holds the first four.

.. table:: Open items

   ============================  ===================================================
   Item                          State
   ============================  ===================================================
   Outline                       2.28:1 against about 3:1. The segment-table SRAMs
                                 must stand upright, since their pins cannot be
                                 reached on a turned SRAM with the kit's rules
                                 (records R02 and R09).
   Slice mutant verdict          the slice's control mutants meet sign-off's bar
                                 only when its analysis decides enough of them
                                 within a fixed CPU limit (13 or 14 of 20 by run,
                                 records R15, R17, R19 and R20). On the same
                                 RTL and bench, release 2.0's slice met 13 of
                                 20 in every run of records R25 and R26, and
                                 the slices of release 1.x 14 in R25 and 13
                                 in R26; with the configurations' names
                                 swapped the verdicts swapped (record R26).
                                 In records R30 and R31 release 1.1's slice
                                 met 14 and release 1.0's 13, on one
                                 database. The design is unaffected.
   Release 1.2                   not signed off: SIGNOFF OPEN at both levels
                                 in the make signoff runs of records R30 and
                                 R31, on the slice's control mutant item
                                 alone (13 of 20 against 14, a 'tool:' row)
   SRAM views                    typical-only timing, and Liberty power plus the
                                 requirements' figures, so SRAM-based timing,
                                 power and IR figures are estimates
   DRC coverage                  sign-off's DRC judges a draw of windows of
                                 10 um in each run, 36 of the slice's 112 and
                                 144 of the top's 720. The release run judged
                                 two more draws of each level (record R20).
                                 The router found no violation on either whole
                                 layout.
   ============================  ===================================================

8 Hand-off views
================

``make handoff`` builds both levels where needed and collects their views in
``build/handoff``, with a README and a checksum list (``MANIFEST``). Each view
is written by the flow from the routed databases, never edited by hand.

.. table:: Hand-off views, for each of ffu_slice and ffu_top

   ============================  ===============================================
   View                          Content
   ============================  ===============================================
   GDS                           the slice, and the top with its four slices
   LEF                           abstract
   Liberty                       timing models at SS, TT and FF, one corner a
                                 session, from constraints without the driving
                                 cell, on the extracted wires
   Netlist                       final netlist, without and with supply
                                 connections
   SPEF                          extracted parasitics, one file for every
                                 corner, since the kit has one rule set
   SDC                           functional and shift constraints with the port
                                 budgets and the fanout limit, every value
                                 resolved
   ============================  ===============================================

The folder ``reports`` holds the flat timing of both levels together and the
arrival, skew and insertion of each clock at each level and in the flat
design. The folder ``logs`` holds the checks run on the collected files: each
constraint file read alone on its own netlist, with no unmatched object and
the same slacks as the flow's constraints, and each timing model falling from
SS to TT to FF.

The constraint files come one for each mode and serve every corner. They
count the port budgets from the clock arrival at one register of the
level, the one nearest the mean arrival of its tree, which each input and
output delay names as its reference pin. The timer looks up that
register's arrival when it times the design, not when it reads the file,
so a file gives the same slacks whether the parasitics are read before or
after it. On the routed levels of releases 1.0 and 1.1, every port slack,
setup and hold, at SS and FF, was the same in both orders to 0.001 ps. The
check reads each file both ways every time it runs and fails if any port
slack differs by more than 0.1 ps. The flow's own constraints pick their
reference register while they are read, so the hand-off files are written
with the parasitics read first. A change of that register's name breaks
the files, and the check would show it. Each file also sets the fanout
limit of release 1.1, 32 loads.

The SRAMs have typical timing views only, which stand in at every corner,
so every timing model is an estimate, and so is every figure of a path that
starts or ends at an SRAM. Each top library and each such figure says so.

9 Releases
==========

Release 1.1 is release 1.0 with a fanout ECO on its routed databases. The
RTL, constraints and layout scripts of release 1.0 are unchanged, and make
still builds its databases, which are the ECO's start. The ECO brings every
net of both levels within 32 loads (design specification, section 7.2) by
copying the drivers of the nets over the limit, each copy taking a band of
the loads, and by buffering the rest. It then legalizes the new cells,
routes the changed nets, repairs timing on the extracted wires and lays the
fill again. No port, pin, outline or register changes.

.. table:: Release 1.1 against release 1.0

   ==============================  ==============  ==============
   Figure                          Slice           Top
   ==============================  ==============  ==============
   Nets over 32 loads, 1.0         74              156
   Cells added / moved             78 / 0          206 / 5
   Setup, 1.0 and 1.1 (ps)         +32.9 / +34.9   +26.9 / +24.2
   Hold, 1.0 and 1.1 (ps)          +10.0 / +10.0   +10.5 / +10.5
   ==============================  ==============  ==============

Release 1.0's figures are those of record R17. The hand-off views of
section 8 are release 1.1's, and every hand-off constraint file sets the
fanout limit.

10 Release 2.0
==============

Release 2.0 is the wide derivative of the design specification, section 9.
It keeps the function, ports, clocks, modes and slice RTL of release 1.1,
and holds the segment table in sixteen 256x64 banks, so it departs from the
requirements' memory set with 52 SRAMs and no 2048x39. Release 2.0 is
released from commit 10e11d0 (record R26) as it stands, and it is not
signed off. One 'tool:' item stays open: the wide slice's control mutants
met 13 of 20 against a bar of 14 in every run since the layout was final,
a verdict that follows a fixed CPU limit of sign-off's analysis, and both
levels stand open on that item alone (section 7; records R25 and R26). The
own checks that stand in for it are the slice bench runs of record R11,
in which none of the survivors changed an output in a two-copy comparison
of 4.5 million cycles, and the memory access check of record R14, which
catches four of them. Its hand-off views are collected by
``make handoff-wide`` in the form of section 8, with a README of their own:
GDS, LEF, Liberty at SS, TT and FF, netlists with and without supplies,
SPEF, the resolved constraints of each mode read back in both orders, the
timing models compared corner by corner, and the flat timing and clock
reports.

The outline and pins of the wide levels are given below.

.. table:: Outline of release 2.0

   ==============================  ==================  ==================
   Figure                          Slice               Top
   ==============================  ==================  ==================
   Die (um)                        92.88 x 108.00      482.54 x 166.32
   Die aspect                      0.86:1              2.90:1
   Routing layers                  M1 to M6            M1 to M7, M8 and M9 power
   Supply pins                     M6                  M9 straps
   Slice instances                 R0, in a row        channels of 10.08 um
   ==============================  ==================  ==================

The slice pins lie on the south edge in one order for all four instances,
as in release 1.1, at other positions along the wider edge. The top's West
and East stream pins are on M6 over the two lower banks of each end
column, from 2.16 to 88.46 um up the edge, and its South pins lie between
the inner slices' bank pairs, from 189.1 to 293.0 um, except the scan ports
of the outer slices. Those enter below the free span of their slice,
``scan_in[12:19]`` and ``scan_out[12:19]`` from 105.1 to 142.6 um and
``scan_in[36:43]`` and ``scan_out[36:43]`` from 339.5 to 377.1 um; those of
slices 1 and 2 take the west and east halves of the middle span.

The IR analysis assumes the bump array of section 6 over the wider die: a
32.4 um checkerboard of 16 um pads, 38 VDD and 37 VSS bumps, with feed points
on the M9 straps under each pad (``signoff/ffu_top_wide.bumps.toml``,
generated by ``scripts/bump_sources.py``). Each bank counts with 4.0 mW on
top of its Liberty power. At 342.3 mW the static drop is 1.38% on VDD and
1.16% on VSS at the top, 0.41% and 0.39% in the slice (records R21 and
R24; estimates, since the memories' power is only what their views and the
limits state). Each slice gets M7 straps of the top at 1.35 um, so the top
offers no M7 routing over a slice.

11 Release 1.2
==============

Release 1.2 is the 900 MHz grade of release 1.1 (design specification,
section 10). It has release 1.1's function, RTL, ports, memories, die, pins
and slice placements, so it drops into release 1.1's slot unchanged, and
is closed at a core clock of 1.111 ns. Its hand-off views are collected by
``make handoff-fast`` in ``build/handoff_fast``, in the form of section 8,
with a README of their own: 56 files, every constraint file read back in
both orders and the models falling from SS to FF, all passing in the
release runs of records R30 and R31. Release 1.2 is released as it
stands and is not signed off: in the ``make signoff`` runs of records R30
and R31 both levels stood open on the slice's control mutant item alone,
13 of 20 against a bar of 14, which the pending list keeps as a 'tool:'
row (section 7). The project's own checks pass (records R30 and R31).

The chip must change the following for release 1.2.

.. table:: What changes for the chip

   ==============================  ==================================================
   Item                            Release 1.2
   ==============================  ==================================================
   Core clock                      1.111 ns (900 MHz), at ``clk``
   AXI4-Lite clock                 2.222 ns (450 MHz), divided by 2 in the block as
                                   before; ``axil_phase`` marks its rising edge
   Outside delays                  unchanged in ps: 530 (metadata, embedding,
                                   table), 590 (gradient), 765 (fused and every
                                   other functional port), 940 (AXI4-Lite and
                                   ``axil_phase``), 5,000 in shift
   Slot, pins, layers, bumps       as release 1.1 (sections 1 and 6), checked pin
                                   by pin against release 1.1's routed DEFs
   Reset input bound               346 ps from ``rst_n`` and ``axil_aresetn`` to
                                   their synchronizers, in place of 400 ps
   Cell flavours                   RVT, LVT and SLVT; the GDS merges all three
   ==============================  ==================================================

The power and IR figures below come from sign-off's runs of record R30,
with the SRAM figures scaled with the clock (1.59, 2.12 and 4.24 mW), on
the bump array of section 6. They are estimates, since the memories' power
is only what their views and the limits state.

.. table:: Power, IR drop and cell flavours of release 1.2

   ==============================  ==================  ==================
   Figure                          Slice               Top
   ==============================  ==================  ==================
   Power (mW)                      61.5                266.5, the four
                                                       slices included
   Static IR drop (limit)          0.30% (0.5%)        1.33% (1.5%)
   SLVT cells                      none                16, 0.1%
   SLVT share, assembled           0.0% of cells       (limit 28%)
   Hold buffers, share of area     1.0%                3.9%; 2.0% assembled
   ==============================  ==================  ==================

Every register at a top port starts in LVT. SLVT is used on paths that LVT
did not close, never on a register at a slice pin; hold repair takes RVT
hold buffers only. The ``axil_phase`` register takes its clock one level up
the tree, so that its output meets the AXI4-Lite budget in flat timing
across both levels too (+3.0 ps at SS, record R30).
