Hand-off views
==============

``make handoff`` builds the chip's views of the block into ``build/handoff``
from the final database, DEF and GDS in ``build/flow/final`` and from the
parasitics of the sign-off run that timed that layout (``HANDOFF_PARASITICS``,
by default ``build/signoff/mvr/parasitics``). ``make handoff-check`` then
reads them back as the chip would. Both were run on two layouts, each with
the parasitics of a sign-off timing run on its own DEF:

.. list-table::
   :header-rows: 1

   * - Layout
     - Parasitics
     - ``make handoff``
     - ``make handoff-check``
   * - final layout built on ``dd867dc`` (a copy kept beside the build)
     - sign-off run ``el-base``
     - pass
     - pass
   * - final layout after the electrical ECO, ``build/flow/final``
     - sign-off run ``el-eco``
     - pass, 5 minutes
     - pass, 4 minutes

Neither sign-off run was a whole one, so neither layout is signed off, and
the views are those of the best routed database. No SPEF of the flow's own
extraction is used.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``mvr.odb``, ``mvr.def``
     - routed database and its DEF, as in ``build/flow/final``
     - copy, held to each other by instance and pin counts
   * - ``mvr.gds``
     - the flow's final GDS, which already holds the SRAM layouts
     - copy
   * - ``mvr.lef``
     - abstract: outline, 788 signal pins on Metal2 to Metal5, ``VDD`` and
       ``VSS`` on TopMetal1, obstructions on Metal1 to Metal5 and TopMetal1
     - layout program, then ``scripts/handoff_lef.py``
   * - ``mvr.v``, ``mvr.pg.v``
     - routed netlist, and the same with supply pins, without fill cells
     - layout program
   * - ``mvr_CORNER.lib``
     - functional timing model, one session per corner with the SRAM view
       of that corner, from ``constraints/mvr_func.sdc`` less its
       ``set_driving_cell`` lines
     - layout program
   * - ``mvr_CORNER.spef``
     - sign-off's extraction of each corner, capacitance in whole pF
     - ``scripts/handoff_spef.py``
   * - ``mvr_MODE_CORNER.sdc``
     - each mode's constraints with the port references resolved
     - sign-off timer
   * - ``mvr_shift_ports.txt``
     - slack of every scan port in shift mode at each corner
     - sign-off timer
   * - ``pass_pin_order.txt``
     - copy of ``flow/pass_pin_order.txt``
     - copy

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``, with the SRAM views ``slow_1p08V_125C``,
``typ_1p20V_25C`` and ``fast_1p32V_m55C``.

Readback
--------

Each corner's model was read with the abstract under the top in
``tests/cases/handoff`` and timed with ``boundary.sdc``, whose port delays
count from the clock edge at the clock pin. The same constraints timed the
block on its routed database with the hand-off SPEF. All 752 ports of the
north, south and pass-through interfaces were compared for setup and hold.
Four of them on the layout after the ECO, slack in ns, block then model:

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Corner
     - Setup
     - Hold
   * - ``north_ref_data[0]`` in
     - ``clk_core``
     - slow
     - 4.2573, 4.2573
     - -1.2852, -1.2852
   * - ``south_data[0]`` out
     - ``clk_core``
     - slow
     - 1.1466, 1.1457
     - 2.6638, 2.6624
   * - ``pass_w_data[0]`` in
     - ``clk_fabric``
     - slow
     - 2.1598, 2.1598
     - -0.4101, -0.4101
   * - ``pass_e_data[0]`` out
     - ``clk_fabric``
     - slow
     - 0.8316, 0.8313
     - 1.4675, 1.4671
   * - ``south_data[0]`` out
     - ``clk_core``
     - fast
     - 3.0387, 3.0383
     - 1.0499, 1.0490
   * - ``pass_e_data[0]`` out
     - ``clk_fabric``
     - fast
     - 1.8528, 1.8531
     - 0.5808, 0.5804

Inputs agree within 1.2 ps at every corner. Outputs differ by up to 5.8 ps,
mostly on the pessimistic side (``south_row[3]``, slow corner, first layout).
Each output table starts at the port net's own capacitance (0.336 pF for
``south_row[3]``) and is interpolated linearly to the next point (0.72 pF),
so a small outside load is read off a straight line. The check allows 10 ps. The negative hold slack of inputs and the small setup
slack of some outputs belong to ``boundary.sdc`` alone, whose budgets start
at the clock pin rather than at the mean arrival (2.19 ns later at the slow
corner).

The routed netlist, each mode's SDC and each corner's SPEF were then read in
a timer without the sign-off helper, with no warning, and the worst slack
was held to sign-off's figure in ``report.json`` of the same run:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, hand-off views
     - Setup, sign-off
     - Hold, hand-off views
     - Hold, sign-off
   * - func, slow
     - 0.2793
     - 0.27927
     - 0.1210
     - 0.121029
   * - func, typical
     - 1.1357
     - 1.135657
     - 0.0385
     - 0.038487
   * - func, fast
     - 1.5093
     - 1.50933
     - 0.0094
     - 0.009423
   * - shift, slow
     - 26.9884
     - 26.988353
     - 0.1210
     - 0.121023
   * - shift, typical
     - 27.6778
     - 27.677849
     - 0.0385
     - 0.03846
   * - shift, fast
     - 28.0584
     - 28.058391
     - 0.0094
     - 0.009445

