.. ==========================================================================
.. design_review.rst : faults found in the plan and their cover
.. ==========================================================================

==========================
Polegate-FFU design review
==========================

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each fault below was shown with a failing
case. The tables give the case, its severity, the fix taken into the
specification, and the test or run that covers it. Testbench runs are named
by their plusargs, and layout runs by their record in runs/.

1 First review
==============

The first review found the following faults.

.. list-table:: First review
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - An output register that uses only a registered ``fused_ready`` sends a beat twice, loses one, or halves throughput.
     - high
     - ``fused_ready`` drives the output register enable and the buffer read pointer in its own cycle; a registered copy returns credits.
     - Runs ``test=stalls`` (patterns 1010, 1100, random, beat scoreboard) and ``test=workload``; placed timing of the ``fused_ready`` paths at SS (R02); routed flat timing, +57.3 ps setup at SS and +25.6 ps hold at FF (R07).
   * - R2
     - The divider is held in core reset, so with both resets released together ``axil_clk`` has no edge and the AXI registers stay X.
     - high
     - The divider is cleared by a pulse and runs freely; clock-gate enables are forced on in reset; the AXI reset is also driven by the core reset.
     - Run ``test=reset``; the four-state reset check.
   * - R3
     - A drain right after the last gradient beat reads a word that a late update then overwrites.
     - high
     - The next operation waits for a fixed 40-cycle round-trip count, not for a returned idle flag.
     - Run ``test=ordering``.
   * - R4
     - Drained words are lost while ``tbl_out_ready`` is low.
     - medium
     - Credit rule on ``tbl_out`` with a buffer that covers every word in flight.
     - Run ``test=drain``.
   * - R5
     - Runs of empty sequences stall the walker or give items the wrong sequence.
     - medium
     - The segment-table write skips empty sequences.
     - Runs ``test=workload`` and ``test=segtable`` (0 to 8 empty, 2,048 length-1).
   * - R6
     - The top area is understated and the south strip too thin for 53%.
     - high
     - Cell area planned from flop counts; top utilization counted over its own region; gains moved into the slices.
     - First synthesis of each level (R01); floorplan check per region.
   * - R7
     - The nine slice macros do not fit along the slice edges with their pins inward.
     - medium
     - Macros in columns with pin channels; the outline follows from that arrangement.
     - Slice floorplan with a routed trial of the macro nets (R02, R03); routed slice with no router violation and sign-off routing, DRC and LVS passed (R07).
   * - R8
     - Rotated segment-table macros put M4 pins and stripes across the usual directions, and cover the middle of the south edge.
     - medium
     - Pin access and the macro grid to be proved by a routed trial. Three attempts at turned macros failed: the router's own access (177 pins without access), a via inside each pin on the M5 tracks (177 shorts into the macro's obstruction) and an M4 stub out of the macro (wrong-way M4 and not a rectangle, both barred by the kit). The macros stand upright with their pins toward the logic, and the outline is 2.28:1 against about 3:1, an open item.
     - Routed trials of the macro nets and ``check_power_grid`` (R02 failed, R03, R09 a and b failed); routed top with no router violation and sign-off routing, grid, DRC and LVS passed (R07).
   * - R9
     - West-east tracks across a 25 um strip overflow.
     - medium
     - The strip is widened and the table engine sits in its middle.
     - Global route after the top placement, overflow across the strip (R02, R03).
   * - R10
     - ``axil_phase`` leaves about 200 ps inside the AXI budget.
     - low
     - ``axil_phase`` is driven straight from a register placed at its pin.
     - Placed timing of ``axil_phase`` and ``fused_*`` at SS (R02); routed flat timing of ``axil_phase``, +61.4 ps setup at SS and +21.9 ps hold at FF (R07).

2 Second review
===============

A second review of the plan found four more cases, all of which held for the
plan. Each is fixed in the interface specification and covered as follows.

