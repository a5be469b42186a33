RTL freeze and outline
======================

The RTL is frozen at commit ``34fa9df``. Synthesis of that commit (``make
synth``, restricted slow Liberty, a 1.0 ns synthesis margin on ``clk_core``)
gives 107,136 cells and 1.662 mm2 of cell area before scan, with 15,973
registers. The outline was derived from that netlist by the floorplan step of
run ``freeze`` and is committed as ``flow/outline.txt``, which the floorplan
reads from now on.

Derivation
----------

With every flop counted as its scan twin, the netlist holds 108,952 live
cells of 1,905,880 um2. The fifteen SRAMs add 2,251,536 um2. At a starting
utilization of 62% the core must hold 6,705,510 um2. A 3:2 die with margins
of 10.08 um (east and west) and 11.34 um (north and south), snapped up to
whole sites and rows, is 3204.00 x 2135.70 um, which is 6.843 mm2 and
within the 7 mm2 limit. The floorplan then reports a starting utilization of
61.8%.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - cell area at the start of placement (scan flops included)
     - 1.906 mm2
   * - lower bound of cell area for the band widths
     - 1.73 mm2 (met)
   * - upper bound of cell area for the 7 mm2 die
     - 1.95 mm2 (met, 0.044 mm2 to spare)
   * - die
     - 3204.00 x 2135.70 um, 6.843 mm2, aspect 1.500
   * - core
     - 3183.84 x 2113.02 um
   * - lane bands
     - 264.84 um (lane 3: 264.36 um)
   * - line-store band
     - 211.56 um
   * - north and south bands
     - 272.03 um each

The band widths follow from the frozen die: the core width less ten strips of
191.34 um leaves 1270.44 um, shared out as the macro placement script states.
Below 1.73 mm2 of cells the die would be too narrow for lane bands of about
250 um, and above 1.95 mm2 it would pass 7 mm2. Both bounds are met with the
frozen netlist.

After the freeze, an RTL change needs a reason from a report, a review or a
failing test.
