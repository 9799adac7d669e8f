.. ==========================================================================
.. r30_release_1_2.rst : release runs of dd8ef0a and cb22d36
.. ==========================================================================

===============================================
R30 Release runs of commits dd8ef0a and cb22d36
===============================================

Two release runs were made on clean clones with empty build folders, side
by side on one machine. Commits dd8ef0a and cb22d36 differ in documents
only (record R29 and the review and specification text), so they build
the same databases.

- Run A: ``make signoff`` on commit dd8ef0a from 04:49 UTC: every release
  to GDS, the sign-off configurations one at a time (releases 2.0, 1.2,
  1.1, 1.0), then the own checks and hand-off views of releases 1.1, 2.0
  and 1.2.
- Run B: ``make signoff-fast SIGNOFF_RUN="signoff run --record"`` on commit
  cb22d36 from 05:14, then ``make release``: release 1.2 with what it
  reads, its two sign-off runs, which wrote their rows of
  ``runs/signoff.csv`` (committed as e46847d), its own checks and hand-off
  views, then the release bars and the drc check alone on draws 2 and 3 of
  each fast level.

Run A's sign-off runs of release 1.2's two configurations were stopped as
they began (06:19), since run B signs off the same databases and run A's
copy of ``runs/signoff.csv`` still held record R27's figures of the fast
top, whose cell area is 4.8% smaller now; its record check would have
failed on that alone. Run A's release 1.2 own checks and hand-off views
ran in full.

1 Databases
===========

.. table:: Final DEFs of the release runs

   ==============================  ==============================  ========
   Level                           Compared with                   Result
   ==============================  ==============================  ========
   Releases 1.0 and 1.1, both      record R28's release run        equal
   levels, runs A and B
   Release 2.0, both levels, run   record R28's release run        equal
   A
   Release 1.2, both levels        run A against run B, and        equal
                                   record R29's working build
   ==============================  ==============================  ========

Record R28's DEFs of releases 1.0, 1.1 and 2.0 equal record R26's, so
those releases are rebuilt as recorded. The builds took 25 minutes in run
A and 21 minutes in run B.

2 Release 1.2
=============

Run B, sign-off of both fast levels:

- ``ffu_slice_fast``: SIGNOFF OPEN, 26 checks passed, open on its control
  mutants alone: 13 of 20 caught (two others proved equivalent, one set
  aside), against a bar of 14, the pending row
  ``ffu_slice_fast:mutants:control``. All mutants 28 of 30. Setup +30.0 ps,
  hold +8.0 ps, power 61.5 mW, IR drop 0.30% (estimates), coverage 99.5%
  of lines and 98.7% of branches.
- ``ffu_top_fast``: SIGNOFF OPEN, 27 checks passed, open on levels alone,
  which reads the slice's open item (pending row ``ffu_top_fast:levels``).
  Setup +6.8 ps, hold +3.7 ps (shift mode at FF), power 266.5 mW, IR drop
  1.33% (estimates), mutants 29 of 30 and 19 of 20, coverage 99.3% and
  99.2%, cell area 5,172.5 um2.

Own checks of release 1.2, run B, all passing:

- flat timing across both levels: setup +1.9 ps at SS (``axil_phase``
  +3.0 ps), hold +2.6 ps (functional) and +3.0 ps (shift) at FF;
- clock report: flat core_clk skew 56.3 ps, insertion 456.4 ps, axil_clk
  skew 6.4 ps and insertion 413.2 ps, widest clock net 32 pins;
- cell mix: hold buffers 1.0% of the slice's cell area, 3.9% of the top's,
  2.0% assembled; SLVT 16 cells at the top (0.1%), none in the slice;
- scan shift through 44 chains, and the broken-chain case fails on that
  chain alone;
- slot check against release 1.1's routed DEFs and abstract (256 and 790
  pins), and the moved-pin case fails;
- equivalence: synthesized slice 1,240 and top 1,165 points, routed slice
  1,232 and top 1,121 points, all proved, none undecided;
- hand-off views: 56 files, every constraint file read back in both orders
  with no difference, the models falling from SS to FF, and the bad cases
  of both checks failing.

``make signoff-fast`` exits with an error, as ``make signoff`` does, since
neither level gives SIGNOFF PASS.

Run B, release bars and drc draws:

- ``--release`` on ``ffu_slice_fast``: SIGNOFF FAIL on the open control
  mutant item alone (27 checks passed), since the release bars allow no
  open item;
- ``--release`` on ``ffu_top_fast``: SIGNOFF FAIL on levels alone (28
  checks passed), which reads that item;
- drc alone on draws 2 and 3 of the fast slice: both passed, 36 of 112
  windows each; on draws 2 and 3 of the fast top: both passed, 144 of 720
  windows each (31 and 17 minutes).

``make release`` ended after 113 minutes with an error, on the two
``--release`` verdicts alone. The last lines of run B's sign-off runs:

.. code-block:: text

   SIGNOFF OPEN ffu_slice_fast (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN ffu_top_fast (not signed off): 27 passed; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL ffu_slice_fast (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL ffu_top_fast (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults

The first two are the sign-off runs with ``--record``, the last two the
release bars. ``lock`` is not applicable in a clone, which has no lock to
compare with; ``signoff lock`` passes in the project.

3 Releases 1.0, 1.1 and 2.0
===========================

Run A:

.. table:: Sign-off of run A

   ==================  ==============================================================
   Configuration       Verdict
   ==================  ==============================================================
   ffu_slice_wide      SIGNOFF OPEN on its control mutants (13 of 20), as in R26, R28
   ffu_top_wide        SIGNOFF OPEN on levels, which reads the wide slice's run
   ffu_slice_fanout    SIGNOFF PASS, 29 checks passed
   ffu_top_fanout      SIGNOFF PASS, 30 checks passed
   ffu_slice           SIGNOFF FAIL on its control mutants, 13 of 20 (three others
                       proved equivalent)
   ffu_top             SIGNOFF FAIL on levels alone, which reads its slice's run
   ==================  ==============================================================

Every own check that run A ran after the sign-off runs passed, and each
bad case failed as it should: on release 1.1, cell mix, scan shift through
44 chains, the four-state reset check (three scenarios), the memory access
check (12 runs, and its three bad cases caught in 12 of 12), and the
routed netlists proved equal to the RTL (slice 1,232 and top 1,121 points);
on release 2.0, cell mix, scan shift through 44 chains, the reset check
with its bad case, and the equivalence of its synthesized and routed top
(2,265 and 2,221 points) and routed slice (1,232); on release 1.2, the
checks of run B again. The three hand-offs collected 56 files each. ``make signoff`` ended
after 210 minutes with an error, on the verdicts alone.

4 The 'tool:' rows tried again
==============================

Both runs retried the control mutant item of every slice. In run A
release 1.1's slice met its bar, 14 of 20 (two proved equivalent, mutants
107 and 112 set aside by rule and redrawn), where records R26 and R28 gave
13 of 20 on the same database, and release 1.0's slice, with the same RTL,
bench and layout, met 13 of 20 (three proved equivalent, none set aside).
The wide slice met 13 of 20, and the fast slice 13 of 20 in run B (two
proved equivalent, one set aside). The verdict still moves with which
mutants the analysis sets aside within its fixed CPU limit, not with the
design, so the 'tool:' rows stay.
