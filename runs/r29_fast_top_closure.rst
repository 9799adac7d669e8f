.. ==========================================================================
.. r29_fast_top_closure.rst : closure of release 1.2's top
.. ==========================================================================

=======================================
R29 Closure of release 1.2's top
=======================================

Record R27 left the fast top one item short at sign-off (shift-mode hold at
FF, -1.6 ps from ``scan_in[3]`` into ``u_axil_slave.r_data[11]``) and the
own flat timing two port paths short (``axil_phase`` setup -8.2 ps, the
same scan input's hold -5.0 ps). This record finds the causes on the
databases of R27 and of three rebuilds in the working build, made by
``make fast`` between commits fa34dea and b07b0ad, and signs off the last
one. The release run of the same commit is record R30.

1 Causes
========

Each cause was measured on one database with one change, in sessions of
their own.

Timing in the session that extracted
    The flow's stage reports after the routed repair timed the session that
    had run ``extract_parasitics``. On the routed threshold stage's
    database of the first rebuild, in shift mode at FF, that session read
    a worst hold slack of -22.6 ps and 10.9 ps on ``axil_phase``; the same
    extraction written and read back for each corner read +1.5 ps and
    16.7 ps, as sign-off does. The routed repair's own figures matched the
    read-back ones. The 12.1 ps that R27 quoted for the repair on the
    failing scan input was most likely read in such a report; R27's logs
    were not kept.

Hold repair pads ends that meet its margin
    By default the hold repair also pads ends that already meet its margin,
    to keep slack in hand. On the same database, a hold repair at a margin
    of 5 ps found one failing end and added 919 hold buffers, and raised
    the ``axil_phase`` output's shift hold from 16.7 to 45.4 ps, in its
    setup path. The repair that pads only the ends that miss the margin
    added 2 buffers at 8 ps. In the first rebuild's shift-mode routed
    repair (8 ps), the default added 2,006 buffers for two failing ends;
    one of them sat in the ``axil_phase`` path and was then sized up by
    the functional repair, which left that output at +2.0 ps at the top.

SLVT hold buffers
    Hold repair was allowed every flavour of hold buffer. Three SLVT hold
    buffers stood on the failing scan input (20.1, 8.7 and 9.6 ps at FF),
    and 62 of the top's 88 SLVT cells were hold buffers.

The axil_phase register launches late
    Its clock arrived 51 ps after the top's reference register in R27, and
    62.6 ps after it in the second rebuild. Flat timing takes its reference
    register in a slice, with 9.6 ps less reconvergence credit than the
    top alone.

2 Changes
=========

All of them are release 1.2's own settings: releases 1.0, 1.1 and 2.0
keep their commands, and their final DEFs, rebuilt in the working build
after the change, equal record R28's (section 4).

- Hold repair takes the RVT hold buffers only, and pads only the ends that
  miss its margin, in every stage of both fast levels.
- The routed repair prices every net's wires exactly.
- The routed repair's stage report reads its extraction back from file,
  as the final stage does (all releases; reports only).
- A top port register may take SLVT where LVT is not enough; registers at
  the slice pins still may not. The routed threshold stage times the
  ``axil_phase`` output with 20 ps of margin in place of 10. On R27's final
  database, the register in SLVT gained 15.1 ps of setup for 4.6 ps of
  hold at FF (15.2 ps left in functional mode, 16.3 ps in shift mode), and
  the port buffer in SLVT 3.8 ps more.
- A new stage after the clock tree (``skew``) gives the ``axil_phase``
  register its clock one level up the tree: from the net that feeds its
  leaf buffer. Its arrival at SS moved from 429.9 to 387.8 ps on placed
  wires.

3 Rebuilds
==========

.. table:: Fast top, flow figures on extracted wires read back from file

   ==================================  ==========  ==========  ==========
   Figure                              Rebuild 1   Rebuild 2   Rebuild 3
   ==================================  ==========  ==========  ==========
   RVT hold buffers, exact extraction  yes         yes         yes
   Hold repair pads misses only        no          yes         yes
   Port register SLVT allowed          yes         yes         yes
   Early clock for axil_phase          no          no          yes
   Shift routed repair, hold buffers   2,006       67          90
   Setup, SS, top (ps)                 +2.0        +7.8        +6.7
   axil_phase setup, top (ps)          +2.0        +7.8        +13.7
   Hold, FF, top (ps)                  +12.8       +8.1        +8.0
   Flat axil_phase setup (ps)          not run     -2.4        +3.0
   Flat shift hold at FF (ps)          not run     +3.1        +3.0
   ==================================  ==========  ==========  ==========

Rebuild 1 added the RVT hold buffers, the exact extraction and the SLVT
rule; rebuild 2 the repair of misses only; rebuild 3 the early clock. The
fast slice was rebuilt with each, since its stages read the same settings:
its flow setup slack went from +41.5 to +13.5 ps at rebuild 2, on a
multiplier path that no hold buffer touches, and stayed there.

4 Sign-off and own checks of rebuild 3
======================================

- Fast slice, full sign-off: SIGNOFF OPEN on its control mutants alone
  (13 of 20, the item that the pending list holds); setup +30.0 ps, hold
  +8.0 ps, power 61.5 mW.
- Fast top, ``--only slack,electrical``: electrical 19 of 19 items passed;
  every slack item passed, setup +6.8 ps, hold +3.7 ps (shift mode at FF,
  from ``u_slice2``'s ``drain_data[27]`` into ``u_port2.return_data[27]``,
  where the flow read 8.0 ps). The only failing item was the pending row
  ``ffu_top_fast:slack``, under which nothing failed any more; it and the
  own row ``flat_timing_fast`` were removed from the pending list.
- Own flat timing across both levels: every figure met, setup WNS +1.9 ps
  and ``axil_phase`` +3.0 ps at SS, hold +2.6 ps (functional) and +3.0 ps
  (shift) at FF.
- Cell mix: hold buffers 3.9% of the top's cell area (8.8% in R27) and
  2.0% assembled (4.5%); SLVT 16 cells at the top, 0.1%, none in the
  slice.
- Releases 1.0 and 1.1, rebuilt in the working build on commit b07b0ad:
  all four final DEFs equal record R28's.

The full sign-off of the top, the other own checks, the hand-off views and
the release bars ran in the release runs of record R30.

5 Release run of fa34dea, stopped
=================================

``make signoff`` on a clean clone of fa34dea, started at 03:33 UTC to
finish record R28's run, gave SIGNOFF OPEN at both release 2.0 levels, on
the wide slice's control mutants (13 of 20) and the wide top's levels
check, as in R26 and R28. It was stopped during the fast slice's run at
04:49, when commit dd8ef0a superseded release 1.2's flow, so that the
release runs of R30 had the machine.
