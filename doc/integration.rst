Integration notes
=================

``mvr`` is a hard block with two clock domains. The core domain on
``clk_core`` (130 MHz) takes the reference and current luma streams from the
frame-memory fetch on its north edge and sends vector records to the
interpolator on its south edge. The fabric domain on ``clk_fabric``
(200 MHz) is only a pass-through of the interpolator's read-return bus, which
crosses the block from west to east, and of its credit return from east to
west. The two clocks are asynchronous, and no signal crosses between them
inside the block. The port list, the stream handshake and the beat formats
are given in the Interface document.

Every figure below belongs to the final layout built at ``35eb90c``
(DEF SHA-256 beginning ``a536515f``). Each figure names the run that made
it:

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
   * - ``so-mvr-35eb90c``
     - ``make final`` at ``35eb90c`` in the working tree, the project's own
       checks on that layout (``make flow-reports``, the floorplan, scan and
       routed-layout checks, the cell-list check, the proofs, ``make
       scan-shift``, the four-state check and ``make scan-enable-report``)
       and ``signoff run signoff/mvr.toml --record`` on it
   * - ``make handoff`` and ``make handoff-check`` on that layout
     - the hand-off views with the parasitics of ``so-mvr-35eb90c``, and
       their readback (Hand-off views)

The sign-off command ended in ``SIGNOFF PASS mvr: 29 passed``, and five
checks do not apply to this block (``frozen``, ``rebuilt``, ``levels``,
``faults`` and ``record``). Every own check passed as well, so the views are
those of a layout that passes sign-off. ``make signoff`` in a clean clone
of ``1f376a2`` (run ``whole-1f376a2``) rebuilt this layout byte for byte and
passed at every level, with parasitics equal to these but for their date
line.

The four lanes retire up to one vector per ``clk_core`` cycle. A 1920 x 1080
frame takes about 2,080,000 cycles, 16.00 ms, so the block takes up to
62.5 frames/s (129.6 Mvectors/s) of that size (Specification, section
Throughput). The testbench's workload, a 1920 x 256 frame with the south
port always ready, measured 128.31 Mvectors/s (498,018 cycles) in
``so-mvr-35eb90c``.

Outline
-------

The block is a rectangle of 3204.00 x 2135.70 um (6.843 mm2), with its long
side east to west. Its core is 3183.84 x 2113.02 um, inset 10.08 um from the
west and east edges and 11.34 um from the north and south edges. The fifteen
SRAMs stand upright in ten columns across the middle of the die, from
y = 281.61 to 1850.57 um, and the pass-through runs along the bottom 120 um
of the core. These figures come from the layout and the floorplan check of
``so-mvr-35eb90c``.

Pins
----

The block has 788 signal pins and two supply pins. Every signal pin is a
0.3 x 1.0 um shape at the die edge (1.0 x 0.3 um on the west and east
edges). Positions are pin centres in um from the block's south-west corner,
in the layout of ``so-mvr-35eb90c``:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Position
   * - north
     - ``north_ref_*``, ``clk_core``, ``rst_core_n``, ``north_cur_*``
     - 138
     - Metal2 69, Metal4 69
     - x = 1536.00 to 1667.52
   * - south
     - ``south_*``, ``scan_en``
     - 81
     - Metal2 41, Metal4 40
     - x = 1562.88 to 1639.68
   * - south
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 32
     - Metal2 17, Metal4 15
     - below each chain's strip (section Scan)
   * - west
     - ``pass_w_valid``, ``pass_w_tag``, ``pass_w_data`` in,
       ``pass_w_credit`` out, ``clk_fabric``
     - 269
     - Metal3 135, Metal5 134
     - y = 13.44 to 126.84
   * - east
     - ``pass_e_valid``, ``pass_e_tag``, ``pass_e_data`` out,
       ``pass_e_credit`` in
     - 268
     - Metal3 134, Metal5 134
     - y = 13.44 to 125.58
   * - top
     - ``VDD``, ``VSS``
     - 2
     - TopMetal1
     - section Power

North and south pins stand 0.96 um apart, alternately on Metal2 and Metal4,
in the dictionary order of their names, with ``clk_core`` and ``rst_core_n``
between the reference and the current ports. The pass-through pins are
described in section Pass-through. No signal pin lies above Metal5.

Port timing
-----------

The budgets are the chip's share of each period. Each one counts from the
mean clock arrival at the block's own registers of that clock at the same
corner (section Clocks), so the block's insertion delay is already inside
them. The ready outputs on the north edge take the output budget and
``south_ready`` the input budget, so the fetch and the interpolator must
register them like the data. Every stream port is registered inside the
block at the port.

Worst slack of each group of ports in the ``func`` mode, in ns at the slow,
typical and fast corners, timed through each port on the routed database of
``so-mvr-35eb90c`` with its sign-off parasitics and the hand-off SDC of the
corner:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (ns)
     - Setup slack
     - Hold slack
   * - north inputs
     - input delay 0.0 to 3.8
     - 0.990, 2.002, 2.587
     - 0.244, 0.126, 0.062
   * - ``north_ref_ready``, ``north_cur_ready``
     - output delay 0.0 to 3.1
     - 3.382, 3.773, 3.992
     - 0.745, 0.427, 0.252
   * - south outputs
     - output delay 0.0 to 3.1
     - 2.437, 3.157, 3.557
     - 0.542, 0.309, 0.179
   * - ``south_ready``
     - input delay 0.0 to 3.8
     - 0.714, 1.856, 2.493
     - 0.473, 0.260, 0.135
   * - ``pass_w_*`` and ``pass_e_credit`` in
     - input delay 0.0 to 2.75
     - 0.586, 1.203, 1.557
     - 0.322, 0.172, 0.084
   * - ``pass_e_*`` and ``pass_w_credit`` out
     - output delay 0.0 to 2.25
     - 0.335, 1.273, 1.813
     - 0.719, 0.413, 0.250
   * - ``rst_core_n``
     - at most 3.0 to the synchronizer
     - 1.975, 2.374, 2.589
     -

Every port meets its budget at every corner. ``rst_core_n`` is bounded from
the pin to the synchronizer's clear pins with no clock latency counted, and
has no hold check.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Functional period
     - Shift period
     - Registers
   * - ``clk_core``
     - north edge, x = 1602.24
     - 7.692 ns
     - 40 ns
     - 15,549 flops and the 15 SRAMs
   * - ``clk_fabric``
     - west edge, y = 126.84
     - 5.000 ns
     - 40 ns
     - 536 flops

Each clock has its own tree inside the block, balanced to its own registers,
and the SRAM clock pins take a branch of ``clk_core`` that leads the
registers. The chip supplies each clock at its pin with no phase relation
between the two. Clock arrival at the flops, midway between early and late,
in the sign-off timer of ``so-mvr-35eb90c`` (ns):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Typical corner
     - Fast corner
   * - ``clk_core``, mean
     - 2.299
     - 1.418
     - 0.911
   * - ``clk_core``, range
     - 2.195 to 2.436
     - 1.353 to 1.498
     - 0.858 to 0.964
   * - ``clk_fabric``, mean
     - 1.217
     - 0.764
     - 0.502
   * - ``clk_fabric``, range
     - 1.203 to 1.228
     - 0.752 to 0.774
     - 0.489 to 0.511
   * - worst port register off the ``clk_core`` mean, 450 registers
     - 0.105
     - 0.065
     - 0.053
   * - worst port register off the ``clk_fabric`` mean, 536 registers
     - 0.014
     - 0.011
     - 0.013

The means are the references of the port budgets and of the hand-off SDC.
The worst clock slew at a register is 62 ps at the typical corner.
``make flow-reports`` in ``so-mvr-35eb90c`` measures the same trees on the
flow's own extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - ``clk_core`` insertion delay, 15,564 registers
     - 1.672 to 2.298 ns, mean 2.169 ns, skew 0.626 ns
     - 0.704 to 0.967 ns, mean 0.914 ns, skew 0.263 ns
   * - ``clk_fabric`` insertion delay, 536 registers
     - 1.137 to 1.155 ns, skew 0.018 ns
     - 0.491 to 0.500 ns, skew 0.009 ns
   * - SRAM clock lead over the ``clk_core`` mean, 15 pins
     - 0.372 to 0.498 ns (aim 0.40 within 0.10)
     - 0.148 to 0.210 ns
   * - north and south port registers within their window of the mean
     - 423 of 423
     - 423 of 423

