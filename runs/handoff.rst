Hand-off views
==============

``make handoff`` builds the chip's views of the block into ``build/handoff``
from the final database, DEF and GDS in ``build/flow/final`` and from the
parasitics of the sign-off run that timed that layout (``HANDOFF_PARASITICS``,
by default ``build/signoff/mvr/parasitics``). ``make handoff-check`` then
reads them back as the chip would. The views now in ``build/handoff`` were
built in the working tree from the layout of ``35eb90c`` (``mvr.def``
a536515f...) and the parasitics of ``so-mvr-35eb90c``, the sign-off command
with ``--record`` on that layout, which printed ``SIGNOFF PASS mvr: 29
passed``. Its SPEF files are newer than the DEF. Both targets ran with
``-o`` on the synthesized netlists and the ECO's sources, so that make
rebuilt nothing upstream of the views, and beside the sign-off command of
the low-power part:

.. list-table::
   :header-rows: 1

   * - Layout
     - Parasitics
     - ``make handoff``
     - ``make handoff-check``
   * - layout of ``35eb90c``, ``build/flow/final``
     - sign-off run ``so-mvr-35eb90c``
     - pass, 6 min 34 s
     - pass, 83 items and the cell-list check, 7 min 54 s

The views are therefore those of a layout that passes sign-off, and the DEF
that was copied is the one that sign-off read. No SPEF of the flow's own
extraction is used. ``make signoff`` in a clean clone of ``1f376a2`` (run
``whole-1f376a2``) rebuilt this layout byte for byte, with parasitics equal
but for their date line.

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

The 20 views of ``so-mvr-35eb90c``, SHA-256, first 16 digits. The SDC files
hold the date line that ``write_sdc`` writes, and the SPEF files the date of
the sign-off extraction (``*DATE "00:16:26 Friday December 25, 2026"``):

.. list-table::
   :header-rows: 1

   * - View
     - SHA-256
   * - ``mvr.odb``
     - ``5682310097badd6c``
   * - ``mvr.def``
     - ``a536515f8c8d87a3``
   * - ``mvr.gds``
     - ``84267ee1f6058d24``
   * - ``mvr.lef``
     - ``d89397a476c74e18``
   * - ``mvr.v``
     - ``32bd51eece328715``
   * - ``mvr.pg.v``
     - ``06a9b9303e4c64dc``
   * - ``mvr_slow_1p08V_125C.lib``
     - ``4fe075bad02b961e``
   * - ``mvr_typ_1p20V_25C.lib``
     - ``aca79c25a36005dd``
   * - ``mvr_fast_1p32V_m40C.lib``
     - ``bf19e6c9901da0d6``
   * - ``mvr_slow_1p08V_125C.spef``
     - ``a45c59e98b0636bc``
   * - ``mvr_typ_1p20V_25C.spef``
     - ``d74a683e13a88000``
   * - ``mvr_fast_1p32V_m40C.spef``
     - ``2345c26b39ace20c``
   * - ``mvr_func_slow_1p08V_125C.sdc``
     - ``dd46784351218478``
   * - ``mvr_func_typ_1p20V_25C.sdc``
     - ``f1f16ceb606f395a``
   * - ``mvr_func_fast_1p32V_m40C.sdc``
     - ``d37a276ce726e113``
   * - ``mvr_shift_slow_1p08V_125C.sdc``
     - ``5123c6e552cd5580``
   * - ``mvr_shift_typ_1p20V_25C.sdc``
     - ``846b18ec5e925feb``
   * - ``mvr_shift_fast_1p32V_m40C.sdc``
     - ``c5ecb221d78342e4``
   * - ``mvr_shift_ports.txt``
     - ``136c4f0a33d108f9``
   * - ``pass_pin_order.txt``
     - ``5f39f7bd1399fe65``

Readback
--------

