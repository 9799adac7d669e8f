.. ==========================================================================
.. r24_wide_top_signoff.rst : wide top, step 9 and its sign-off
.. ==========================================================================

===================================
R24 Wide top, step 9 and sign-off
===================================

Step 8 of record R23 left the wide top open on three items: setup -13.4 ps
on the path from ``scan_in[13]`` to ``u_slice0/scan_in[1]``, static drop
1.72% on VDD against the top's 1.5% share, and no port buffer on
``axil_araddr[2]`` and ``axil_awaddr[2]``. The project's own flat timing
also failed: setup -10.3 ps from ``u_axil_slave.r_data[26]`` to
``scan_out[3]``, and shift-mode hold -3.9 ps at FF on AXI inputs. Step 9
mends each at its cause. It is a rebuild of the top from its floorplan at
four threads, with the same wide slice (record R21; its final DEF and its
views were rebuilt unchanged, byte for byte).

Causes
------

Scan port path. The scan ports of all four slices entered in the middle of
the south edge, between the inner slices' bank pairs. The path to slice 0
ran 180 um, along the foot of the strip and up, through five BUFx12f
buffers (151 ps), against an input budget of 765 ps that leaves 137 ps.

Port buffers. Both inputs had a buffer after global placement; setup
repair in the placement stage took it out, and nothing put one back
(``axil_araddr[2]`` drove an AO33x2 directly from the placed database on).

Flat shift hold. Sign-off times the top on the slice's views and read
+2.1 ps; flat timing across both levels reads the clock of the input
budget's reference register a few ps differently and missed by 3.9 ps, on
the routed hold margin of 3 ps.

IR drop. The worst point is the middle of slice 0. Sign-off's analysis
draws a slice's current at the middle of each of its 21 VDD straps on M6,
which run the slice's width, and its report of that step's current showed
3.1 mA and 2.3 mA in the 1.1 um and 1.6 um of strap between that point
and the nearest M7 straps of the top. An own exploration with the power
grid analyzer on the step 8 layout, with the instance power of sign-off's
run (not a check, and not kept), took the resistance of one layer at a
time to nearly zero:

