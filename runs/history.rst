.. ==========================================================================
.. history.rst : build and sign-off history of the releases
.. ==========================================================================

=========================
Polegate-FFU run history
=========================

Releases 1.0, 1.1, 2.0 and 1.2 of Polegate-FFU were built and taken
through sign-off in the runs below, and each fact names the record of the
run that gave it. Figures that rest on the macros' typical-only timing and
power views are estimates.

1 Releases 1.0 and 1.1
======================

Release 1.0 is the layout of commit 70cd21c, first released from commit
97a12d8 (record R12). Its RTL, constraints and layout scripts have not
changed since, and ``make`` still builds its databases, which are the start
of release 1.1's ECO.

Release 1.1 is release 1.0 with a fanout ECO on 1.0's routed databases,
which brings every net of both levels within 32 loads (design
specification, section 7.2). The ECO added 78 cells to the slice and 206 to
the top, and moved 5 cells of the top (record R20). Release 1.1 is signed
off by the configurations ``ffu_slice_fanout`` and ``ffu_top_fanout``. They
include the same locked limits as release 1.0, add the fanout limit to
every mode, and hold the ECO to release 1.0's logic, ports, pins and outline
in their frozen tables.

Release 1.1 is built from commit 34b52ac (record R20). The release runs of
later commits rebuilt it from clean clones, with the same final databases
in both (records R25 and R26).

2 Release runs
==============

Each release run started from a clean clone and ran ``make signoff``, with
the configurations one at a time. The verdicts of the three release runs
are given below.

.. table:: Verdicts of the release runs

   ======================  ===========================  ===========================  ===========================
   Configuration           R20, commit 1677796          R25, commit 21e9cd3          R26, commit 10e11d0
   ======================  ===========================  ===========================  ===========================
   ``ffu_slice``           SIGNOFF PASS                 SIGNOFF PASS                 SIGNOFF FAIL, control
                                                                                     mutants 13 of 20
   ``ffu_top``             SIGNOFF PASS                 SIGNOFF PASS                 SIGNOFF FAIL, levels
   ``ffu_slice_fanout``    SIGNOFF PASS, and at the     SIGNOFF PASS                 SIGNOFF FAIL, control
                           release bars                                              mutants 13 of 20
   ``ffu_top_fanout``      SIGNOFF PASS, and at the     SIGNOFF PASS                 SIGNOFF FAIL, levels
                           release bars
   ``ffu_slice_wide``      not built                    SIGNOFF FAIL, control        SIGNOFF OPEN, control
                                                        mutants 13 of 20 in four     mutants 13 of 20
                                                        runs
   ``ffu_top_wide``        not built                    SIGNOFF FAIL, levels         SIGNOFF OPEN, levels
   ======================  ===========================  ===========================  ===========================

2.1 Record R20
--------------

``make signoff`` ran on a clean clone of commit 1677796 in 69 minutes, and
both levels of release 1.1 gave SIGNOFF PASS, as did both levels of release
1.0 with their own configurations. ``make release`` then ran
``signoff run --release`` on release 1.1's configurations, which gave
SIGNOFF PASS at both levels, and the drc check on two more draws (section
4), in 74 minutes. Release 1.1's figures equal those of record R19 to the
last digit, and release 1.0's those of record R17 (record R20).

The hand-off check of that run failed every constraint file on its fanout
line, ``set_max_fanout 32.0000 [current_design]``. The hand-off files had
gained the fanout limit after the check's list of queries was written, and
``current_design`` was not on it. Commit 34b52ac added it and changes no
stage input, so no database. On that commit ``make signoff-checks`` ran
again on the same databases, every own check passed, and the hand-off
collected 56 files (record R20). The routed netlists were proved equal to
the RTL, and the hold buffers took 3.7% of the assembled cell area (8,695
cells).

2.2 Record R25
--------------

