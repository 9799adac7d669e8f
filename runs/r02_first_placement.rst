.. ==========================================================================
.. r02_first_placement.rst : first placement and routed trials
.. ==========================================================================

=====================================
R02 First placement and routed trials
=====================================

Both levels were placed from the R01 netlists on the planned floorplan, with
the slices in a row on the north and the two ``fakeram7_2048x39`` macros turned
by 90 degrees along the south edge with their pins facing north. Timing is at
the slow corner with ideal clocks, scan flops, clock gates, 5% derates and
35 ps of setup uncertainty.

.. table:: Placement results

   =====  =============  =============  ======  ========  =========  ===========
   Level  Die (um)       Utilization    Cells   WNS (ps)  Hold (ps)  GR overflow
   =====  =============  =============  ======  ========  =========  ===========
   slice  89.4 x 112.3   54.1% core     16,161  +55.4     -16.7      0
   top    392.3 x 172.8  54.3% strip    21,797  +25.9     -16.2      0
   =====  =============  =============  ======  ========  =========  ===========

Hold is before the clock tree and before any hold repair. The ``fused_ready``
path met with 62.7 ps and ``axil_phase`` with 66.5 ps.

The routed trials gave the following results.

.. table:: Routed trials

   ======  ==================================================  ====================================
   Trial   Run                                                 Result
   ======  ==================================================  ====================================
   R7      slice macro nets routed alone, pin access           0 pins without access, 0 violations
   R8      segment-table macro nets routed alone, pin access   177 pins without access, 380 left
   R8      ``check_power_grid`` with placed cells              connected at both levels
   R9      global route across the middle of the south strip   no overflow, 10.4% usage
   ======  ==================================================  ====================================

The router's pin-access step reported the failure as follows::

   #stdCellPinNoAp        = 177
   [ERROR DRT-0073] No access point for u_seg_ram_a.u_macro/rd_out[0] (fakeram7_2048x39).
   177 pins have none (... addr_in[0] E: 2, ... we_in E: 2).
   [WARNING DRT-9910] 380 violations are left after 4 rounds; this layout does not close.

The cause is in the macro view. Every signal pin of ``fakeram7_2048x39`` is a
24 nm square of M4 on one long side, and M1 to M4 are obstructed over the
whole macro. Upright, each pin leaves west along M4, which is horizontal.
Turned by 90 degrees, the pins lie on a horizontal edge and can only leave
across the M4 direction, and the square is too small to hold a via to M5
inside the obstruction. A run-time copy of the view with the obstruction
drawn back by 0.1 um still left 44 pins without access and 106 spacing faults
at the ends of the supply bars, and was dropped, because the layout must use
the kit's view.

The fix is a floorplan change, in which both segment-table macros stand
upright with their pins facing the top logic. The die height is then set by the macro
height, and the slices and the strip are reshaped to keep 53% in each region
(record R03). The top's 8,455 flops also did not fit eight scan chains of 800,
so the top now has twelve chains of its own.
