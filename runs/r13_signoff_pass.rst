.. ==========================================================================
.. r13_signoff_pass.rst : whole sign-off run with the recorded figures
.. ==========================================================================

=============================
R13 Whole run to SIGNOFF PASS
=============================

``make signoff`` ran on a clean clone of commit 4af3a29, from synthesis to
the hand-off views, in 45 minutes, with an empty build folder. The layout is
that of commit 70cd21c, rebuilt to the same databases, and the figures
recorded after run R12 were in place. Both levels gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS ffu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ffu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check passed: flat timing at SS and FF, the clock report, the cell
mix, the scan shift through all 44 chains with its broken chain failing
alone, and the four-state reset check. ``make handoff`` collected 56 files,
and the hand-off constraint and timing model checks failed their bad cases
as they should. The outline is the project's own pending row, which
sign-off does not judge.

.. table:: Figures of run R13 (power, IR and macro timing are estimates)

   ==============================  ==============  ==============
   Figure                          Slice           Top
   ==============================  ==============  ==============
   Setup, worst, SS (ps)           +32.9           +26.9
   Hold, worst, FF (ps)            +10.0           +10.5
   Power, workload (mW)            58.2            252.3
   Static IR drop                  0.35%           1.26%
   Mutants, all                    29 of 30        29 of 30
   Mutants, control                15 of 20        19 of 20
   Coverage, lines and branches    99.5%, 98.7%    99.3%, 99.2%
   ==============================  ==============  ==============

Flat timing across both levels gave +9.7 ps of setup at SS and +10.6 ps of
hold at FF in both modes, and the flat core_clk skew was 34.8 ps without the
divider flop (244.5 ps with it, record R10). These equal the figures of run
R12, since the databases are the same.

Slice mutants
-------------

The slice's control verdict was 15 of 20 against a bar of 14. Survivors were
96, 99, 101, 102 and 110. Mutant 94 was set aside by sign-off's analysis of
unused loads and 112 was proved equivalent, both within the analysis's CPU
limit. In run 4 of record R11 neither finished in time and the verdict was
13 of 20, so the slice's bar still rests on proof times on the same RTL. The
four read-enable survivors change only the reads of the accumulator macros,
which no output uses. Sign-off's bench may not reach inside the design, so
no sign-off bench can see them; the project's own memory access check
catches them outside sign-off.

Not run
-------

``signoff run --release`` was not run on this build, because the outline
stands open and a release run fails on any open item.