``make signoff`` on a clean clone of commit 21e9cd3 built every level of
releases 1.0, 1.1 and 2.0 from synthesis to GDS. The wide levels rebuilt
byte for byte as in record R24. Releases 1.0 and 1.1 gave SIGNOFF PASS at
both levels, and their slices met 14 of 20 control mutants. The wide slice
met 13 of 20 in all four of its runs, and the wide top failed its levels
check alone, since it reads the slice's run. Every own check of both
releases passed, and so did both hand-offs of 56 files each (record R25).

2.3 Record R26
--------------

``make signoff`` on a clean clone of commit 10e11d0 rebuilt every level as
in record R25, and the final DEFs of all six levels compared equal. Both
levels of release 2.0 gave SIGNOFF OPEN on the wide slice's control mutants
alone. The slices of releases 1.0 and 1.1 met 13 of 20 and failed, their
tops' levels checks failed with them, and every other check of all six
configurations passed. Every own check passed, with both hand-offs. At the
release bars both levels of release 2.0 failed on the open item, which the
bars do not allow, and the drc draws passed (record R26).

Release 1.1 keeps its sign-off of records R20 and R25, and the run of
record R26 is recorded against it. Release 2.0 is released from commit
10e11d0 as it stands and is not signed off.

2.4 Records R28 to R30
----------------------

Release 1.2, the 900 MHz grade, joined ``make signoff`` in record R28,
whose run of commit b192291 rebuilt the final DEFs of releases 1.0, 1.1 and
2.0 as in record R26 and left the fast top open on one shift hold path.
Record R29 found the causes and closed it. In record R30 two clean clones
ran side by side: ``make signoff`` on commit dd8ef0a, and
``make signoff-fast`` with ``--record`` and then ``make release`` on commit
cb22d36, which differs in documents only. Every final DEF of releases 1.0,
1.1 and 2.0 again equalled record R28's, and both runs built the same fast
databases. Both fast levels gave SIGNOFF OPEN on the slice's control
mutant item alone, which the top's levels check reads, and every own check
of release 1.2 passed.

2.5 Record R31
--------------

The release run of commit 5dfc7da rebuilt every release from a clean
clone; each sign-off run passed its record check, and release 1.2's
figures equal record R30's. Release 1.1 gave SIGNOFF PASS at both levels,
release 1.0 failed and releases 2.0 and 1.2 stood open on their slices'
control mutants (13 of 20), and every own check and hand-off passed. The
SHA-256 sums of all eight final DEFs are in the record. Sign-off runs
started by hand afterwards in a working build, outside ``make signoff``,
gave SIGNOFF PASS at both fast levels on the same databases (14 of 20 at
the slice), and at the release bars that followed the fast slice met 13
of 20 and failed. Release 1.2 is not signed off.

3 Slice control mutants
=======================

3.1 Releases 1.0 and 1.1
------------------------

The slice's control mutant verdict rests on whether sign-off's analysis
decides enough of three mutants (94, 107 and 112) within its fixed CPU limit
of 11 s, and the host's speed and load decide that (record R15). The same
RTL gave 13 of 20 against a bar of 14 in some runs (records R15, R19 and
R26), and 14 or 15 of 20 in others (records R13, R17, R20 and R25). Four of
the survivors (96, 99, 102 and 110) only add accumulator reads that no
output uses. No sign-off bench may observe them, and the project's own
memory access check catches them (record R14). The item stays in the
pending list as the 'tool:' row ``mutant_verdict``, whose key is the
project's own, since a keyed row would fail every run in which the bar is
met (record R26).

In record R31 release 1.1's slice proved mutant 112 equivalent within the
time that sign-off gives a proof, and met 14 of 20; the other slices did
not, and met 13. The mutant check alone, on one database and
configuration, met 14 of 20 at a load average of about 5 and 13 at 15.

3.2 Release 2.0
---------------

