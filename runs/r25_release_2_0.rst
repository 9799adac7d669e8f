.. ==========================================================================
.. r25_release_2_0.rst : make signoff and the release bars on commit 21e9cd3
.. ==========================================================================

=====================================
R25 Release run of commit 21e9cd3
=====================================

``make signoff`` on a clean clone of commit 21e9cd3 built every level from
synthesis to GDS (releases 1.0, 1.1 and 2.0) and ran the sign-off command on
each configuration, one at a time. The wide levels rebuilt byte for byte as
in record R24 (the final DEFs compared equal).

.. table:: Verdicts of the release run

   ======================  ============================================  ==========
   Configuration           Verdict                                       Run
   ======================  ============================================  ==========
   ``ffu_slice_wide``      SIGNOFF FAIL: mutants, control 13 of 20       make signoff
   ``ffu_top_wide``        SIGNOFF FAIL: levels, since the slice's run   make signoff
                           says FAIL; every other check passes
   ``ffu_slice_fanout``    SIGNOFF PASS                                  make signoff
   ``ffu_top_fanout``      SIGNOFF PASS                                  make signoff
   ``ffu_slice``           SIGNOFF PASS                                  make signoff
   ``ffu_top``             SIGNOFF PASS                                  make signoff
   ``ffu_slice_wide``      SIGNOFF FAIL: mutants, 13 of 20 (second run)  by hand
   ``ffu_slice_wide``      SIGNOFF FAIL: mutants, 13 of 20 (third run)   by hand
   ``ffu_top_wide``        SIGNOFF FAIL: levels (second run)             by hand
   ``ffu_slice_wide``      SIGNOFF FAIL: mutants, 13 of 20, --release    by hand
   ``ffu_top_wide``        SIGNOFF FAIL: levels, --release               by hand
   ======================  ============================================  ==========

The wide slice's control mutants met 13 of 20 in all four of its runs,
against the bar of 14, on the same RTL and bench as the slices of releases
1.0 and 1.1, which met 14 of 20 in the same run. In those two runs
sign-off set one survivor aside by rule and drew another (107 in release
1.1, 94 in release 1.0: "Each changes only a RAM's idle pins, unused reads
or order of words, or scan mode"); in the wide slice's runs it set none
aside, and 94 and 107 survived. In record R21 the wide slice had met 14 of
20 twice. The verdict thus rests on the tool (pending row
``mutant_verdict``), and the wide top's levels check fails with it, since it
reads the slice's run. The second run of the slice and the hand-run
release bars ran beside the drc draws below; the first and third ran with
nothing else.

Every other check of both wide levels passed in each run: the top's setup
+12.2 ps, hold +7.7 ps, IR 1.38% on VDD, power 342.3 mW, DRC, LVS, bench
3.982 cycles an item, mutants 30 of 30 and 19 of 20, die-area goals.

The drc check alone on draws 2 and 3 (``make drc-draws``) passed on both
wide levels: 36 of the slice's 110 windows and 167 of the top's 833 in each
draw.

The own checks in ``make signoff`` all passed: release 1.1's (cell mix,
scan shift with its broken chain, reset and memory access checks, routed
equivalence with the failing case, flat timing and clock report in its
hand-off), release 2.0's (``make wide-checks``: flat timing, clock report,
cell mix, scan shift, synthesized and routed equivalence 2,265, 2,221 and
1,232 points, bank table, four-state reset check with its failing case),
and both hand-offs, 56 files each, with the failing cases of the
constraint and model checks seen to fail. The target exited 1, for the two
wide verdicts alone.
