Final layout
============

Run ``final-layout``: ``make final`` then ``make flow-reports`` and
``make handoff``, layout variant ``base``, flow scripts at commit ``0dfbc8d``,
on the synthesized netlist of 02:02 (private copy
``build/flow/netlist/mvr_0202.v``, 108,829 cells after dead logic is
removed). The whole flow took 3 minutes 30 seconds on 6 cores. Its outputs
stand in ``build/flow/final`` and ``build/handoff``.

The die is 3192.48 x 2128.14 um (6.794 mm2, aspect 1.500). Placement starts
at 61.6% and ends at 64.5%, with 2,058,132 um2 of cells. Detailed routing
ended with no violation, and global routing with 11,203 tracks over the
adjusted capacity (none over the real tracks).

Timing
------

Worst slack from ``scripts/check_route.tcl`` on the final DEF with the flow's
extracted parasitics, one corner a session. The flow's own report, with both
corners loaded, gives +0.26 ns of setup on clk_core.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup, slow
     - Hold, slow
     - Hold, fast
     - TNS
   * - clk_core
     - +0.256 ns
     - +0.137 ns
     - +0.045 ns
     - 0
   * - clk_fabric
     - +0.365 ns
     - +0.220 ns
     - +0.045 ns
     - 0

From ``make flow-reports``::

   PASS start_utilization: 61.60% (cells 1863144 um2, macros 2251536 um2, core 6679193 um2), target 62.0% within 1.0 points
   PASS hold_buffer_area: 3005 buffers, 22524.0 um2, 1.094% of cell area, limit 2.0%
   NOTE clock clk_core   slow_1p08V_125C: 14524 registers, insertion delay mean 1.946 ns, 1.513 to 2.119 ns, skew 0.607 ns
   NOTE clock clk_core   fast_1p32V_m40C: 14524 registers, insertion delay mean 0.831 ns, 0.632 to 0.893 ns, skew 0.261 ns
   NOTE clock clk_fabric slow_1p08V_125C: 536 registers, insertion delay mean 0.875 ns, 0.865 to 0.882 ns, skew 0.017 ns
   PASS port_registers slow_1p08V_125C: 419 clock pins on north and south port paths, 0 outside their window
   PASS port_registers fast_1p32V_m40C: 419 clock pins on north and south port paths, 0 outside their window
   NOTE sram_clock_lead slow_1p08V_125C: 15 pins, 0.351 to 0.434 ns ahead
   NOTE sram_clock_lead fast_1p32V_m40C: 15 pins, 0.151 to 0.199 ns ahead

The hold buffers serve SRAM inputs (1,089 cells, 0.40%), scan inputs (833,
0.30%), other flop inputs (532, 0.19%) and other pins (551, 0.20%). The skew
of clk_core spans its gated and free branches.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Lead, slow
     - Lead, fast
   * - lane 0, 0 / 1 / 2
     - 0.365 / 0.371 / 0.383 ns
     - 0.151 / 0.154 / 0.165 ns
   * - lane 1, 0 / 1 / 2
     - 0.434 / 0.423 / 0.423 ns
     - 0.199 / 0.187 / 0.187 ns
   * - line store, 0 / 1 / 2
     - 0.384 / 0.381 / 0.382 ns
     - 0.168 / 0.166 / 0.173 ns
   * - lane 2, 0 / 1 / 2
     - 0.399 / 0.397 / 0.351 ns
     - 0.183 / 0.176 / 0.157 ns
   * - lane 3, 0 / 1 / 2
     - 0.403 / 0.401 / 0.413 ns
     - 0.172 / 0.172 / 0.184 ns

The leads scale with the tree at the fast corner.

Power grid
----------

The flow's drop analysis at a 20% toggle rate on every net (251 mW at the
typical corner) gives 0.18% on VDD and 0.18% on VSS. Activity propagated from
the inputs, which counts the dot-product trees' glitches, gave 3.18% and 2.29%
at 449 mW on the layout of run ``ties-by-place``, the highest at single
dot-product flops estimated at 0.6 mW each.

Not run
-------

The sign-off command was not run on this layout, nor the kit's DRC and LVS
decks, nor the drop analysis with the testbench's workload. The GDS was
streamed beside the final DEF and holds the routing's vias (2,928,857 shapes
on Via2, 1,516,128 on Via3, 680,680 on Via4 and 170,088 on TopVia1), counted
with KLayout's Python module. The parasitics of
the three hand-off corners come from the one set of extraction rules of the
platform, so they are the same.
