.. ==========================================================================
.. r28_release_run.rst : release run of b192291, releases 1.0, 1.1, 2.0 and 1.2
.. ==========================================================================

=====================================
R28 Release run of commit b192291
=====================================

``make signoff`` ran on a clean clone of commit b192291 with an empty build
folder, from 00:28 UTC. It builds releases 1.0, 1.1, 2.0 and 1.2 to GDS and
runs the sign-off configurations one at a time, releases 2.0, 1.2, 1.1 and
1.0 in that order, then the own checks and the hand-off views of each
release. The commits after b192291 change documents, comments and the
pending list's wording only; the fast levels' setup comment of commit
c128dc7 was rebuilt separately and gave the same DEFs.

1 Databases
===========

The builds took about 95 minutes, on a machine shared with a CI run and
with the release bars of record R27. Every final DEF compared equal to the
one it is held to, so the clock-stage merge of this session changed no
database.

.. table:: Final DEFs of the release run

   ==============================  ==============================  ========
   Level                           Compared with                   Result
   ==============================  ==============================  ========
   Releases 1.0 and 1.1, both      record R26's release run        equal
   levels
   Release 2.0, both levels        record R26's release run        equal
   Release 1.2, both levels        record R27's working build      equal
   ==============================  ==============================  ========

Since the fast DEFs are equal, the release bars and drc draws that record
R27 ran on the working build stand for these databases: ``--release`` gave
FAIL on both fast levels, the slice on its open mutant item, the top on
slack and levels, and the drc check alone passed on draws 2 and 3 of the
slice (36 of 112 windows each) and draw 2 of the top (144 of 720 windows).
Draw 3 of the top was stopped, so that the release run had the machine.

2 Sign-off
==========

The configurations gave the verdicts below, in the order they ran. The run
had not ended when this record was written, at 03:05 UTC: release 1.1's
top, release 1.0's two levels, the own checks and the hand-off views of
releases 1.1, 2.0 and 1.2 were still to come.

.. table:: Verdicts of the release run

   =====================  ==============================================  ==============
   Configuration          Verdict                                         Open or failed
   =====================  ==============================================  ==============
   ``ffu_slice_wide``     SIGNOFF OPEN, 27 passed                         mutants, 13 of
                                                                          20 control
   ``ffu_top_wide``       SIGNOFF OPEN, 28 passed                         levels
   ``ffu_slice_fast``     SIGNOFF OPEN, 27 passed                         mutants, 13 of
                                                                          20 control
   ``ffu_top_fast``       SIGNOFF OPEN, 27 passed                         slack (shift
                                                                          hold -1.6 ps),
                                                                          levels
   ``ffu_slice_fanout``   SIGNOFF FAIL, 28 passed                         mutants, 13 of
                                                                          20 control
   =====================  ==============================================  ==============

Release 1.2's figures are those of record R27 to the last digit: slice
setup +49.1 ps and hold +10.1 ps, top setup +4.6 ps, top shift hold
-1.6 ps on ``scan_in[3]``, power 61.5 and 266.7 mW, throughput 3.982
cycles an item at the metadata port. Its keyed pending rows turn the top's
slack item and both levels checks into OPEN. Release 2.0 gave the verdicts
of record R26. Release 1.1's slice met 13 of 20 control mutants, as in
record R26, so it fails its own configuration, whose pending row for that
item carries the project's own key.

The hand-off views of release 1.2 were collected on the working build of
record R27, whose final DEFs equal this run's: 56 files, every constraint
file read back alone in both orders with no port slack apart by more than
0.1 ps, and the timing models falling from SS to FF. The target then
failed, as it must while flat timing misses the two port paths of record
R27.
