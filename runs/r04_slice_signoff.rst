.. ==========================================================================
.. r04_slice_signoff.rst : first whole sign-off run of the slice
.. ==========================================================================

=====================================
R04 First whole sign-off of the slice
=====================================

The whole sign-off command ran once on the routed slice of R03, with the
slice RTL of commit 829ffcc and the top RTL and bench of the working tree
before commit cd59d06, on 8 cores. It took about 8.5 minutes. Most checks
passed outright, and several rows of the pending list were shown to be stale.

.. table:: Main figures of the run

   ===========================  ======================================
   Figure                       Value
   ===========================  ======================================
   Setup slack, func, SS        +49.5 ps (estimate)
   Hold slack, func, FF         +9.9 ps (estimate)
   Cells placed                 17,474, of which 15,308 from synthesis
   Core utilization             55.4%
   Router violations            0
   DRC                          0 beyond the kit's stock markers
   Power, workload              54.0 mW, of which 52.0 mW in macros
   Static IR drop               0.73% VDD, 0.77% VSS (estimate)
   ===========================  ======================================

These checks failed on their own merits::

   OPEN  structure  fail drivers: 8 nets with drivers that can fight not
         listed under [[allow]] what = "drivers": scan_out[0], scan_out[1], ...
   OPEN  ir         fail drop/VDD: 0.73414 % (at most 0.5), 5.14 mV at
         u_scatter.accumulator[2].u_high.u_macro (67.964, 117.264)
   OPEN  bench      fail run/test=reset: ... meta_ready is 1 while in reset

The bench failure came from a bench and RTL pair in the middle of the reset
change, and both passed together from commit f56c17e on. The drivers finding
is real. The scan stitch connects each chain's last flop to a ``scan_out``
port that the RTL ties low, and leaves the tie cell on the net. The IR drop
is above the slice's 0.5% share at a register file in the north-east corner,
where the 2.0 mW macro is fed through one or two M5 straps. Both are open
items, and neither was fixed in this run.

The top's whole sign-off on the revised RTL was not run, and no figures
were recorded in runs/signoff.csv.
