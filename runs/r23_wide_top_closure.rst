.. ==========================================================================
.. r23_wide_top_closure.rst : routed wide top and its setup misses
.. ==========================================================================

==================================
R23 Wide top, routing and closure
==================================

Trial i of record R22 (routing band of 8.64 um without rows over the inner
slices' pairs, die 482.5 x 166.3 um) routed with no violation, and was the
first wide top to reach sign-off. Each later step below is a rebuild of the
top from its floorplan, at four threads, with the same slice (record R21).
Slacks are the flow's own after the routed repair, at SS in functional
mode, unless marked as sign-off's.

.. table:: Routed wide tops

   ====  ================================================  ==========  ==========  ==============
   Step  Change                                            Placed WNS  Routed WNS  Route
   ====  ================================================  ==========  ==========  ==============
   1     trial i of R22 (c8f4926)                          +6.0 ps     -134.4 ps   0 violations
   2     tree builder asked to copy clock gates            +6.0 ps     not routed  no copy made
   3     a clock gate for each 32-bit lane of the FIFOs    -59.7 ps    -254.9 ps   0 violations
   4     pin register in the beat queues, one more beat    +34.5 ps    -112.7 ps   0 violations
         of depth (5012244)
   5     step 4, pin registers held in the end channels    -8.6 ps     not routed  global route
                                                                                   overflowed
   6     step 4, outer slices' banks on their inner side,  -576.7 ps   not routed  repair at global
         pin registers held at the die's ends                                      route stopped
   7     step 4, pin registers held in the outer slices'   -2.6 ps     not routed  detailed route's
         free spans, routed hold margin 10 ps                                      global pass
                                                                                   overflowed
   8     step 7 with the pin registers kept 4.32 um clear  -44.7 ps    -13.9 ps    0 violations
         of the bank beside them, hold margin 3 ps
         (cb2b4b5)
   ====  ================================================  ==========  ==========  ==============

Sign-off of step 1 passed every check but slack and IR drop:

.. code-block:: text

   FAIL  slack        34 of 36 items passed
         fail setup/func/SS: -0.13965 ns (at least 0), grad_valid to
         u_grad_input.u_grad_queue.u_fifo.g_entry[4].u_gate.u_cell/ENA; 146 of 18471 endpoints miss
         fail output_setup/func/SS: -0.014451 ns (at least 0), u_slice3/scan_out[7] to scan_out[43]
   FAIL  ir           1 of 2 items passed
         fail drop/VDD: 1.724 % (at most 1.5), 12.1 mV at u_slice0 (86.616, 110.517)

The locked bench passed every run on the derivative RTL (3.982 cycles an
item in both passes), with coverage and mutants at their bars.

The setup misses start at the stream pins. The gradient FIFO serves all
four port stages, so placement put it about 280 um from the gradient pins,
and its clock gates, each over a 128-bit entry, took the clock 190 ps ahead
of the registers' mean arrival, from which the input budget of 590 ps
counts:

.. code-block:: text

     590.0 1043.5 ^ input external delay
   ...
                  1460.9   data arrival time
     253.0 1429.0   clock network delay (propagated)
                  -134.6   slack (VIOLATED)

Step 2 gave the tree builder leave to copy clock gates, and it copied none.
Step 3 gave each 32-bit lane of a FIFO entry a gate of its own, which drives
its 32 registers straight; the gates then spread toward the port stages and
still took the clock 190 ps early, and the miss grew to 254.9 ps, so the
change was taken back. Step 4 puts a register between each stream port and
its FIFO (the derivative's ``ffu_beat_queue``), so that the FIFO's enables
start at a register. With the depth of release 1.x the locked bench then
measured 4.970 cycles an item in both passes, since the added cycle lies in
the loop from ready to pop; one more beat of depth brought it back to
3.982. Placement then put the pin registers beside the FIFO and not beside
the pins (-112.7 ps at ``pending_data``). Step 5 held them, with the beat
count and the ready, in the end channels beside the stream pins, but the
east channel lies between the east slice's pair and the end banks, and
global routing overflowed there (4,154 nets across 2,906 tracks, up to
638%). Step 6 turned the outer slices' banks to the inner side of their
spans, so that the pins, the end channels and the outer free spans form one
region at each end, and held the pin registers there. Placed setup fell to
-576.7 ps, and the repair at global route (TNS -95.8 ns before it) had not
ended after 15 minutes, so the run was stopped. Step 7 held the pin
registers in the outer slices' free spans, one bank block from the pins;
global routing passed, but the detailed route's own global pass overflowed
at the edge of the east span (up to 152%), and setup at global route was
-340.3 ps. Step 8 keeps the pin registers 4.32 um clear of the bank, where
the wires from the pins come out of the routing band, as the port stage
bands are (R22, trial f), and goes back to the routed hold margin of 3 ps.
It routed with no violation, and the gradient path met: the flow's routed
setup is -13.9 ps, on one scan port path. Step 8 is the layout kept, and the
sign-off of step 4 below stands as the record of that step.

IR drop: the worst points are the slices' M6 supply pins (1.4% to 1.7% on
VDD), where release 1.1 read 1.26%. The top draws 343.4 mW in the derivative
against 252.4 mW, 64 mW of it the banks' figures of the limits (4.0 mW a
bank), and the mesh on M8 and M9 already has the kit's widest straps at the
closest pitch.

