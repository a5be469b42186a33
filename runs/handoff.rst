Hand-off views
==============

``make handoff`` builds the chip's views of the block into ``build/handoff``
from the final database, DEF and GDS in ``build/flow/final`` and from the
parasitics of the sign-off run that timed that layout (``HANDOFF_PARASITICS``,
by default ``build/signoff/mvr/parasitics``). ``make handoff-check`` then
reads them back as the chip would. Both were run in the clean clone that
built the closing layout, at ``1732fff``, on its ``build/flow/final`` and
with the parasitics of ``whole-1732fff``. That is the whole ``make signoff
SIGNOFF_ARGS=--record`` run in the same clone, and it ended in
``SIGNOFF PASS``:

.. list-table::
   :header-rows: 1

   * - Layout
     - Parasitics
     - ``make handoff``
     - ``make handoff-check``
   * - closing layout of ``1732fff``, ``build/flow/final``
     - sign-off run ``whole-1732fff``
     - pass, 6 minutes
     - pass, 5 minutes

The views are therefore those of the signed-off database, and the DEF that
was copied is the one that sign-off read. No SPEF of the flow's own
extraction is used.

The hand-off steps were first brought up on two earlier layouts that were
never signed off. The first was the final layout built on ``dd867dc``, with
the parasitics of sign-off run ``el-base``, and the second was the layout
after the electrical ECO of that time, with those of ``el-eco``. The fixes
and the failed checks further down were found on those layouts and keep
their figures, and "the first layout" below means the one of ``dd867dc``.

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
Four of them on the layout of ``1732fff``, slack in ns, block then model:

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
     - 4.9162, 4.9162
     - -1.9242, -1.9242
   * - ``south_data[0]`` out
     - ``clk_core``
     - slow
     - 0.5403, 0.5400
     - 3.2268, 3.2262
   * - ``pass_w_data[0]`` in
     - ``clk_fabric``
     - slow
     - 2.5034, 2.5034
     - -0.7366, -0.7366
   * - ``pass_e_data[0]`` out
     - ``clk_fabric``
     - slow
     - 0.3873, 0.3873
     - 1.8156, 1.8154
   * - ``south_data[0]`` out
     - ``clk_core``
     - fast
     - 2.8559, 2.8558
     - 1.2334, 1.2321
   * - ``pass_e_data[0]`` out
     - ``clk_fabric``
     - fast
     - 1.6909, 1.6908
     - 0.7099, 0.7096

Inputs agree within 0.01 ps at every corner. Outputs differ by up to 2.7 ps,
mostly on the pessimistic side. The largest gap of each corner is on an
output's hold, with the model below the block:

.. list-table::
   :header-rows: 1

   * - Corner
     - Port
     - Block (ns)
     - Model (ns)
     - Gap (ps)
   * - slow
     - ``south_data[7]``
     - 3.2049
     - 3.2022
     - -2.7
   * - typical
     - ``south_data[52]``
     - 1.8008
     - 1.7989
     - -1.9
   * - fast
     - ``south_data[63]``
     - 1.1185
     - 1.1171
     - -1.4

Each output table starts at the port net's own capacitance (0.020 pF for
``south_data[7]``) and is interpolated linearly to the next point (0.18 pF),
so a small outside load is read off a straight line. The check allows 10 ps.
The negative hold slack of inputs and the small setup slack of some outputs
belong to ``boundary.sdc`` alone, whose budgets start at the clock pin rather
than at the mean arrival (2.40 ns later at the slow corner).

The routed netlist, each mode's SDC and each corner's SPEF were then read in
a timer without the sign-off helper, with no warning, and the worst slack
was held to sign-off's figure in ``report.json`` of ``whole-1732fff``. They
agree within 0.01 ps, and the check allows 5 ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, hand-off views
     - Setup, sign-off
     - Hold, hand-off views
     - Hold, sign-off
   * - func, slow
     - 0.3141
     - 0.314105
     - 0.1599
     - 0.159884
   * - func, typical
     - 1.2256
     - 1.225617
     - 0.0757
     - 0.075731
   * - func, fast
     - 1.5591
     - 1.559144
     - 0.0192
     - 0.019201
   * - shift, slow
     - 27.3264
     - 27.326392
     - 0.1599
     - 0.159877
   * - shift, typical
     - 27.8956
     - 27.895643
     - 0.0757
     - 0.075705
   * - shift, fast
     - 28.2116
     - 28.211632
     - 0.0192
     - 0.019225

The views check found the LEF outline equal to the DEF's (3204.000 x
2135.700 um), every netlist port as a pin at one edge with its direction
(north 138, south 113, west 269, east 268), no shape on TopMetal2, each
obstruction covering its layer but for the pins and their spacing, the 268
pass-through pairs at equal heights in the file's order, and the GDS with
one top cell of the outline and 15 SRAMs whose cell holds exactly the kit's
5,141,239 shapes.

``make handoff-check`` does not run the cell-list check, so
``scripts/check_cells.py`` was run by hand on the hand-off netlists and GDS
of the same views::

   build/handoff/mvr.v: 130359 instances, none off the list
   build/handoff/mvr.pg.v: 130359 instances, none off the list
   build/handoff/mvr.gds: 669333 instances, none off the list

The netlists count 241 more instances than the flow's ``mvr.v`` (130,118 in
``whole-1732fff``). These are the antenna cells described below.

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
``*C_UNIT 1 PF`` (1865.709 pF in all at the slow corner of the layout of
``1732fff``).

Obstructions. The layout program's abstract closes each used layer over the
whole outline, pin shapes included. Each layer's obstruction is rewritten as
the outline less every pin shape widened by the layer's spacing (0.21 um on
Metal2 to Metal5, 1.64 um on TopMetal1). On the layout of ``1732fff`` this
leaves at least 99.997% of each signal layer and 66.2% of TopMetal1 closed.

Antenna cells. The flow's ``6_final.v`` leaves out every physical cell,
antenna diodes included, but the SPEF names their pins (241 antenna cells on
the layout of ``1732fff``). The hand-off netlists leave out only cells
without a signal pin (``sg13g2_fill_1``, ``sg13g2_fill_2``).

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

Residual ECO
------------

For release 1.2 the same two targets ran on the ECO layout in the working
tree, whose files equal those of ``whole-0445953`` byte for byte::

   make handoff HANDOFF_FINAL=build/eco/final \
       HANDOFF_PARASITICS=build/signoff/eco-timing/parasitics HANDOFF_DIR=build/handoff-residual
   make handoff-check HANDOFF_DIR=build/handoff-residual

The parasitics come from ``signoff run signoff/mvr_residual.toml --only
timing`` on that layout, and differ from those of ``whole-0445953`` only in
their date line. Both targets passed with no failed item, models within 2.7 ps of the
block at every port and corner, and flat timing of the hand-off netlist, SDC
and SPEF equal to sign-off's worst slacks within 0.1 ps in both modes. The
Integration notes (section Residual ECO) list what changed against the views
of release 1.1.
