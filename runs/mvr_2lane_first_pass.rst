Two-lane part: first full pass
==============================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of ``8ef1654``
with an empty build folder (run ``whole-8ef1654``, 29 min 41 s). It rebuilt
both released levels and then built and judged ``mvr_2lane``. The released
layout came out byte-identical to ``runs/closure.rst`` (DEF 7287abf2..., GDS
c52e1188...) and the ECO layout to that of ``whole-0445953`` (DEF
4b68c7a8...). Verdicts: ``SIGNOFF PASS mvr: 28 passed``, ``SIGNOFF PASS
mvr_residual: 29 passed`` and ``SIGNOFF OPEN mvr_2lane: 26 passed; open:
slack, electrical``. The record check was not applicable in the clean clone,
and the run wrote the rows of ``runs/signoff.csv``.

Verdict by check
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - ``mvr_2lane``
   * - design, size, structure, bench, coverage, mutants, gatesim
     - pass (63.76 Mvectors/s, 55,701 cells)
   * - equiv, rtl, crossings, sdc, constrained, exceptions, clocks, corners
     - pass
   * - placement, macros, grid, routing, antenna, parasitics, drc, lvs
     - pass
   * - power, ir
     - pass (89.6 mW, 0.155% drop)
   * - slack
     - open: setup -0.062 ns at func, slow; hold +0.003 ns at fast
   * - electrical
     - open: 6 SRAM pins 2.4 ps over their slew limit
   * - goals
     - pass (62.2 Mvectors/s, area, aspect 1.500)

The project's own checks on the layout: floorplan and placement checks pass,
utilization 61.69% at the start and 64.77% at the end, hold buffers 1.451%
of cell area, SRAM clock leads 0.400 to 0.468 ns at the slow corner, no
off-list cell in netlist, DEF or GDS, both proofs equivalent, scan shift
through 16 chains of 8,762 flops in 1,208 cycles, and the four-state reset
check passes. The route check fails setup at -0.032 ns on the flow's own
extraction. The scan_en report's latest arrival is 7.74 ns at a scan flop,
against 4.9 ns in ``mvr``.

Worst paths
-----------

Setup at func, slow misses on 3 of 18,220 endpoints, from ``A_DOUT`` of the
line store's flat SRAM (``g_sram[2]``) to its ``read_data`` capture
registers. Placement put the registers past the SRAM's far end, behind a
188 fF wire on one ``buf_2`` (0.61 ns slew at D), while the SRAM clock leads
them by 0.40 ns. Every other mode and corner passes setup. Hold is
+0.003 ns at the fast corner.

Six ``A_BIST_BM`` pins of lane 0's flat SRAM see 0.5976 ns of slew against
the SRAM's 0.5952 ns. Timing repair hung the tied BIST net's pins on one
``buf_1`` about 200 um away, because the pins under the strips are reached
through the 20 um channel, which has no rows for cells.

Congestion
----------

Global routing left an overflow in the lane bands (2,821 cells over capacity
at placement, 612 tracks after incremental rerouting), and detailed routing
finished with no violation.

.. image:: mvr_2lane_routed.png
   :width: 560

For closure
-----------

- Keep the line store's capture registers beside its flat SRAM's pin edge.
  A fence did that in a trial (+0.188 ns after the tree) but left 63 Metal5
  violations, so the fence needs room for the straps or the registers a
  placement of their own.
- Give each SRAM's tied BIST inputs a tie cell at its pins, so that no
  repair buffer drives them through the channel.
- Bring placed slack towards the plan's 5% (-0.965 ns now, in lane 0's row
  control) and lower the scan_en arrival.
- Eleven Metal5 crossings of the grid get no via (a warning of the grid
  step), and the packer is placed in the band rather than the pocket below
  the line-store tile.
