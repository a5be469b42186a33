SRAM clock branches and scan chains ordered by leaf buffer
==========================================================

Run ``clock-scan-order``, layout variant ``clk``, the clock tree and routing
of run ``grid-metal5`` redone on its placement, same netlist.

Cause
-----

The earlier branch search fed each SRAM clock pin through a chain of up to
eight buffers from a tree net picked by a forecast, one SRAM at a time. Two
pins missed their 0.4 ns lead (0.124 ns and -0.128 ns ahead of the
registers), and the line store's SRAM read path failed by 0.146 ns once
routed. The hold repair then took 5,498 buffers, 1.97% of cell area, against
the 2% budget. Counted by what each chain of hold buffers drives::

   hold buffers before sram     902 cells    6816.7 um2  0.326%
   hold buffers before scan    3700 cells   27504.5 um2  1.317%
   hold buffers before data     400 cells    2995.6 um2  0.143%

8,966 of 15,029 scan hops joined flops on different leaf buffers of the
tree, since the chains are stitched by location before the tree exists.

Fix
---

After the tree, each chain keeps its flops but takes the flops of one leaf
buffer in a row, the leaves in the order of their centres along the chain's
U. A first ordering by the leaves' mean rank in the old order scattered the
hops (wire length 13.81 m, overflow 51,930) and was replaced by the order of
centres (13.20 m).

Each tile's three SRAMs now branch from the deepest tree net near the tile
that leaves room for the branch, through a trunk of ``sg13g2_buf_8`` every
250 um to the middle of the tile's band, and a chain per SRAM padded with
``sg13g2_buf_1`` and a last buffer whose size is tuned. A first version fed
the branches from the clock port and met the lead, but shared no clock path
with the registers, so the 5% derates counted on the whole 2 ns of both
paths and SRAM input hold took more buffers (2,014 at the tree). The flow's
hold margin went from 0.05 to 0.02 ns.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``grid-metal5``
     - ``clock-scan-order``
   * - Scan hops between leaf buffers
     - 8,966 of 15,029
     - 2,720
   * - Hold buffers after routing
     - 5,498 (1.966%)
     - 2,559 (0.929%)
   * - before SRAM inputs / scan inputs
     - 902 / 3,700
     - 1,240 / 866
   * - SRAM clock lead after the tree (estimate)
     - 0.124 to 0.545 ns
     - 0.361 to 0.426 ns
   * - clk_core setup / hold after the tree (estimate)
     - +0.027 / +0.050 ns
     - +0.083 / +0.052 ns
   * - Wire length, overflow
     - 13.10 m, 36,979
     - 13.20 m, 25,381
   * - Detailed routing violations
     - 0
     - 0

The leads in this run are the tree's placement estimates. The routed and
extracted leads, first measured in run ``shared-ties``, read about 0.1 ns
longer, which later proved a fault of the reading (see the record of the
SRAM clock lead).
