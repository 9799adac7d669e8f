.. ==========================================================================
.. r20_release_1_1.rst : release run of release 1.1
.. ==========================================================================

=======================
R20 Release run, 1.1
=======================

``make signoff`` ran on a clean clone of commit 1677796 with an empty build
folder, in 69 minutes: synthesis to GDS of release 1.0 and its views (7
minutes), the fanout ECO of release 1.1 and its views (4 minutes), then the
four sign-off configurations one at a time, and the own checks and the
hand-off of release 1.1. ``make release`` followed on the same build.

Sign-off
--------

Every configuration passed:

.. code-block:: text

   SIGNOFF PASS ffu_slice_fanout: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ffu_top_fanout: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ffu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ffu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.1's figures equal those of record R19 to the last digit, and
release 1.0's those of record R17, so both builds are the same layouts.

.. table:: Release 1.1, sign-off figures (power and IR drop are estimates)

   ==============================  ================  ================
   Figure                          Slice             Top
   ==============================  ================  ================
   Setup, worst (ps)               +34.9             +24.2
   Hold, worst (ps)                +10.0             +10.5
   Fanout, worst (loads)           32                32
   Cells added / moved             78 / 0            206 / 5
   Power, workload (mW)            58.24             252.39
   Static IR drop                  0.35%             1.26%
   Mutants, all and control        29/30, 14/20      30/30, 19/20
   Coverage, lines and branches    99.5%, 98.7%      99.3%, 99.2%
   DRC windows of 10 um judged     36 of 112         144 of 720
   ==============================  ================  ================

The slice's control count was 14 of 20 in each of its three runs here.
Mutant 107 was proved equivalent in 5.9 to 6.3 s of its 11 s CPU limit,
112 in 8.5 to 9.3 s (in the runs of release 1.1, sign-off set it aside by
rule and drew another), and 94 was still undecided at 9.4 to 9.8 s.

Own checks and hand-off
-----------------------

The own checks passed, but the hand-off check failed every constraint file
on one line:

.. code-block:: text

   note: statement 792 is not a resolved SDC command: set_max_fanout 32.0000 [current_design]
   handoff-check ffu_slice func handoff/ffu_slice/ffu_slice.func.sdc  unresolved statements  1  0  FAIL

The hand-off files gained the fanout limit after the check's list of
queries was written, and ``current_design`` was not on it. It was added in
commit 34b52ac, which changes no stage input. The clone was brought to that
commit and ``make signoff-checks`` ran again on the same databases, in 4
minutes: every own check passed, and the hand-off collected 56 files.

.. table:: Own checks of release 1.1

   ==================================  ==========================================
   Check                               Result
   ==================================  ==========================================
   Flat timing                         setup +24.7 ps at SS, hold +10.6 ps at FF,
                                       both modes
   Clock report, flat                  core_clk skew 44.2 ps and insertion
                                       452.2 ps, axil_clk 5.6 ps and 442.6 ps
   Cell mix                            hold buffers 3.7% of the assembled cell
                                       area, no SLVT
   Scan shift                          44 chains pass; the broken chain fails
                                       alone
   Reset and memory access checks      pass; every bad case caught
   Equivalence, routed netlists        slice 1,232 and top 1,121 compare points
                                       proved; the bad case refuted at
                                       ``axil_rdata[0]``
   Hand-off constraints, read order    0.000 ps in every file; the bad case
                                       11.4 ps setup and 12.2 ps hold
   ==================================  ==========================================

Release bars
------------

``make release`` applied the release bars to release 1.1's configurations
and ran the drc check alone on two more draws of windows of each level, in
74 minutes. Every run passed:

.. code-block:: text

   SIGNOFF PASS ffu_slice_fanout: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ffu_top_fanout: 31 passed; not applicable: antenna, rebuilt, faults

.. table:: DRC draws of the release (``--only drc --seed N``)

   ==================  ======  ===================  ==========  =========
   Level               Seed    Windows of 10 um     Verdict     Time (s)
   ==================  ======  ===================  ==========  =========
   Slice               none    36 of 112            pass        in R20's
                                                                whole run
   Slice               2       36 of 112            pass        178
   Slice               3       36 of 112            pass        178
   Top                 none    144 of 720           pass        in R20's
                                                                whole run
   Top                 2       144 of 720           pass        1,066
   Top                 3       144 of 720           pass        1,066
   ==================  ======  ===================  ==========  =========

Each draw took other windows (their GDS files differ). The three draws
together cover at most 108 of the slice's 112 windows and 432 of the top's
720, fewer where draws overlap; the rest of each layout was checked only by
the router.

What was not run
----------------

The drc check of release 1.0's configurations ran on their first draw
alone. No draw covers every window of either level.
