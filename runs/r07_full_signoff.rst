.. ==========================================================================
.. r07_full_signoff.rst : whole sign-off of both routed levels
.. ==========================================================================

==========================================
R07 Whole sign-off of both routed levels
==========================================

Both levels were built from synthesis to GDS with the routed repair stages
of commit bfcbf92, and the whole sign-off command ran on each, slice first,
with ``--record``. The project's own checks ran on the same routed
databases with extracted parasitics.

Routed repair
-------------

Before these stages the flat timing of the routed top failed hold at FF:
-14.1 ps in shift mode, on AXI inputs into ``u_axil_slave`` whose clock
arrives 47 ps after the mean in shift mode, and -2.5 ps in functional mode.
The shift-mode repair stage added 579 hold buffers. The functional stage
then found setup at -37.0 ps in the router's own timing and brought it back
to +10.7 ps.

.. code-block:: text

   eco_shift: Round 1 kept: setup slack 4051.526, total 0.000, hold slack 11.911
   eco:       Routed: setup slack -36.961, total -341.047, hold slack 11.911
   eco:       Round 1 kept: setup slack 10.679, total 0.000, hold slack 11.911

Sign-off
--------

The slice passes every check but mutants, where 13 of the 20 control
mutants are caught against a bar of 14 (record R06). Its verdict is
SIGNOFF OPEN. The top fails two checks on its first whole run, both for
entries of its configuration, and its levels check is open because the
slice is:

.. code-block:: text

   FAIL  structure  constant_output: axil_bresp[0], axil_rresp[0]
                    unread_input: axil_araddr[0], axil_araddr[1], axil_awaddr[0],
                    axil_awaddr[1], meta_data[62] and 1 more
   FAIL  crossings  other/rst_n: ... matches no crossing that an earlier entry
                    has not taken

Every one of these ports is fixed or unused by the interface specification
(responses OKAY or SLVERR, word addresses, reserved metadata bits), and
they are now listed under ``[[allow]]`` with those reasons. The crossing
entry named port-closing flops that the RTL revision of commit cd59d06
removed, and was deleted.

.. table:: Main figures (estimates, the macros have typical views only)

   ==============================  ==================  ==================
   Figure                          Slice               Top
   ==============================  ==================  ==================
   Setup slack, func, SS           +32.9 ps            +41.3 ps
   Hold slack, worst mode, FF      +10.0 ps            +11.3 ps
   Power figure, workload, TT      54.0 mW             19.3 mW, slices
                                                       left out (R08)
   Static IR drop, VDD             0.30% (limit 0.5%)  1.28%, slices at
                                                       0 W (R08)
   Static IR drop, VSS             0.29%               1.00%, as above
   Cells from synthesis            15,308              19,213
   Standard cells placed           17,300              29,523
   DRC                             0 beyond stock      0 beyond stock
   Run time                        about 9 minutes     about 31 minutes
   ==============================  ==================  ==================

The top's slack is timed with the slices' Liberty views, so paths inside a
slice are left to the slice's own run and to the flat timing below.

The top's power and IR figures of this run are wrong. The top started one
second after the slice's run, which empties its folder first, and its power
note reads "the power of fakeram7_2048x39, ffu_slice is only what Liberty
and power.macro_mw state", where a later run reads "each ffu_slice counts
with the 54.01 mW of its own run". Each slice was counted at 0 W. Record
R08 gives the figures with the slices' 54 mW each, which failed the limit,
and the grid that followed.

The top's IR drop rests on the assumed bump array of the integration
notes, section 6.

Own checks
----------

.. table:: Own checks on the routed levels

   ==========================================  =================================
   Check                                       Result
   ==========================================  =================================
   Flat setup, SS, func                        +3.3 ps
   Flat hold, FF, func and shift               +10.6 ps, +10.6 ps
   Worst path into and out of each slice       +29.3 ps or more, all four copies
   fused_ready, setup SS and hold FF           +57.3 ps, +25.6 ps
   axil_phase, setup SS and hold FF            +61.4 ps, +21.9 ps
   core_clk skew and insertion, flat           34.5 ps, 422.0 ps
   axil_clk skew and insertion                 4.0 ps, 376.8 ps
   Hold buffers, assembled                     7,690 cells, 3.3% of cell area
   SLVT share                                  0%
   Scan shift, slice, top and assembled        8, 12 and 44 chains pass; the
                                               broken chain 3 fails alone
   ==========================================  =================================

Macro pin access
----------------

The router left no violation on either level, and sign-off's routing check
traced every signal net, macro pins included, with no open or short. The
segment-table macros' 24 nm M4 pins, which failed pin access when turned
(record R02), are all reached in the upright placement.
