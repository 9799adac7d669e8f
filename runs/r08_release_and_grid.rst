.. ==========================================================================
.. r08_release_and_grid.rst : release run, top IR drop and the denser mesh
.. ==========================================================================

=============================================
R08 Release run, top IR drop and denser mesh
=============================================

``make signoff`` ran on a clean clone of commit e7b48bd, from synthesis to
the hand-off views, in 58 minutes. Every own check passed and the hand-off
views were collected, 47 files. The slice failed only on a stale pending
row, because its control mutants reached 14 of 20 when sign-off proved
mutant 112 equivalent this time (record R06). The top failed two checks:

.. code-block:: text

   FAIL  ir      drop/VDD: 8.4591 % (at most 1.5), 59.2 mV at u_slice3 (354.24, 102.417)
                 drop/VSS: 5.6524 % (at most 1.5), 39.6 mV at u_slice3 (354.24, 102.033)
   FAIL  record  power_mw: 235.3, recorded as 19.27

Here each slice counted with the 54.0 mW of its own run, which run R07 had
left out. The four slices draw 216 mW of the top's 235 mW through an M8 and
M9 mesh of 1.6 um straps in pairs every 21.6 um, fed by 18 bumps of each
rail, and through M7 straps every 10.8 um into each slice's M6 pins. The
drop was largest at the slices, 8.5% at ``u_slice3``, and 4.0% at the worst
cell of the south strip.

Fix
---

M8 and M9 may be at most 2.0 um wide in the kit. Both now carry 2.0 um
straps in pairs every 6.48 um, the narrowest pitch that the spacing of wide
wires allows, which is over four times the metal of before. Each slice gets
M7 straps of its own every 2.7 um, joined to its M6 pins and to M8. The
assumed bump array is now 32.4 um, a bump over every fifth strap pair, with
30 bumps of each rail. The signal routing of the top was not affected, and
the router again left no violation.

.. table:: Top static IR drop, sign-off, 235 mW (estimates)

   ======  ==================  ==================
   Rail    Before              After
   ======  ==================  ==================
   VDD     8.46%               1.17%
   VSS     5.65%               1.17%
   ======  ==================  ==================

The release run also showed that the slice's control mutants pass or fail
from run to run on the same RTL (14, 13, 13, 13, 14, 13 and 13 of 20 in
seven runs), as described in record R06. The pending list holds the slice's
mutants and the top's levels check, which follows it, since most runs fail.

Whole runs on the denser mesh
-----------------------------

Both levels then ran the whole sign-off again, slice first, on the layout of
commit 70cd21c rebuilt with the new mesh, and the project's own checks ran
on the same databases. The top passed every check but levels, which failed
because the slice's run failed on its control mutants (13 of 20). The
pending list now holds both. The top's figures were recorded in
``signoff.csv``.

.. table:: Main figures on the denser mesh (estimates)

   ==========================================  =================================
   Figure                                      Result
   ==========================================  =================================
   Top setup, func, SS                         +26.9 ps
   Top hold, FF, func and shift                +10.5 ps
   Top power, workload, TT                     235.5 mW, 228.9 mW in macros
                                               and slices
   Top static IR drop                          1.17% VDD, 1.17% VSS
   Top mutants                                 30 of 30, 19 of 20 in control
   Flat setup, SS, func                        +9.7 ps
   Flat hold, FF, func and shift               +10.6 ps, +10.6 ps
   Worst path into and out of each slice       +21.4 ps or more, all four copies
   fused_ready, setup SS and hold FF           +66.8 ps, +25.0 ps
   axil_phase, setup SS and hold FF            +58.6 ps, +21.5 ps
   core_clk skew and insertion, flat           34.8 ps, 442.8 ps
   axil_clk skew and insertion                 5.6 ps, 442.5 ps
   Hold buffers, assembled                     8,640 cells, 3.7% of cell area
   Scan shift, slice, top and assembled        8, 12 and 44 chains pass; the
                                               broken chain 3 fails alone
   ==========================================  =================================

Sign-off's own clock_skew figure for the top, which it does not judge, is
213.8 ps against the 100 ps target. The own clock report gives 17.4 ps for
the top's registers and 34.8 ps across both levels, leaving out the divider
flop, which the clock-tree stage moves up the tree on purpose and which
clocks about 280 ps ahead of the other core_clk registers at SS. Which
registers sign-off's figure counts was not traced, so the difference is not
explained here.

A last ``make signoff`` on a clean clone of commit a70715f gave SIGNOFF
OPEN at both levels, open only on the pending rows (the slice's control
mutants, 13 of 20 again, and the top's levels check). Sign-off's record
check found every main figure of both levels within 2% of ``signoff.csv``,
every own check passed, and the hand-off views were collected, 47 files.
The run took 44 minutes.
