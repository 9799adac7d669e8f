.. ==========================================================================
.. r14_memory_access.rst : memory access check of the slice
.. ==========================================================================

=============================
R14 Slice memory access check
=============================

Four of the slice's control survivors (96, 99, 102 and 110, records R11 and
R13) enable an accumulator macro's read port in extra cycles. The data of
those reads reaches no output, so no input sequence at the slice pins shows
them, and sign-off's analysis of unused reads does not set them aside. The
design specification, section 4.1, now states which inputs enable each
slice macro and that nothing else does, since every enabled cycle costs
read energy and the accumulator read port is shared by updates and drains.

Check
-----

A monitor bound to the two macro models counts table reads and writes and
accumulator reads and writes in every cycle. The slice bench, built with the
check enabled, predicts the counts from its own inputs by section 4.1 and
compares them in every cycle (never more than predicted, nothing with no
input in flight), whenever its pipeline has been empty for 18 cycles, across
each reset (between the prediction less the inputs that the reset may cut
off, and the prediction) and at the end of every run.

A first version was added to sign-off's slice bench, where it caught all
four mutants in two whole mutant runs (control 17 of 20) and passed the 24
gate-level runs. Sign-off's design check then failed:

.. code-block:: text

   bench/inside  2 places where the bench reaches inside the design:
                 tb/ffu_slice_memory_monitor.sv:61 bind fakeram7_256x32, ...

A bench may not look inside the design, so the monitor left sign-off's bench
and the check became the project's own: ``make memory-access``, run by
``make ci`` and ``make signoff``. Sign-off's bench is unchanged, and its
design check passes again with no place inside the design.

Results
-------

``make memory-access`` runs the twelve runs of the slice bench on the RTL,
and then on three RTL copies with the mutants' changes, in 24 s.

.. table:: Memory access check

   ===============================  ==============  =============================================
   Case                             Runs failed     First message
   ===============================  ==============  =============================================
   RTL                              0 of 12         (3 to 11 count checks a run)
   time_low_read (96, 110)          12 of 12        accumulator reads: expected at most 69,
                                                    observed 70
   action_low_read (102)            12 of 12        accumulator reads: 1 in cycle 3 with no input
                                                    in flight
   drain_read (99)                  12 of 12        macro enable unknown in cycle 3
   ===============================  ==============  =============================================

The check runs on the RTL alone. The gate-level runs were made only with the
first version. It compares totals of each kind over all macros, so a read
moved to the other half's macro or to another table, or an extra access
offset by a missing one, is not seen, and addresses are not checked. Its
random inputs differ from those of sign-off's bench runs, since the two
simulators draw differently from the same seeds.

Sign-off's control verdict of the slice is unchanged by this check, which
sign-off does not read: it still rests on whether mutants 94 and 112 are
decided within the analysis's CPU limit.