Sign-off of step 4
------------------

``signoff run signoff/ffu_top_wide.toml --record``, after a second run of
the wide slice on the slice as rebuilt (SIGNOFF PASS), passed 27 checks and
failed two:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.1066 ns (at least 0), grad_data[4] to
         u_grad_input.u_grad_queue.pending_data[4]$_DFFE_PP_/D; 87 of 19509 endpoints miss, by 2.169 ns in all
   FAIL  ir           1 of 2 items passed
         fail drop/VDD: 1.7244 % (at most 1.5), 12.1 mV at u_slice0 (86.616, 110.517)

Hold is +3.6 ps at FF, the locked bench measures 3.982 cycles an item in
both passes, mutants catch 30 of 30 and 19 of 20 control mutants, coverage
is 99.3% of lines and 99.2% of branches, power is 342.8 mW, DRC and LVS
pass, and the levels check reads the wide slice's run. A first sign-off of
step 4 read the slice's power as missing, since the slice's GDS had been
written again after its own run (``fail ffu_slice: no run of its own has
judged this GDS``), and its IR figure was void.

The project's own checks on the routed step 4 (``make wide-checks``) gave:

.. table:: Own checks of release 2.0, step 4

   ================================  =====================================
   Check                             Result
   ================================  =====================================
   Flat setup, SS                    -95.9 ps (gradient pins), fails
   Flat hold, FF                     -3.2 ps (embedding pin registers), fails
   Skew, core_clk / axil_clk         58.4 / 11.1 ps, pass
   Insertion, core_clk / axil_clk    508.5 / 473.2 ps, pass
   Hold buffers, SLVT                3.5% assembled, 0%, pass
   Scan shift                        44 chains pass, broken chain fails
   Routed netlists against the RTL   top 2,221 and slice 1,232 proved
   ================================  =====================================

A bank test of the wrapper alone (``make bank-table``) passed and failed its
two bad cases. The flat hold miss lies on the input paths into the
embedding pin registers, which the top alone times at +3.6 ps; a routed hold
margin of 10 ps was part of step 7, which did not route.

Sign-off of step 8
------------------

``signoff run signoff/ffu_top_wide.toml --record`` on step 8 (the first
try of it stopped on a missing synthesized netlist in the copied build
folder, and was run again):

.. code-block:: text

   SIGNOFF OPEN ffu_top_wide (not signed off): 26 passed; open: ir, slack, electrical
   OPEN  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad between: axil_araddr[2], axil_awaddr[2]
   OPEN  slack        fail setup/func/SS: -0.013361 ns (at least 0), scan_in[13] to u_slice0/scan_in[1];
                      1 of 19509 endpoints miss, by 0.01336 ns in all
   OPEN  ir           fail drop/VDD: 1.7246 % (at most 1.5), 12.1 mV at u_slice0 (86.616, 110.517)
   figures: setup_slack_ns=-0.013361 hold_slack_ns=0.002072 power_mw=342.68 cell_area_um2=6713.9

Bench, coverage, mutants (30 of 30, 19 of 20), DRC, LVS, levels and the
goals (3.982 cycles an item, aspect 2.90) pass.

The own checks on step 8 (``make wide-checks``): flat setup -10.3 ps at SS
(``u_axil_slave.r_data[26]`` to ``scan_out[3]``, a scan port held in
functional mode) and flat hold -3.9 ps at FF in shift mode
(``axil_aresetn`` to the AXI reset synchronizer), both failing; flat hold in
functional mode +3.1 ps; skew 67.6 ps on core_clk and 8.0 ps on axil_clk,
insertion 476.5 ps and 590.3 ps; hold buffers 3.3% of the assembled cell
area, no SLVT; 44 scan chains shift and the broken chain fails; the routed
top proves 2,221 compare points and the routed slice 1,232.