The window of a port register is 2% of its period or 0.3 ns, whichever is
larger, and 3% or 0.5 ns for an SRAM.

Reset
-----

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset
     - Behaviour
   * - core, ``clk_core``
     - ``rst_core_n``, active low
     - Asserted asynchronously at any time and released through the two-flop
       synchronizer ``u_reset_sync``, so the chip needs no synchronizer of
       its own. While it is low, and until the release reaches the core
       registers, ``north_ref_ready``, ``north_cur_ready`` and
       ``south_valid`` are low. Frames in flight are lost.
   * - fabric, ``clk_fabric``
     - none
     - The outputs follow the inputs two ``clk_fabric`` edges later, also
       through a core reset, and are unknown only for the first two edges
       after power-up.

What a core reset does at each port, and which beats are dropped after it,
is given in the Interface document, section Reset. In ``so-mvr-35eb90c``
the synchronized release meets recovery with 0.962 ns at the slow corner and
removal with 0.351 ns at the fast corner. In shift mode the synchronizer is
bypassed, so ``rst_core_n`` drives the clear pins of the core flops directly,
and the tester must hold it high while shifting.

Pass-through
------------

The 264-bit read-return bus (``pass_w_data[255:0]``, ``pass_w_tag[6:0]``,
``pass_w_valid``) enters on the west edge and leaves on the east edge as
``pass_e_*`` exactly two ``clk_fabric`` cycles later. The 4-bit credit return
enters on the east edge as ``pass_e_credit`` and leaves on the west edge as
``pass_w_credit`` two cycles later. The stages have no ready, no enable and no
reset, so nothing is dropped or held, and the chip must count the two cycles
in its credit loop.

The pin order file (``pass_pin_order.txt``) lists one west and east pair per
line from the south upwards: ``pass_w_valid``, the tag from bit 0, the data
from bit 0 and the credit from bit 0, each beside its ``pass_e_*`` partner at
the same height. In the layout of ``so-mvr-35eb90c`` the 268 rows lie 0.42 um
apart from y = 13.44 um (2.10 um above the core's south edge) to
y = 125.58 um, alternately on Metal3 and Metal5 from Metal3.
``clk_fabric`` enters on the west edge on Metal3 at y = 126.84 um, two free
tracks above the top row and inside the corridor. The chip's neighbours on
the west and east should take their pins in the same order to avoid
crossings at the block's edges.

Scan
----

Every flop is a scan flop, on one of 16 chains. Chains 0 to 14 are clocked by
``clk_core`` and chain 15, which holds the pass-through's flops, by
``clk_fabric``. No chain mixes the two clocks, so the chip's test controller
must shift chain 15 on ``clk_fabric``. ``scan_en`` is high in shift mode and
must be low in functional mode. Each core chain serves a strip of the die,
with its pins on the south edge below the strip, except that chain 7's pins
stand just east of the south stream pins. Lengths come from the floorplan
and scan check of ``so-mvr-35eb90c``, and pin positions from its layout:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
   * - 0
     - ``clk_core``
     - 1,014
     - 106.56
     - 108.48
   * - 1
     - ``clk_core``
     - 1,015
     - 320.64
     - 322.56
   * - 2
     - ``clk_core``
     - 1,015
     - 533.76
     - 535.68
   * - 3
     - ``clk_core``
     - 1,015
     - 747.84
     - 749.76
   * - 4
     - ``clk_core``
     - 1,015
     - 960.96
     - 962.88
   * - 5
     - ``clk_core``
     - 1,015
     - 1175.04
     - 1176.96
   * - 6
     - ``clk_core``
     - 1,113
     - 1388.16
     - 1390.08
   * - 7
     - ``clk_core``
     - 1,113
     - 1640.64
     - 1641.60
   * - 8
     - ``clk_core``
     - 1,114
     - 1815.36
     - 1817.28
   * - 9
     - ``clk_core``
     - 1,022
     - 2029.44
     - 2031.36
   * - 10
     - ``clk_core``
     - 1,022
     - 2242.56
     - 2244.48
   * - 11
     - ``clk_core``
     - 1,023
     - 2456.64
     - 2458.56
   * - 12
     - ``clk_core``
     - 1,017
     - 2669.76
     - 2671.68
   * - 13
     - ``clk_core``
     - 1,018
     - 2883.84
     - 2885.76
   * - 14
     - ``clk_core``
     - 1,018
     - 3096.96
     - 3098.88
   * - 15
     - ``clk_fabric``
     - 536
     - 1068.48
     - 2136.00

The chains hold 16,085 flops, and a full load takes 1,114 shift cycles
(44.56 us at 40 ns). ``make scan-shift`` in the same run shifted every chain
of the routed netlist, 2,244 shift cycles, with no wrong or unknown bit.

In shift mode both clocks run at 40 ns. The input and output delays of the
scan ports must lie between 0.0 and 10.0 ns from the mean clock arrival of
their chain's clock (section Clocks). Worst slack in shift mode, from the
hand-off views (``mvr_shift_ports.txt``, built on ``so-mvr-35eb90c``), in ns
at the slow, typical and fast corners:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Setup slack
     - Hold slack
   * - ``scan_in[14:0]``
     - ``clk_core``
     - 27.441, 27.974, 28.266
     - 0.243, 0.130, 0.065
   * - ``scan_out[14:0]``
     - ``clk_core``
     - 27.453, 27.990, 28.302
     - 0.497, 0.281, 0.156
   * - ``scan_in[15]``
     - ``clk_fabric``
     - 28.046, 28.351, 28.510
     - 0.267, 0.131, 0.056
   * - ``scan_out[15]``
     - ``clk_fabric``
     - 27.879, 28.249, 28.455
     - 0.735, 0.414, 0.244

Every scan port meets its budget at every corner.

Scan enable
-----------

Both modes hold ``scan_en`` constant by case analysis (0 in ``func`` and 1 in
``shift``), so the sign-off timing does not cover the network behind it. That
network is a tree of 3,374 buffers from the pin to the scan enable of every
scan flop, the test enable (``SCE``) of every clock gate and the select of the
reset bypass (section Reset). ``make scan-enable-report`` times it on its own
at the slow corner. It releases ``scan_en``, gives it an input delay of 0.0 ns
from the mean arrival of each clock, as the port budgets count, and judges
every load against its own clock. The figures below come from that target in
``so-mvr-35eb90c``, on the final DEF and the flow's extraction of it.
Arrivals count from the change at the pin and include the delay of the
driving cell that the constraints assume.

.. list-table::
   :header-rows: 1

   * - Loads
     - Pins
     - Latest arrival (ns)
     - Instance
   * - scan enable of the scan flops
     - 16,085
     - 5.203
     - ``u_lane_1.u_control.in_tag[7]$_DFF_P_``
   * - test enable of the clock gates
     - 89
     - 5.132
     - ``u_packer.g_lane[1].u_queue.g_entry[2].u_gate.u_cell``
   * - select of the reset bypass
     - 1
     - 4.920
     - ``_1218_``

A capture edge takes the new value of ``scan_en`` only if it has settled at
every load by the setup time of that pin. Counted back from a capture edge at
the mean clock arrival, the test controller must therefore settle ``scan_en``
at its pin ahead of the edge by the arrival, plus the setup time, plus the
clock offset, plus the setup uncertainty of the ``func`` mode. The clock offset
is the late clock arrival at the register that the port budgets refer to, less
the early clock arrival at the capture pin. The worst pin of each group at the
slow corner, in ns:

.. list-table::
   :header-rows: 1

   * - Loads
     - Clock
     - Arrival
     - Setup
     - Clock offset
     - Uncertainty
     - Settle before the edge
   * - scan flops
     - ``clk_core``
     - 5.076
     - 0.480
     - 0.288
     - 0.231
     - 6.075
   * - scan flops
     - ``clk_fabric``
     - 4.828
     - 0.373
     - 0.134
     - 0.150
     - 5.485
   * - clock gates
     - ``clk_core``
     - 5.075
     - 0.299
     - 1.112
     - 0.231
     - 6.717
   * - reset pins of the core flops, through the reset bypass
     - ``clk_core``
     - 10.412
     - 0.223 (recovery)
     - 0.265
     - 0.231
     - 11.131

The clock gates take their clock near the root of the tree, 1.112 ns ahead of
the reference register, so they need ``scan_en`` earliest. At the functional
periods ``scan_en`` settles within one ``clk_core`` cycle before a capture
edge (6.717 of 7.692 ns) but not within one ``clk_fabric`` cycle (5.485 of
5.000 ns), so for a capture of chain 15 at 200 MHz ``scan_en`` must change at
least two ``clk_fabric`` cycles before the capture edge. When ``scan_en``
falls, the reset bypass hands the core reset from ``rst_core_n`` to the
synchronizer. Where the two differ, the reset pins of the core flops change up
to 10.412 ns later and need 11.131 ns before a ``clk_core`` edge, which is
more than one functional cycle. With the shift period of 40 ns and its
uncertainty of 1.200 ns, the same pins need 7.044, 6.535, 7.686 and
12.100 ns, all within one cycle. Only the latest arrival is reported, so
hold at these pins after a change of ``scan_en`` is not judged.

Power
-----

``VDD`` and ``VSS`` are TopMetal1 pins, each made of 83 straps that run north
to south over the whole height of the block (249 pin shapes a net). The
straps are 3.0 um wide, with one VDD and VSS pair about every 40 um, and a
5.0 um pair over the ``VDD!`` zone of each of the ten SRAM columns. Signals
use Metal1 to Metal5, and TopMetal2 is left to the chip.

Power at the testbench's workload (``test=workload``, a 1920 x 256 frame
with the south port always ready, 3.83 ms at the functional periods),
``so-mvr-35eb90c``, ``func`` mode at the typical corner, from sign-off's
per-instance power, the clock network being the clock buffers and gates:

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
   * - clock network
     - 27.1
   * - sequential cells
     - 71.1
   * - combinational cells
     - 43.6
   * - SRAMs
     - 27.1
   * - total (internal 113.5, switching 55.4, leakage 0.03)
     - 168.9

