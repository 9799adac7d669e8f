.. ==========================================================================
.. integration.rst : notes for chip integration
.. ==========================================================================

=================================
Polegate-FFU integration notes
=================================

Polegate-FFU is delivered as one hard macro, ``ffu_top``, which contains four
copies of the hardened slice ``ffu_slice``. The chip carries sixteen of them,
one beside each matrix-engine cluster. This document gives what the chip
needs to place, clock, reset, time, test and power the block. Ports,
registers and formats are in the Polegate-FFU interface specification.

1 Clocks
========

``clk`` is the only clock input. It carries core_clk at 850 MHz (1.176 ns)
in functional mode and scan_clk at 100 MHz in shift mode. The block divides
core_clk by two for its AXI4-Lite channels, and marks the divided clock's
phase on ``axil_phase``.

The bus master outside runs on ``clk``. It launches AXI inputs at the
``clk`` edge that follows a cycle with ``axil_phase`` high, and samples AXI
outputs at the same edges. Both ends therefore use one edge of ``clk`` out of
two, and all AXI paths are single-cycle paths of the divided clock, with the
940 ps budget of section 3 outside the block.

``test_mode`` bypasses the divider, so that every register is clocked by
``clk`` during scan. It must be 0 in functional use.

The divider flop, the source register of ``axil_clk``, is clocked about
240 ps ahead of the other registers, so that the divided clock's own tree
brings the AXI registers level with the core registers. It is part of a
clock path and is left out of the skew figures of the clock report, which
also gives the skew with it counted in. Its data paths (its own toggle, the
clear from the reset control, and the ``phase`` and ``axil_phase``
registers) are timed with its real arrival in every mode and corner.

2 Resets
========

``rst_n`` and ``axil_aresetn`` are asynchronous, active low, and pass through
two-stage synchronizers inside the block. The minimum lengths, the ready-again
times and the effect of each reset alone are in the interface specification,
section 9. The chip may assert and release them in any order. ``clk`` must
run while either reset is low, because every register has a synchronous
reset.

3 Port timing
=============

Every port is timed against the mean clock arrival at the block's registers.
The budgets below are the time outside the block, of one core_clk period
(1,176 ps), except for the AXI4-Lite channels, which use the divided clock's
period. Minimum delays outside are 0 ps on every port.

.. table:: Port budgets outside the block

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

4 Test
======

The block is full scan with clock gating. In shift mode ``scan_en`` = 1,
``test_mode`` = 1 and ``rst_n`` = 1. There are 44 chains: the top's own on
``scan_in[11:0]`` to ``scan_out[11:0]``, and chain k of slice s on
``scan_in[12+8s+k]`` to ``scan_out[12+8s+k]``. No chain is longer than 800
flops. The kit's scan flop has only an inverted output, so a chain inverts
once for each flop.

5 Hand-off views
================

``make handoff`` builds both levels where needed and collects their views in
``build/handoff``, with a checksum list (``MANIFEST``). Each view is written by
the flow, never edited by hand.

.. table:: Hand-off views

   ============================  ===============================================
   View                          Content
   ============================  ===============================================
   GDS                           slice, and the assembled top with the slices
   LEF                           slice and top abstracts
   Liberty                       slice timing views at SS, TT and FF
   Netlist                       final netlists of both levels, without and
                                 with supply connections
   SPEF                          extracted parasitics of each level
   SDC                           constraints by level and mode, and the slice
                                 constraints the timing views were written from
   Reports                       flat timing, skew and insertion per clock,
                                 when the project's own checks have run
   ============================  ===============================================

The slice's Liberty views are written from an SDC without driving cells, one
corner a session. The macros have typical timing views only, so every figure
that rests on them is an estimate.

6 Power
=======

The block has one supply pair, ``VDD`` and ``VSS``. Its pins are the M9
straps of the top's mesh, 2.0 um wide, in pairs every 6.48 um along the
whole height of the die. M8 straps of the same width and pitch cross them.
M7 straps join the mesh to the cells of the south strip every 10.8 um, and
to the slices' M6 supply pins every 2.7 um, since each slice draws about
54 mW through its pins.

The static IR-drop limit of 2% a rail is shared between the levels. The
slice keeps its own drop, from its M6 pins to every cell, under 0.5%, and the
top keeps the drop from the bumps to every cell and slice pin under 1.5%.
Drop outside the block, in the package and the chip's bumps, is not part of
either share.

The top's analysis assumes the chip's bump array over the block, as given
below. Chip integration must give the block this array or a denser one, or
repeat the analysis with its own.

.. table:: Assumed bump array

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
   ===========================  ===============================================
