.. ==========================================================================
.. r05_top_signoff.rst : sign-off of the routed top, partial
.. ==========================================================================

====================================
R05 Sign-off of the routed top, part
====================================

The revised top (commit cd59d06) was taken to GDS with the slice as a
hardened block, whose timing views were written from the routed, extracted
slice. Sign-off then ran group by group, not as one whole run.

On an earlier routed top, placement, macros, grid, routing, DRC, LVS,
corners, parasitics, sdc, constrained and exceptions passed. Two fixes
followed. The divided AXI clock arrived 300 to 400 ps after the core clock,
which left about -250 ps on the AXI ports, so the clock-tree stage now moves
the divider flop up the tree and buffers its clock pin. The scan-enable
tree was 0.1 to 0.3 ps over the 320 ps slew limit, so it is now repaired with
its constant lifted. On the final layout only slack, electrical and clocks
were run again, and all three pass.

.. table:: Routed results, sign-off's own extraction

   =====  ==============  ==============  ==========  =====================
   Level  Setup SS (ps)   Hold FF (ps)    Router      Cell area (cells)
   =====  ==============  ==============  ==========  =====================
   slice  +49.9           +18.1           0           2,384 um2 (18,516)
   top    +39.9           +11.8           0           5,712 um2 (33,786)
   =====  ==============  ==============  ==========  =====================

All figures rest on the macros' typical-only views and are estimates. A
separate stage repairs hold in shift mode before global route, with a 25 ps
margin. It adds about 5,300 hold cells at the top and about 1,300 in the
slice, which did not need them. This is the next thing to look at.

Not run on the final top: power, IR drop, equivalence, rtl, structure,
crossings, gate simulation, antenna and the levels check.