The wide slice holds the netlist of release 1.x in a 92.9 x 108.0 um
outline and passed sign-off (record R21). The wide top, 482.5 x 166.3 um,
routed with no violation and passed sign-off and every own check (record
R24, design review, section 5, rows W11 to W14). Its region is 51.2% full
at placement and 53.4% after global route (record R24). Both outlines are
frozen as die-area goals.

Both levels of release 2.0 passed sign-off when their layouts were made,
the wide slice with 14 of 20 control mutants in both its runs (record R21)
and the wide top with 30 of 30 and 19 of 20 (record R24). Since the layout
was final, the wide slice has met 13 of 20 against 14 in every run
(records R25 and R26), on the RTL and bench with which the slices of
release 1.x meet 14 in most runs.

With the names of the configurations swapped, the verdicts swapped too.
The mutant check was run alone, one configuration at a time, and gave the
results below (record R26).

.. table:: The mutant check alone, names swapped

   ==========================  ==========================  ========================
   Configuration               Name                        Control mutants
   ==========================  ==========================  ========================
   ``ffu_slice_wide``          ``ffu_slice_wide``          13 of 20, fail
   ``ffu_slice``               ``ffu_slice``               14 of 20, 112 set aside
   ``ffu_slice_wide``          ``ffu_slice``, in a copy    14 of 20, 112 set aside
   ``ffu_slice``               ``ffu_slice_wide``, in a    13 of 20, 107 set aside
                               copy
   ==========================  ==========================  ========================

In the runs that met the bar, the analysis of mutant 112 ended in 9.46 s of
its 11 s limit, and the mutant was set aside and another drawn. The
configuration was not renamed, since a name kept for its verdict would be
a draw chosen for its result. The item is open in the pending list as the
'tool:' row ``ffu_slice_wide:mutants:control``, and the wide top's levels
check with it as ``ffu_top_wide:levels``. In the release run of commit
10e11d0 both levels gave SIGNOFF OPEN on that item alone (record R26).

4 DRC coverage
==============

Sign-off's DRC judges a draw of windows of 10 um in each run, and the rest
of each layout is not checked by the deck in that run. ``make release``
adds two more draws of each level (``make drc-draws``), and the router's own
check covers the whole of both layouts. The windows of each draw are given
below.

.. table:: DRC windows of 10 um judged in one draw

   ==================  ==================  ==================  ================
   Release             Slice               Top                 Records
   ==================  ==================  ==================  ================
   1.0 and 1.1         36 of 112           144 of 720          R20
   2.0                 36 of 110           167 of 833          R25, R26
   ==================  ==================  ==================  ================

The three draws of release 1.1 cover at most 108 of the slice's 112
windows and 432 of the top's 720, fewer where draws overlap (record R20).
The drc check of release 1.0's configurations ran on its first draw alone.

5 Commands
==========

5.1 Test command
----------------

CI runs ``make ci`` through ``.ci/run``. It synthesizes and places the
slice, holds the placement to the floorplan and scan targets, proves the
slice netlist equal to the RTL, and runs the early sign-off of both levels,
the four-state reset check, the slice's memory access check, the bench with
its coverage at both levels and the top's mutants. It adds the wide slice
through placement with its floorplan check and the early sign-off of both
wide levels (``make ci-wide``). The slice's mutants are left to
``make signoff``, since their verdict rests on proof times (record R15).
``make ci`` took 14 minutes on a clean clone of commit 5012244, with its
wide stage.

5.2 Sign-off
------------

In the release run of record R26, ``make signoff`` built release 1.0 from
synthesis to GDS, ran the fanout ECO of release 1.1 on its routed databases
(``make eco``) and built release 2.0 (``make wide``). It then ran
the sign-off command on the configurations of releases 2.0, 1.1 and 1.0 in
that order, one at a time, each slice before its top. Next it ran the own
checks on release 1.1's routed databases (``make signoff-checks``), which
are cell mix, scan shift with its broken chain, the reset and memory access
checks, and the equivalence of the routed netlists with the RTL
(``eq-slice-final``, ``eq-top-final`` and the failing case
``eq-top-final-bad``). It collected the hand-off views of release 1.1,
whose flat timing and clock reports are the own checks of those figures,
ran the other own checks of ``make wide-checks`` and ended with
``make handoff-wide``. The target fails unless every configuration gives
SIGNOFF PASS and every own check passes, so it exited with an error in the
runs of records R25 and R26, on the verdicts alone.

