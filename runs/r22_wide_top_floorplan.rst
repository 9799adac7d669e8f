.. ==========================================================================
.. r22_wide_top_floorplan.rst : floorplan trials of the wide top
.. ==========================================================================

===============================
R22 Wide top, floorplan trials
===============================

The wide top places sixteen 256x64 banks, 42 um high, in the strip under
the slice row and at the die's ends (design specification, section 9.2).
Each trial below was judged at placement, and the later ones at global
route, in ``build/ffu_top_wide`` (trials b and f in folders of their own),
at four threads. Slacks are the flow's own at SS after repair, before the
clock tree unless stated.

.. table:: Floorplan trials of the wide top

   =====  ===================================================  ===========  ==========================================
   Trial  Floorplan                                            Placed WNS   Global route
   =====  ===================================================  ===========  ==========================================
   a      strip 43.2 um, third bank under each inner slice,    -112.3 ps    not run
          stream pins over the whole edge (c4ff8d7)
   b      third banks under the outer slices, middle 102 um,   +27.6 ps     19% of the die over capacity, up to 353%;
          stream pins over the two lower end banks, reset                   2,392 nets across the middle island's
          synchronizers fenced (240f409)                                    edges against 2,000 tracks
   c      as b, register file, index generator fenced in the   -417.8 ps    not run
          middle island
   d      as c with the register interface fenced too, 6.48    -260.3 ps    14% over, up to 662%; 2,270 nets across
          um routing band over the banks, core widened to                   the west part's edge against 1,329 tracks
          2.90:1
   e      as d without the middle fence                        -11.9 ps     8% over, up to 141%, 14 gcell edges short
   f      as e, port stage bands kept 4.32 um off the banks    +1.0 ps      passed, no gcell edge short; -420.6 ps
          (0e3f6c4)                                                         after the routed repair at global route
   g      as f, input stage and gradient input fenced in the   -2,609.7 ps  not judged
          end channels beside their pins
   h      f, detailed route                                    +1.0 ps      detailed route left 2,711 violations,
                                                                            1,680 of them at 40 to 50 um up, over
                                                                            the inner slices' pairs
   i      band 8.64 um, no cells in the band over the inner    see R23      see R23
          pairs, core widened to 2.90:1 (482.5 x 166.3 um)
   =====  ===================================================  ===========  ==========================================

Trial a left the middle of the strip 66 um wide between two banks, so the
index generator spread over 250 um and the gradient FIFO sat 300 um from its
pins:

.. code-block:: text

   u_index_gen.bucket_reached[20]$_DFFE_PP_/D   1106.38  1218.73  -112.35 (VIOLATED)
   u_grad_input.u_grad_queue.u_fifo.g_entry[4].value[126]$_DFF_P_/D  1120.92  1206.52  -85.60 (VIOLATED)

Trial b met placement but a bank blocks M1 to M4 over the strip's full
height, so every wire from the west half to the middle crossed the inner
slices' bank pairs on M6 alone. Its global route failed:

.. code-block:: text

   [WARNING GRT-1285] 2392 nets must cross the edge of the area from (187.0, 0.0) to (293.0, 157.7) um,
   but at these settings the router counts 2000 tracks across it, so the route can't finish.

Fencing the register file (2,016 bound flops) with the index generator
took its bounds off the crossing, but pulled the logic around it apart
(trials c and d: the register interface's read path lost 418 ps, and the
island's edges crowded to 662%). A band of rows over the banks gives M2
and M4 a way west and east, and the core was widened from the area's
2.81:1 to 2.90:1 to keep the outline; with the fence removed (trial e) and
the port stage bands kept off the pairs' ends, where the band's wires come
out (trial f), global route passed with timing met at placement, and the
placed utilization came to 53.4% against 57.8% in trial b. Trial g fenced
the stream units into the 16 um end channels, which strung 628 ps buffers
and was dropped.

Trial f went on to detailed routing, since placed timing was within 5% of
the period (trial h). The router left 2,711 violations (842 on M4, 814 on
M6, 742 on M2), almost all in the routing band over the inner slices'
pairs, where the wires between the strip's halves and the middle meet the
cells placed in the band. Trial i widens the band to 8.64 um and keeps
cells out of it over those pairs. Its global-route repair left the gradient FIFO's clock-gate
enables 420.6 ps short: the FIFO still sits about 280 um from the gradient
pins, and its clock gates take the clock 190 ps before the mean arrival
that the port budget counts from.

.. code-block:: text

   445.8  445.8   clock network delay (propagated)
   590.0 1035.8 ^ input external delay
   ...
   1749.6   data arrival time
   255.5 1431.5   clock network delay (propagated)
   -420.6   slack (VIOLATED)