.. table:: Drop on VDD with one layer's resistance set near zero, step 8
   and the floorplan of step 9 (slices' power only)

   ====================================  ==========  ===========
   Case                                  Step 8      Step 9 plan
   ====================================  ==========  ===========
   As built, feed points of the bumps    1.70%       1.52%
   M9 ideal (a source on every strap)    0.88%       not run
   M6 near zero                          0.57%       0.25%
   M7 near zero                          not run     1.18%
   M8 near zero                          not run     0.65%
   M9 near zero                          not run     0.91%
   V6 to V8 near zero                    not run     1.14%
   ====================================  ==========  ===========

The step 9 plan column is the floorplan with the M7 straps over each slice
moved so that a VSS and a VDD strap flank its middle, each 0.336 um from
it; moving them dropped the slices-only figure from 1.69% to 1.52%. With
the slices' M7 straps also at half the pitch (1.35 um in place of 2.7 um)
it read 1.35%. No signal wire of step 8 ran on M7 over a slice, so the
denser straps take no routing from the top. Modelling each bump as the
full 16 um overlap of its pad with the straps, in place of three feed
points a strap, read 1.54% against 1.70% on step 8; the assumed bump array
was left as it is.

Step 9
------

.. table:: Changes of step 9

   ==================================================  =======================================
   Change                                              File
   ==================================================  =======================================
   The eight scan ports of each outer slice enter      flow/ffu_top_wide/floorplan.tcl
   below its free span (105.1 to 142.6 um and 339.5
   to 377.1 um), each inner slice's in its half of
   the middle
   Inputs that drive anything but one buffer get a     flow/wide/cts.tcl,
   port buffer at the start of the clock stage, and    flow/ffu_top_wide/setup.tcl
   every port buffer is kept from later repair
   Routed hold margin in shift mode 12 ps (3 ps in     flow/lib/eco.tcl,
   functional mode, as before)                         flow/ffu_top_wide/setup.tcl
   M7 straps over the slices at 1.35 um, a VSS and a   flow/ffu_top_wide/pdn.tcl
   VDD strap 0.336 um either side of each slice's
   middle
   ==================================================  =======================================

A first try of the clock stage put a port buffer on ``clk`` as well, since
the clock net is not typed as a clock before the tree; the run was stopped
in the detailed route, and clock ports are now left out by their clocks'
sources. A second try, with the straps at 2.7 um, was stopped in the
detailed route when the exploration above showed the denser straps' gain.

.. table:: Step 9, flow figures (SS, functional mode unless stated)

   ==============================  ==============================
   Stage                           Figure
   ==============================  ==============================
   Placement                       setup -27.8 ps, region 51.2%
   Global route, after repair      setup +41.3 ps; after 4,074
                                   hold buffers and routing again,
                                   -183.0 ps (the broadcast into
                                   ``u_port2``)
   Detailed route                  0 violations, 608,730 um of wire
   Routed repair, shift            hold +12.1 ps at FF
   Routed repair, functional       setup +8.0 ps, hold +12.1 ps
   ==============================  ==============================

Sign-off of step 9
------------------

``signoff run signoff/ffu_top_wide.toml`` on step 9, with the slice's run
of record R21, passed every check but those whose pending rows had nothing
left to fail (slack, electrical, ir) and the record, whose figures were
those of step 8:

.. code-block:: text

   FAIL  electrical   fail pending/port_buffers: nothing fails under the pending row
                      ffu_top_wide:electrical:port_buffers: remove the row
   FAIL  slack        fail pending/*: nothing fails under the pending row ffu_top_wide:slack: remove the row
   FAIL  ir           fail pending/*: nothing fails under the pending row ffu_top_wide:ir: remove the row
   FAIL  record       fail setup_slack_ns: 0.012233, recorded as -0.013361 (within 0.0235)
   figures: setup_slack_ns=0.012233 hold_slack_ns=0.007727 power_mw=342.34 cell_area_um2=6811.1
            die_area_um2=80257 bench_fwd_cycles_per_item=3.982 bench_bwd_cycles_per_item=3.982

The IR logs of that run read 1.38% on VDD and 1.16% on VSS. The three rows
were taken off the pending list, the die-area goal of 80,257 um2 joined the
top's configuration at the outline freeze, and a run with ``--record`` wrote
the figures (below).

The own checks on step 9 (``make wide-checks``):

.. table:: Own checks of release 2.0, step 9

   ================================  =====================================
   Check                             Result
   ================================  =====================================
   Flat setup, SS                    +7.8 ps functional, pass
   Flat hold, SS and FF              +33.0 / +11.0 ps functional,
                                     +9.7 ps at FF in shift, pass
   Skew, core_clk / axil_clk         48.9 / 9.2 ps at the top, 72.8 ps
                                     flat on core_clk, pass
   Insertion, core_clk / axil_clk    483.1 / 474.7 ps, pass
   Hold buffers                      top 7.0%, assembled 4.0%, pass
   SLVT share                        0%, pass
   Scan shift                        44 chains pass, broken chain fails
   Four-state reset check            3 scenarios pass on the derivative's
                                     RTL, and the bad case fails all 3
   Netlists against the RTL          synthesized top 2,265, routed top
                                     2,221, routed slice 1,232 points
                                     proved, none undecided
   Bank table                        pass, both bad cases fail
   ================================  =====================================

The hold buffers of the top rose from 3.3% to 7.0% of its cell area with
the shift margin of 12 ps; the assembled share stays at 4.0%.

``signoff run signoff/ffu_top_wide.toml --record`` on step 9, with the
pending rows taken off and the die-area goal in place:

.. code-block:: text

   SIGNOFF PASS ffu_top_wide: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   note: survivor 98 (control): rtl/slice/ffu_slice.v:256: u_slice0.fwd[4] stuck at 1 in 'rst_q | fwd[4]'
   figures: setup_slack_ns=0.012233 hold_slack_ns=0.007727 power_mw=342.34 cell_area_um2=6811.1
            die_area_um2=80257 wire_length_um=6.0891e+05 die_aspect=2.9013

The layout pictures of the wide top (design specification, section 9) are
those of step 9.
