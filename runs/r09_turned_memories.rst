.. ==========================================================================
.. r09_turned_memories.rst : two more trials of turned segment-table memories
.. ==========================================================================

===================================================
R09 Turned segment-table memories, second and third
===================================================

The requirements place the two ``fakeram7_2048x39`` along the south edge,
which means turning them on their side. Record R02 tried that once and left
177 pins without access, so the memories stand upright at the west end
(record R03) and the outline is 2.28:1. Two more trials were run on the
placed top of commit 70cd21c with ``make top-trial-turned``. Each turns both
memories along the south edge of the core, pins north (R270 for the west
one and MYR90 for the east one, so that the shared address pins meet in the
middle), keeps only the cells on the 170 memory nets, and routes those nets
alone in detail.

Every signal pin of the memory is a 24 nm square of M4 on one long edge,
at offsets along the edge that are multiples of 48 nm. The trials place
each memory so that every pin centre lies on an M4 track across the edge
and on an M5 track along it (a lift of 46 nm and a shift of 0 or 16 nm).
The memory's obstruction covers M1 to M4 over the whole body, pins
included, and its M4 supply bars end 24 nm short of the pin edge.

Attempt a: via inside the pin
-----------------------------

The router was allowed to put the V4 via inside the M4 pin
(``-via_in_pin_bottom_layer M4 -via_in_pin_top_layer M5``). Its access
step still found no access point for the 177 pins, and the route then
reached every pin with a via but left 502 violations:

.. code-block:: text

   trial memory_turned_a: 170 macro nets routed alone (23456 others dropped),
         0 pins without access, 502 violations left 177 Short on M4,
         145 Metal Spacing on M4, 120 Port Not Drawn on M9, 35 Corner Spacing
         on M4, 23 Lef58SpacingEndOfLine on M4, 2 Lef58EolKeepOut on M4.
   violation type: Short
     srcs: net:_09112_ inst:u_seg_ram_a.u_macro
     bbox = (2.1970, 22.5120) - (2.2810, 22.5360) on Layer M4

The kit's only V4 via has an M4 pad of 46 by 24 nm along M4, which is
horizontal. On a turned pin the pad runs along the edge, 11 nm past the pin
on each side, into the obstruction, which gives one short for each of the
177 pins. The
same pads come within the spacing rules of the supply bar ends, which gives
the spacing, corner and end-of-line faults. The 120 faults on M9 are the
top's supply pins, whose straps the trial removes, and are not counted.

Attempt b: stubs out of the obstruction
---------------------------------------

Attempt a showed that no M4 shape wider than the pin may touch it inside the
memory. The second idea was therefore to leave the obstruction on the pin's
own layer, with a fixed M4 wire 24 nm wide drawn from each pin centre 2 um
north across the edge and the halo, and the V4 via at its end, outside the
memory. The router then has to reach only the via.

.. code-block:: text

   trial memory_turned_b: 170 macro nets routed alone (23456 others dropped),
         0 pins without access, 731 violations left 368 RightWayOnGridOnly
         on M4, 236 Rect Only on M4, 120 Port Not Drawn on M9, 7 Min Area on M5.
   violation type: RightWayOnGridOnly
     srcs: net:_09112_
     bbox = (2.2080, 22.5120) - (2.2320, 24.5360) on Layer M4
   violation type: Rect Only
     srcs: net:_09112_
     bbox = (2.1970, 24.4880) - (2.2430, 24.5360) on Layer M4

The stubs broke two rules of M4 in the kit's technology view: M4 wires may
run only in its horizontal direction, on its tracks, and every M4 shape
must be a rectangle. A vertical stub is a wrong-way wire, and a via pad on
its end makes a T shape. A wider rectangle over the pin would again reach
into the obstruction, and 24 nm is the narrowest width.

Outcome
-------

With the kit's view, a pin on a horizontal edge can be joined only by an M4
shape no wider than the pin. No via pad fits inside the pin, and M4 allows
no wire across the edge. The three attempts (R02, and a and b here) all
fail for this one cause, so the memories stay upright and the floorplan of
record R03 stands. The outline remains an open item at 2.28:1
(393.552 x 172.800 um). The trials were not pursued to a full layout, since
neither routes the memory pins without violations.

.. table:: Trials of turned segment-table memories

   =======  ========================================  ===========================
   Record   Access                                    Result
   =======  ========================================  ===========================
   R02      router's own, pins off the M5 tracks      177 pins without access
   R09 a    V4 via inside each M4 pin, on M5 tracks   177 shorts into the macro
   R09 b    M4 stub out of the macro, via at its end  wrong-way M4, not a rectangle
   =======  ========================================  ===========================

The trials keep only the memories' cells and leave out the supply grid, so
they say nothing of congestion beside the memories. Neither was needed to
decide.
