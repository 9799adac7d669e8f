.. ==========================================================================
.. r27_fast_grade.rst : first layout and sign-off of release 1.2
.. ==========================================================================

=====================================
R27 Release 1.2, the 900 MHz grade
=====================================

Release 1.2 is release 1.1's RTL laid out again at a core clock of
1.111 ns in release 1.1's slot (design specification, section 10). Both
levels were synthesized against the grade's constraints, placed on release
1.0's floorplan (die, rows, tracks, pins, memories and slice row, which
release 1.1 keeps), and routed with threshold stages after placement repair
and after detailed routing. The runs were made by ``make fast`` in steps
between commits 3eea76f and the commit that adds this record, and signed off
by ``signoff run signoff/ffu_slice_fast.toml`` and
``signoff/ffu_top_fast.toml``.

1 Synthesis and placement
=========================

Synthesis met 1.111 ns by its own estimate in the slice (4 ps to spare,
15,568 cells, 21 cells more than at 1.176 ns) and missed it by 124 ps at the
top, on ``axil_phase``, whose budget leaves 171 ps inside. At placement the
slice met setup by 32.6 ps with ideal clocks, so its threshold stage moved
no cell. The top missed by 35.8 ps. Its threshold stage moved the 1,952
registers at the top's ports to LVT, as the specification asks, then 193
cells of the failing paths from RVT to LVT and 6 to SLVT, which left
+11.9 ps.

.. table:: Placement, slow corner, ideal clocks

   ==============================  ==================  ==================
   Figure                          Slice               Top
   ==============================  ==================  ==================
   Utilization at placement        54.5%               54.5% of the region
   Setup after placement repair    +32.6 ps            -35.8 ps
   Setup after the threshold       +32.6 ps            +11.9 ps
   stage
   Cells moved to LVT / SLVT       0 / 0               2,145 / 6
   ==============================  ==================  ==================

A trial of the top on release 1.1's slice views, before the fast slice was
routed, gave the same picture (-24.7 ps, +10.1 ps after the stage).

2 Faults found and mended
=========================

The first runs stopped or failed on the following, each mended at its cause.

- Release 1.0's floorplan DEF carries its own netlist's cells and nets, so
  reading it whole into the grade's netlist failed. The floorplan step now
  keeps only the die, rows, tracks, pins and the design's macros of it.
- A DEF has no core area, and the rows' bounds leave out the memory column,
  so the top's power grid missed the west memory (PDN-0233). The core is
  now set to release 1.x's, 2.16 um inside the die.
- Timing in the session that extracted the wires read 55 ps more slack on
  the slice than the same wires read back. The routed threshold stage now
  writes the extraction and reads it for each corner, as the final stage
  does.
- Fill had no SLVT flavour next to SLVT cells (DPL-0050). Every fill cell
  now has its SLVT twin.
- The bench ran at 1.176 ns against a 1.111 ns sign-off period (power and
  IR could not run). The grade's design descriptions give 1.111 ns.
- Equivalence of the routed top refused the SLVT inverter as undefined. The
  grade's equivalence checks read the SLVT libraries.
- Sign-off found shift-mode hold at FF 1.7 ps short, from ``scan_in[3]``
  into ``u_axil_slave.r_data[11]`` (5.0 ps in flat timing), as in the wide
  top. A routed shift hold margin of 12 ps mended it but padded the
  ``axil_phase`` output, which then missed setup by 12.8 ps. With 8 ps the
  next worst shift endpoint (9.6 ps) is left alone.
- The routed threshold stage had moved three hold buffers of that scan
  input to SLVT, which undid them. Hold buffers and cells kept from repair
  now keep their flavour.

3 The axil_phase output in flat timing
======================================

The project's flat timing across both levels missed two port paths, which
sign-off, timing the top on the slice views, met.

.. table:: Attempts on the flat port paths (own flat timing, extracted)

   ====================================  ==================  ==================
   Top build                             axil_phase setup    Shift hold at FF,
                                         at SS               scan_in[3]
   ====================================  ==================  ==================
   Margin 3 ps, hold buffers swapped     +4.4 ps             -5.0 ps
   Margin 8 ps, hold buffers swapped     -8.2 ps             -5.3 ps
   Margin 8 ps, early clock lead 60 ps   -10.1 ps            +1.3 ps
   Margin 8 ps, early clock lead 90 ps   -12.0 ps            +6.6 ps
   Margin 8 ps, early clock lead 130 ps  stopped              stopped
   Margin 8 ps, final                    -8.2 ps             -5.0 ps
   ====================================  ==================  ==================

