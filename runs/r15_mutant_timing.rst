.. ==========================================================================
.. r15_mutant_timing.rst : whole run of commit 090d3cf and mutant proof times
.. ==========================================================================

=====================================
R15 Whole run and mutant proof times
=====================================

``make signoff`` ran on a clean clone of commit 090d3cf, which adds the
memory access check of record R14 to the flow of run R13 and changes no RTL
or layout script, in 43 minutes. Every layout figure equalled those of R13,
and every own check passed, the memory access check with its three bad cases
included. The levels failed as follows:

.. code-block:: text

   FAIL  mutants   fail control: 65 % (at least 70), 13 of 20 caught (2 others proved equivalent)
   SIGNOFF FAIL ffu_slice (not signed off): 28 passed; failed: mutants
   FAIL  levels    fail ffu_slice: build/signoff/ffu_slice/report.json says FAIL
   SIGNOFF FAIL ffu_top (not signed off): 29 passed; failed: levels

Cause
-----

In R13 sign-off's analysis of unused loads set mutant 94 aside and proved
112 equivalent, each a little inside its 11 s CPU limit, so 112 and two
more draws entered, were caught, and the control count reached 15 of 20. In
R15 neither 94 nor 107 was decided in time, and the control count was 13.
The analysis took the same steps on the same input in both runs, but at
about a third of the speed:

.. table:: Progress of the analysis of mutant 94 (CPU seconds)

   ==============================  ===========  ===========  ==================
   Run                             First step   Frame 7      Result
   ==============================  ===========  ===========  ==================
   R13, whole run                  0.33         3.91         proved at 9.78
   R15, mutants alone, -j 15       0.99         7.74         stopped at 11
   R15, mutants alone, -j 6        0.55         6.24         stopped at 11
   R15, mutants alone, -j 2        0.88         7.77         stopped at 11
   R16, whole run                  0.44         4.52         stopped at 11
   ==============================  ===========  ===========  ==================

Fewer parallel jobs did not make it faster. The speed of the host itself
changed between the runs, and the slice's control verdict follows it. The
three runs of the mutant check alone each gave 13 of 20. The other survivors
(96, 99, 101, 102, 110) change no output, and the first four are caught only
by the project's own memory access check, which sign-off does not read.

A third whole run, R16, on a clean clone of commit b22f66e, gave the same
figures and 13 of 20 again. There 107 was proved in 6.7 s, while 94 and 112
were still undecided at the limit. Its own checks stopped at the cell mix,
whose folder the flat timing check had made until then. The target now
makes it, and the own checks and hand-off views then passed from an empty
folder on the same databases.

Result
------

No setting of the project moves this verdict. The RTL is frozen, a bench
may not look inside the design, and the CPU limit of the analysis is fixed
(``patience`` does not raise it, record R11). The slice's mutant verdict
stays in the pending list with a reason that starts with 'tool:'. The run
of R13 remains the only whole run in which both levels passed.