.. list-table:: Second review
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - Metadata accepted before its pass starts is indexed from the previous batch's table, and a segment-table write can overwrite the table during a pass.
     - high
     - ``meta_ready`` stays low until the pass starts; the walker reloads entry 0 at each start; the segment-table write is an exclusive operation of the issue control.
     - Run ``test=ordering`` (metadata offered before START, table rewritten before the pass).
   * - S2
     - After an AXI-only reset, the response of a dropped gain read answers the next read.
     - high
     - The core side drops the response of a withdrawn request and stays busy until it is done; no new request is taken before that.
     - Run ``test=reset`` (AXI reset swept over a GAIN read in flight).
   * - S3
     - The AXI port accepts a write in the cycles after ``rst_n`` has reset the register file.
     - high
     - On ``rst_n`` the AXI logic enters reset first and the core registers follow a few cycles later; release keeps the order.
     - Run ``test=reset`` (``rst_n`` swept over an AXI write).
   * - S4
     - A segment table written in several bursts, with empty sequences skipped, leaves stale entries.
     - medium
     - The start address is removed from segment-table writes; one header carries the whole table from entry 0.
     - Run ``test=segtable`` (second write over a longer table).

3 Mutant survivors
==================

Sign-off's mutant check draws 20 control mutants at each level, and the bars
allow six survivors. The survivors below were each driven against by a
test. None was found to change an output. Four of them change only when an
accumulator macro is read, which the project's own memory access check
judges against the design specification, section 4.1, outside sign-off.

.. list-table:: Control survivors
   :header-rows: 1
   :widths: 10 34 28 28

   * - No.
     - Change
     - Test driven against it
     - State
   * - slice 94, 101
     - lane 1 embedding and operand load enables stuck on
     - slice bench runs ``test=lanes``, ``test=order`` and ``test=reset``, and a two-copy random comparison (R11)
     - no output changes; sign-off's analysis decides them only within its CPU limit (94 set aside in R13 and in release 1.0's slice in R25, neither in R11 or R15, nor in release 2.0's slice in R25 or R26, nor in any slice of R26's release run)
   * - slice 112
     - lane 1 sum load enable stuck on in reset
     - slice bench run ``test=reset`` (R11)
     - proved equivalent by sign-off in four of five runs of R11 and in R13, else a survivor or not drawn (R15), so the slice's control verdict moves; set aside by rule in release 2.0's slice in R21, and a survivor there in R25 and R26, where its configuration run under release 1.x's name set it aside again (R26); proved equivalent in release 1.1's slice and set aside in the fast slice's run of its own in R31, a survivor in the other slices of R31
   * - slice 96, 110, 102
     - accumulator read enables of the time and action tables on in extra cycles
     - slice bench run ``test=scatter`` (high-half updates on a word in flight, gaps 1 to 7) and the comparison (R11); the memory access check of design specification section 4.1, with bad cases of the same change (R14)
     - no output changes, so no sign-off bench can catch them, since a bench may not look inside the design; the memory access check catches them
   * - slice 99
     - drain read enable always on
     - slice bench runs ``test=table`` and ``test=scatter`` (drains at the earliest legal cycle) and the comparison (R11); the memory access check, with a bad case of the same change (R14)
     - as for 96
   * - top 98
     - lane 1 pair-output load enable of slice 0 stuck on
     - top bench
     - survives, inside the bar of the top (19 of 20)

4 Release 1.1
=============

The reports of release 1.0 showed the following gaps, which release 1.1
closes. Release 1.1 is release 1.0 with a fanout ECO on its routed
databases. The RTL, constraints and layout scripts of 1.0 are unchanged.