The activity comes from a simulation without cell delays, so glitch power is
left out.

The specification allows a static IR drop of 3% per rail for the chip, and
the drops of the chip's grid and of the block add. At the workload's power
the block's own drop, from its supply pins with ideal supplies there, is
0.075% (0.90 mV) on ``VDD`` and 0.073% (0.88 mV) on ``VSS``
(``so-mvr-35eb90c``). The chip's grid may therefore drop up to 2.92% of the
rail between its supply and the block's pins. The flow's own analysis, at a
toggle rate of 0.2 on every net (260 mW at the slow corner), gives the block
0.18% on ``VDD`` and 0.20% on ``VSS`` (final report of the same run), which
leaves 2.80% to the chip for a busier load.

Hand-off views
--------------

Every view is built by ``make handoff`` from the routed database, with the
parasitics of the sign-off run that timed that layout. The corners are
``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Step
     - Corner
   * - ``mvr.odb``, ``mvr.def``
     - routed database and its DEF
     - ``make final``, after the ECO stage
     -
   * - ``mvr.gds``
     - layout with the SRAM layouts merged
     - ``make final``
     -
   * - ``mvr.lef``
     - abstract: outline, pins, obstructions and supply pins
     - ``make handoff``, from the routed database
     -
   * - ``mvr.v``
     - routed netlist
     - ``make handoff``, from the routed database
     -
   * - ``mvr.pg.v``
     - routed netlist with supply pins, for LVS
     - ``make handoff``, from the routed database
     -
   * - ``mvr_slow_1p08V_125C.lib``, ``mvr_typ_1p20V_25C.lib``,
       ``mvr_fast_1p32V_m40C.lib``
     - timing model of the ``func`` mode
     - ``make handoff``, with the sign-off parasitics of its corner
     - one each
   * - ``mvr_<corner>.spef``
     - parasitics from sign-off's extraction, capacitances rescaled to whole
       picofarads
     - sign-off's extraction, rescaled by ``make handoff``
     - one each
   * - ``mvr_func_<corner>.sdc``, ``mvr_shift_<corner>.sdc``
     - constraints of each mode with the port references resolved
     - ``make handoff``, in the sign-off timer
     - one each
   * - ``pass_pin_order.txt``
     - pass-through pin order
     - ``make handoff``, copy of ``flow/pass_pin_order.txt``
     -

The abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole block
except the pins and their spacing, so the chip may route only TopMetal2 over
it. The timing models carry the block's 5% derates in their setup and hold
checks but not in their output arcs. The chip should derate the block's arcs
as it derates its own cells, and must not derate the models' checks again.
The port delays of each SDC refer to a register whose clock arrival is the
mean of its clock's registers at that corner, so each SDC is read with the
netlist and the SPEF of its own corner. Units are ns and pF. The block uses
only the yield-approved subset of the SG13G2 core library, and the own cell
check of ``so-mvr-35eb90c`` finds no other cell in its netlist, routed
database or GDS. ``make handoff-check`` reads the views back and runs the
same cell check on the hand-off netlists, DEF and GDS. Both targets take
``HANDOFF_LEVEL`` (``mvr`` by default) to build the views of another level,
such as those of the two-lane part (section Two-lane part).

Spare cells
-----------

The released layout contains no spare cells. Every instance of its DEF
either comes from the synthesized netlist or was added by the flow, and every
instance other than fill cells and antenna diodes drives a net:

.. list-table::
   :header-rows: 1

   * - Instances
     - Count
   * - from the synthesized netlist, the SRAMs included
     - 100,437
   * - logic cells added at the clock tree stage in place of synthesized ones
       (``remap*``)
     - 647
   * - buffers and inverters added by the flow (clock trees, ``scan_en``
       tree, port buffers, repair and hold buffers)
     - 26,857
   * - tie cells
     - 4,966
   * - antenna diodes
     - 244
   * - fill cells
     - 528,026
   * - total
     - 661,177

No instance name marks a spare cell. The count was made on the final DEF of
``so-mvr-35eb90c`` against the synthesized netlist, by instance name and by
the connection of every output pin.

A metal-only change can therefore only reconnect pins of cells that are
already placed, and use nets that already exist, such as a copy of a signal
behind a buffer of the repair trees or the output of a tie cell. The residual
ECO is such a change. A change that needs a new gate, an inverter where no
inverted copy exists, or a hold buffer needs a base-layer change. The new
cells are then placed in free sites, which the fill cells now hold
(1.86 mm2), and new masks are made for the front-end layers as well as for the
metal and via layers that change.

Residual ECO
------------

Release 1.2 is release 1.1 with one metal-only change. Bits 31:16 of each
record now carry the sum of absolute displaced frame differences divided by
four and rounded down, 0 to 36,720, where release 1.1 carried the sum itself
limited to 65,535. One unit is 1/16 of a grey level of summed error. The
interpolator's weighting must use the new scale, and no record reaches
65,535 any more. Vectors, the record format, ports, clocks and port budgets
are unchanged (Residual ECO run record).

The ECO is made on the layout of ``35eb90c`` that the sections above
describe, into ``build/eco/final`` (DEF SHA-256 beginning ``dcbda89d``).
Every cell keeps its master and place, and only Metal1 to Metal5 and their
vias change, at 128 nets, by a one-off comparison of the two final DEFs.
``signoff run signoff/mvr_residual.toml --record`` on the ECO layout (run
``so-res-35eb90c``) printed ``SIGNOFF PASS mvr_residual: 30 passed``, its
``frozen`` check among them with no change to the base layers, ports, pins,
pin order, outline, clock tree or the layers above Metal5. Its views were
built by ``make handoff HANDOFF_LEVEL=mvr_residual`` into
``build/handoff-residual`` with the parasitics of that run and read back by
``make handoff-check HANDOFF_LEVEL=mvr_residual``, with 83 items and the
cell-list check passed and none failed. ``make signoff`` in a clean clone
of ``1f376a2`` (run ``whole-1f376a2``) rebuilt the ECO layout byte for byte
and passed. Compared with the views of
``mvr`` (section Hand-off views):

.. list-table::
   :header-rows: 1

   * - View
     - Change
   * - ``mvr.gds``, ``mvr.def``, ``mvr.odb``
     - new wiring of the 64 residual register inputs
   * - ``mvr.v``, ``mvr.pg.v``
     - 64 register inputs on other nets, no instance added or removed
   * - ``mvr_<corner>.spef``
     - the 128 changed nets and the coupling beside them. The 64 nets that
       the residual registers no longer read are left out (134,195 nets
       against 134,259)
   * - ``mvr_<corner>.lib``
     - the minimum period of ``clk_core`` 10.5 ps longer at the typical
       corner (4.523 ns) and 7.6 ps longer at the fast corner (3.092 ns), one
       setup entry of ``south_ready`` 0.01 ps apart, every other value equal
   * - ``mvr_<mode>_<corner>.sdc``
     - equal but for the date line, with the same reference registers
   * - ``mvr.lef``, ``mvr_shift_ports.txt``, ``pass_pin_order.txt``
     - none

