.. ==========================================================================
.. r17_release_1_0_fanout.rst : release 1.0 rebuilt, and its fanout
.. ==========================================================================

=======================================
R17 Release 1.0 rebuilt, and its fanout
=======================================

``make all top-views`` built release 1.0 from commit 2df80ed into an empty
build folder in 6.6 minutes, and sign-off then ran on each level with
release 1.0's configurations, one after the other (7.6 and 28.7 minutes,
7.9 GB at most). Both levels gave SIGNOFF PASS, with the figures of
record R13 to the last digit.

.. code-block:: text

   SIGNOFF PASS ffu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ffu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. table:: Release 1.0, sign-off figures (power and IR drop are estimates)

   ==============================  ==============  ==============
   Figure                          Slice           Top
   ==============================  ==============  ==============
   Setup, worst (ps)               +32.9           +26.9
   Hold, worst (ps)                +10.0           +10.5
   Power, workload (mW)            58.2            252.3
   Static IR drop                  0.35%           1.26%
   Mutants, all and control        29/30, 14/20    29/30, 19/20
   DRC windows of 10 um judged     36 of 112       144 of 720
   ==============================  ==============  ==============

The slice's control count was 14 of 20. Mutants 92, 107, 109 and 112 were
proved equivalent (107 in 6.30 s and 112 in 9.89 s of their 11 s CPU
limit), and 94 was still undecided when the limit ended it.

Fanout
------

Neither Liberty nor the SDC of release 1.0 limits fanout, so sign-off's
electrical check judged none. With the limit of 32 of the design
specification, section 7.2, release 1.1's slice configuration was run on
1.0's slice (``-D layout=build/ffu_slice --only electrical``):

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 138 s
           fail fanout/func/SS: 50 pins over; worst rebuffer422/Y 64 (at most 32), rebuffer424/Y 64 (at most 32)
           fail fanout/shift/FF: 50 pins over; worst rebuffer422/Y 64 (at most 32), rebuffer424/Y 64 (at most 32)

The same 50 pins failed in both modes at SS, TT and FF. Release 1.1's top
configuration on 1.0's top and slice (``-D layout=build/ffu_top -D
slice=build/ffu_slice --only electrical``) failed in the same way:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 400 s
           fail fanout/func/SS: 90 pins over; worst rebuffer1674/Y 62 (at most 32), rebuffer2397/Y 57 (at most 32)

Counted in the database, 74 nets of the slice and 156 of the top drive more
than 32 loads. The timer leaves out the branches of the scan enable, which
case analysis holds constant in both modes (record R18).

Equivalence
-----------

Sign-off's rtl check of 1.0's top notes that 6 of its 26,567 compare points
(``u_index_gen.time_index[*]``) rest on 20,000 random cycles. The
equivalence checker proved the routed netlists of 1.0 equal to the RTL,
scan outputs stripped and ``scan_en`` held at 0: the slice on 1,232 compare
points and the top on 1,121, the time indices among them, with none
undecided (``make eq-slice-final eq-top-final``, about 11 s each). The bad
case, one AND gate of the bound registers' write data turned into an OR,
failed at ``axil_rdata[0]`` (``make eq-top-final-bad``).
