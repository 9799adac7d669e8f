.. ==========================================================================
.. r03_upright_memories.rst : upright segment-table macros, both levels routed
.. ==========================================================================

==========================================================
R03 Upright segment-table macros and first routed layouts
==========================================================

After R02 the two ``fakeram7_2048x39`` macros stand upright, side by side at
the west end of the die, with their pins facing east toward the segment
walker and the input stage, which sit at the west end of the strip. At the
east end they would have put about 390 um of wire between one macro and the
walker, which reads both at one address. The die height is now set by the
macro height (166.6 um) plus margins. To keep 53% in both regions the slice
became taller and narrower. Its three ``fakeram7_256x32`` are stacked in a
middle column, with three ``fakeregfile_128x64`` in a column on each side,
all pins toward the logic channels.

.. table:: Floorplan before and after

   ==========================  ===================  ===================
   Figure                      R02                  R03
   ==========================  ===================  ===================
   Slice die (um)              89.4 x 112.3         74.3 x 136.1
   Top die (um)                392.3 x 172.8        393.6 x 172.8
   Aspect ratio                2.27:1               2.28:1
   Slice core utilization      54.1%                55.4%
   Top region utilization      54.3%                54.6%
   Channels between slices     10.08 um             10.08 um
   Top scan chains             8 of 1,057 flops     12 of 716 flops
   ==========================  ===================  ===================

The trials were run again on the placed levels, with these results::

   trial pin_access: 0 pins without access points (passed)
   trial memory_route: 169 macro nets routed alone (23474 others dropped),
         0 pins without access, 0 violations left
   trial global_route: usage 10.73%, total overflow 0, congested gcells in
         strip 63.9 2.2 391.4 34.6: 0, middle 145.8 2.2 309.5 34.6: 0
   trial power_grid VDD: connected
   trial power_grid VSS: connected

The slice's macro nets routed alone with 0 pins without access and 0
violations. Both levels then went through clock tree, global and detailed
routing and fill to GDS, the top on the revised RTL of commit cd59d06 with
the slice as a hardened block. Timing below is the flow's own report at the
end of routing, with the slice taken from its timing view at the top.

.. table:: Routed results of the flow

   =====  ==============  ==============  ====================  ==========
   Level  Setup SS (ps)   Hold FF (ps)    Router violations     Overflow
   =====  ==============  ==============  ====================  ==========
   slice  +36.0           +21.2           0                     0
   top    +195.1          +15.3           0                     0
   =====  ==============  ==============  ====================  ==========

On the revised top, placed timing of the two paths that the review singled
out was read at the slow corner: ``fused_ready`` to the output buffer's read
index met with 120.9 ps (62.7 ps in R02, when it still reached about 130
loads), and ``axil_phase`` from its register to the pin met with 83.9 ps
(66.5 ps in R02).

The requirement asks for an outline of about 3:1. With upright macros
166.6 um tall, 3:1 needs a die about 510 um wide, which would leave the top
region near 25% utilized. The outline is therefore 2.28:1, and this stands as
an open item. The slice's static IR drop was 0.73% on VDD and 0.77% on VSS in
its sign-off run, above its 0.5% share, at a register file in the north-east
corner that only one or two M5 straps cross. Denser straps over the macros
are the next step.