The worst slacks of both modes at every corner are those of ``mvr``, in
sign-off and through the models and flat timing of the views. The power at
the workload is 168.8 mW and the IR drop that of ``mvr``.

What the chip provides
----------------------

- ``clk_core`` at 7.692 ns on the north pin and ``clk_fabric`` at 5.000 ns on
  the west pin, both at 40 ns in shift mode, with the chip's own registers at
  the block's ports timed against the mean arrivals of section Clocks.
- A TopMetal2 grid over the block, connected to every TopMetal1 strap of
  ``VDD`` and ``VSS`` that it crosses.
- A test controller that shifts chains 0 to 14 on ``clk_core`` and chain 15
  on ``clk_fabric``, holds ``scan_en`` low in functional mode and holds
  ``rst_core_n`` high while shifting.
- A credit loop that counts the pass-through's two cycles in each direction.
- A fetch that keeps both north streams flowing. With one stream stopped, the
  block takes at most 24 more lines of the reference frame, or 6 more lines
  of the current frame, than the stopped stream has delivered, and two beats
  beyond that.
- A fetch that never lets the reference stream run more than two pairs ahead
  of the current stream, nor the current stream more than one pair ahead of
  the reference stream (Interface, section Frame start and pairing).

Not checked
-----------

No chip-level route was run over the abstract, and ``mvr.pg.v`` was not run
through LVS. The shift mode has no timing model. The ECO stage reads its own
extraction at the slow corner alone, so hold after it is judged by sign-off
and by the routed-layout check (``make flow-route-checks``), which reads the
flow's final extraction at the slow and fast corners. Sign-off's comparison
of the RTL with the routed netlist rests on 64 random runs of 20,000 cycles,
not on a proof, for 1,297 of its 53,008 compare points (register next
states).

``make handoff`` and ``make handoff-check`` were run on the layout of
``35eb90c`` with the parasitics of ``so-mvr-35eb90c``, and 83 items and the
cell-list check passed and none failed. Through the timing models every port
of the three corners lies within 3.6 ps of the block's own timing, and the
hand-off netlist, SDC and SPEF give sign-off's worst slacks within 1 ps in
both modes. The cell-list check finds no off-list instance in ``mvr.v`` and
``mvr.pg.v`` (133,151 instances each) or in ``mvr.def`` and ``mvr.gds``
(661,177).

Two-lane part
-------------

``mvr_2lane`` is the derivative of the block for 30 Hz sources. It is the
same design at ``LANES = 2``, with nine SRAMs and an outline of its own, and
it has the function of release 1.2, so bits 31:16 of each record carry the
residual divided by four (section Residual ECO). Its ports, clocks, modes,
port budgets, reset, pass-through and scan ports are those of ``mvr``, name
for name and width for width (Specification, section Two-lane part).
Everything in the sections above that this section does not restate holds
for the two-lane part as well.

The figures of this section come from the final layout built at
``64d0f40`` (DEF SHA-256 beginning ``8ae85da1``). The flow of ``35eb90c``
runs the same steps for this part, since its residual placement step is
switched off here. Figures of ``mvr`` given for comparison are those of the
sections above.

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
   * - ``so-2lane-64d0f40``
     - ``make final-2lane`` at ``64d0f40`` in the working tree, the
       project's own checks on that layout and ``signoff run
       signoff/mvr_2lane.toml --record`` on it
   * - ``make handoff HANDOFF_LEVEL=mvr_2lane`` and ``make handoff-check
       HANDOFF_LEVEL=mvr_2lane`` on that layout
     - the two-lane views with the parasitics of ``so-2lane-64d0f40``, and
       their readback (Hand-off views of the two-lane part)

The sign-off command printed ``SIGNOFF PASS mvr_2lane: 29 passed``, with
setup at +0.217 ns and hold at +0.033 ns, and every own check passed.
``make signoff`` in a clean clone of ``1f376a2`` (run ``whole-1f376a2``)
rebuilt this layout byte for byte and passed.

Rate and passes
~~~~~~~~~~~~~~~

Two lanes retire at most 65 Mvectors/s, half the rate of ``mvr``. A
1920 x 1080 frame takes two passes of about 16 ms, so the part serves
sources of up to 30 Hz only (62.2 Mvectors/s at full size). The two passes
take 32.0 ms of the 33.3 ms of a 30 Hz frame. The bench's workload, a
1920 x 256 frame in two passes, measured 64.15 Mvectors/s (996,040 cycles)
in ``so-2lane-64d0f40``.

Each pass runs two stripes of 480 columns, and the frame-memory fetch sends
every frame pair once for each pass, ``ceil(ceil(W / 480) / 2)`` times
(Design review, section Two-lane part, finding D1):

.. list-table::
   :header-rows: 1

   * - Width ``W``
     - Stripes
     - Copies sent
     - Stripes of pass 0
     - Stripes of pass 1
   * - 8 to 960
     - 1 or 2
     - 1
     - 0 and 1
     -
   * - 968 to 1920
     - 3 or 4
     - 2
     - 0 and 1
     - 2, or 2 and 3

Each copy is a whole frame pair as ``mvr`` takes it (Interface, section
Frames and pairs): a configuration beat and all ``W * H / 8`` current beats
on the current stream, and all reference beats with ``north_ref_first`` on
the first. Every copy takes a new pair number, counted modulo 4 as for any
frame pair, on ``north_ref_pair`` and in bits 29:28 of the configuration
beat. Bits 31:30 of the configuration beat carry the pass number, 0 or 1.
The records of a copy carry the stripe numbers of its pass on
``south_stripe``, so the interpolator finds stripes 0 and 1 of a 1920-pixel
pair in the first copy and stripes 2 and 3 in the second. ``mvr`` ignores
bits 31:30 and takes every pair once.

A copy whose pass number lies beyond the last pass of its width, such as a
second copy of a 960-pixel pair, is treated as a frame out of step. Its
configuration beat and current beats are accepted and discarded, and its
reference copy is discarded by the next pairing, so it costs the time of a
frame and sends no record.

The block counts no passes. A core reset during a copy loses that copy as
it loses any frame in flight (Interface, section Reset), and the stripes of
that pass stay incomplete for its pair. The next copy runs the stripes of
the pass number that it carries, and every later pair is whole (Design
review, section Two-lane part, finding D2). A reset after the last record of
a copy has left the south port, and before the next copy starts, loses no
record of the pair. The block never repeats a pass, so the fetch must send
a cut pass again, with a new pair number, if the interpolator needs its
stripes.

Outline and pins
~~~~~~~~~~~~~~~~

The part is a rectangle of 2432.64 x 1621.62 um (3.945 mm2), with its long
side east to west. Its core is 2412.48 x 1598.94 um, inset 10.08 um from
the west and east edges and 11.34 um from the north and south edges. The
nine SRAMs stand in three tiles from west to east (lane 0, the current line
store, lane 1). The six upright strips span y = 349.65 to 1134.13 um. The
flat SRAMs of the lanes lie along the south side from y = 134.19 to
325.53 um, and that of the line store along the north side from
y = 1158.57 to 1349.91 um, so a channel of about 24 um separates each
flat SRAM from the ends of the strips. These figures, and the pin
positions below, come from the layout of ``so-2lane-64d0f40``. Positions are
pin centres in um from the south-west corner:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Position
   * - north
     - ``north_ref_*``, ``clk_core``, ``rst_core_n``, ``north_cur_*``
     - 138
     - Metal2 69, Metal4 69
     - x = 1150.08 to 1281.60
   * - south
     - ``south_*``, ``scan_en``
     - 81
     - Metal2 40, Metal4 41
     - x = 1177.92 to 1254.72
   * - south
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 32
     - Metal2 17, Metal4 15
     - section Scan of the two-lane part
   * - west
     - ``pass_w_*`` in and ``pass_w_credit`` out, ``clk_fabric``
     - 269
     - Metal3 135, Metal5 134
     - y = 13.44 to 126.84
   * - east
     - ``pass_e_*`` out and ``pass_e_credit`` in
     - 268
     - Metal3 134, Metal5 134
     - y = 13.44 to 125.58
   * - top
     - ``VDD``, ``VSS``
     - 2
     - TopMetal1
     - section Power of the two-lane part

