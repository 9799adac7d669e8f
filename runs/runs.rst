.. ==========================================================================
.. runs.rst : table of layout and sign-off runs
.. ==========================================================================

===================
Polegate-FFU runs
===================

Each run that reached a stage is listed below, newest last. Timing is at the
slow corner (SS) for setup and at the fast corner (FF) for hold, with 5%
derates and the locked uncertainties. Figures that rest on the macros'
typical-only views are estimates. A record of each run that decided
something is in the file of the same name. ``signoff.csv`` holds the main
figures that sign-off recorded, for release 1.0's configurations after run
R12, for release 1.1's after run R19, for the wide slice after run R21 and
for the wide top after run R24 and for release 1.2's levels after run R27,
which later runs are held to.

.. list-table:: Runs
   :header-rows: 1
   :widths: 8 10 14 10 10 10 10 8 12

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - GR overflow
     - DRC
     - Cell area (um2)
   * - R01
     - slice
     - synthesis
     - +3 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,983
   * - R01
     - top
     - synthesis
     - -87 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,663
   * - R02
     - slice
     - placement
     - +55.4
     - 0
     - -16.7
     - 0
     - not run
     - 2,186
   * - R02
     - top
     - placement
     - +25.9
     - 0
     - -16.2
     - 0
     - not run
     - 4,563
   * - R03
     - slice
     - GDS
     - +36.0
     - 0
     - +21.2
     - 0
     - 0 (router)
     - 2,306
   * - R03
     - top
     - GDS
     - +195.1
     - 0
     - +15.3
     - 0
     - 0 (router)
     - see R03
   * - R04
     - slice
     - whole sign-off
     - +49.5
     - 0
     - +9.9
     - 0
     - 0 beyond stock
     - 2,306
   * - R05
     - slice
     - GDS, sign-off groups
     - +49.9
     - 0
     - +18.1
     - 0
     - 0 (router)
     - 2,384
   * - R05
     - top
     - GDS, slack, clocks, electrical
     - +39.9
     - 0
     - +11.8
     - 0
     - 0 (router)
     - 5,712
   * - R06
     - slice
     - whole sign-off
     - +32.9
     - 0
     - +10.0
     - 0
     - 0 beyond stock
     - 2,286
   * - R07
     - slice
     - whole sign-off
     - +32.9
     - 0
     - +10.0
     - 0
     - 0 beyond stock
     - 2,286
   * - R07
     - top
     - whole sign-off
     - +41.3
     - 0
     - +11.3
     - 0
     - 0 beyond stock
     - 5,218
   * - R08
     - both
     - release run, GDS and whole sign-off
     - +41.3
     - 0
     - +11.3
     - 0
     - 0 beyond stock
     - 5,218
   * - R08
     - top
     - whole sign-off, denser mesh
     - +26.9
     - 0
     - +10.5
     - 0
     - 0 beyond stock
     - 5,310
   * - R09
     - top
     - trials of turned memories, memory nets routed alone
     - n/a
     - n/a
     - n/a
     - n/a
     - 502 and 731 (router)
     - n/a
   * - R10
     - top
     - clock skew traced in the R08 sign-off data
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R11
     - slice
     - bench, coverage and mutants of the slice's own bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R12
     - both
     - release run, GDS and whole sign-off, release bars
     - +26.9
     - 0
     - +10.5
     - 0
     - 0 beyond stock
     - 5,310
   * - R13
     - both
     - whole run from a clean clone, SIGNOFF PASS at both levels
     - +26.9
     - 0
     - +10.5
     - 0
     - 0 beyond stock
     - 5,310
   * - R14
     - slice
     - memory access check, RTL and three bad cases
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R15
     - both
     - whole run from a clean clone, slice mutants 13 of 20, top levels
     - +26.9
     - 0
     - +10.5
     - 0
     - 0 beyond stock
     - 5,310
   * - R16
     - both
     - whole run from a clean clone, slice mutants 13 of 20, top levels
     - +26.9
     - 0
     - +10.5
     - 0
     - 0 beyond stock
     - 5,310
   * - R17
     - both
     - release 1.0 rebuilt, SIGNOFF PASS at both levels; the fanout limit fails 50 and 90 pins on it
     - +26.9
     - 0
     - +10.5
     - 0
     - 0 beyond stock
     - 5,310
   * - R18
     - both
     - fanout ECO trials on 1.0's routed databases, four on the slice, one on the top
     - +24.7 (ECO session)
     - 0
     - +10.8
     - n/a
     - 0 (router)
     - 5,341
   * - R19
     - both
     - release 1.1, first whole sign-off runs; slice mutants 13 then 14 of 20, top frozen placement
     - +24.2
     - 0
     - +10.5
     - 0
     - 0 beyond stock
     - 5,341
   * - R20
     - both
     - release run of 1.1 from a clean clone: SIGNOFF PASS at all four configurations and at the release bars
     - +24.2
     - 0
     - +10.5
     - 0
     - 0 beyond stock
     - 5,341
   * - R21
     - wide slice
     - release 2.0 slice, routed and signed off: SIGNOFF PASS
     - +31.0
     - 0
     - +4.8
     - 0
     - 0 beyond stock
     - 2,271
   * - R22
     - wide top
     - floorplan trials a to i, placement and global route; a, c, d, g and h failed
     - +1.0 (trial f, placed)
     - 0
     - +10.8 (placed)
     - 14 gcell edges short (e), none (f, i)
     - 2,711 (h, router)
     - 5,853 (placed)
   * - R23
     - wide top
     - routed tops, steps 1 to 8; sign-off of step 8 open on slack, IR drop and two port buffers
     - -13.4 (step 8, sign-off)
     - -13
     - +2.1
     - 0
     - 0 beyond stock
     - 6,714
   * - R24
     - wide top
     - step 9: scan ports by their slices, port buffers kept, shift hold margin 12 ps, M7 straps over the slices; sign-off passes, IR 1.38%
     - +12.2
     - 0
     - +7.7
     - 0
     - 0 beyond stock
     - 6,811
   * - R25
     - all
     - release run of 21e9cd3: releases 1.0 and 1.1 SIGNOFF PASS; wide slice FAIL on mutants (13 of 20) in four runs, wide top FAIL on levels only
     - +12.2 (wide top)
     - 0
     - +7.7
     - 0
     - 0 beyond stock
     - 6,811
   * - R26
     - all
     - wide slice's mutant verdict tried again (13 of 20) and with names swapped (verdicts swapped); release run of 10e11d0: 2.0 SIGNOFF OPEN on that item alone, 1.0 and 1.1 FAIL on slice mutants 13 of 20, all own checks pass
     - +12.2 (wide top)
     - 0
     - +7.7
     - 0
     - 0 beyond stock
     - 6,811
   * - R27
     - fast slice
     - 900 MHz grade, release 1.1's RTL resynthesized, no threshold swap needed; SIGNOFF OPEN on control mutants (13 of 20) alone
     - +49.1
     - 0
     - +10.1
     - 0
     - 0 beyond stock
     - 2,298
   * - R27
     - fast top
     - 900 MHz grade on release 1.1's floorplan, port registers LVT, threshold stages, shift hold margin 8 ps; SIGNOFF FAIL on shift hold at one scan input (-1.6 ps), own flat timing misses axil_phase (-8.2 ps) and that input's hold (-5.0 ps)
     - +4.6
     - 0
     - -1.6 (shift); +12.1 func
     - 0
     - 0 beyond stock
     - 5,431
   * - R28
     - all
     - release run of b192291: 1.x, 2.0 and 1.2 final DEFs equal R26's and R27's; 2.0 and 1.2 SIGNOFF OPEN at both levels, 1.1 slice FAIL on mutants (13 of 20); run not ended at the record
     - +4.6 (fast top)
     - 0
     - -1.6 (fast top, shift)
     - 0
     - 0 beyond stock
     - 5,431
   * - R29
     - fast top
     - causes of R27's misses found (session-extracted stage reports, hold padding beyond the margin, SLVT hold buffers, late axil_phase clock); three rebuilds; slack and electrical pass at sign-off, own flat timing met, fast slice SIGNOFF OPEN on control mutants alone
     - +6.8
     - 0
     - +3.7 (shift)
     - 0
     - 0 beyond stock
     - 5,173
   * - R30
     - all
     - release runs of dd8ef0a (make signoff) and cb22d36 (make signoff-fast with --record, make release): 1.0, 1.1 and 2.0 final DEFs equal R28's; 1.2 SIGNOFF OPEN at both levels on the fast slice's control mutants alone, every own check passes; 1.1 SIGNOFF PASS; 2.0 OPEN on its slice's control mutants
     - +6.8 (fast top)
     - 0
     - +3.7 (fast top, shift)
     - 0
     - 0 beyond stock
     - 5,173
   * - R31
     - all
     - release run of 5dfc7da: every final DEF recorded by checksum, figures within the record check; 1.1 SIGNOFF PASS (slice proved mutant 112 equivalent, 14 of 20); 1.0 slice FAIL, 1.2 and 2.0 OPEN on their slices' control mutants (13 of 20); the mutant check alone on one database met 14 of 20 at a load average of about 5 and 13 at 15; signed off by hand afterwards, outside make signoff: both fast levels SIGNOFF PASS (slice 14 of 20), release bars: slice FAIL (13 of 20), top PASS; release 1.2 not signed off
     - +6.8 (fast top)
     - 0
     - +3.7 (fast top, shift)
     - 0
     - 0 beyond stock
     - 5,173
