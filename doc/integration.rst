Integration notes
=================

``mvr`` is a hard block with two clock domains. The core domain on
``clk_core`` (130 MHz) takes the reference and current luma streams from the
frame-memory fetch on its north edge and sends vector records to the
interpolator on its south edge. The fabric domain on ``clk_fabric``
(200 MHz) is only a pass-through of the interpolator's read-return bus, which
crosses the block from west to east, and of its credit return from east to
west. The two clocks are asynchronous, and no signal crosses between them
inside the block.

Ports by edge
-------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Clock
     - Input delay
     - Output delay
   * - north
     - ``north_ref_*``, ``north_cur_*``, ``clk_core``, ``rst_core_n``
     - 138
     - ``clk_core``
     - 3.8 ns
     - 3.1 ns
   * - south
     - ``south_*``
     - 80
     - ``clk_core``
     - 3.8 ns
     - 3.1 ns
   * - south
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 33
     - either clock at 40 ns
     - shift mode only
     - shift mode only
   * - west
     - ``pass_w_data``, ``pass_w_tag``, ``pass_w_valid`` in,
       ``pass_w_credit`` out, ``clk_fabric``
     - 269
     - ``clk_fabric``
     - 2.75 ns
     - 2.25 ns
   * - east
     - ``pass_e_data``, ``pass_e_tag``, ``pass_e_valid`` out,
       ``pass_e_credit`` in
     - 268
     - ``clk_fabric``
     - 2.75 ns
     - 2.25 ns

The delays are the chip's share of each period, counted from the mean clock
arrival at the block's port registers. The ready outputs on the north edge
(``north_ref_ready``, ``north_cur_ready``) are timed as outputs at 3.1 ns, and
``south_ready`` as an input at 3.8 ns, so the fetch and the interpolator must
register them like the data. Every stream port is registered inside the
block at the port, and its north and south pins are placed at the centre of
their edge. The port list, the stream handshake and the beat formats are
given in the Interface document.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Entry
   * - ``clk_core``
     - 7.692 ns
     - 40 ns
     - north edge
   * - ``clk_fabric``
     - 5.000 ns
     - 40 ns
     - west edge, at the pass-through corridor

Each clock has its own tree inside the block, balanced to its own pins, with
the SRAM clock pins on a branch of ``clk_core`` about 0.4 ns ahead of the
registers. The chip supplies each clock at its pin with no constraint of
phase between the two. In shift mode both clocks run at 25 MHz.

Reset
-----

``rst_core_n`` is active low and may be asserted asynchronously at any time.
Its release is synchronized to ``clk_core`` inside the block, so the chip
needs no synchronizer of its own for it. A core reset clears the core domain
only, and its effect at each port is given in the Interface document, section
Reset. The pass-through has no reset. Its outputs follow its inputs two
``clk_fabric`` edges later, through a core reset too, and are unknown only
for the first two edges after power-up.

Pass-through
------------

The 264-bit read-return bus (``pass_w_data[255:0]``, ``pass_w_tag[6:0]``,
``pass_w_valid``) enters on the west edge and leaves on the east edge as
``pass_e_*`` exactly two ``clk_fabric`` cycles later. The 4-bit credit return
enters on the east edge as ``pass_e_credit`` and leaves on the west edge as
``pass_w_credit`` two cycles later. The stages have no ready, no enable and no
reset, so nothing is ever dropped or held. The chip must account for the two
cycles of latency in its credit loop.

The west and east pins of the pass-through lie in a corridor along the bottom
120 um of the block, on Metal3 and Metal5, in the same order on both edges so
that every bit runs straight through. The pin order is kept as a committed
file under ``flow/``, written with the floorplan and read by it. The chip's
neighbours on the west and east should take their pins in the same order to
avoid crossings at the block's edges.

Scan
----

The block has 16 scan chains. Chains 0 to 14 are clocked by ``clk_core`` and
chain 15 by ``clk_fabric``, and no chain mixes the two clocks, so the chip's
test controller must shift chain 15 on ``clk_fabric``. ``scan_en`` is high in
shift mode and must be low in functional mode. In shift mode the block's reset
synchronizer is bypassed, so ``rst_core_n`` controls the core reset directly.
The chain lengths are recorded in the run table in ``runs/``.

Power
-----

The block's supply pins (``VDD`` and ``VSS``) are TopMetal1 straps that
run across the whole block. Signals use Metal1 to Metal5, and TopMetal2 is
left to the chip, which connects its TopMetal2 grid to the block's TopMetal1
pins wherever they cross. The chip may route signals over the block on
TopMetal2 only.

The static IR drop of the block is at most 3% of each rail, measured from the
block's supply pins. This is the block's own share, and the chip's grid adds
its own drop above it, so the chip must budget its share to the block's pins
separately. The block's measured figure is in the run table in ``runs/``.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the block's layout, cells and SRAMs merged
   * - LEF
     - the abstract, with pins, blockages up to TopMetal1 and the supply pins
   * - Liberty
     - the block's timing at the slow and the fast corner
   * - netlist
     - the routed Verilog netlist, with the scan chains
   * - SPEF
     - the extracted parasitics of the routed block
   * - SDC
     - the constraints of the ``func`` and ``shift`` modes

All six are built by make from a clean checkout and the installed tools. The
block uses only the yield-approved subset of the SG13G2 core library, and the
netlist, the routed database and the GDS are checked to hold no other cell.
Whether the delivered database is signed off, and any target that is still
missed, is stated in the repository's README.