The pin shapes, the order of the north and south pins and their pitch of
0.96 um are those of ``mvr``, with ``clk_core`` at x = 1216.32 um. The north
pins also keep their layers, but every south stream pin and ``scan_en`` lies
on the other layer of the pair (``south_data[0]`` on Metal4, where ``mvr``
has it on Metal2). On the west and east
edges, the shorter ones, every pass-through pin and ``clk_fabric`` stand at
exactly the height and on the layer that they have in ``mvr``: the 268
pairs of ``flow/pass_pin_order.txt`` from y = 13.44 um upwards, 0.42 um
apart, alternately on Metal3 and Metal5 from Metal3, and ``clk_fabric`` on
Metal3 at y = 126.84 um (section Pass-through). Both parts use the same pin
order file. Only the x coordinate of the east pins changes with the width
(pin centres at x = 2432.14 um), so the chip's west and east neighbours
need no change of pin order between the parts.

Clocks of the two-lane part
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk_core`` clocks 8,346 flops and the nine SRAMs, and ``clk_fabric`` the
536 flops of the pass-through. The port budgets count from the mean clock
arrival at the part's own registers, which differs from that of ``mvr``
(2.310 against 2.299 ns for ``clk_core`` at the slow corner). Clock arrival
at the flops in the sign-off timer of ``so-2lane-64d0f40`` (ns):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Typical corner
     - Fast corner
   * - ``clk_core``, mean
     - 2.310
     - 1.456
     - 0.964
   * - ``clk_core``, range
     - 2.185 to 2.560
     - 1.371 to 1.608
     - 0.898 to 1.066
   * - ``clk_fabric``, mean
     - 1.092
     - 0.682
     - 0.443
   * - worst port register off the ``clk_core`` mean, 437 registers
     - 0.250
     - 0.152
     - 0.102
   * - worst port register off the ``clk_fabric`` mean, 536 registers
     - 0.017
     - 0.011
     - 0.007

The worst ``clk_core`` port register at the slow and typical corners is
``u_mvr.u_lane_0.u_window.captured[1][0]``, which drives ``scan_out[5]`` in
shift mode, within sign-off's 0.5 ns. The worst clock slew at a register is
64 ps at the typical corner. The hand-off SDC of each corner refers the port
delays to a register at these means. The project's clock report in
``so-2lane-64d0f40``, on the flow's own extraction, measures the trees:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - ``clk_core`` insertion delay, 8,355 registers
     - 1.712 to 2.351 ns, mean 2.135 ns, skew 0.640 ns
     - 0.744 to 1.021 ns, mean 0.924 ns, skew 0.277 ns
   * - ``clk_fabric`` insertion delay, 536 registers
     - 1.005 to 1.031 ns, skew 0.026 ns
     - 0.429 to 0.440 ns, skew 0.011 ns
   * - SRAM clock lead over the ``clk_core`` mean, 9 pins
     - 0.376 to 0.423 ns (aim 0.40 within 0.10)
     - 0.161 to 0.180 ns
   * - north and south port registers within their window of the mean
     - 408 of 408
     - 408 of 408

Scan of the two-lane part
~~~~~~~~~~~~~~~~~~~~~~~~~

The part has the 16 chains of ``mvr`` on the same ports. Chains 0 to 14
are clocked by ``clk_core`` and chain 15, which holds the pass-through's
flops, by ``clk_fabric``. Each core chain serves a strip of the die with its
pins on the south edge below it. Chain 7's pins stand just east of the
south stream pins, and chain 15's near a third and two thirds of the
width, beside the two pass-through stages. Lengths come from the floorplan
and scan check of ``so-2lane-64d0f40``, and pin positions from its layout:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
   * - 0
     - ``clk_core``
     - 506
     - 80.64
     - 82.56
   * - 1
     - ``clk_core``
     - 507
     - 242.88
     - 244.80
   * - 2
     - ``clk_core``
     - 507
     - 405.12
     - 407.04
   * - 3
     - ``clk_core``
     - 506
     - 567.36
     - 569.28
   * - 4
     - ``clk_core``
     - 507
     - 729.60
     - 731.52
   * - 5
     - ``clk_core``
     - 507
     - 891.84
     - 893.76
   * - 6
     - ``clk_core``
     - 566
     - 1054.08
     - 1056.00
   * - 7
     - ``clk_core``
     - 567
     - 1255.68
     - 1256.64
   * - 8
     - ``clk_core``
     - 566
     - 1378.56
     - 1380.48
   * - 9
     - ``clk_core``
     - 567
     - 1540.80
     - 1542.72
   * - 10
     - ``clk_core``
     - 608
     - 1703.04
     - 1704.96
   * - 11
     - ``clk_core``
     - 608
     - 1865.28
     - 1867.20
   * - 12
     - ``clk_core``
     - 608
     - 2027.52
     - 2029.44
   * - 13
     - ``clk_core``
     - 608
     - 2189.76
     - 2191.68
   * - 14
     - ``clk_core``
     - 608
     - 2352.00
     - 2353.92
   * - 15
     - ``clk_fabric``
     - 536
     - 811.20
     - 1621.44

The chains hold 8,882 flops, and a full load takes 608 shift cycles
(24.32 us at 40 ns). ``make scan-shift-2lane`` in ``so-2lane-64d0f40``
shifted every chain of the routed netlist, 1,232 shift cycles, with no
wrong or unknown bit.
The scan port budgets are those of ``mvr``, and every scan port meets them
at every corner. Worst slack in shift mode, from the hand-off views
(``mvr_2lane_shift_ports.txt``, built on ``so-2lane-64d0f40``), in ns at
the slow, typical and fast corners:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Setup slack
     - Hold slack
   * - ``scan_in[14:0]``
     - ``clk_core``
     - 27.306, 27.928, 28.254
     - 0.342, 0.183, 0.083
   * - ``scan_out[14:0]``
     - ``clk_core``
     - 26.481, 27.405, 27.930
     - 0.655, 0.357, 0.209
   * - ``scan_in[15]``
     - ``clk_fabric``
     - 28.061, 28.340, 28.506
     - 0.289, 0.155, 0.076
   * - ``scan_out[15]``
     - ``clk_fabric``
     - 28.029, 28.336, 28.507
     - 0.614, 0.348, 0.203

The worst, 26.481 ns at ``scan_out[5]``, equals the worst output setup slack
of sign-off's shift mode in ``so-2lane-64d0f40``, and every shift path meets
setup and hold at every corner.

The ``scan_en`` tree of the part measures its wires round the macros and
keeps its buffers off them (Two-lane part: closure, section Scan enable).
``make scan-enable-report-2lane`` in ``so-2lane-64d0f40`` timed it at the
slow corner, on the flow's own extraction of the final layout, in the same
way as section Scan enable. The pin of each group that needs ``scan_en``
earliest, in the ``func`` mode, in ns:

.. list-table::
   :header-rows: 1

   * - Loads
     - Clock
     - Arrival
     - Setup
     - Clock offset
     - Uncertainty
     - Settle before the edge
   * - scan flops
     - ``clk_core``
     - 3.955
     - 0.325
     - 0.274
     - 0.231
     - 4.786
   * - scan flops
     - ``clk_fabric``
     - 3.057
     - 0.345
     - 0.122
     - 0.150
     - 3.674
   * - clock gates
     - ``clk_core``
     - 3.000
     - 0.305
     - 1.506
     - 0.231
     - 5.042
   * - reset pins of the core flops, through the reset bypass
     - ``clk_core``
     - 8.728
     - 0.255 (recovery)
     - 0.305
     - 0.231
     - 9.519

The latest scan flop is ``u_mvr.u_lane_1.u_control.g_row[0].row_group[0][9]``,
3.955 ns after the change at the pin, against 5.203 ns in ``mvr``. At the
functional periods ``scan_en`` settles at the scan flops and clock gates
within one cycle of either clock before a capture edge (5.042 of 7.692 ns
for ``clk_core`` and 3.674 of 5.000 ns for ``clk_fabric``), so unlike
``mvr`` the part needs no second ``clk_fabric`` cycle for chain 15. The
reset pins need 9.519 ns, more than one ``clk_core`` cycle, as in ``mvr``.
At the shift period of 40 ns, with its uncertainty of 1.200 ns, the groups
need 5.755, 4.724, 6.011 and 10.488 ns, all within one cycle.