The build with a lead of 130 ps stopped in the routed threshold stage,
which met a port buffer kept from repair (mended since), with an input
path from ``emb_valid`` 98 ps short at global route. The first build met
axil_phase by 4.4 ps; every later one missed it, with
the same constraints and a different tree and repair. The axil_phase
register launches 47 ps after the register that the flat
check takes as its reference, one near the mean arrival, which lies in a
slice. Launch and reference share less of the clock tree than in the top
alone, so the reconvergence credit is 11.1 ps against 20.7 ps there. An
early clock for the register, taken from a tree net ahead of the mean
(a lead of 60, 90 or 130 ps on the driver's arrival), gained less than it
cost: the pin lies about 40 ps below its net's driver, and the hold repair
then padded the output. The mechanism was taken out again, and the item
stands open in the pending list (``flat_timing_fast``) with its best
figure, -8.2 ps.

4 Sign-off
==========

Both levels were signed off on the final build of this record, with
``--record``, which wrote their rows of ``runs/signoff.csv``. The slice
gave SIGNOFF OPEN on its control mutants alone, 13 of 20 against a bar of
14, with the survivors of release 1.1's slice (pending row
``ffu_slice_fast:mutants:control``). The top gave SIGNOFF FAIL on one item
of slack: shift-mode hold at FF, -1.6 ps from ``scan_in[3]`` into
``u_axil_slave.r_data[11]``. Its levels check reads the slice's open item.

.. table:: Sign-off of release 1.2 against release 1.1 (R20)

   ==============================  ==================  ==================
   Figure                          Slice 1.1 / 1.2     Top 1.1 / 1.2
   ==============================  ==================  ==================
   Core clock period (ps)          1,176 / 1,111       1,176 / 1,111
   Setup, SS (ps)                  +34.9 / +49.1       +24.2 / +4.6
   Hold, FF, both modes (ps)       +10.0 / +10.1       +10.5 / -1.6 (shift)
   Power (mW, estimate)            58.2 / 61.5         252.4 / 266.7
   Static IR drop (estimate)       0.35% / 0.30%       1.26% / 1.33%
   Mutants, all / control          28 / 13 of 20       29 / 19 of 20
   Coverage, lines and branches    99.5%, 98.7%        99.3%, 99.2%
   Throughput (cycles an item)     4.000               3.982 metadata port
   ==============================  ==================  ==================

The flow did not see the top's hold miss: its routed repair met the same
path by 12.1 ps. The repair times the wires that it extracts in its own
session, as the routed threshold stage did before it was mended (section
2). Read back from the written parasitics in a session of its own, the
same database gives -1.9 ps on this path, close to sign-off's -1.6 ps, so
the fault lies with the repair's view of the wires, not with the
constraints.
Routed shift hold margins of 3 and 8 ps left it at -1.7 and -1.6 ps; a
margin of 12 ps mended it but padded the ``axil_phase`` output, which then
missed setup by 12.8 ps at the top. It stands in the pending list as
``ffu_top_fast:slack``.

The own checks on the same databases: slot check against release 1.1's
routed DEFs and abstract (256 and 790 pins, both pass, the moved-pin case
fails), equivalence of the synthesized and routed netlists (slice 1,240
and 1,232 points, top 1,165 and 1,121, none undecided), scan shift through
44 chains with the broken chain failing alone, cell mix (hold buffers
4.5% of the assembled cell area, SLVT 88 cells at the top, 0.1%
assembled), clock report (flat core_clk skew 31.1 ps, insertion 410.5 ps
and 347.5 ps), all pass. Flat timing fails on the two port paths of
section 3; every other flat figure is met.

``make release`` then ran on the same build. The release bars gave FAIL
on both levels, the slice on its open mutant item, which the bars do not
allow, the top on slack and levels. The drc check alone passed on draws 2
and 3 of the slice (36 of 112 windows each) and on draw 2 of the top (144
of 720 windows, 35 minutes on a loaded machine). Draw 3 of the top was
stopped, so that the release run of record R28 had the machine. The
hand-off views are left to that run.
