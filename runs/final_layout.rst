Final layout
============

Run ``final-layout``: ``make final`` then ``make flow-reports`` and
``make handoff``, layout variant ``base``, flow scripts at the commit that
adds this record, on the synthesized netlist of 03:34 (private copy
``build/flow/netlist/mvr_0334.v``). The flow took 6 minutes 35 seconds on 6
cores on a shared machine. Its outputs stand in ``build/flow/final`` and
``build/handoff``.

The netlist of 02:02, on which the earlier runs were made, had the test
enables of the packer's 37 clock gates tied low, so the scan shift bench
failed on chains 5 to 13. The netlist of 03:34 joins them to ``scan_en``.
On it, with the hold margin at 0.02 ns (run ``final-0334``), the routed and
extracted layout missed hold on clk_core by 0.011 ns at the slow corner and
0.015 ns at the fast one. The margin is now 0.04 ns.

The die is 3204.00 x 2135.70 um (6.843 mm2, aspect 1.500). Placement starts
at 61.7% and ends at 64.4%, with 2,080,863 um2 of cells. Detailed routing
ended with no violation and no antenna violation, and global routing with
24,333 tracks over the adjusted capacity (none over the real tracks).

Timing
------

Worst slack from ``scripts/check_route.tcl`` on the final DEF with the flow's
extracted parasitics, one corner a session. The flow's own report, with both
corners loaded, gives +0.16 ns of setup and no negative slack.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup, slow
     - Hold, slow
     - Hold, fast
     - TNS
   * - clk_core
     - +0.326 ns
     - +0.049 ns
     - +0.016 ns
     - 0
   * - clk_fabric
     - +0.157 ns
     - +0.311 ns
     - +0.083 ns
     - 0

From ``make flow-reports``::

   PASS start_utilization: 61.67% (cells 1896995 um2, macros 2251536 um2, core 6727518 um2), target 62.0% within 1.0 points
   PASS hold_buffer_area: 2343 buffers, 17824.7 um2, 0.857% of cell area, limit 2.0%
   NOTE clock clk_core   slow_1p08V_125C: 14948 registers, insertion delay mean 2.238 ns, 1.849 to 2.514 ns, skew 0.666 ns
   NOTE clock clk_core   fast_1p32V_m40C: 14948 registers, insertion delay mean 0.956 ns, 0.778 to 1.064 ns, skew 0.286 ns
   NOTE clock clk_fabric slow_1p08V_125C: 536 registers, insertion delay mean 0.888 ns, 0.882 to 0.894 ns, skew 0.013 ns
   PASS port_registers slow_1p08V_125C: 423 clock pins on north and south port paths, 0 outside their window
   PASS port_registers fast_1p32V_m40C: 423 clock pins on north and south port paths, 0 outside their window
   NOTE sram_clock_lead slow_1p08V_125C: 15 pins, 0.350 to 0.389 ns ahead
   NOTE sram_clock_lead fast_1p32V_m40C: 15 pins, 0.157 to 0.177 ns ahead

The hold buffers serve SRAM inputs (740 cells, 0.27%), scan inputs (524,
0.19%), other flop inputs (726, 0.26%) and other pins (353, 0.13%). The skew
of clk_core spans its gated and free branches.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Lead, slow
     - Lead, fast
   * - lane 0, 0 / 1 / 2
     - 0.372 / 0.378 / 0.389 ns
     - 0.164 / 0.166 / 0.177 ns
   * - lane 1, 0 / 1 / 2
     - 0.378 / 0.366 / 0.366 ns
     - 0.176 / 0.163 / 0.162 ns
   * - line store, 0 / 1 / 2
     - 0.350 / 0.351 / 0.361 ns
     - 0.157 / 0.158 / 0.169 ns
   * - lane 2, 0 / 1 / 2
     - 0.354 / 0.356 / 0.351 ns
     - 0.166 / 0.162 / 0.159 ns
   * - lane 3, 0 / 1 / 2
     - 0.364 / 0.367 / 0.380 ns
     - 0.159 / 0.161 / 0.174 ns

The leads scale with the tree at the fast corner.

Against the flow as it stood before these runs (run ``layout-0252``, netlist
of 02:02):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``layout-0252``
     - ``final-layout``
   * - clk_core setup, slow
     - -0.146 ns
     - +0.326 ns
   * - Hold buffers
     - 5,934 (2.14%)
     - 2,343 (0.86%)
   * - SRAM clock leads
     - -0.128 to 0.595 ns (tree estimate)
     - 0.350 to 0.389 ns (routed)
   * - Metal5 straps
     - none
     - a pair every 75.6 um
   * - Drop, 0.2 on every net
     - 0.68% / 0.39%
     - 0.16% / 0.17%

Power grid
----------

The flow's drop analysis at a 20% toggle rate on every net (259 mW at the
typical corner) gives 0.16% on VDD and 0.17% on VSS. Activity propagated from
the inputs, which counts the dot-product trees' glitches, gave 3.18% and 2.29%
at 449 mW on the layout of run ``ties-by-place``, the highest at single
dot-product flops estimated at 0.6 mW each.

Not run
-------

The sign-off command was not run on this layout, nor the kit's DRC and LVS
decks, nor the drop analysis with the testbench's workload. The GDS is
streamed beside the final DEF; in run ``tap-room`` the same stream held the
routing's vias (2,928,857 shapes on Via2, 1,516,128 on Via3, 680,680 on Via4
and 170,088 on TopVia1), counted with KLayout's Python module. The parasitics
of the three hand-off corners come from the one set of extraction rules of
the platform, so they are the same. The netlist of 03:34 is older than the
RTL at the time of this run.