The views check found the LEF outline equal to the DEF's (3204.000 x
2135.700 um), every netlist port as a pin at one edge with its direction
(north 138, south 113, west 269, east 268), no shape on TopMetal2, each
obstruction covering its layer but for the pins and their spacing, the 268
pass-through pairs at equal heights in the file's order, and the GDS with
one top cell of the outline and 15 SRAMs whose cell holds exactly the kit's
5,141,239 shapes.

What differed, and the fixes
----------------------------

Port references. The first hand-off SDC was written in one session with all
three corners, so that one reference register would serve every corner. Its
registers lay within 1 ps of the mean arrival, but midway between early and
late, and hold uses the early arrival. Sign-off sources the SDC at one corner
at a time and chooses there. Written per corner by the layout program, the
SDC still chose other registers than sign-off at the typical and fast
corners, because its timer's arrivals differ by a few ps. The SDC is now
resolved in the sign-off timer on the layout read from its DEF. For the
fast corner of the first layout, its func SDC held the same lines as
sign-off's ``effective.sdc`` but for the unit of ``set_load``.

.. list-table::
   :header-rows: 1

   * - SDC resolved
     - func fast hold
     - shift slow setup
   * - all corners in one session
     - 0.0415
     - 27.0446
   * - per corner, layout program
     - 0.0345
     - 27.0458
   * - per corner, sign-off timer
     - 0.0286
     - 27.0524
   * - sign-off, first layout
     - 0.028587
     - 27.052419

Driving cells. In a session with several corners, ``write_sdc`` tied every
``set_driving_cell`` to the slow library, which then failed at the typical
corner::

   [ERROR STA-0115] set_driving_cell: no library is named sg13g2_stdcell_slow_1p08V_125C.

Written at one corner per session, the SDC names no library.

Capacitance unit. Sign-off writes one extraction and moves each corner by
its unit (``*C_UNIT 1.12 PF`` slow, ``0.88 PF`` fast). IEEE 1481 allows only
1, 10 or 100 there, so the hand-off SPEF carries the scaled values under
``*C_UNIT 1 PF`` (1958.593 pF in all at the slow corner of the first
layout).

Obstructions. The layout program's abstract closes each used layer over the
whole outline, pin shapes included. Each layer's obstruction is rewritten as
the outline less every pin shape widened by the layer's spacing (0.21 um on
Metal2 to Metal5, 1.64 um on TopMetal1), which leaves 99.997% of each signal
layer and 66.2% of TopMetal1 closed.

Antenna cells. The flow's ``6_final.v`` leaves out every physical cell,
antenna diodes included, but the SPEF names their pins. The hand-off netlists
leave out only cells without a signal pin (``sg13g2_fill_1``,
``sg13g2_fill_2``).

Model and derates. The model carries the block's 5% derates in its setup and
hold checks, but its output arcs are written without them. The readback
matched only with the same derates set at the top, so the chip must derate
the model's arcs as it derates its own cells, and must not derate its checks
again. The model also writes each output's early arcs as a second timing
group marked ``sdf_cond : "1'b1"``, which the open timer reads as the
minimum. Other timers were not tried.

Checks seen to fail
-------------------

The readback was run once on a copy of the first layout's views with the
fast model in place of the slow one and the flow's ``6_final.v`` in place of
the hand-off netlist::

   FAIL liberty_slow_1p08V_125C: cell mvr at (1.32, -40.0), corner (1.08, 125.0)
   FAIL model_slow_1p08V_125C_clk_core_output_setup: largest gap +2522.1 ps at south_data[2] (block 0.1088 ns, model 2.6309 ns), tolerance 10 ps
   FAIL flat_func_slow_1p08V_125C_read: netlist, SDC and SPEF read without the sign-off helper, 1516 warnings ['Warning 1648: ... instance ANTENNA_1:A not found.', ...]
   FAIL handoff timing: 14 failures

A second copy had one reference register renamed in the slow func SDC and
``mvr.pg.v`` removed::

   FAIL views: 20 views in .../bad2, missing ['mvr.pg.v']
   FAIL flat_func_slow_1p08V_125C_read: ... ["Warning 363: mvr_func_slow_1p08V_125C.sdc line 17, pin 'g_lane_2.u_lane_2.u_datapath.digits[955]$_DFF_P_/CLK' not found.", ...]

``make handoff`` stopped without parasitics (``FAIL handoff: no sign-off
parasitics in build/signoff/mvr/parasitics``) and with the parasitics of
``el-base`` against the later DEF (``FAIL handoff: ... slow_1p08V_125C.spef
is older than build/flow/final/mvr.def``).

Not checked
-----------

The abstract was read and linked, but no chip route was run over it. The
GDS is the flow's, checked here for its top cell, outline and SRAM cells
only, and its DRC and LVS are sign-off's. The supply netlist was not run
through LVS. The shift mode has no timing model. The SDC's units are those of
the libraries (ns, pF) and are not stated in the file. The flat timing used
the platform's SRAM Liberty, whose read-data capacitance limit sign-off
mends in its own copy, so capacitance limits were not compared.