.. list-table:: Release 1.1
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - H1
     - Neither Liberty nor the SDC limits fanout, so sign-off's electrical check judges none; 74 nets of the slice and 156 of the top drive over 32 loads.
     - medium
     - A limit of 32, derived in the design specification, section 7.2, in a constraint file that release 1.1 adds to every mode of both levels; an ECO on 1.0's routed databases copies the drivers of the nets over it.
     - 1.0's slice fails the limit on 50 pins (R17); ECO trials (R18); release 1.1 passes electrical and frozen at both levels (R19, R20).
   * - H2
     - Sign-off's rtl check of the top rests 6 of 26,567 compare points on random cycles, and no routed top netlist is proved.
     - medium
     - The equivalence checker proves the routed slice and top netlists equal to the RTL, scan outputs stripped and scan enable held at 0, in ``make signoff``, with a failing case.
     - All 1,121 compare points of the routed top proved, 1.0 (R17) and 1.1 (R20).
   * - H3
     - Port slacks of the hand-off constraints were said to move by up to 16.7 ps with the order in which SPEF and constraints are read.
     - medium
     - Measured: the hand-off files, which name a fixed reference register, read the same either way (0.000 ps); the order effect is the flow's own constraints', whose register is chosen while they are read. The read-back check reads every hand-off file both ways and fails on any port slack that moves by over 0.1 ps, with a failing case.
     - ``make handoff`` of release 1.1 (R20).
   * - H4
     - The integration notes gave the power of an older run, and said that the SRAMs count with the requirements' figures, while sign-off adds those figures to the macros' Liberty power.
     - low
     - Every figure of the notes comes from the release run, with power split by standard cells, clock, macro Liberty power and added figures.
     - Integration notes, sections 2 to 6 (R20).
   * - H5
     - Sign-off's DRC judges 36 of the slice's 112 windows of 10 um and 144 of the top's 720, and no document said so.
     - low
     - Stated in the README and the integration notes; the release runs the drc check alone on two more draws of windows of each level.
     - ``make release`` (R20).

5 Wide derivative
=================

The plan of the wide derivative, release 2.0, was reviewed in the same way,
which gave W1 to W8. W9 to W14 were found while its top was laid out. Each fix is
described in the design specification, section 9, unless the row names
another place.

