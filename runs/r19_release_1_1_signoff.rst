.. ==========================================================================
.. r19_release_1_1_signoff.rst : first sign-off runs of release 1.1
.. ==========================================================================

====================================
R19 Release 1.1, first sign-off runs
====================================

Release 1.1's configurations, as committed in b3fe75e, ran on the ECO's
databases of record R18 in the build folder of records R17 and R18, first
without and then with ``--record``. The top's frozen table was changed
after these runs (commit 21059bc), as described below.

First runs
----------

The first slice run failed two checks:

.. code-block:: text

   FAIL  mutants   fail control: 65 % (at least 70), 13 of 20 caught (3 others proved equivalent)
   ERROR record    error run: runs/signoff.csv has no row for ffu_slice_fanout: run once with --record, and commit it

The RTL and the mutant draw are release 1.0's, whose run in record R17 had
caught 14 of 20. Mutant 112 was proved equivalent in R17 at 9.89 s of its
11 s CPU limit, and was still undecided at 9.37 s here, while other runs
shared the cores. This is the open item of the pending list (records R13
and R15). The second run, with ``--record``, caught 14 of 20 (92, 107, 109
and 112 proved equivalent) and gave SIGNOFF PASS. ``make signoff`` now runs
its configurations one at a time with nothing beside them.

The top's run with ``--record`` failed one check:

.. code-block:: text

   FAIL  frozen   fail placement: 5 changes: _27748_ (was 259.092 16.47 MX, is 259.038 16.47 MX), hold4544 (...)

The routed repair resizes cells and legalizes, and moved five start cells
of the top by 0.05 to 0.16 um, which the slice's repair did not. Placement
is therefore not kept at the top, and the frozen table says why. The top's
clock tree is not kept either, since the ECO copies one of its root
buffers. Logic, ports, pins, pin order and outline are kept at both levels.

Figures
-------

.. table:: Release 1.1 against 1.0, sign-off (power and IR drop are estimates)

   ===============================  ============  ============  ============  ============
   Figure                           Slice 1.0     Slice 1.1     Top 1.0       Top 1.1
   ===============================  ============  ============  ============  ============
   Setup, worst (ps)                +32.9         +34.9         +26.9         +24.2
   Hold, worst (ps)                 +10.0         +10.0         +10.5         +10.5
   Nets over 32 loads (timer)       50            0             90            0
   Cells added / removed / moved    n/a           78 / 0 / 0    n/a           206 / 0 / 5
   Cells resized                    n/a           20            n/a           12
   Nets rerouted                    n/a           354           n/a           722
   Cell area (um2)                  2,286.4       2,296.9       5,310.2       5,341.3
   Power, workload (mW)             58.23         58.24         252.33        252.39
   Static IR drop                   0.347%        0.347%        1.263%        1.263%
   Control mutants                  14 of 20      14 of 20      19 of 20      19 of 20
   ===============================  ============  ============  ============  ============

Worst paths
-----------

The slice's worst setup path runs from ``embedding_operand[26]`` into the
middle stage of the action-table FP32 adder (``u_action_add.mid_sum[23]``),
+34.9 ps, the adder's alignment shift and carry chain in one stage. Release
1.0's worst slice path, +32.9 ps, ran from ``bwd_pipe[2]`` through the
multiplier's operand select, whose AND2x6 now has a copy (record R18).

The top's worst setup path runs from ``u_issue_ctrl.pass_backward`` to the
slice port stage ``u_port3.slice_in_data[4]``, +24.2 ps. It spends about
650 ps in twelve buffers of the wire across the top, and no cell of the ECO
lies on it. It was release 1.0's worst top path too, then at +26.9 ps, and
lost 2.7 ps as the ECO's rerouted nets and the routed repair changed the
wires beside it.

Flat timing of both levels (hand-off reports of this build) gives +24.7 ps
of setup at SS and +10.6 ps of hold at FF in both modes. The worst flat path
is the table engine's ``rows_left[0]`` to ``word_sent``, inside the top. The
path that limited release 1.0, ``grad_data[89]`` into the gradient queue at
+9.7 ps, now has more than 25 ps, since the routed repair's margin of 25 ps
resized its port buffers. The worst paths into and out of the slices have
98 and 46 ps. Copying the top's clock root buffer moved core_clk's latest
arrival from 442.8 to 452.2 ps, so flat core_clk skew is 44.2 ps (34.8 ps
in 1.0) and insertion 452.2 ps, against 100 and 595 ps.
