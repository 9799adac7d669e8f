.. ==========================================================================
.. r26_mutant_verdict.rst : the wide slice's mutant verdict, and the release run of 10e11d0
.. ==========================================================================

=====================================================
R26 Wide slice mutant verdict, release run of 10e11d0
=====================================================

Record R25 left one item between release 2.0 and its sign-off: the wide
slice's control mutants, 13 of 20 against a bar of 14 in four runs, on the
RTL, bench and draw with which the slices of releases 1.0 and 1.1 met 14.
This run tried that item again and looked for what the verdict follows.

1 The slice alone, on an idle host
==================================

``signoff run signoff/ffu_slice_wide.toml`` on the release clone of record
R25 (brought to commit a67a52d, which changes documents only), with nothing
else running: SIGNOFF FAIL on mutants alone, 13 of 20 control mutants
caught and 3 proved equivalent, in 7 min 13 s (the mutant check 428 s).
The survivors were 94, 96, 99, 101, 102, 110 and 112, as in record R25.

2 What the verdict follows
==========================

The mutant check needs only the sources, and its inputs were the same in
every run below: the RTL and model files that sign-off wrote for the
mutants (``rtl12.v``, ``boxes.v``, ``models.v``, ``nets.v`` and
``mutated.v``) compared equal between the wide slice's run and release
1.1's. The check was run alone (``--only mutants``), one at a time, in a
scratch clone that shares record R25's build.

.. list-table:: The mutant check alone, configurations and names swapped
   :header-rows: 1
   :widths: 24 22 30 24

   * - Configuration file
     - Name
     - Output folder
     - Control mutants
   * - ``ffu_slice_wide.toml``
     - ``ffu_slice_wide``
     - ``build/signoff/ffu_slice``
     - 13 of 20, fail
   * - ``ffu_slice.toml``
     - ``ffu_slice``
     - ``build/signoff/ffu_slice_wide``
     - 14 of 20, 112 set aside
   * - ``ffu_slice_wide.toml``
     - ``ffu_slice``, set in a copy
     - ``build/signoff/exp_a``
     - 14 of 20, 112 set aside
   * - ``ffu_slice.toml``
     - ``ffu_slice_wide``, set in a copy
     - ``build/signoff/exp_b``
     - 13 of 20, 107 set aside

The output folder did not decide these verdicts, and neither did the
configuration's text: each configuration met the bar under the name
``ffu_slice`` and missed it under ``ffu_slice_wide``, in one run each. In
the runs that met it, sign-off's analysis of mutant 112 ("changes only a
RAM's idle pins, unused reads or order of words, or scan mode") ended in
9.46 s of its fixed 11 s CPU limit, and the mutant was set aside and
another drawn. The name is not all: the same configuration and name met
14 of 20 in both runs of record R21, and in the release run below the
slices of releases 1.0 and 1.1, under their own names, met 13 of 20. The
verdict on this RTL and bench moves with the name and from run to run,
and never with the design.

The configuration was not renamed: a name kept because it passes would be
a draw chosen for its verdict. Sign-off's verdict on this item is open in
the pending list, as a 'tool:' row keyed ``ffu_slice_wide:mutants:control``,
and the wide top's levels check, which reads the slice's run, as
``ffu_top_wide:levels``. With those rows a whole run of the wide slice gave
SIGNOFF OPEN (27 checks passed, open: mutants) and the wide top's levels
check read OPEN. The own checks that stand in are those of records R11
(slice bench at its own ports and a two-copy comparison of 4.5 million
cycles, in which no survivor changed an output) and R14 (memory access
check, which catches survivors 96, 99, 102 and 110).

3 Release run of commit 10e11d0
===============================

``make signoff`` on a clean clone of commit 10e11d0 (the keyed rows above,
the shared hand-off README and 2.0's flat timing run once) built every
level from synthesis to GDS and ran the sign-off command on each
configuration, one at a time with nothing beside it, from 16:33 to 18:38.
Every level rebuilt as in record R25: the final DEFs of all six compared
equal, and the wide levels' GDS equal apart from their time stamps.

.. list-table:: Verdicts of the release run
   :header-rows: 1
   :widths: 22 50 28

   * - Configuration
     - Verdict
     - Run
   * - ``ffu_slice_wide``
     - SIGNOFF OPEN: mutants, control 13 of 20 (row ``ffu_slice_wide:mutants:control``); setup +31.0 ps, hold +4.8 ps
     - make signoff
   * - ``ffu_top_wide``
     - SIGNOFF OPEN: levels, reading the slice's OPEN (row ``ffu_top_wide:levels``); setup +12.2 ps, hold +7.7 ps, 342.3 mW, mutants 30 of 30 and 19 of 20
     - make signoff
   * - ``ffu_slice_fanout``
     - SIGNOFF FAIL: mutants, control 13 of 20; setup +34.9 ps, hold +10.0 ps
     - make signoff
   * - ``ffu_top_fanout``
     - SIGNOFF FAIL: levels, reading the slice's FAIL; every other check passes
     - make signoff
   * - ``ffu_slice``
     - SIGNOFF FAIL: mutants, control 13 of 20; setup +32.9 ps, hold +10.0 ps
     - make signoff
   * - ``ffu_top``
     - SIGNOFF FAIL: levels, reading the slice's FAIL; every other check passes
     - make signoff
   * - ``ffu_slice_wide``
     - SIGNOFF FAIL at the release bars, on the open mutants item, which they do not allow; 27 checks passed
     - make release
   * - ``ffu_top_wide``
     - SIGNOFF FAIL at the release bars, on the open levels item alone; 28 checks passed
     - make release

In every slice configuration the survivors were 94, 96, 99, 101, 102, 110
and 112, and no analysis of 94 or 112 ended within the CPU limit. The
slices of releases 1.0 and 1.1 met 14 of 20 in record R25 and in record
R20 on the same RTL, bench and configurations; their verdicts are the
project's own pending row ``mutant_verdict``, whose key sign-off does not
match, since a keyed row would fail each run in which the bar is met.
Release 1.1 keeps its sign-off of records R20 and R25, and this run is
recorded against it.

Every own check in ``make signoff`` passed: release 1.1's cell mix, scan
shift (44 chains, and the broken chain alone failing), reset check (three
scenarios), memory access check with its three failing cases, routed
equivalence (1,232 and 1,121 points, the bad netlist refuted), flat
timing (setup +24.7 ps, hold +10.6 ps in both modes) and clock report,
and its hand-off of 56 files; release 2.0's cell mix, scan shift,
equivalence of the synthesized top (2,265 points) and routed top and
slice (2,221 and 1,232), bank table check with its two failing cases,
four-state reset check with its failing case, flat timing (setup +7.8 ps,
hold +11.0 ps functional and +9.7 ps in shift), clock report (flat skew
72.8 ps, insertion 483.1 and 474.7 ps) and hand-off of 56 files, with the
failing cases of the constraint and model checks seen to fail. The
target exited with an error for the six verdicts alone.

The drc check alone on draws 2 and 3 (``make release``) passed on both
wide levels: 36 of the slice's 110 windows (174 to 176 s a draw) and 167
of the top's 833 (about 20 minutes a draw), as in record R25 on the same
layouts. ``make release`` exited with an error for the two verdicts at the
release bars alone.