.. list-table:: Wide derivative
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - W1
     - The banks under the slices leave no room for the port stages. A 256x64 bank with its halos is 43.1 um high and cannot be turned, for the reason of R8, and eight pairs with their outer halos take 372 um of the 402 um slice row.
     - high
     - A pair under each slice, with that slice's port stage beside it within its span, the other banks at the die's ends, and the walker and index generator in the middle of the strip.
     - Top floorplan with every port stage under its slice (floorplan check, ``port_stages``); placed timing of the slice boundary paths (R22).
   * - W2
     - Nine slice macros in a row do not fit, since 9 x 8.36 um plus halos is 94.7 um before any pin channel.
     - high
     - Register files three high at each side. The plan's three RAMs back to back in one row would leave the middle RAM's pins facing another RAM, so two stand back to back and the third under one of them.
     - Wide slice floorplan check (legal macros, halos, orientation and channels); detailed route of the slice with no router violation (R21).
   * - W3
     - A register stage on the broadcast or the reassembly lengthens the output credit loop, which the 20 beats of the output buffer and registers just cover (design specification, section 2.2), and throughput falls to 20/(20 + k) for k stages.
     - medium
     - None added. The issue control and the index generator sit in the middle of the strip.
     - Sign-off bench run ``test=workload`` on the derivative RTL: 3.982 cycles an item in both passes (R23).
   * - W4
     - The derivative departs from the requirements' memory set, with 52 SRAMs and no 2048x39.
     - medium
     - Stated in the design specification, section 9.1, the README and its targets table. Release 2.0 is offered beside release 1.1.
     - README.
   * - W5
     - SRAM power split over the banks understates the bank that is accessed, since a batch of up to 256 sequences reads only bank 0.
     - medium
     - Each bank counts with the whole table's 4.0 mW.
     - The derivative's IR analysis against the top's 1.5% share, with the bump array redrawn: 1.38% on VDD, 1.16% on VSS (R24, W12).
   * - W6
     - The kit's model of the 256x64 bank ORs each write into the old word.
     - medium
     - The project's own model of the bank, whose write replaces the word.
     - Sign-off bench run ``test=segtable`` over two batches on the derivative RTL; the wrapper's own bench, ``make bank-table`` (9,207 reads, entries 255, 256, 0 and 2047, back-to-back reads across banks), which fails on a wrong bank decode (4,590 reads wrong) and on an unregistered bank select (6,463 wrong).
   * - W7
     - The typical-view derate of the constraints named the 2048x39, which the derivative does not hold.
     - low
     - The derivative's constraints name ``fakeram_256x64``.
     - Sign-off's constraint checks (``sdc``, ``constrained``, ``exceptions``) pass on both derivative levels (R21, R23).
   * - W8
     - The plan misnamed release 1.1's worst flat path, which is ``rows_left[0]`` to ``word_sent`` at +24.7 ps.
     - low
     - The derivative's placement was judged on its own paths.
     - Flat timing of release 2.0: setup +7.8 ps at SS, hold +11.0 ps at FF in functional mode and +9.7 ps in shift mode (R24); on step 8, -10.3 ps and -3.9 ps (R23, W14).
   * - W9
     - The first top floorplan, with a third bank under each inner slice and the stream pins spread over the whole edge height, left the middle of the strip 66 um wide. The index generator spread over 250 um, the gradient FIFO sat 300 um from its pins, and placed setup was -112.3 ps.
     - medium
     - Third banks moved under the outer slices, which widens the middle to 102 um, stream pins over the two lower end banks, and the reset synchronizers fenced. Placed setup is +27.6 ps.
     - R22.
   * - W10
     - A bank blocks M1 to M4 over the strip's full height, so every wire between the strip's halves and its middle crosses the inner slices' bank pairs on M6 alone. Global routing failed with 2,392 nets across 2,000 tracks, and a band of 6.48 um over the banks left 2,711 detailed-route violations there.
     - high
     - A band of 8.64 um of wiring over the banks, without rows over the inner pairs, and the core widened from 2.81:1 to 2.90:1 to keep the outline.
     - Global and detailed routing of the top with no violation (R22, R23).
   * - W11
     - The gradient FIFO feeds all four port stages and is placed about 280 um from the gradient pins, and its clock gates take the clock 190 ps ahead of the registers' mean arrival, from which the input budget counts. Its write enables miss setup from ``grad_valid``.
     - high
     - A register between each stream port and its FIFO, and one beat more of FIFO depth for the cycle it adds (design specification, section 9.3), with the pin registers held in the outer slices' free spans, one bank block from the pins. Copied clock gates, a gate per 32-bit lane and other fences were tried and missed by more or did not route.
     - Gradient path met after routing (R23); top setup +12.2 ps at sign-off once the scan ports moved (R24, W13).
   * - W12
     - The slices' supply pins drop more than the top's 1.5% share, since the top draws 343 mW, 64 mW of it the banks' figures, over a mesh whose M8 and M9 straps are at the kit's widest and closest.
     - medium
     - Sign-off's analysis draws each slice's current at the middle of each M6 supply strap, and the nearest M7 straps of the top stood 1.1 and 1.6 um away. The slices' M7 straps are placed to flank each slice's middle at 0.336 um, at half the pitch (1.35 um), where no top wire runs.
     - Sign-off IR analysis of the top: 1.38% on VDD, 1.16% on VSS, from 1.72% and 1.42% (R24).
   * - W13
     - The scan ports of all four slices entered in the middle of the south edge, 180 um from slice 0's scan pins, and the path missed its input budget of 765 ps by 13.4 ps. Setup repair at placement took the port buffers off two AXI address inputs.
     - medium
     - The outer slices' scan ports enter below their free spans; the clock stage gives any input that drives anything but one buffer a port buffer and keeps every port buffer from later repair.
     - Top sign-off: setup +12.2 ps, ``port_buffers`` passes (R24); floorplan check ``pin_sides``.
   * - W14
     - Flat timing across both levels reads the input budgets' reference clock a few ps apart from sign-off, which times the top on the slice's views, and shift hold at AXI inputs missed by 3.9 ps flat while sign-off read +2.1 ps.
     - low
     - Routed hold margin of 12 ps in shift mode at the wide top, 3 ps in functional mode as before. The top's hold buffers rose from 3.3% to 7.0% of its cell area, 4.0% assembled.
     - Flat shift hold +9.7 ps at FF (R24); cell mix check.

