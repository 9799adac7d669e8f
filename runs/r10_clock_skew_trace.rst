.. ==========================================================================
.. r10_clock_skew_trace.rst : sign-off's top clock skew against the report
.. ==========================================================================

======================================
R10 Top clock skew traced to its sinks
======================================

In record R08, sign-off gave the top a ``clock_skew`` figure of 213.8 ps
against the 100 ps target of the requirements, while the project's clock
report gave 34.8 ps with the divider flop left out. Sign-off does not judge
this figure. It was traced in the timing data that sign-off wrote in the R08
run of the top (layout of commit 70cd21c), where each register's clock pin
appears as a sink with its arrival.

.. code-block:: text

   func/SS  core_clk  8501 sinks  min 196.6 ps u_clock_divider.divided$_DFF_P_/CLK
                                  max 410.4 ps u_output_buffer.u_fifo.g_entry[4].value[100]$_DFF_P_/CLK
   func/SS  core_clk  8500 sinks without the divider flop: min 395.9, max 410.4, skew 14.5 ps
   func/SS  axil_clk    86 sinks  skew 6.6 ps

The whole difference is the divider flop. Sign-off's sinks are the top's own
registers, with no slice register and no macro pin among them, and the
figure is the spread over all of them. The one register at 196.6 ps sets
the minimum. Without it the spread is 14.5 ps at SS. The same holds at the
other corners (154.5 ps at TT and 124.4 ps at FF with it).

.. table:: core_clk skew at SS, with and without the divider flop

   =====================================  ============  ===============
   Source                                 With (ps)     Without (ps)
   =====================================  ============  ===============
   Sign-off, top registers                213.8         14.5
   Clock report, top level                237.0         17.4
   Clock report, flat (slices included)   244.5         34.8
   =====================================  ============  ===============

The clock report reads the late rising arrival with the 5% derates on the
extracted routed databases, which puts every arrival about 5% later than
sign-off's sinks. That accounts for the 20 to 25 ps between the two columns
of the first two rows. The flat figure adds the slices' own trees.

Why the divider flop is early
-----------------------------

The divider flop ``u_clock_divider.divided`` is the source register of
``axil_clk``. Its output passes the bypass mux, where ``axil_clk`` is
defined, and then drives the divided clock's own tree to the 86 AXI
registers. Paths between ``core_clk`` and ``axil_clk`` are ordinary paths of
one core period, so the AXI registers must be clocked near the core
registers. The clock-tree stage therefore moves the divider's clock pin up
the core tree to the net whose arrival, with the divided branch added, meets
the core mean. The AXI registers then arrive at 436.9 to 442.5 ps, against
408.0 to 442.8 ps for the core registers (flat, SS). The flop is part of a
clock path, and counting it as a leaf of the core tree would report the
length of the divided branch (about 240 ps) as skew.

Its data paths are the toggle from its own output and the clear from the
reset control into its input, and its output into the ``phase`` and
``axil_phase`` registers and, in shift mode, a scan input behind its own
buffer. All of them are timed by sign-off and by the flow with the flop's
real, early clock arrival. At SS the clock report gives 726.2 ps of setup
and 194.1 ps of hold slack on paths from the flop and 673.0 and 218.0 ps on
paths into it (top level, routed, extracted). Hold at FF on these paths is
part of sign-off's hold check, which passed in R08 (+10.5 ps worst on the
top).

Change
------

The clock report now names the clock-source registers, gives their arrival
and the skew with them counted in, and the slack of their data paths,
besides the judged skew without them. The integration notes state the same.