Spare cells of the two-lane part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Unlike ``mvr``, the two-lane part carries spare gates for later metal-only
changes, about 1% of its cell area (Specification, section Spare cells).
There are 117 clusters, each of two ``sg13g2_inv_2``, one
``sg13g2_buf_2``, ``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_xor2_1``,
``sg13g2_mux2_1`` and ``sg13g2_a21oi_1``, and two ``sg13g2_tielo`` cells
that tie every input of the cluster low. Every output is unconnected, and
every spare and tie cell is fixed. A gate is named
``spare_<unit>_<cluster>_<cell>_<index>`` and a tie cell
``tielo_spare_<unit>_<cluster>_<index>``, for example
``spare_lane_0_12_nand2_2_3`` and ``tielo_spare_lane_0_12_0``. The DEF of
the views gives every one with its place, and the netlists with its
connections. By unit, in the final DEF of ``so-2lane-64d0f40`` (lower-left
corners of the gates):

.. list-table::
   :header-rows: 1

   * - Unit
     - Clusters
     - Gates
     - Placed within x (um)
     - Placed within y (um)
   * - ``lane_0``
     - 46
     - 368
     - 38.9 to 806.9
     - 359.1 to 1598.9
   * - ``line_store``
     - 4
     - 32
     - 1030.6 to 1367.0
     - 638.8 to 1364.6
   * - ``ingest``
     - 7
     - 56
     - 1132.3 to 1307.0
     - 616.1 to 1478.0
   * - ``packer``
     - 10
     - 80
     - 817.0 to 1536.0
     - 136.1 to 332.6
   * - ``pass_through``
     - 4
     - 32
     - 853.4 to 1500.0
     - 11.3 to 139.9
   * - ``lane_1``
     - 46
     - 368
     - 1642.6 to 2415.8
     - 370.4 to 1602.7

The packer's clusters lie in the pocket between the lanes' flat SRAMs,
with the packer. The lower-left corners of a cluster's cells lie within
40 um of each other in x and in y, among the cells of their unit. A
metal-only change takes a gate of the nearest cluster, moves its inputs from
the tie net to the signals it needs and connects its output. The final DEF
holds 936 spare gates and 234 tie cells, all fixed, with no spare output
connected and every one of the 1,755 spare inputs on the tie net of its own
cluster, counted by a one-off script that is not part of the checks.

Power of the two-lane part
~~~~~~~~~~~~~~~~~~~~~~~~~~

``VDD`` and ``VSS`` are TopMetal1 pins, 63 straps of each net, each
3.0 um wide, running north to south over the whole height (189 pin shapes
of each). The three flat SRAMs span nearly the whole width, and over them
each strap lies on one of the SRAM's own Metal4 supply bars of its net, so
the straps are not evenly spaced. As in ``mvr``, signals use Metal1 to
Metal5 and TopMetal2 is left to the chip.

Power at the testbench's workload (``test=workload``, a 1920 x 256 frame in
two passes, 7.66 ms at the functional periods), ``func`` mode at the
typical corner, from sign-off's per-instance power in ``so-2lane-64d0f40``,
by group as for ``mvr``:

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
   * - clock network
     - 15.4
   * - sequential cells
     - 41.4
   * - combinational cells
     - 20.6
   * - SRAMs
     - 13.4
   * - total (internal 62.4, switching 28.4, leakage 0.02)
     - 90.8

The activity comes from a simulation without cell delays, so glitch power
is left out. At this power, sign-off's static analysis in
``so-2lane-64d0f40``, with ideal supplies at the 189 pin shapes of each net,
gives a worst drop of 0.116% (1.39 mV) on ``VDD`` and 0.109% (1.31 mV) on
``VSS``, both near x = 1,410 um at the south edge of the pocket. That leaves
the chip's grid up to 2.88% of the rail. Sign-off's grid check finds no pin
or shape of either net cut off.

The flow's own analysis at a toggle rate of 0.2 on every net (144 mW at the
slow corner) gives 0.18% on ``VDD`` and 0.30% on ``VSS`` (final report of
``so-2lane-64d0f40``), which leaves 2.70% to the chip for a busier load. The
same analysis warns that the metal of six ``VDD!`` and three ``VSS!``
pins of SRAMs, most of all those of lane 0's flat SRAM, is joined to no
source by a wire or via, and that its drops take that metal as joined to
the pin's nearest metal inside the SRAM, so its figures count on the
SRAM's own metal for those pins. Sign-off's analysis gives no such warning.
Both analyses leave the chip at least 2.70% of the rail.

Views of the two-lane part
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff HANDOFF_LEVEL=mvr_2lane`` builds the views into
``build/mvr_2lane/handoff`` from ``build/mvr_2lane/final`` and the
parasitics of the sign-off run in ``build/signoff/mvr_2lane``, with the
same steps, corners and checks as for ``mvr``. Every file takes the name
``mvr_2lane`` where those of ``mvr`` take ``mvr``. The figures of this
subsection are those of the views built on ``so-2lane-64d0f40``. Compared
with the views of ``mvr``:

.. list-table::
   :header-rows: 1

   * - View
     - Difference
   * - ``mvr_2lane.lef``
     - ``MACRO mvr_2lane``, size 2432.64 x 1621.62 um. The same 788 signal
       pins with the same shapes, the north and south pins at other x and
       the south pins on the other layer, the west and east pins at the same
       heights. ``VDD`` and ``VSS`` 189 shapes each. TopMetal1 67.5%
       obstructed, against 66.2%
   * - ``mvr_2lane.gds``, ``mvr_2lane.def``, ``mvr_2lane.odb``
     - top cell ``mvr_2lane``, nine SRAMs, the spare clusters
   * - ``mvr_2lane.v``, ``mvr_2lane.pg.v``
     - module ``mvr_2lane``, 71,664 instances (207 antenna diodes and 1,170
       spare and tie cells among them), instance names under ``u_mvr.``,
       the wrapper's instance of the block
   * - ``mvr_2lane_<corner>.lib``
     - library ``mvr_2lane_<corner>``, cell ``mvr_2lane``, the same pins and
       kinds of arc with the part's own values
   * - ``mvr_2lane_<corner>.spef``
     - design ``mvr_2lane``, 71,495 nets
   * - ``mvr_2lane_<mode>_<corner>.sdc``
     - the same constraints, with the port delays referred to registers of
       the part at its own mean arrivals
   * - ``mvr_2lane_shift_ports.txt``
     - the part's scan port slack in shift mode
   * - ``pass_pin_order.txt``
     - none

``make handoff-check HANDOFF_LEVEL=mvr_2lane`` read these views back with
no failed item. Through the timing models every port of the three corners
lies within 4.9 ps of the part's own timing. The hand-off netlist, SDC and
SPEF give the worst slacks of sign-off within 0.05 ps in both modes, and
the cell-list check finds no off-list instance in the netlists, the DEF or
the GDS (Hand-off views of the two-lane part).

What the chip provides to the two-lane part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip provides what section What the chip provides lists for ``mvr``,
with two changes:

- A frame-memory fetch that sends each frame pair once for each pass, with
  the pass number in bits 31:30 of each copy's configuration beat, and
  sources of at most 30 Hz.
- Port timing against the mean arrivals of section Clocks of the two-lane
  part, with the views of its own corner.

Not checked in the two-lane part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No chip-level route was run over the abstract, ``mvr_2lane.pg.v`` was not
run through LVS, and the shift mode has no timing model. The scan enable
figures rest on the flow's extraction, and the flow's warning on nine SRAM
supply pins stands as described in section Power of the two-lane part. No
metal-only change has been made with the spare cells.

Low-power part
--------------

``mvr_lp`` is the block for the chip's next spin. It has the function of
release 1.2 (section Residual ECO), and the outline, pins, SRAMs, ports,
clocks, modes, port budgets, reset, pass-through and scan ports of ``mvr``.
Its top ``mvr_lp`` holds one instance ``u_mvr`` of the block at
``LANES = 4`` and ``LOW_POWER = 1``, which adds clock gates to register
groups that load only in known cycles (Specification, sections Low-power part
and Clock gates). Every record, ready, valid and credit at its ports is that
of release 1.2 for the same inputs in every cycle. Everything in the sections
above that this section does not restate holds for the low-power part as
well.

