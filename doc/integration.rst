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
their edge, 0.96 um apart and alternately on Metal2 and Metal4. The port list,
the stream handshake and the beat formats are given in the Interface
document.

Outline
-------

The block is a rectangle of 3204.00 x 2135.70 um (6.843 mm2), with its long
side east to west. Its core is 3183.84 x 2113.02 um, inset 10.08 um from the
west and east edges and 11.34 um from the north and south edges. The fifteen
SRAMs stand in ten upright columns across the middle of the die, and the
pass-through runs along the bottom 120 um of the core. These figures are those
of the layout run ``freeze`` (RTL at commit ``34fa9df``).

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

Each clock has its own tree inside the block, balanced to its own registers,
with the SRAM clock pins on a branch of ``clk_core`` that leads the registers.
The chip supplies each clock at its pin with no constraint of phase between
the two. In shift mode both clocks run at 25 MHz. The insertion delays from
the clock pins, measured in run ``freeze`` on the routed layout, are:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow corner
     - Fast corner
   * - ``clk_core``, 15,324 registers
     - 1.83 to 2.35 ns, mean 2.23 ns
     - 0.80 to 1.02 ns, mean 0.97 ns
   * - ``clk_fabric``, 536 registers
     - 0.87 to 0.89 ns
     - 0.39 to 0.40 ns
   * - ``clk_core`` lead of the 15 SRAM clock pins over the registers' mean
     - 0.322 to 0.397 ns
     - 0.135 to 0.171 ns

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
120 um of the core, at the same heights on both edges, so that every bit runs
straight through. The committed pin order file of the flow lists one west and
east pin pair per line, from the south upwards: ``pass_w_valid``, the tag
from bit 0, the data from bit 0 and the credit from bit 0, each beside its
``pass_e_*`` partner. The rows are 0.42 um apart from about 2 um above the
core's south edge, alternately on Metal3 and Metal5, and the 268 rows take
112.6 um. ``clk_fabric`` enters on the west edge on Metal3, two rows above the
top pass-through row and still inside the corridor. The chip's neighbours on
the west and east should take their pins in the same order to avoid crossings
at the block's edges.

Scan
----

The block has 16 scan chains. Chains 0 to 14 are clocked by ``clk_core`` and
chain 15 by ``clk_fabric``, and no chain mixes the two clocks, so the chip's
test controller must shift chain 15 on ``clk_fabric``. ``scan_en`` is high in
shift mode and must be low in functional mode. In shift mode the block's reset
synchronizer is bypassed, so ``rst_core_n`` controls the core reset directly.
Each core chain serves a strip of the die, and its ``scan_in`` and
``scan_out`` pins lie on the south edge below its strip. In run ``freeze``
the core chains hold 994 to 1,102 flops and chain 15 holds 536, so a full load
takes 1,102 shift cycles.

Power
-----

The block's supply pins (``VDD`` and ``VSS``) are TopMetal1 straps that run
north to south over the whole height of the block, in VDD and VSS pairs about
40 um apart, with a wider pair over each SRAM column's ``VDD!`` zone. Signals
use Metal1 to Metal5, and TopMetal2 is left to the chip, which connects its
TopMetal2 grid to the block's TopMetal1 pins wherever they cross. The chip may
route signals over the block on TopMetal2 only.

The static IR drop of the block is at most 3% of each rail, measured from the
block's supply pins. This is the block's own share, and the chip's grid adds
its own drop above it, so the chip must budget its share to the block's pins
separately. In run ``freeze`` the flow's static analysis, at a toggle rate of
0.2 on every net (257 mW at the slow corner), gives 0.16% on ``VDD`` and
0.17% on ``VSS``, and the sign-off analysis at the power of the testbench's
workload (167 mW) gives 0.09% and 0.08%.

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
