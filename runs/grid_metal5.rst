Metal5 straps and column pairs in the power grid
================================================

Run ``grid-metal5``, layout variant ``grid``, on the synthesized netlist of
02:02 (private copy ``build/flow/netlist/mvr_0202.v``, 108,829 cells after
dead logic is removed), flow scripts at commit ``99ad8b1``.

Cause
-----

The grid had no Metal5 straps. With straps added at the kit's 75.6 um pitch,
pdngen stopped::

   [WARNING PDN-0178] Remaining channel (10.0800, 41.3600) - (3176.6400, 56.9200) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

Metal5 runs east to west like the Metal1 rails. Trials on the floorplan
database showed that a strap centred on a rail leaves that rail and the
same-net rails within one row pitch on either side without via stacks to
TopMetal1, whatever the strap's width (0.6 to 1.6 um) and with or without a
Metal1 to Metal5 connection. A strap centred on the middle of a row, clear of
both rails, leaves every rail its stacks.

The drop analysis of the routed layout of run ``layout-0252``, the flow as it
stood before, also showed gaps in
TopMetal1 over the north and south bands: beyond the SRAM columns' ends only
the four zone straps of each column ran, up to 143 um apart, and the rails
there dropped furthest.

Fix
---

Metal5 straps of 1.6 um, a pair every 75.6 um, each over the middle of a row,
join the TopMetal1 straps only. They start above the pass-through corridor and
stop at the SRAM columns. Every column now carries TopMetal1 pairs about
40 um apart besides the wide pair over ``VDD!``, as the bands do. The via
stacks over an SRAM's Metal4 supply pins take the same Metal5 tracks for every
pair, so the further pairs leave the signal tracks over the SRAMs as they were.

The drop was measured with the flow's analysis (``analyze_power_grid``) on
each routed database, with the kit's layer and via resistances, fed over the
block's TopMetal1 pins, once with a toggle rate of 0.2 on every net and once
with 0.2 at the inputs propagated through the logic. The second counts the
glitches of the dot-product trees as register transitions (single flops over
0.5 mW) and is a bound, not an estimate.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``layout-0252``
     - ``grid-metal5``
   * - VDD / VSS drop, 0.2 on every net
     - 0.68% / 0.39% (269 mW)
     - 0.11% / 0.13% (267 mW)
   * - VDD / VSS drop, 0.2 at the inputs
     - 5.78% / 3.92% (495 mW)
     - 2.43% / 2.16% (581 mW)
   * - Global routing overflow (tracks over the adjusted capacity)
     - 36,284
     - 36,979
   * - Metal2 / Metal5 global routing capacity
     - 356,520 / 1,404,061
     - 338,879 / 1,282,027
   * - Detailed routing violations
     - 0
     - 0
   * - clk_core setup after the tree (estimate)
     - -0.099 ns
     - +0.027 ns

The floorplan check passes ``sram_supply_nets`` and ``supply_grid_VDD`` and
``supply_grid_VSS`` (every shape and every SRAM supply pin connected), with no
supply shape on TopMetal2. The sign-off drop check, which runs the testbench's
workload, was not run.
