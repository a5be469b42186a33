Two-lane part: size, outline and floorplan
==========================================

The outline of ``mvr_2lane`` was derived from its first synthesis (commit
``7bb8478``, ``make synth-2lane``) by the derivation of ``mvr`` and then fixed
in ``flow/outline_2lane.txt``. The layout figures below come from the build of
``8ef1654`` (``make final-2lane`` from an empty work folder), whose DEF is
byte-identical to the first layout that reached GDS.

Size at the first synthesis
---------------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - Cells
     - Area (um2)
   * - lane 0, lane 1
     - about 23,000 each
     - 24,247 and 24,065
     - 354,258 and 353,035
   * - ingest, line store, packer, pass-through, top
     - about 15,000 at four lanes, somewhat less at two
     - 7,389
     - 178,783
   * - total
     - about 60,000, 1.05 mm2
     - 55,701
     - 886,077 (0.886 mm2)

The lanes come out 5% above the plan's count. The shared units are half of
the plan's estimate, because the packer halves with the lanes (2,548 cells
against 5,012 in ``mvr``) and the plan's 15,000 was itself above the four-lane
part's 10,226. The synthesis area is taken before scan. Every flop counted as
its scan flop, the tie cells as the floorplan shares them out and the spare
gates bring the cells to 1.033 mm2, close to the plan's 1.05 mm2.

Derivation
----------

The floorplan step counts the netlist's live cells with scan flops in place of
plain ones, one tie cell for each eight tied pins, and the spare gates:
57,856 cells of 1,032,628 um2, with nine SRAMs of 1,350,922 um2. At 62% the
core needs 3,844,434 um2. A 3:2 die with the margins of ``mvr`` (10.08 um east
and west, 11.34 um north and south, snapped up to 0.48 um sites and 3.78 um
rows) gives the fixed outline:

.. list-table::
   :header-rows: 1

   * - Item
     - ``mvr_2lane``
     - Plan
   * - die
     - 2432.64 x 1621.62 um, 3.945 mm2, aspect 1.500
     - about 3.9 mm2
   * - core
     - 2412.48 x 1598.94 um
     - about 2,410 x 1,600 um
   * - cell area at the start of placement
     - 1.029 mm2
     - about 1.05 mm2
   * - starting utilization
     - 61.69%
     - 62%

Floorplan
---------

The floorplan is the plan's first floorplan. Three tiles stand from west to
east: lane 0, the current line store and lane 1. Each tile has two upright
strips (rotated, pins facing the band between them) and one flat SRAM with its
pin edge towards the band, 20 um from the strips' ends. The lane tiles stand
on the pass-through corridor with their flat SRAM at the south end, and the
line-store tile is raised so that its flat SRAM lies at the north end, above
the tops of the lane strips. The packer is placed below the line-store strips
and the ingest with the north pins above it. The three flat SRAMs take
2,353.44 um of the 2,412.48 um core, and the 59.04 um left is shared among the
tiles, so every band is derived from the fixed die:

.. list-table::
   :header-rows: 1

   * - Tile
     - x (um)
     - Band
     - Flat SRAM at
   * - lane 0
     - 10.08 to 814.56
     - 421.80 um
     - 20.16, 134.19 (south)
   * - line store
     - 814.56 to 1619.04
     - 421.80 um
     - 824.64, 1151.01 (north)
   * - lane 1
     - 1619.04 to 2422.56
     - 420.84 um
     - 1628.64, 134.19 (south)

All strips start at y = 345.87 um, so neighbouring strips meet level. In the
first layout the line-store strips stood one row out of level with the lane
strips, and the router left 264 Metal4 shorts where their supply pins met. The
strips are now level, and the floorplan check has an item (``macro_abutment``)
that fails on SRAMs meeting out of level.

The grid follows ``mvr``: per-SRAM straps placed by query over each supply
zone, for the upright strips and for the flat SRAMs, whose supply pins then
run north to south. The floorplan check passes every item on the fixed outline
(``make flow-check-2lane``): outline, utilization, nine SRAMs with three flat,
keep-outs, pins, the 268 straight pass-through rows, layers, every SRAM supply
pin on its net and both grids connected.

Trial outline for 0.90 mm2 of cells
-----------------------------------

The floorplan step and its check also ran on a trial outline for 0.90 mm2 of
cells (die 2364.48 x 1576.26 um, core 2344.32 x 1553.58 um), before the
outline was fixed. The narrow case of the plan holds there: the three flat
SRAMs need 2,353 um, so the line-store tile is narrowed to 775.68 um (band
393.00 um) and its raised flat SRAM (x 790.56 to 1575.04 um) overhangs both
lane columns by about 4.5 um, 17 um above the top of the lane strips (1,147.23 against
1,130.35 um). No SRAMs overlap, and the check passes every item but the
starting utilization (65.3%, since the real cells are 1.03 mm2).

On the fixed outline the normal case holds: the die is 59 um wider than the
three tiles, and no SRAM overhangs another tile.

Spare cells
-----------

The floorplan adds 116 clusters of eight spare gates, 928 cells of 87.1 um2 a
cluster, 1.00% of the cell area. A cluster holds two ``inv_2``, a ``buf_2``,
a ``nand2_2``, a ``nor2_2``, an ``xor2_1``, a ``mux2_1`` and an ``a21oi_1``,
with every input tied low by a tie cell of its own cluster and every output
unloaded. Each unit takes clusters in proportion to its cell area, and after
global placement each cluster is moved among its unit's cells. The cells are
fixed after detailed placement and are named ``spare_<unit>_<cluster>_<n>``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cell area (um2)
     - Clusters
   * - lane 0
     - 397,667
     - 46
   * - lane 1
     - 396,450
     - 45
   * - packer
     - 91,266
     - 10
   * - ingest
     - 57,509
     - 7
   * - line store
     - 34,856
     - 4
   * - pass-through
     - 34,038
     - 4

Sign-off's structure check reports no finding on the spare gates, since an
unloaded output is no constant output of the block, so they need no entry
there. An entry naming them fails that check as matching nothing.

Placement
---------

.. image:: mvr_2lane_units.png
   :width: 560

Figures of the placed layout (``3_place``, slow corner, scan flops, clock
gates, OCV and uncertainty, ideal clocks):

.. list-table::
   :header-rows: 1

   * - Item
     - Lane 0
     - Lane 1
   * - free area of the region
     - 0.739 mm2
     - 0.738 mm2
   * - cell density
     - 57.3%
     - 57.3%
   * - global-route cells over capacity
     - 681 (1,441 tracks)
     - 518 (1,038 tracks)
   * - farthest pair of SRAM signal pins
     - 1,401 um
     - 1,401 um
   * - wire into the SRAMs, longest path
     - 1,389 um
     - 1,483 um
   * - wire out of the SRAMs, longest path
     - 861 um
     - 876 um

The row loop's wires stay inside the plan's 1.6 mm. The whole block has 2,821
global-route cells over capacity by 6,242 tracks at placement; the router
later finished with no violation.

Placed ``clk_core`` setup slack is -0.965 ns (TNS -69.45 ns over 207
endpoints), against about -0.38 ns (5% of the period). The worst paths run
inside lane 0's control, from ``active`` to ``next_column`` of a row, and the
next are the SRAM read captures of both lanes (-0.49 and -0.51 ns with 861 and
876 um of wire). Paths from the ingest into the lanes carry up to 4.2 mm of
wire. ``mvr`` missed the same figure at placement (-1.10 ns) and closed after
the tree and repair. ``clk_fabric`` has +1.033 ns.
