.. ==========================================================================
.. r31_release_run.rst : release run of 5dfc7da, and the mutant item again
.. ==========================================================================

=====================================================
R31 Release run of commit 5dfc7da, mutant item again
=====================================================

``make -j3 signoff`` ran on a clean clone of commit 5dfc7da with an empty
build folder, from 16:42 UTC on 2026-12-25: every release to GDS, the
sign-off configurations one at a time (releases 2.0, 1.2, 1.1, 1.0), then
the own checks and hand-off views of releases 1.1, 2.0 and 1.2. The
interface and design specification changes of commit 7f0fe0f touch no
input of the flow. The builds took 25 minutes. Beside it, the working
build of commit 7f0fe0f, whose flow inputs equal 5dfc7da's, built release
1.2 (``make -j2 fast``) for two runs of the mutant check alone (section
3), and CI ran once on 7f0fe0f (18 min 52 s, passed).

1 Databases
===========

The final DEFs of record R30 were not kept, so they are compared by the
figures that sign-off records: every sign-off run below passed its record
check, which holds the main figures within 2% of ``runs/signoff.csv``, and
release 1.2's setup, hold and power equal record R30's to the figure shown
(+30.0 ps, +8.0 ps, 61.5 mW at the slice; +6.8 ps, +3.7 ps, 266.5 mW at
the top). The working build's final DEFs of the 1.0 slice and of both
release 1.2 levels equal the release run's. Their SHA-256 sums, for the
next run to compare with:

.. code-block:: text

   e0693f65ac9ea6761f801f66df3b58bf1b83d58b90207f55fcf075bf5a059b7a  ffu_slice/final/ffu_slice.def
   f8bc59925436e8227235a8ff7da11cd6c6f8398762015474cb4f23988486ca36  ffu_top/final/ffu_top.def
   dd0eceecbd0216dbfbb3b2571f613eaebf3ab9221352c95098dcf605eafb18c6  ffu_slice_fanout/final/ffu_slice.def
   74b2245264c1c29828d15e081226eda2b698209fc51f22b2efc2c8ff26b3cdc1  ffu_top_fanout/final/ffu_top.def
   0005e50025c4f926eb435976921ad9d1e1eaf28478fdbf7be4f46c7bde6b232e  ffu_slice_wide/final/ffu_slice.def
   93c378076dd8dfd581f691e3e9d2dca096e54bdc3cc9f5730641b7bfe6475bb1  ffu_top_wide/final/ffu_top.def
   d95629d95b437682925f8cf5adf7033abc8c0a4a6e1bace2d483c7a8c45fdc9b  ffu_slice_fast/final/ffu_slice.def
   714a7b5960aac172bb9c48a921d059556579f8e76a0a7758b909775f7e3d7ea0  ffu_top_fast/final/ffu_top.def

2 Sign-off
==========

.. table:: Sign-off of the release run

   ==================  ==============================================================
   Configuration       Verdict
   ==================  ==============================================================
   ffu_slice_wide      SIGNOFF OPEN on its control mutants, 13 of 20 (three others
                       proved equivalent), as in R26, R28 and R30
   ffu_top_wide        SIGNOFF OPEN on levels alone, which reads the wide slice's run
   ffu_slice_fast      SIGNOFF OPEN on its control mutants, 13 of 20 (three others
                       proved equivalent); setup +30.0 ps, hold +8.0 ps
   ffu_top_fast        SIGNOFF OPEN on levels alone; 28 checks passed, mutants 29 of
                       30 and 19 of 20, setup +6.8 ps, hold +3.7 ps (shift, FF)
   ffu_slice_fanout    SIGNOFF PASS, 29 checks passed, control mutants 14 of 20
                       (four others proved equivalent, mutant 112 among them)
   ffu_top_fanout      SIGNOFF PASS, 30 checks passed
   ffu_slice           SIGNOFF FAIL on its control mutants alone, 13 of 20 (three
                       others proved equivalent)
   ffu_top             SIGNOFF FAIL on levels alone, which reads its slice's run
   ==================  ==============================================================

The last lines of the runs:

