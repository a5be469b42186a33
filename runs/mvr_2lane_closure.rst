Two-lane part: closure
======================

The first full pass (run ``whole-8ef1654``, ``runs/mvr_2lane_first_pass.rst``)
left ``mvr_2lane`` open on setup and slew. The classes below were taken one
at a time on the first-pass layout, each fix judged at placement or after
routing in the working tree, and the closing scripts were then built and
signed off from a clean clone of ``014ea15`` (run ``whole-014ea15``; an
earlier whole run of ``4e7db41``, ``whole-4e7db41``, was stopped before the
two-lane level). The
layouts named ``layout-a3e0f13`` and ``layout-ac7acfc`` were built with
``make final-2lane`` in the working tree at those commits. The outline is the
committed 2432.64 x 1621.62 um, and the RTL is that of ``8ef1654``.

Setup on the line store's read captures
---------------------------------------

The line store's flat SRAM lies across the north end of its tile with its pin
edge facing south, towards the band. Its read data feeds the lanes' pixel
select logic, which sits north of the SRAM, so placement left the 64 capture
registers north of it as well. Each ``A_DOUT`` pin then reached its register
round the SRAM, since Metal5, the only free layer over a macro, runs east to
west and no wire crosses a flat SRAM from north to south::

   u_mvr.u_line_store.g_sram[2].u_sram.u_macro/A_DOUT[31]  824.6 1151.0   6.750
   rebuffer12687/X (sg13g2_buf_1)                           1187.5 1141.6   7.533
   rebuffer16467/X (sg13g2_buf_8)                           1182.7 1349.5   8.086
   u_mvr.u_line_store.read_data[159]$_DFF_P_/D               1189.0 1349.5   8.086

The fence trial of the first pass held the capture registers of every SRAM
within 30 um of its pin edge. All 63 faults it left were Metal5 shorts at
y = 1,000 to 1,130 um over the ends of the strips that meet under the
line store's flat SRAM (x = 700 to 1,000 and 1,450 to 1,800 um). There the
registers' outputs had to cross the strips to reach the lanes, and the
straps' via stacks take part of Metal5 over every strip.

The capture registers of the line store's flat SRAM alone now get a
placement of their own (``flow/capture_place.tcl``): after global placement
each is put under its ``A_DOUT`` pin, within the band between the two strips,
in the rows along the pin edge, and the placer's buffers on that wire are
removed. Their outputs, which have a whole cycle, take the detour to the
lanes. Setup at sign-off went from -0.062 ns to +0.231 ns on
``layout-a3e0f13``, and the read captures no longer lead the list.

Slew on the tied SRAM inputs
----------------------------

The flow shares tied pins out to tie cells in bands of 40 um by the place of
each pin's cell. An SRAM is one cell, so all 203 of its tied pins had one
place, and each tie took eight pins from anywhere along the 784 um edge. The
pins under the strips lie in the channel between the flat SRAM and the
strips' ends, which had no free row, so ties landed up to 200 um away and
repair put buffers behind them. One ``buf_1`` drove six ``A_BIST_BM`` pins of
lane 0's flat SRAM at 0.5976 ns against 0.5952 ns.

For the two-lane part the ties are now placed by the pin's own position
(``MVR_TIES_AT_PINS``), and each end channel is 24 um instead of 20 um, which
leaves one row between the keep-outs. The ties of the pins under the strips
sit in that row.

.. list-table::
   :header-rows: 1

   * - Figure, final layout
     - ``whole-8ef1654``
     - ``layout-ac7acfc``
   * - tied SRAM pins driven by a buffer
     - 131 (worst 233 um from it)
     - 0
   * - tied SRAM pins driven by a tie cell
     - 1,732
     - 1,863 (585 high, 1,278 low), every tie within 54 um
   * - tie cells in the block
     - 2,975
     - 3,098
   * - worst slew at an SRAM pin, func, slow
     - 0.5976 ns (``A_BIST_BM[0]``)
     - 0.2345 ns (``A_ADDR[2]``)

