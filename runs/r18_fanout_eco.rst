.. ==========================================================================
.. r18_fanout_eco.rst : trials of the fanout ECO on release 1.0
.. ==========================================================================

=========================
R18 Fanout ECO, trials
=========================

Release 1.1 brings both levels within the fanout limit of 32 loads (design
specification, section 7.2) by an ECO on release 1.0's routed databases. The
ECO stage (``make eco``) reads each level's final database, removes the fill,
changes the nets over the limit on incremental global routes, legalizes only
the new and resized cells, routes the changed nets, repairs timing on the
extracted wires, lays the fill again and writes the level's views. The
trials below ran on the databases that make built from commit 2df80ed, the
layout of release 1.0. Slacks are the ECO session's own, on its extraction,
and sit about 10 ps below sign-off's.

Nets over the limit
-------------------

The count in the database takes every signal and clock net. The timer's
``report_check_types -max_fanout`` leaves out nets that case analysis holds
constant, which are the scan enable's branches (``scan_en`` is 0 in
functional mode and 1 in shift mode), so sign-off's electrical check sees
fewer.

.. table:: Nets over 32 loads in release 1.0

   =======  =========  ==========  ============  ==========================
   Level    Database   Timer       Most loads    Drivers
   =======  =========  ==========  ============  ==========================
   Slice    74         50          78            24 scan-enable buffers,
                                                 50 data nets
   Top      156        90          62            149 buffers, 4 slew
                                                 buffers, 2 gates, 1 clock
                                                 root buffer (39 sinks)
   =======  =========  ==========  ============  ==========================

Trials on the slice
-------------------

The first trial wrote its results into release 1.0's own folder, because the
slice's settings file takes no build folder from the environment. The final
stage of 1.0 was made again from its unchanged inputs, and the ECO script now
sets its folder itself and stops if it is the start database's.

The second trial buffered every net with ``repair_design``. It cleared all
74 nets with 110 cells, but a buffer on a net of 35 loads put a BUFx2 stage
(59 ps) into the multiplier's select path:

.. code-block:: text

   21   15.5   32.7   44.0  439.8 v _17567_/Y (AND2x6_ASAP7_75t_L)
   15    8.0   49.7   59.2  498.9 v fanout3097/Y (BUFx2_ASAP7_75t_R)
   ...
                             -23.0   slack (VIOLATED)

The routed repair then brought it to +8.6 ps against +22.2 ps at the start.

The third trial copied each net's driver where it is a gate with one output
and no register, each copy taking a band of the loads along the longer side
of their spread, so that no path gains a stage. Copies add a load to their
input nets, and a second pass copies any driver that those take over the
limit. ``repair_design`` buffers what is left, nets driven by ports,
registers or clock gates. 75 copies cleared the slice, and the stage added
84 cells before routing.
The worst path then ran through the inverter that drives both copies of the
AND2x6 (5.7 fF, 74.9 ps of slew), at +11.4 ps, and the routed repair, which
aims at 5 ps, left it there.

The fourth trial gave the routed repair a setup margin of 25 ps, which
resized that inverter and its like. It is the ECO of release 1.1.

.. table:: Slice trials (ECO session, SS setup, FF hold)

   ======================  ============  ==========  ==========  =========
   Trial                   Cells added   Setup (ps)  Hold (ps)   Over 32
   ======================  ============  ==========  ==========  =========
   Start, release 1.0      0             +22.2       +10.6       74
   Buffers, margin 5       110           +8.6        +10.6       0
   Copies, margin 5        84            +11.3       +10.5       0
   Copies, margin 25       78            +25.8       +10.6       0
   ======================  ============  ==========  ==========  =========

Top
---

The top took the fourth trial's script with the slice views of the slice's
ECO, whose abstract is the same file as release 1.0's, so the top's
database still matches it. 156 copies in the first pass and 3 in the second
cleared every net, the clock root buffer ``clkbuf_0__09203_`` among them (a
second BUFx24 takes 19 of its 39 sinks). ``repair_design`` added 4 buffers
on nets into the slices, and the routed repair 43 hold buffers, 206 cells in
all. The routed repair took setup from +11.3 ps to +24.7 ps in the ECO
session, with hold at +10.8 ps.

What was not tried
------------------

No trial moved a start cell or changed a register, and none rerouted a net
that the ECO did not touch. Hold in shift mode was not timed in the ECO
session; sign-off times it (record R19).