Each corner's model was read with the abstract under the top in
``tests/cases/handoff`` and timed with ``boundary.sdc``, whose port delays
count from the clock edge at the clock pin. The same constraints timed the
block on its routed database with the hand-off SPEF. All 752 ports of the
north, south and pass-through interfaces were compared for setup and hold.
Four of them on the layout of ``35eb90c``, slack in ns, block then model:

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
     - 4.8441, 4.8441
     - -1.7975, -1.7975
   * - ``south_data[0]`` out
     - ``clk_core``
     - slow
     - 1.0229, 1.0216
     - 2.8683, 2.8677
   * - ``pass_w_data[0]`` in
     - ``clk_fabric``
     - slow
     - 2.6327, 2.6327
     - -0.8546, -0.8546
   * - ``pass_e_data[0]`` out
     - ``clk_fabric``
     - slow
     - 0.2634, 0.2635
     - 1.9673, 1.9668
   * - ``south_data[0]`` out
     - ``clk_core``
     - fast
     - 3.0511, 3.0498
     - 1.0881, 1.0876
   * - ``pass_e_data[0]`` out
     - ``clk_fabric``
     - fast
     - 1.6730, 1.6731
     - 0.7481, 0.7480

Inputs agree within 1.7 ps at every corner, the largest gap on the setup of
``north_cur_valid``. Outputs differ by up to 3.6 ps, mostly on the
pessimistic side. The largest gap of each corner is on an output's setup,
with the model below the block:

.. list-table::
   :header-rows: 1

   * - Corner
     - Port
     - Block (ns)
     - Model (ns)
     - Gap (ps)
   * - slow
     - ``south_row[0]``
     - 0.8875
     - 0.8839
     - -3.6
   * - typical
     - ``south_row[9]``
     - 2.1628
     - 2.1599
     - -2.9
   * - fast
     - ``south_row[7]``
     - 2.9592
     - 2.9576
     - -1.6

Each output table starts at the port net's own capacitance and is
interpolated linearly to the next point, so a small outside load is read off
a straight line. The check allows 10 ps. The negative hold slack of inputs
and the negative or small setup slack of some outputs belong to
``boundary.sdc`` alone, whose budgets start at the clock pin rather than at
the mean arrival (2.30 ns later at the slow corner).

The routed netlist, each mode's SDC and each corner's SPEF were then read in
a timer without the sign-off helper, with no warning, and the worst slack
was held to sign-off's figure in ``report.json`` of ``so-mvr-35eb90c``. They
agree within 1 ps (0.9 ps at shift, fast, every other within 0.05 ps), and
the check allows 5 ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, hand-off views
     - Setup, sign-off
     - Hold, hand-off views
     - Hold, sign-off
   * - func, slow
     - 0.3345
     - 0.334535
     - 0.1522
     - 0.152151
   * - func, typical
     - 1.2027
     - 1.202719
     - 0.0578
     - 0.057751
   * - func, fast
     - 1.5569
     - 1.556853
     - 0.0112
     - 0.011171
   * - shift, slow
     - 27.4414
     - 27.441384
     - 0.1521
     - 0.152145
   * - shift, typical
     - 27.9744
     - 27.974357
     - 0.0577
     - 0.057726
   * - shift, fast
     - 28.2660
     - 28.266935
     - 0.0112
     - 0.011193

The views check found the LEF outline equal to the DEF's (3204.000 x
2135.700 um), every netlist port as a pin at one edge with its direction
(north 138, south 113, west 269, east 268), no shape on TopMetal2, each
obstruction covering its layer but for the pins and their spacing, the 268
pass-through pairs at equal heights in the file's order, and the GDS with
one top cell of the outline and 15 SRAMs whose cell holds exactly the kit's
5,141,239 shapes.

``make handoff-check`` ends with the cell-list check on the hand-off
netlists, DEF and GDS::

   build/handoff/mvr.v: 133151 instances, none off the list
   build/handoff/mvr.pg.v: 133151 instances, none off the list
   build/handoff/mvr.def: 661177 instances, none off the list
   build/handoff/mvr.gds: 661177 instances, none off the list

The netlists count 244 more instances than the flow's ``mvr.v`` (132,907 in
``so-mvr-35eb90c``). These are the antenna cells described below.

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
``*C_UNIT 1 PF`` (1907.815 pF in all at the slow corner of the layout of
``35eb90c``).