No repair buffer drives a constant. The buffers behind tie cells are the 348
spare gates, whose inputs are tied by design, and 18 buffers from synthesis
(16 left from the ``scan_out`` ports before the chains were stitched, with
no load, and 2 that feed a constant to a register's ``D``).

Placed slack
------------

The first pass placed at -0.965 ns in lane 0's row control, and lane 1's
next worst. The paths themselves are short, but buffers that the
timing-driven placer inserts join no region, and its spreading carried them
across the strips into the sparse band between the line store's strips,
500 um from the cells that they serve::

   rebuffer8353/Y (sg13g2_inv_4)  1414.6  461.2   driver and loads at x = 1,820 to 2,074 um

In ``mvr`` the same happens to 590 of 11,567 such buffers (276 by more than
200 um), but no band there is as empty. The buffers are now put back at the
median of the cells at both ends of their chain when they lie more than 20 um
outside them (``flow/buffer_pull.tcl``).

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Placed WNS
     - Routed
   * - ``whole-8ef1654``
     - first pass
     - -0.965 ns (207 endpoints)
     - setup -0.062 ns at sign-off
   * - ``layout-a3e0f13``
     - stray buffers pulled back, read captures at the pin edge, ties by pin,
       packer in the pocket
     - -0.158 ns (10 endpoints)
     - setup +0.231 ns, hold +0.043 ns at sign-off
   * - ``layout-ac7acfc``
     - scan-enable tree and grid fixes below
     - -1.44 ns (24 endpoints)
     - setup +0.036 ns, hold +0.030 ns at sign-off
   * - trial 1
     - ingest fenced north of the flat SRAM
     - -1.02 ns
     - not routed
   * - trial 2
     - and the top-level cells with it
     - -0.56 ns
     - not routed
   * - trial 3
     - and port buffers counted as chain ends
     - -0.33 ns
     - 1,895 shorts after detailed routing, east pass-through outputs drawn
       into lane 1
   * - trial 4
     - and every port buffer put back at its port
     - -0.31 ns
     - global routing failed on congestion
   * - trial 5
     - and only input port buffers put back at their ports
     - -0.41 ns
     - Metal5 shorts over the strips' ends under the flat SRAM (stopped)

On ``layout-ac7acfc`` the worst placed path is the current skid's cone, from
``north_cur_valid`` and ``u_cur_skid.out_data[9]`` to ``out_data[61]``, which
placement split round the line store's flat SRAM: it crosses the SRAM five
times between y = 1,130 and 1,400 um. The layout before the grid and tree
fixes happened to keep that cone north. Holding the ingest, the block's
top-level cells and the input port buffers north of the SRAM brought the
placed slack to between -0.31 and -0.41 ns, but the routes from the band to the lanes then
crowded Metal5 over the strips' ends, as in the fence trial, and the router
had 151 faults left after eleven passes. Those fences are not used, and the
row ``placed_wns_2lane`` in ``signoff/pending`` stays with -1.44 ns. Earlier
records named paths from the ingest into the lanes with up to 4.2 mm of
wire. Measured here as the distance from cell to cell along each path, the
longest of them carries 2.2 mm on both layouts, with 1.46 ns of slack or more
at placement.

Hold
----

The first pass's worst hold, +0.003 ns at ``shift``, fast, was a scan hop in
the line store (``data[43]`` to ``data[47]``, ``SCD``) between two leaves of
the tree 0.23 ns apart, a margin that the flow saw as 0.04 ns on its own
extraction. On ``layout-ac7acfc`` the worst is +0.030 ns at ``shift``, fast,
from ``u_line_store.data[59]`` into ``A_DIN`` of its SRAM, whose hold time of
0.386 ns at the fast corner sets it, as in ``mvr`` (+0.019 ns). Hold is
non-negative at every mode and corner.

Scan enable
-----------

The scan_en tree splits its loads at medians and puts each buffer at its
group's centre without regard to macros. Groups straddled the line store's
flat SRAM, 62 tree buffers were created over macros and legalized up to
214 um away, and the worst path crossed the flat SRAM five times on
``buf_2`` nets of 257 to 399 fF. For the two-lane part the tree now measures
wire round the macros, cuts a group at a separating SRAM first and keeps its
buffers off macros (``MVR_SCAN_ENABLE_AVOID_MACROS``).

.. list-table::
   :header-rows: 1

   * - Latest arrival, slow
     - ``mvr``
     - ``whole-8ef1654``
     - ``layout-ac7acfc``
   * - scan flops
     - 4.915 ns
     - 7.740 ns
     - 4.339 ns
   * - clock-gate test enables
     - 4.769 ns
     - 3.872 ns
     - 3.028 ns

In ``func``, ``scan_en`` now settles 5.064 ns before a ``clk_core`` capture
edge and 3.575 ns before a ``clk_fabric`` one, within one cycle of each.

Grid
----

The eleven crossings without a via were all on VSS at x = 2,219.0 to
2,221.0 um, the east end of lane 1's band, one for each Metal5 VSS strap
there. A band's Metal5 straps end where its rows end, 10.26 um short of the
strip, and the band's last TopMetal1 VSS strap had been moved onto a bar of
lane 1's flat SRAM that overlaps that end by only 1.98 um, too little for a
via. The same step silently dropped 27 of the 126 TopMetal1 straps, all VSS,
each lying one bar (5.62 um) from a VDD strap, so that lane 1's band carried
11 VDD straps and 4 VSS straps. A strap moved onto a bar now keeps 8 um
between centres from the other net and stays over its band's rows. The grid
step now builds 126 of 126 straps with no warning, and sign-off's grid and
macros checks pass. The spacing of 8 um was found by trial, since the rule by
which the grid step drops a strap is not known.

Packer
------

The plan places the packer below the line-store tile, and the first layout
had it in the band between the line store's strips. It now keeps to the
pocket between the lanes' flat SRAMs (804 x 208 um, 60% full), next to the
south pins, and the plan says so. The band between the strips holds the line
store's own logic, its read captures and part of the ingest.

Closing layout
--------------

``layout-ac7acfc`` is the layout of ``4e7db41`` (DEF sha256 5dc40389...,
rebuilt byte for byte from an empty work folder). ``signoff run --only
slack,electrical,grid,macros,ir`` on it (run ``so-ac7acfc``)::

   PASS  grid         7 of 7 items passed, 64 s
   PASS  macros       7 of 7 items passed, 66 s
   PASS  electrical   19 of 19 items passed, 136 s
   PASS  slack        36 of 36 items passed, 136 s
   figures: period_ns=7.692 setup_slack_ns=0.035684 hold_slack_ns=0.029846

.. list-table::
   :header-rows: 1

   * - Figure
     - ``whole-8ef1654``
     - ``layout-ac7acfc``
   * - setup, func, slow
     - -0.062 ns (3 endpoints)
     - +0.036 ns (``north_ref_valid`` to ``u_ref_skid.in_ready``)
   * - hold, fast
     - +0.003 ns
     - +0.030 ns
   * - worst capacitance, fanout
     - 6 slew misses
     - 265.7 fF of 300, 8 of 8
   * - static IR drop, worse rail
     - 0.155%
     - 0.105%
   * - route check, setup and hold on the flow's extraction
     - -0.032 ns, fail
     - +0.092 ns and +0.040 ns, pass
   * - hold buffers
     - 1.451%
     - 0.923% (1,380 buffers)
   * - utilization at start and end
     - 61.69%, 64.77%
     - 61.69%, 64.52%
   * - SRAM clock leads, slow
     - 0.400 to 0.468 ns
     - 0.364 to 0.399 ns
   * - off-list cells in netlist, DEF, GDS
     - none
     - none in 69,242, 362,188 and 362,188 instances
   * - floorplan and placement checks
     - pass
     - pass
   * - scan shift
     - 16 chains, 8,762 flops, no wrong bit
     - 16 chains, 8,762 flops in 1,208 cycles, no wrong bit

The worst setup path now runs from the reference stream's valid input to
the skid's ready register, through the ingest cone that placement split round
the line store's flat SRAM. It meets the port budget with 36 ps to spare, and
the next are the line store's strip read captures at +0.065 ns. Hold at the
fast corner is set by the SRAMs' data-input hold time.

``layout-a3e0f13``, the layout before the scan-enable and grid changes, had
its whole ``signoff run`` (29 passed, 12 min). Only its ``record`` item
failed, because the committed run table still held the first pass's setup
and wire length.

The whole ``signoff run signoff/mvr_2lane.toml --record`` on the same
layout in the working tree (run ``signoff-ac7acfc``, 17 min) printed
``SIGNOFF PASS mvr_2lane: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record`` and wrote its figures to ``runs/signoff.csv``
(setup +0.036 ns, hold +0.030 ns, 88.6 mW, 55,701 cells at synthesis).

Whole run from a clean clone
----------------------------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of ``014ea15`` with
an empty build folder (run ``whole-014ea15``, 106 min, CI beside it for the
first 30) rebuilt every layout byte for byte: ``mvr.def`` 7287abf2...,
the ECO's ``mvr.def`` 4b68c7a8..., ``mvr_2lane.def`` 5dc40389... and
``mvr_2lane.gds`` 2dcaa271..., the closing layout of this record. It ran
every own check at all three levels, all passing, and printed::

   SIGNOFF PASS mvr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mvr_residual: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS mvr_2lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The two-lane level's figures equal those of ``signoff-ac7acfc`` (setup
+0.036 ns, hold +0.030 ns, 88.63 mW, IR 0.105%), and the run table that the
record option rewrote came out equal to the committed ``runs/signoff.csv``.
The lock check is not applicable in a clone outside the project's working
area, which holds no copy of the limits' source to compare with; the
working tree's run ``signoff-ac7acfc`` passed it. The two-lane views were
built from this run's layout and parasitics and read back with no failed
item (Hand-off views of the two-lane part).

``signoff run --release`` on the same build, one level at a time, printed
``SIGNOFF PASS`` at all three levels, at ``mvr_2lane`` with 29 checks in 14
minutes, the record check against the committed run table among them, and
with every figure equal to the whole run's (Release runs, section Release
1.3).

What stays open
---------------

- Placed slack (-1.44 ns, ``placed_wns_2lane``), for the reasons above.
- The setup margin of the closing layout is small (+0.036 ns), where the
  layout before the grid and tree changes had +0.231 ns.

The layout of the lane-rate mend (``64d0f40``, ``runs/lane_rate.rst``)
places the same scripts on the mended RTL with a placed slack of +0.05 ns,
so ``placed_wns_2lane`` is closed there, and signs off with setup
+0.217 ns and hold +0.033 ns.
