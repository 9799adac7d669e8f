.. ==========================================================================
.. r21_wide_slice.rst : first layout and sign-off of the wide slice
.. ==========================================================================

==============================
R21 Wide slice, first pass
==============================

The wide derivative's slice (design specification, section 9.2) is the
synthesized netlist of release 1.x in a lower outline: register files three
high at each side, the position and action RAMs back to back against the
north edge and the time RAM under the position RAM. The run was made by
``make slice-wide-final slice-wide-views`` at commit c4ff8d7 and signed off
by ``signoff run signoff/ffu_slice_wide.toml --record``.

The first try of the clock-tree stage stopped on its own fanout check, which
counted the gated clock nets before the tree was built (365 loads on ``clk``,
up to 192 on a clock gate's output). The check now leaves nets that end on
clock pins to the tree builder before the tree and counts every net after
it. The tree builder took the limit from the constraints (``drive 32 pin(s)
at most (set_max_fanout)``), and no net of the routed slice drives over 32
loads.

.. table:: Wide slice against release 1.1's slice

   ==============================  ==================  ==================
   Figure                          Release 1.1 (R20)   Release 2.0 (R21)
   ==============================  ==================  ==================
   Die (um)                        74.30 x 136.08      92.88 x 108.00
   Die area (um2)                  10,111              10,031
   Placed utilization              54.3%               54.4%
   Placed setup, SS (ps)           +58.5               +53.2
   Sign-off setup, SS (ps)         +34.9               +31.0
   Sign-off hold, FF (ps)          +10.0               +4.8
   Static IR drop, VDD             0.35%               0.41%
   Power (mW)                      58.24               58.09
   Detailed route violations       0                   0
   Widest net (loads)              32                  32
   ==============================  ==================  ==================

Every check passed, and the first run failed only on the missing
``runs/signoff.csv`` row, which the recorded run wrote. Mutants caught
29 of 30 and 14 of 20 control mutants (bar 70%); survivors 94, 96, 99 and
the datapath survivor 1 are those of release 1.x. Sign-off now sets
control mutant 112 aside by rule, as one that changes only unused reads.
A second run, on the slice as rebuilt unchanged with release 2.0's top,
gave SIGNOFF PASS with the die-area goal of 10,032 um2, 28 of 30 and 14 of
20 mutants and the same slacks.

Hold inside the slice is 5.2 ps below release 1.1's. Flat timing across both
levels reads slice hold 4 to 6 ps worse than the slice alone, so the top's
flat hold is watched in its own run.