6 Fast grade
============

The review of the fast grade, release 1.2, worked its plan through concrete
cases in the same way. It gave G1 to G4 and three further points of low
severity, G5 to G7. Each fix is described in the design specification,
section 10, and records R27, R29, R30 and R31 are the grade's run records.

.. list-table:: Fast grade
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - G1
     - Port budgets scaled with the period relax the required figures. Keeping each budget's share of a 1,052 ps period cut the outside delays by 55 ps on metadata, embedding and table port, 62 ps on the gradient, 80 ps on the fused interface and 99 ps on AXI4-Lite, below the required 530, 590, 765 and 940 ps. At 1,052 ps the required figures leave 287 ps on the fused interface and 112 ps for ``axil_phase``.
     - high
     - The outside delays stay the required figures in ps, in the locked limits, and the grade runs at 900 MHz. This leaves 346 ps on the fused interface, 521 ps on the gradient input and 171 ps for ``axil_phase``, and the registers at those pins are LVT cells.
     - Sign-off's port budgets of the fast top, and the slice budgets in all four placements (R2, R30).
   * - G2
     - An early clock branch on the broadcast works against the worst path. The worst top path of release 1.1, from the issue control to ``u_port3.slice_in_data[4]`` (+24.2 ps), ends at a port stage register, so early clock given to the port stages comes off its slack. A port stage lead of more than 10.5 ps also breaks hold at FF on the broadcast.
     - medium
     - Only the launch registers of the issue control may take an early branch, and the ``axil_phase`` register, which drives no broadcast (R29). The port stages are clocked no earlier than the mean arrival at the slices.
     - The fast top's clock report, flat hold at FF on the broadcast, and setup on the issue control paths (R27, R30).
   * - G3
     - The SLVT hold guard looks only at the repaired path. An SLVT scan flop at FF is 9 to 12 ps faster from clock to output, and it also launches its scan hop, seen in shift mode only, and for a slice output register the path into the top, seen only in the top and flat runs. Against the hold of release 1.1, +10.0 to +10.6 ps, this reaches about -1.5 ps.
     - medium
     - Every path from or to a changed cell is checked in both modes at FF, the slice port registers take no SLVT, and hold is repaired with the shift constraints too. Hold repair takes RVT hold buffers only and pads only the ends that miss its margin, since with every flavour and the default padding it took 62 SLVT hold buffers and padded a setup-critical output (R29).
     - Sign-off hold in both modes at FF at both levels, and flat hold (R27, R30).
   * - G4
     - LVT is missing from the levers. The draft of the plan went straight to SLVT, which leaks about ten times as much as LVT (a BUFx2 at TT, 13.6 nW against 1.34 nW), while LVT has no limit and speeds a BUFx2 by about 22% at SS against 34% for SLVT.
     - medium
     - LVT first on every cell of a failing path, and SLVT only where LVT is not enough, within 28% of the cells at each level and assembled.
     - The project's cell mix check of the fast levels, and the IR analysis against 0.5% and 1.5% (R2, R30).
   * - G5
     - At 950 MHz the top's worst path would have needed about 100 ps from a cell change and a move together, and the flat paths out of the slices reached about -78 ps, so 950 MHz was not shown credible. 900 MHz needs about 30 ps in the slice and 41 ps in the top.
     - low
     - The grade runs at 900 MHz.
     - R27.
   * - G6
     - The divided AXI clock becomes 450 MHz.
     - low
     - None needed. It is faster than the required 425 MHz, so its paths are no looser than required.
     - The fast top's clock definitions in sign-off.
   * - G7
     - The static IR drop scales with the clock to about 1.34% in the top and 0.37% in the slice.
     - low
     - None needed. The limits stay 1.5% in the top and 0.5% in the slice, and the SRAM power estimates scale with the clock.
     - Sign-off IR analysis of both fast levels (R2, R30).