The figures of this section come from the final layout built at
``35eb90c`` (DEF SHA-256 beginning ``94618248``). Figures of ``mvr`` given
for comparison are those of the sections above, from the same commit.

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
   * - ``so-lp-35eb90c``
     - ``make final-lp`` at ``35eb90c`` in the working tree, the project's
       own checks on that layout (the flow reports, the pin check, the
       scan-enable report, the scan shift, the proofs and the cell-list
       check) and ``signoff run signoff/mvr_lp.toml --record`` on it
   * - ``make handoff HANDOFF_LEVEL=mvr_lp`` and ``make handoff-check
       HANDOFF_LEVEL=mvr_lp`` on that layout
     - the part's views with the parasitics of ``so-lp-35eb90c``, and their
       readback (Hand-off views of the low-power part)

The sign-off command printed ``SIGNOFF PASS mvr_lp: 29 passed``, with
setup at +0.467 ns, hold at +0.029 ns and 140.74 mW at the workload, and
every own check passed. ``make signoff`` in a clean clone of ``1f376a2``
(run ``whole-1f376a2``) rebuilt this layout byte for byte and passed.

Taking the low-power part
~~~~~~~~~~~~~~~~~~~~~~~~~

The chip takes the part by using the cell name ``mvr_lp`` where it used
``mvr``: the module of its instance in the netlist, the macro of the
floorplan, the top cell in the GDS merge, and the library and cell of the
timing models. Nothing else in the chip changes. The die, every pin's place,
layer and size, the pass-through pin order, the supply pins, the port
budgets and what the chip provides (section What the chip provides) are
those of ``mvr``.

Three things differ behind the same pins, and the chip must take the part's
own views for them:

- The clock arrives later at the part's registers (section Clocks of the
  low-power part), so the chip's timing is run again with the part's models
  and SDC. The port budgets still count from the part's own mean arrival.
- Every instance name inside the block starts with ``u_mvr.``, which
  matters to the chip's scripts that name the block's instances.
- The scan chains hold other flops in another order (section Scan of the
  low-power part), so test patterns are generated for the part and those of
  ``mvr`` cannot be reused.

Pins of the low-power part
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make pin-check-lp`` compares every pin of the part's final DEF with that
of ``mvr``. In ``so-lp-35eb90c`` it found every pin equal::

   PASS pins: 790 pins (788 signal, 2 supply) with 1286 shapes equal to build/flow/final/mvr.def in name, direction, layer, rectangle, place and order; die (0 0) (3204000 2135700) equal

The tables of sections Outline, Pins and Pass-through therefore hold for the
part unchanged.

Clock gates of the low-power part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The part has 166 clock gates (``sg13g2_slgcp_1``), against 89 in ``mvr``.
The 89 gates of ``mvr`` stay, and ``LOW_POWER`` adds 77. Each gate's test
enable is on ``scan_en``. Counts and power at the workload come from
``scripts/power_groups.py`` on sign-off's per-instance power of
``so-lp-35eb90c`` and the part's final netlist, with each flop counted under
its nearest gate:

.. list-table::
   :header-rows: 1

   * - Kind
     - Each lane
     - Gates
     - Flops behind them
     - Flops (mW)
   * - lane gate (as ``mvr``)
     - 1
     - 4
     - 1,764
     - 10.71
   * - lane control (as ``mvr``): stage, turn, snapshot, select, room, row
       group and row window gates
     - 11
     - 44
     - 4,088
     - 6.63
   * - configuration (as ``mvr``)
     - 1
     - 4
     - 364
     - 0.00
   * - packer (as ``mvr``)
     -
     - 37
     - 2,249
     - 1.02
   * - lane datapath (new): inputs, cycles 6 to 8, tree partial sums and
       sums, step, ``out_vy``
     - 9
     - 36
     - 2,976
     - 11.74
   * - window (new): read captures, first and second read, writes
     - 4
     - 16
     - 1,812
     - 7.53
   * - lane control (new): line-store requests, row state, start vector
     - 5
     - 20
     - 760
     - 0.66
   * - lane records (new)
     - 1
     - 4
     - 220
     - 0.58
   * - line store read registers (new)
     -
     - 1
     - 191
     - 0.54
   * - no gate, ``clk_core``
     -
     -
     - 1,127
     - 5.85
   * - no gate, ``clk_fabric`` (the pass-through)
     -
     -
     - 536
     - 6.62

The gates themselves take 0.69 mW (0.29 mW in ``mvr``). In ``mvr`` 3,348
flops of ``clk_core`` have no gate and 5,500 sit behind the lane gate alone.
The clock tree is balanced through the gates. The ``clk_core`` arrivals at
the flops in sign-off's timer span 0.375 ns at the slow corner, against
0.241 ns in ``mvr``.

Clocks of the low-power part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk_core`` clocks 15,551 flops and the 15 SRAMs, and ``clk_fabric`` the
536 flops of the pass-through. The port budgets count from the mean clock
arrival at the part's own registers, which is later than in ``mvr``
(2.420 against 2.299 ns for ``clk_core`` at the slow corner). Clock arrival
at the flops in the sign-off timer of ``so-lp-35eb90c`` (ns):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Typical corner
     - Fast corner
   * - ``clk_core``, mean
     - 2.420
     - 1.510
     - 0.992
   * - ``clk_core``, range
     - 2.289 to 2.664
     - 1.425 to 1.646
     - 0.924 to 1.060
   * - ``clk_fabric``, mean
     - 1.009
     - 0.650
     - 0.444
   * - worst port register off the ``clk_core`` mean, 453 registers
     - 0.130
     - 0.068
     - 0.035
   * - worst port register off the ``clk_fabric`` mean, 536 registers
     - 0.015
     - 0.011
     - 0.009

At the slow and typical corners the worst ``clk_core`` port register is
``u_mvr.u_packer.g_lane[0].u_queue.count[0]``, 0.130 ns off the mean at the
slow corner against 0.105 ns in ``mvr``, and within sign-off's 0.5 ns. The
worst clock slew at a register is 66 ps at the typical corner. The hand-off
SDC of each corner refers the port delays to a register at these means. The
project's clock report (``make flow-reports-lp`` in ``so-lp-35eb90c``, on
the flow's own extraction) measures the trees:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - ``clk_core`` insertion delay, 15,566 registers
     - 1.806 to 2.457 ns, mean 2.269 ns, skew 0.651 ns
     - 0.758 to 1.042 ns, mean 0.973 ns, skew 0.284 ns
   * - ``clk_fabric`` insertion delay, 536 registers
     - 0.905 to 0.926 ns, skew 0.021 ns
     - 0.411 to 0.421 ns, skew 0.009 ns
   * - SRAM clock lead over the ``clk_core`` mean, 15 pins
     - 0.385 to 0.463 ns (0.40 within 0.10 required, the tree aims at 0.45)
     - 0.174 to 0.214 ns
   * - north and south port registers within their window of the mean
     - 423 of 423
     - 423 of 423

Scan of the low-power part
~~~~~~~~~~~~~~~~~~~~~~~~~~

The part has the 16 chains of ``mvr`` on the same pins, with chain 15 on
``clk_fabric`` and the others on ``clk_core``. Each chain takes the flops
behind one clock gate in a row, and the lengths differ from those of ``mvr``.
From ``build/mvr_lp/final/chains.txt`` of ``so-lp-35eb90c``:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0
     - ``clk_core``
     - 1,014
   * - 1, 2
     - ``clk_core``
     - 1,015
   * - 3, 4, 5
     - ``clk_core``
     - 1,018
   * - 6, 7
     - ``clk_core``
     - 1,102
   * - 8
     - ``clk_core``
     - 1,103
   * - 9
     - ``clk_core``
     - 1,027
   * - 10, 11
     - ``clk_core``
     - 1,028
   * - 12, 13, 14
     - ``clk_core``
     - 1,021
   * - 15
     - ``clk_fabric``
     - 536

The chains hold 16,087 flops, and a full load takes 1,103 shift cycles
(44.12 us at 40 ns). ``make scan-shift-lp`` in ``so-lp-35eb90c`` shifted
every chain of the routed netlist, 2,222 shift cycles, with no wrong or
unknown bit.

``make scan-enable-report-lp`` timed the ``scan_en`` tree of the final
layout at the slow corner, on the flow's own extraction, in the same way as
section Scan enable. The pin of each group that needs ``scan_en`` earliest,
in the ``func`` mode, in ns:

.. list-table::
   :header-rows: 1

   * - Loads
     - Clock
     - Arrival
     - Setup
     - Clock offset
     - Uncertainty
     - Settle before the edge
   * - scan flops
     - ``clk_core``
     - 4.975
     - 0.605
     - 0.329
     - 0.231
     - 6.140
   * - scan flops
     - ``clk_fabric``
     - 4.264
     - 0.380
     - 0.148
     - 0.150
     - 4.943
   * - clock gates, 166
     - ``clk_core``
     - 4.747
     - 0.401
     - 1.692
     - 0.231
     - 7.071
   * - reset pins of the core flops, through the reset bypass
     - ``clk_core``
     - 9.158
     - 0.303 (recovery)
     - 0.360
     - 0.231
     - 10.052

The scan port budgets are those of ``mvr``, and every scan port meets them
at every corner. Worst slack in shift mode, from the hand-off views
(``mvr_lp_shift_ports.txt``, built on ``so-lp-35eb90c``), in ns at the
slow, typical and fast corners:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Setup slack
     - Hold slack
   * - ``scan_in[14:0]``
     - ``clk_core``
     - 26.881, 27.616, 28.036
     - 0.334, 0.142, 0.044
   * - ``scan_out[14:0]``
     - ``clk_core``
     - 27.239, 27.906, 28.257
     - 0.589, 0.355, 0.215
   * - ``scan_in[15]``
     - ``clk_fabric``
     - 27.984, 28.285, 28.464
     - 0.308, 0.146, 0.061
   * - ``scan_out[15]``
     - ``clk_fabric``
     - 28.131, 28.392, 28.539
     - 0.534, 0.305, 0.178

The latest scan flop is ``u_mvr.u_lane_1.u_control.turn_low_address[14]``,
4.977 ns after the change at the pin. ``scan_en`` settles within one
``clk_core`` cycle before a capture edge (7.071 of 7.692 ns) and, unlike in
``mvr``, within one ``clk_fabric`` cycle (4.943 of 5.000 ns, a margin of
57 ps). The reset pins need 10.052 ns, more than one functional cycle, as in
``mvr``. At the shift period of 40 ns the four groups need 7.109, 5.993,
8.040 and 11.021 ns.

Spare cells of the low-power part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The part carries spare clusters like those of the two-lane part (section
Spare cells of the two-lane part), with the same cells, names and tie cells,
fixed in place, at about 1% of its cell area. There are 219 clusters. By
unit, in the final DEF of ``so-lp-35eb90c`` (lower-left corners of the
gates):

.. list-table::
   :header-rows: 1

   * - Unit
     - Clusters
     - Gates
     - Placed within x (um)
     - Placed within y (um)
   * - ``lane_0``
     - 46
     - 368
     - 28.3 to 637.9
     - 151.2 to 2101.7
   * - ``lane_1``
     - 46
     - 368
     - 683.0 to 1201.0
     - 143.6 to 2113.0
   * - ``ingest``
     - 7
     - 56
     - 1428.0 to 1693.4
     - 1455.3 to 1999.6
   * - ``line_store``
     - 4
     - 32
     - 1509.1 to 1825.0
     - 623.7 to 1920.2
   * - ``packer``
     - 20
     - 160
     - 1308.0 to 1999.7
     - 49.1 to 2026.1
   * - ``pass_through``
     - 4
     - 32
     - 927.8 to 2157.6
     - 30.2 to 128.5
   * - ``lane_2``
     - 46
     - 368
     - 1978.1 to 2525.3
     - 151.2 to 2109.2
   * - ``lane_3``
     - 46
     - 368
     - 2558.4 to 3133.0
     - 147.4 to 2120.6

The DEF holds 1,752 spare gates and 438 tie cells, all fixed. No spare
output drives a load, and every one of the 3,285 spare inputs lies on the
tie net of its own cluster, counted in the final DEF by a one-off script
that is not part of the checks. Unlike ``mvr``, the part therefore allows
metal-only changes that need a new gate.

Power of the low-power part
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The supply pins are those of ``mvr``: 83 TopMetal1 straps of each net, 249
pin shapes a net. Power at the testbench's workload (``test=workload``,
3.83 ms at the functional periods), ``func`` mode at the typical corner, from
sign-off's per-instance power, by group as in section Power:

.. list-table::
   :header-rows: 1

   * - Part
     - ``mvr`` (mW), ``so-mvr-35eb90c``
     - ``mvr_lp`` (mW), ``so-lp-35eb90c``
   * - clock network
     - 27.1
     - 21.3
   * - sequential cells
     - 71.1
     - 51.9
   * - combinational cells
     - 43.6
     - 41.1
   * - SRAMs
     - 27.1
     - 26.4
   * - total
     - 168.9
     - 140.7
   * - internal, switching, leakage
     - 113.5, 55.4, 0.03
     - 89.6, 51.1, 0.03

The specification's limit is 150 mW. By cell class, from
``scripts/power_groups.py`` on the per-instance power of both runs:

.. list-table::
   :header-rows: 1

   * - Cell class
     - ``mvr`` (mW)
     - ``mvr_lp`` (mW)
   * - flops
     - 71.13
     - 51.88
   * - clock buffers, leaf
     - 17.73
     - 11.94
   * - clock buffers, other levels and SRAM branch
     - 9.05
     - 8.69
   * - clock gates
     - 0.29
     - 0.69
   * - repair, port and hold buffers
     - 18.15
     - 17.32
   * - other logic
     - 25.47
     - 23.82
   * - SRAMs
     - 27.08
     - 26.40
   * - total
     - 168.89
     - 140.74

The activity comes from a simulation without cell delays, so glitch power is
left out. At this power the part's own static drop, with ideal supplies at
its pins, is 0.092% (1.11 mV) on ``VDD`` and 0.065% (0.79 mV) on ``VSS``
(``so-lp-35eb90c``), against 0.075% and 0.073% for ``mvr``. The chip's grid
may therefore drop up to 2.90% of the rail between its supply and the part's
pins, 0.02 points less than section Power allows for ``mvr``.

Views of the low-power part
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff HANDOFF_LEVEL=mvr_lp`` builds the views into
``build/mvr_lp/handoff`` from ``build/mvr_lp/final`` and the parasitics of
the sign-off run in ``build/signoff/mvr_lp``, with the same steps, corners
and checks as for ``mvr``. Every file takes the name ``mvr_lp`` where those
of ``mvr`` take ``mvr``. The figures of this subsection are those of the
views built on ``so-lp-35eb90c``. Compared with the views of ``mvr`` (Hand-off
views of the low-power part):

.. list-table::
   :header-rows: 1

   * - View
     - Difference
   * - ``mvr_lp.lef``
     - ``MACRO mvr_lp``. Size, pins, supply shapes and obstructions are
       equal to those of ``mvr.lef`` (TopMetal1 66.215% obstructed in
       both). Only the antenna figures of the pins differ
   * - ``mvr_lp.gds``, ``mvr_lp.def``, ``mvr_lp.odb``
     - top cell ``mvr_lp``, the 166 clock gates and the spare clusters
   * - ``mvr_lp.v``, ``mvr_lp.pg.v``
     - module ``mvr_lp``, 132,637 instances (238 antenna diodes and 2,190
       spare and tie cells among them), names under ``u_mvr.``
   * - ``mvr_lp_<corner>.lib``
     - library ``mvr_lp_<corner>``, cell ``mvr_lp``, the same pins, pin
       directions and timing arcs, with the part's own values. Pin
       capacitances differ by up to 0.42 pF
   * - ``mvr_lp_<corner>.spef``
     - design ``mvr_lp``, 131,999 nets
   * - ``mvr_lp_<mode>_<corner>.sdc``
     - the same constraints, with the port delays referred to registers of
       the part at its own mean arrivals
   * - ``mvr_lp_shift_ports.txt``
     - the part's scan port slack in shift mode
   * - ``pass_pin_order.txt``
     - none

``make handoff-check HANDOFF_LEVEL=mvr_lp`` read the views back with no
failed item. Through the timing models every port of the three corners lies
within 3.9 ps of the part's own timing. The hand-off netlist, SDC and SPEF
give the worst slacks of sign-off within 0.05 ps in both modes, and the
cell-list check finds no off-list instance in the netlists, the DEF or the
GDS.

Not checked in the low-power part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The part's layout passed the sign-off command in the working tree
(``so-lp-35eb90c``), the release run on the same build
(``release-lp-35eb90c``) and ``make signoff`` in a clean clone of
``1f376a2`` (``whole-1f376a2``), which rebuilt it byte for byte.

As for ``mvr``, no chip-level route was run over the abstract,
``mvr_lp.pg.v`` was not run through LVS, and the shift mode has no timing
model. The scan enable figures rest on the flow's extraction. No metal-only
change has been made with the spare cells.
