.. ==========================================================================
.. r01_first_synthesis.rst : first synthesis of both levels
.. ==========================================================================

========================
R01 First synthesis
========================

Both levels were synthesized at full size from the first complete RTL, at
the slow corner (SS, 0.63 V, 100 C) with RVT and LVT cells and no SLVT, from
the functional constraints. The slice was synthesized alone and the top with
the four slices as black boxes. Area figures count standard cells only.

.. table:: Cells per level against the plan

   =========  =================  ======  ======  ======================  ===========
   Level      Netlist            Cells   Flops   Cell area (um2)         Worst path
   =========  =================  ======  ======  ======================  ===========
   slice      first draft        14,307  1,862   1,868                   met, +4 ps
   slice      with clock gates   15,327  1,964   1,983                   met, +3 ps
   top        first draft        20,004  8,933   3,895                   -88 ps
   top        with clock gates   18,780  8,455   3,663                   -87 ps
   =========  =================  ======  ======  ======================  ===========

The worst path is synthesis's own estimate with wires, clock tree and port
buffers. The plan expected 28,000 cells and 4,500 flops in the slice, and
15,000 cells and 6,000 flops in the top.

The slice came out at about half the planned cell count, because the tables
and accumulators are macros and the datapath is two lanes of shared FP32
units. Its cell area is 60% of the planned 3,300 um2. The top is a third
larger than planned. Its flops are the output buffer (2,578, 18 beats and two
output registers), the 63 bound registers (2,062), the two beat FIFOs (1,696)
and the table engine with its drain buffer (766). The output buffer and FIFO
depths are the smallest that sustain 4.0 cycles an item. The planned sizes in
the specification follow these figures, and no function was added or cut.

The top missed its estimate on port paths and on ``fused_ready``, which fans
out to about 130 loads. Both are RTL faults and are handled in the top's
revision.