In record R26, ``make release`` applied sign-off's release bars to release
2.0's configurations and ran the drc check alone on two more draws of
windows of each of its levels. With
``RELEASE_CONFIGS="ffu_slice_fanout ffu_top_fanout"`` it did so for release
1.1 in record R20.

5.3 Release 2.0
---------------

In the release runs of records R25 and R26, ``make wide`` built release
2.0 into ``build/ffu_slice_wide`` and ``build/ffu_top_wide``, and
``make wide-checks`` ran the own checks on its routed levels. They are flat
timing, clock report, cell mix, scan shift, the equivalence of its
synthesized and routed netlists, the bank table bench (``make bank-table``)
with its two failing cases, and the four-state reset check on its RTL with
its failing case (``make reset-check-wide``). The reset check passed its
three scenarios on the derivative's RTL, and the bad case failed all three
(record R24). ``make handoff-wide`` collected its hand-off views in
``build/handoff_wide`` in the same way as ``make handoff``, with flat
timing and the clock report run afresh (records R25 and R26).

5.4 Release 1.2
---------------

``make fast`` builds release 1.2 into ``build/ffu_slice_fast`` and
``build/ffu_top_fast`` from release 1.0's floorplans, and
``make fast-checks`` runs its own checks: flat timing, clock report, cell
mix, scan shift with its broken chain, the slot check against release
1.1's routed levels with its moved-pin case, and the equivalence of its
synthesized and routed netlists. ``make handoff-fast`` collects its
hand-off views in ``build/handoff_fast``. ``make signoff-fast`` builds what
release 1.2 reads, signs off both fast levels and runs those checks, as
``make signoff`` does for every release (record R30).

5.5 Hand-off
------------

``make handoff`` collects the hand-off views of release 1.1 in
``build/handoff``: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and
resolved constraints of both levels, with the flat timing, skew and
insertion reports of each clock and a checksum list. Each constraint file
is read back alone on its netlist, once before and once after its
parasitics. It must leave no object unmatched, give the same slacks as the
flow and give the same port slacks in both orders. Each timing model must
fall from SS to FF. The target fails, naming the file, when a view or
report is missing. The views are described in the integration notes,
section 8.

5.6 Stage and check targets
---------------------------

The layout is built stage by stage with the targets below, and every stage
reruns when the content of its inputs changes.

.. table:: Stage and check targets

   ========================  ====================================================================
   Group                     Targets
   ========================  ====================================================================
   Release 1.0 slice         ``slice-floorplan`` to ``slice-final``, ``slice-views``
   Release 1.0 top           ``top-floorplan`` to ``top-final``
   Release 1.1 ECO           ``eco-slice``, ``eco-slice-views``, ``eco-top``, ``eco-top-views``
   Release 2.0 slice         ``slice-wide-floorplan`` to ``slice-wide-final``
   Release 2.0 top           ``top-wide-floorplan`` to ``top-wide-final``
   Pictures                  ``slice-image``, ``top-image``
   Own checks                ``flat-timing``, ``clock-report``, ``cell-mix``, ``scan-shift``,
                             ``memory-access``, ``reset-check``, ``eq-slice-final``,
                             ``eq-top-final``
   ========================  ====================================================================

The first four own checks read release 1.1's routed databases with
``CHECK_SLICE_DB=build/ffu_slice_fanout/final.odb
CHECK_TOP_DB=build/ffu_top_fanout/final.odb CHECK_PARASITICS=extract
CHECK_SLICE_VIEWS=build/ffu_slice_fanout/views``, and the last two with
``EQ_SLICE_DB`` and ``EQ_TOP_DB``.