.. code-block:: text

   SIGNOFF OPEN ffu_slice_wide (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN ffu_top_wide (not signed off): 28 passed; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF OPEN ffu_slice_fast (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN ffu_top_fast (not signed off): 28 passed; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS ffu_slice_fanout: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS ffu_top_fanout: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF FAIL ffu_slice (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL ffu_top (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` is not applicable in a clone, which has no lock to compare with;
``signoff lock`` passes in the project.

Every own check passed, and each bad case failed as it should:

- release 1.1: cell mix, scan shift through 44 chains (the broken chain
  fails alone), the four-state reset check (three scenarios), the memory
  access check (12 runs, its three bad cases caught in 12 of 12), the
  routed netlists proved equal to the RTL (slice 1,232 and top 1,121
  points; the bad netlist refuted), flat timing, clock report and the
  hand-off views (56 files);
- release 2.0: cell mix, scan shift, the bank table check, the reset check
  with its bad case, the equivalence of its synthesized and routed top
  (2,265 and 2,221 points) and routed slice (1,232), flat timing, clock
  report and hand-off views (56 files);
- release 1.2: the figures of record R30 again: flat setup +1.9 ps at SS
  (``axil_phase`` +3.0 ps), flat hold +2.6 ps (functional) and +3.0 ps
  (shift) at FF; flat core_clk skew 56.3 ps, insertion 456.4 ps, axil_clk
  insertion 413.2 ps; hold buffers 2.0% assembled (slice 1.0%, top 3.9%),
  SLVT 0.1% of the top's cells, none in the slice; scan shift through 44
  chains; the slot check and its moved-pin case; equivalence of the
  synthesized (slice 1,240, top 1,165 points) and routed netlists (slice
  1,232, top 1,121); hand-off views (56 files).

``make signoff`` ended after 176 minutes with an error, on the verdicts
alone.

3 The 'tool:' rows tried again
==============================

Every slice's control mutant item was tried again in the release run.
The four slices share their RTL, bench and draw, and in each the same
three mutants (92, 107 and 109) were proved equivalent and redrawn.
Release 1.1's slice also proved mutant 112 equivalent within the time
that sign-off gives a proof, and met its bar with 14 of 20; in the slices
of releases 1.0, 1.2 and 2.0 that proof did not end in time, mutant 112
stayed a survivor and they met 13 of 20.

The mutant check alone (``--only mutants``) ran twice on the working
build's fast slice, whose final DEF equals the release run's. The first
run, while the release run was building (load average about 5), met the
bar: 14 of 20, mutant 112 set aside by rule and redrawn. The second, while
the release run signed off the wide top (load average 15 to 18), gave 13
of 20 with none set aside. Same database, same configuration, same draw:
the verdict followed the load on the machine, which decides whether the
analysis of mutant 112, by proof or by the set-aside rule, ends within its
fixed limit (record R15). In a
whole sign-off run the mutant check runs beside the others (433 to 450 s,
against 195 s alone), so a quiet machine does not make it run alone.

Mutant 112 is thus proved equivalent on the slice's RTL, in the run of
release 1.1's slice. The other six survivors (94, 96, 99, 101, 102 and
110) are those of record R30: none changed an output in record R11's
comparison, and the memory access check catches four (record R14). The
rows stay as 'tool:' rows.

4 Sign-off runs outside make signoff
====================================

After the release run had ended, with nothing else running, both fast
levels were signed off again by hand in the working build of commit
7f0fe0f, whose flow inputs equal 5dfc7da's and whose final DEFs, slice
views and abstract equal the release run's (same SHA-256). The pending list's reasons were
being edited for this record meanwhile; nothing failed under any row, so
the verdicts did not read them.

- ``ffu_slice_fast`` (19:38 to 19:46 UTC): SIGNOFF PASS, 29 checks passed,
  control mutants 14 of 20 (three proved equivalent, mutant 112 set aside
  by rule and redrawn), all mutants 28 of 30; setup +30.0 ps, hold
  +8.0 ps, 61.5 mW.
- ``ffu_top_fast`` (19:47 to 20:17): SIGNOFF PASS, 30 checks passed, its
  levels check reading the slice's run above; mutants 29 of 30 and 19 of
  20; setup +6.8 ps, hold +3.7 ps (shift, FF), 266.5 mW, cell area
  5,172.5 um2 (estimates where the SRAM views are typical only).

.. code-block:: text

   SIGNOFF PASS ffu_slice_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ffu_top_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults

These two runs were made outside ``make signoff``, so they do not sign
release 1.2 off; the ``make signoff`` run of this record gave OPEN at both
levels on the same databases (section 2).

The release bars followed at once, in the same build (``--release``, one
level at a time, without the drc draws of ``make release``):

- ``ffu_slice_fast``: SIGNOFF FAIL on its control mutants alone, 13 of 20
  (three proved equivalent, none set aside), 28 checks passed;
- ``ffu_top_fast``: SIGNOFF PASS, 30 checks passed. Its levels check
  reads the slice's ordinary sign-off run (the PASS above), not the
  slice's release run.

.. code-block:: text

   SIGNOFF FAIL ffu_slice_fast (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ffu_top_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults

So release 1.2 does not pass the release bars at the slice, on the item
whose verdict moves from run to run; the pending rows stay and release
1.2 is not signed off.
