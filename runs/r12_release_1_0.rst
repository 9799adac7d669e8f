.. ==========================================================================
.. r12_release_1_0.rst : release run and release 1.0
.. ==========================================================================

====================
R12 Release run, 1.0
====================

``make signoff`` ran on a clean clone of commit 97a12d8, from synthesis to
the hand-off views, in 37 minutes, and ``signoff run --release`` then ran on
each level (5 and 19 minutes). The layout is that of commit 70cd21c, rebuilt
to the same DEF at every stage with the shared flow scripts. Every own check
passed (flat timing at SS and FF, clock report, cell mix, scan shift with
its broken case, reset check), and ``make handoff`` collected 56 files, with
each constraint file and timing model checked.

Both levels failed one check alone, in both runs:

.. code-block:: text

   FAIL  record   fail power_mw: 58.228, recorded as 54.008 (within 1.08)      slice
   FAIL  record   fail power_mw: 252.33, recorded as 235.45 (within 4.71)      top
   FAIL  levels   the slice's run failed                                         top

The slice's power now comes from the activity of its own bench's workload
run, one beat a cycle in both passes (record R11), in place of the top
bench's, and the top counts each slice at that figure. The design did not
change. The new figures were recorded with ``--record`` on the same
databases. The slice's control mutants reached 14 of 20 in both runs, and
the top's 19 of 20.

.. table:: Release figures, sign-off (power and IR are estimates)

   ==============================  ==============  ==============
   Figure                          Slice           Top
   ==============================  ==============  ==============
   Setup, worst (ps)               +32.9           +26.9
   Hold, worst (ps)                +10.0           +10.5
   Power, workload (mW)            58.2            252.3
   Static IR drop                  0.35%           1.26%
   Mutants, all and control        29/30, 14/20    30/30, 19/20
   ==============================  ==============  ==============

No run since has given SIGNOFF PASS: a whole run with the recorded power
figures was not made. Release 1.0 is built from commit 97a12d8 with the
figures recorded here, and is not signed off.
