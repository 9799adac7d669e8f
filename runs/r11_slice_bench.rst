.. ==========================================================================
.. r11_slice_bench.rst : the slice's own bench and its control mutants
.. ==========================================================================

================================
R11 Slice bench at its own ports
================================

Until this run the slice's only bench drove it through the top, and its
control mutants reached 13 of 20 in most whole runs against a bar of 14
(records R06 and R08). The survivors were register-file read enables and
lane 1 load enables, which the top never exercises alone. A self-checking
bench of ``ffu_slice`` at its own ports now replaces it as the slice's
sign-off bench, and the top keeps its own. It was written from the slice
port table, the latency and scatter-add rules of the design specification
and the reference model, without the slice RTL.

Bench
-----

Every output is predicted by the reference model and compared in every
cycle, at the latency of the specification (fused result 10 cycles after
the beat, drained word 6 after the command, register data 3 after the
read). Every data output must be zero while its valid is low. Idle inputs
carry random values. The twelve runs are listed below.

.. table:: Runs of the slice bench

   =====================  ========================================================
   Run                    Content
   =====================  ========================================================
   ``test=workload``      600 forward then 600 backward items at one beat a cycle,
                          with runs on one index
   ``test=regs``          gains after reset, walking ones and zeros, read after
                          write, reads during both passes
   ``test=lanes``         lane 0 alone, lane 1 alone, both zero, with per-lane gains
   ``test=table``         every table word read back through beats, writes, drains
                          and clears back to back, one table against all three
   ``test=scatter``       one index throughout, the same word again after 4 to 12
                          cycles in each macro and half, drains at the earliest
                          legal cycle
   ``test=order``         every kind of input straight after every other at the
                          least spacing, odd item counts, single beats
   ``test=fp``            zeros, subnormals, infinities, NaN, ties, underflow
   ``test=reset``         ``rst`` on forward beats, drains, updates and table writes
   ``test=random`` 1-4    everything mixed, four seeds
   =====================  ========================================================

The slice has no output ready input, so the top's case of output ready held
low at each beat has no counterpart here. All twelve runs take 0.6 s of
simulation. The workload run gives 4.000 cycles an item in both passes.

Results
-------

Four runs of the bench, coverage and mutants checks of sign-off were made on
the slice RTL of commit cd59d06, and a fifth with ``patience = 10``:

.. table:: Slice mutants with the new bench

   =======  =========  =========  ==========================================
   Run      All        Control    Control survivors
   =======  =========  =========  ==========================================
   1        29 of 30   14 of 20   94 96 99 101 102 110
   2        28 of 30   14 of 20   94 96 99 101 102 110
   3        29 of 30   15 of 20   96 99 101 102 110
   4        29 of 30   13 of 20   94 96 99 101 102 110 112
   5        29 of 30   14 of 20   94 96 99 101 102 110
   =======  =========  =========  ==========================================

Coverage was 99.46% of lines and 98.73% of branches, and the gate-level
runs passed on the synthesized and final netlists from every start.

The bench catches the same 13 control mutants in every run. The verdict
moves with the seven others, none of which the bench or any input found
changes an output:

.. table:: Control survivors

   ======  =================================================  =====================================
   No.     Change                                             Sign-off's own analysis
   ======  =================================================  =====================================
   94      lane 1 embedding load enable stuck on              not decided within its 11 s limit
   101     lane 1 operand load enable stuck on                not decided within its 11 s limit
   112     lane 1 sum load enable stuck on in reset           proved equivalent in 8.1 to 8.3 s of
                                                              an 11 s limit, else not decided
   96      time table low macro also reads on high-half       finds a difference in its model,
           updates                                            with the macros cut out
   110     the same read enable, other term                   as for 96
   102     action table low macro reads whenever beat bit     as for 96
           1 is 0
   99      drain read always on                               as for 96
   ======  =================================================  =====================================

A two-copy comparison (the plain and the mutated slice driven with the same
random inputs, every output compared every cycle) was run on each of the
seven, with the port rules kept and broken (a beat and a table command in
one cycle, drains over updates, one address again within four cycles), with
random resets, random and all-ones starts and ``scan_en`` toggling. Over
about 4.5 million cycles none of the seven changed an output bit, while
mutants that the bench catches did. That comparison was a scratch test and
is not part of the repository. No input sequence was found that exposes
any of them, so none is answered by a test.

Raising ``patience`` from 3 to 10 did not change the CPU limit of the
analysis that decides 94, 101 and 112, which stayed at 11 s. Whether the
control bar is met therefore rests on whether the proof of 112 finishes in
its limit, which it did in four of five runs here. The verdict still moves
from run to run on the same RTL, so the slice's mutant check is not closed
by this bench alone.
