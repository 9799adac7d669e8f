.. ==========================================================================
.. r06_slice_fixes.rst : slice sign-off faults and hold cells
.. ==========================================================================

==========================================
R06 Slice sign-off faults and hold cells
==========================================

Both levels were rebuilt from synthesis to GDS several times on the RTL of
commit cd59d06, and the slice ran the whole sign-off three times. The two
faults of R04 were fixed first, and the rebuilt top then showed that hold
cells had grown past the 10% target.

Scan output drivers
-------------------

Synthesis drives each constant ``scan_out`` port through a BUFx2 from one
tie cell. The stitch disconnected the port from that buffer but left the
buffer and the tie in place, and in R04 sign-off saw two drivers on each
port. The stitch now removes a buffer or tie cell that is left without a
load, back to the tie. Structure then passes.

Static IR drop
--------------

Each slice memory has its supply on M4 bars, and the core's M5 straps at a
5.4 um pitch left one VDD and one VSS strap over an 8.4 um wide register
file. Each memory now gets its own M5 straps at 1.8 um, five of each rail,
joined to the M4 bars below and the M6 straps above. The worst drop moved
from the north-east register file to a clock buffer.

.. table:: Slice IR drop, sign-off's static analysis (estimates)

   ======  ==============  ==============
   Rail    R04             After
   ======  ==============  ==============
   VDD     0.73%           0.30%
   VSS     0.77%           0.30%
   ======  ==============  ==============

Hold cells
----------

The rebuilt top had 11,547 hold cells, 16.1% of its cell area, against the
10% target. Three causes were found in the repair logs and path reports:

- The shift-mode repair used a 25 ps margin. 7,801 endpoints were under it,
  nearly all of them flop-to-flop scan hops that meet hold with a few
  picoseconds. The margin is now 5 ps, since routing only lengthens these
  wires.
- Hold repair could only use BUFx2 and larger buffers, since the dont-use
  list bars every ``*xp*`` cell. It now frees the kit's HB1xp67 to HB4xp67
  hold buffers for the repair alone.
- At global route the estimate put the top's register clock at 333 ps at FF
  where extraction gives 279 ps, so paths from the slices, such as
  ``u_slice3/scan_out[6]`` to ``scan_out[42]``, were padded with 62 ps of
  buffers though they meet hold by 73 ps once extracted. After the tree the
  estimates now follow the extraction rules.

A weak hold buffer on a net to two memories then gave a 376 ps slew at SS
against the 320 ps limit, so slew is repaired again after each hold repair.

.. table:: Hold cells in the routed levels, own cell-mix check

   ======================  ==============  ==============
   Level                   Before          After
   ======================  ==============  ==============
   Top                     11,547, 16.1%   4,956, 5.8%
   Slice                   1,954, 6.3%     734, 2.0%
   Assembled               n/a             7,892, 3.4%
   ======================  ==============  ==============

Mutants
-------

Three whole slice runs caught 13 of the 20 control mutants, one short of
the bar, where R04's run caught 14. The difference is mutant 112, which
holds ``load_total_out`` of lane 1 at 1, an enable whose extra loads
nothing uses. In the first run sign-off's own analysis proved it and set it
aside in 8.8 s, and the next mutant drawn was caught. In the later runs on
the same RTL the same analysis was cut at its 11 s CPU limit, and 112 stood
as a survivor. A patience of 3 in the slice configuration did not move
that limit. Six more survivors change the read enables of the register
files and the load enables of lane 1's embedding and operand registers.
Sign-off's analysis finds that each reaches a slice output under some slice
inputs, but the bench, which drives the slice through the top, does not
catch them. No better test for them was written in this run.

Not checked in this run: the top's whole sign-off, which is record R07.