Obstructions. The layout program's abstract closes each used layer over the
whole outline, pin shapes included. Each layer's obstruction is rewritten as
the outline less every pin shape widened by the layer's spacing (0.21 um on
Metal2 to Metal5, 1.64 um on TopMetal1). On the layout of ``35eb90c`` this
leaves at least 99.997% of each signal layer and 66.2% of TopMetal1 closed.

Antenna cells. The flow's ``6_final.v`` leaves out every physical cell,
antenna diodes included, but the SPEF names their pins (244 antenna cells on
the layout of ``35eb90c``). The hand-off netlists leave out only cells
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

The views of the residual ECO are built with ``HANDOFF_LEVEL=mvr_residual``
into ``build/handoff-residual`` from ``build/eco/final`` and the parasitics
of ``build/signoff/mvr_residual``. The ECO layout of ``35eb90c``
(``mvr.def`` dcbda89d...) was timed by ``so-res-35eb90c``, the sign-off
command with ``--record`` on it, which printed ``SIGNOFF PASS mvr_residual:
30 passed``. Its SPEF files are newer than the DEF. Both targets ran after
that command had ended, with the same ``-o`` options as above:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make handoff HANDOFF_LEVEL=mvr_residual``
     - pass, shift ports checked at every corner
     - 6 min 1 s
   * - ``make handoff-check HANDOFF_LEVEL=mvr_residual``
     - pass, 83 items and the cell-list check
     - 6 min 1 s

Every readback line, the gaps of the models and the flat slacks against
sign-off, equals that of the views of ``mvr`` above, and so do sign-off's
worst slacks of the two layouts in both modes at every corner. The
cell-list check found no off-list instance in ``mvr.v`` and ``mvr.pg.v``
(133,151 instances) or in ``mvr.def`` and ``mvr.gds`` (661,177). The 20
views, SHA-256, first 16 digits (SPEF date ``*DATE "01:34:44 Friday December
25, 2026"``):

.. list-table::
   :header-rows: 1

   * - View
     - SHA-256
   * - ``mvr.odb``
     - ``1e73ced64842a36b``
   * - ``mvr.def``
     - ``dcbda89dc8e55b96``
   * - ``mvr.gds``
     - ``6678cf555085216a``
   * - ``mvr.lef``
     - ``d89397a476c74e18``
   * - ``mvr.v``
     - ``3af2fa93dcffea10``
   * - ``mvr.pg.v``
     - ``9c8648b13738fb33``
   * - ``mvr_slow_1p08V_125C.lib``
     - ``cc97829e22bac7a6``
   * - ``mvr_typ_1p20V_25C.lib``
     - ``cba460cd695e4e59``
   * - ``mvr_fast_1p32V_m40C.lib``
     - ``15714cc5b091b1a7``
   * - ``mvr_slow_1p08V_125C.spef``
     - ``5f6e1e132505b015``
   * - ``mvr_typ_1p20V_25C.spef``
     - ``b178b6ebdc1fb98f``
   * - ``mvr_fast_1p32V_m40C.spef``
     - ``32263d0c7c80af84``
   * - ``mvr_func_slow_1p08V_125C.sdc``
     - ``0f02c4ca29b4fe9a``
   * - ``mvr_func_typ_1p20V_25C.sdc``
     - ``ceef0474579a1586``
   * - ``mvr_func_fast_1p32V_m40C.sdc``
     - ``7fd3accac2325eb2``
   * - ``mvr_shift_slow_1p08V_125C.sdc``
     - ``77ee660ffd0754f2``
   * - ``mvr_shift_typ_1p20V_25C.sdc``
     - ``cc8384a5bea16ec5``
   * - ``mvr_shift_fast_1p32V_m40C.sdc``
     - ``adefc131b6a946cd``
   * - ``mvr_shift_ports.txt``
     - ``136c4f0a33d108f9``
   * - ``pass_pin_order.txt``
     - ``5f39f7bd1399fe65``

``mvr.lef``, ``mvr_shift_ports.txt`` and ``pass_pin_order.txt`` equal those
of ``mvr`` byte for byte, and the SDC files differ from them only in the
date line. The Integration notes (section Residual ECO) list what changed
in the other views.
